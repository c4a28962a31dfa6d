VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solve_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 132192 123120 ) ;
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 81000 ) ( 132192 * ) ;
END SPECIALNETS
NETS 3 ;
    - _00030_ ( g_lane\[1\].u_lane.u_fma.s4_rounded\[24\]$_DFF_P_ D ) ( _67903_ Y ) + USE SIGNAL
      + ROUTED M3 ( 32625 82737 ) ( * 85167 )
      NEW M2 ( 32625 85167 ) ( 32697 * )
      NEW M2 ( 32625 82737 ) VIA23
      NEW M2 ( 32625 85167 ) VIA23
      NEW M1 ( 32697 85167 ) VIA12 ;
    - _00032_ ( g_lane\[1\].u_lane.u_fma.s4_rounded\[10\]$_DFF_P_ D ) ( _67932_ Y ) + USE SIGNAL
      + ROUTED M2 ( 33201 87939 ) ( 34029 * )
      NEW M3 ( 34029 87939 ) ( * 88137 )
      NEW M2 ( 34029 88137 ) ( 34281 * 0 )
      NEW M1 ( 33201 87939 ) VIA12
      NEW M2 ( 34029 87939 ) VIA23
      NEW M2 ( 34029 88137 ) VIA23 ;
    - _00033_ ( g_lane\[1\].u_lane.u_fma.s4_rounded\[11\]$_DFF_P_ D ) ( _67933_ Y ) + USE SIGNAL
      + ROUTED M3 ( 33633 86517 ) ( * 88065 )
      NEW M2 ( 33237 88065 ) ( 33633 * )
      NEW M2 ( 33633 86517 ) VIA23
      NEW M2 ( 33633 88065 ) VIA23
      NEW M1 ( 33237 88065 ) VIA12 ;
END NETS
END DESIGN
