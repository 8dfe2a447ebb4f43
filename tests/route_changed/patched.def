# ------------------------------------------------------------------------------
# patched.def  Patched layout excerpt, changed nets without wires
# ------------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cdcs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 206928 268920 ) ;
VIAS 1 ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
NETS 3 ;
    - _021140_ ( _106657_ B1 ) ( _105783_ Y ) ( rebuffer7753 A ) + USE SIGNAL
      + ROUTED M2 ( 86751 102213 ) RECT ( -32 -9 -5 9 ) 
      NEW M3 ( 86769 102213 ) ( * 103185 )
      NEW M3 ( 86769 98937 ) ( * 102213 )
      NEW M2 ( 86769 103185 ) ( 86913 * )
      NEW M2 ( 86751 102213 ) ( 86769 * )
      NEW M2 ( 86769 98937 ) ( 87021 * )
      NEW M2 ( 86769 103185 ) VIA23
      NEW M2 ( 86769 102213 ) VIA23
      NEW M2 ( 86769 98937 ) VIA23
      NEW M1 ( 86913 103185 ) VIA12
      NEW M1 ( 86751 102213 ) VIA12
      NEW M1 ( 87021 98937 ) VIA12 ;
    - eco_held_joined ( spare_c040_INVx2_0 Y ) ( spare_c040_NAND2x1_0 A ) + USE SIGNAL ;
    - spare_c040_net_high ( spare_c040_tie_high H ) + USE SIGNAL ;
END NETS
END DESIGN
