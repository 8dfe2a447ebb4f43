# ------------------------------------------------------------------------------
# routed.def  Routed scratch excerpt, held net as special wiring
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
SPECIALNETS 1 ;
    - _021140_ + USE SIGNAL
      + ROUTED M2 18 + SHAPE COREWIRE ( 86719 102213 ) ( 86746 102213 )
      NEW M3 18 + SHAPE COREWIRE ( 86769 102204 ) ( 86769 103194 )
      NEW M3 18 + SHAPE COREWIRE ( 86769 98928 ) ( 86769 102222 )
      NEW M2 18 + SHAPE COREWIRE ( 86760 103185 ) ( 86922 103185 )
      NEW M2 18 + SHAPE COREWIRE ( 86742 102213 ) ( 86778 102213 )
      NEW M2 18 + SHAPE COREWIRE ( 86760 98937 ) ( 87030 98937 )
      NEW M2 0 + SHAPE COREWIRE ( 86769 103185 ) VIA23
      NEW M2 0 + SHAPE COREWIRE ( 86769 102213 ) VIA23
      NEW M2 0 + SHAPE COREWIRE ( 86769 98937 ) VIA23
      NEW M1 0 + SHAPE COREWIRE ( 86913 103185 ) VIA12
      NEW M1 0 + SHAPE COREWIRE ( 86751 102213 ) VIA12
      NEW M1 0 + SHAPE COREWIRE ( 87021 98937 ) VIA12 ;
END SPECIALNETS
NETS 3 ;
    - _021140_ ( _106657_ B1 ) ( _105783_ Y ) ( rebuffer7753 A ) + USE SIGNAL ;
    - eco_held_joined ( spare_c040_INVx2_0 Y ) ( spare_c040_NAND2x1_0 A ) + USE SIGNAL
      + ROUTED M2 ( 85509 96777 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 85509 96780 ) RECT ( -9 8 9 20 ) 
      NEW M4 ( 85509 96780 ) ( 86229 * )
      NEW M3 ( 86229 96741 ) ( * 96780 )
      NEW M3 ( 85509 96777 ) ( * 96780 )
      NEW M2 ( 86229 96741 ) ( 86265 * )
      NEW M3 ( 86229 96780 ) VIA34
      NEW M3 ( 85509 96780 ) VIA34
      NEW M2 ( 85509 96777 ) VIA23
      NEW M2 ( 86229 96741 ) VIA23
      NEW M1 ( 85509 96777 ) VIA12
      NEW M1 ( 86265 96741 ) VIA12 ;
    - spare_c040_net_high ( spare_c040_tie_high H ) + USE SIGNAL ;
END NETS
END DESIGN
