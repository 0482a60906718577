# ============================================================================
# used_spare.def : bad input of the spare-island check (hand-made, see README.rst)
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_fault ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
COMPONENTS 4 ;
    - spare_00_TIELOx1_0 TIELOx1_ASAP7_75t_R + PLACED ( 10000 10260 ) N ;
    - spare_00_NAND2x1_0 NAND2x1_ASAP7_75t_R + PLACED ( 10432 10260 ) N ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
    - u_far INVx1_ASAP7_75t_R + PLACED ( 90000 10260 ) N ;
END COMPONENTS
NETS 3 ;
    - spare_00_low ( spare_00_TIELOx1_0 L ) ( spare_00_NAND2x1_0 A ) ( spare_00_NAND2x1_0 B ) + USE SIGNAL ;
    - fix_net ( spare_00_NAND2x1_0 Y ) ( u_near A ) + USE SIGNAL ;
    - far_net ( u_near Y ) ( u_far A ) + USE SIGNAL ;
END NETS
END DESIGN
