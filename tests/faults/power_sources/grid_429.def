# ============================================================================
# grid_429.def : bump straps of a 429.3 um cluster die
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mttkrp_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 429300 429300 ) ;

SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 25280 1071 ) ( 25280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 75280 1071 ) ( 75280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 125280 1071 ) ( 125280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 175280 1071 ) ( 175280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 225280 1071 ) ( 225280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 275280 1071 ) ( 275280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 325280 1071 ) ( 325280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 375280 1071 ) ( 375280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 425280 1071 ) ( 425280 428229 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 25280 ) ( 425520 25280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 75280 ) ( 425520 75280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 125280 ) ( 425520 125280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 175280 ) ( 425520 175280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 225280 ) ( 425520 225280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 275280 ) ( 425520 275280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 325280 ) ( 425520 325280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 375280 ) ( 425520 375280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 425280 ) ( 425520 425280 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 50280 1071 ) ( 50280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 100280 1071 ) ( 100280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 150280 1071 ) ( 150280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 200280 1071 ) ( 200280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 250280 1071 ) ( 250280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 300280 1071 ) ( 300280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 350280 1071 ) ( 350280 428229 )
      NEW M9 1600 + SHAPE STRIPE ( 400280 1071 ) ( 400280 428229 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 50280 ) ( 425520 50280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 100280 ) ( 425520 100280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 150280 ) ( 425520 150280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 200280 ) ( 425520 200280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 250280 ) ( 425520 250280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 300280 ) ( 425520 300280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 350280 ) ( 425520 350280 )
      NEW M8 1600 + SHAPE STRIPE ( 3776 400280 ) ( 425520 400280 ) ;
END SPECIALNETS

END DESIGN
