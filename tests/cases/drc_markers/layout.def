VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN drc_markers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 30000 ) ;
VIAS 6 ;
    - via1_2_17928_18_1_498_36_36 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 498  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
    - VIA34_1_2_58_52 + RECT M3 ( -40 -17 ) ( 40 17 ) + RECT M4 ( -46 -12 ) ( 46 12 ) + RECT V3 ( 17 -12 ) ( 35 12 ) + RECT V3 ( -35 -12 ) ( -17 12 ) ;
    - VIA45_1_2_58_58 + RECT M4 ( -52 -12 ) ( 52 12 ) + RECT M5 ( -60 -23 ) ( 60 23 ) + RECT V4 ( 17 -12 ) ( 41 12 ) + RECT V4 ( -41 -12 ) ( -17 12 ) ;
    - VIA56_4_1_78_78 + RECT M5 ( -60 -144 ) ( 60 144 ) + RECT M6 ( -23 -144 ) ( 23 144 ) + RECT V5 ( -12 101 ) ( 12 133 ) + RECT V5 ( -12 23 ) ( 12 55 ) + RECT V5 ( -12 -55 ) ( 12 -23 ) + RECT V5 ( -12 -133 ) ( 12 -101 ) ;
    - via7_8_120_1600_4_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 667  + ROWCOL 4 1  ;
END VIAS
COMPONENTS 2 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - u_ram fakeram7_128x64 + FIXED ( 20000 5000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 5000 500 ) ( 5000 28000 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 1000 1080 ) ( 39000 1080 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 20000 1080 ) via1_2_17928_18_1_498_36_36
      NEW M4 0 + SHAPE STRIPE ( 5000 1080 ) VIA45_1_2_58_58
      NEW M3 34 + SHAPE DRCFILL ( 4955 1080 ) ( 5045 1080 )
      NEW M3 0 + SHAPE STRIPE ( 5000 1080 ) VIA34_1_2_58_52
      NEW M2 0 + SHAPE STRIPE ( 5000 1080 ) VIA23_1_3_36_36
      NEW M4 0 + SHAPE STRIPE ( 25000 10000 ) VIA45_1_2_58_58
      NEW M7 0 + SHAPE STRIPE ( 5000 20000 ) via7_8_120_1600_4_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 5000 20000 ) VIA56_4_1_78_78 ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u_inv Y ) + USE SIGNAL
      + ROUTED M4 ( 8000 3000 ) ( 12000 * )
      NEW M4 ( 12000 3000 ) VIA45 ;
END NETS
END DESIGN
