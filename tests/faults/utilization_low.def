# ============================================================================
# utilization_low.def : one SRAM and three cells in a large core
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_low ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42000 45000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 N DO 740 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - ram fakeram_256x64 + FIXED ( 1080 1620 ) N ;
    - r0 SDFHx1_ASAP7_75t_R + PLACED ( 20000 1080 ) FS ;
    - r1 SDFHx1_ASAP7_75t_R + PLACED ( 22000 1080 ) FS ;
    - g0 NAND2xp5_ASAP7_75t_SL + PLACED ( 24000 1080 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 26000 1080 ) FS ;
END COMPONENTS
END DESIGN
