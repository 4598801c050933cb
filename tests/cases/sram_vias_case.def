VERSION 5.8 ;
DESIGN sram_vias_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
VIAS 1 ;
    - via4_5_216_96_2_1_250_58 + VIARULE M5_M4widePWR0p864 + CUTSIZE 216 24  + LAYERS M4 V4 M5  + CUTSPACING 34 34  + ENCLOSURE 0 7 0 0  + ROWCOL 2 1  ;
END VIAS
COMPONENTS 1 ;
    - u_ram fakeram_256x64 + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 216 + SHAPE STRIPE ( 5000 0 ) ( 5000 3000 )
      NEW M4 0 + SHAPE STRIPE ( 5000 432 ) via4_5_216_96_2_1_250_58
      NEW M4 0 + SHAPE STRIPE ( 5000 800 ) via4_5_216_96_2_1_250_58 ;
END SPECIALNETS
END DESIGN
