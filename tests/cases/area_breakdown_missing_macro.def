VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pna ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2207160 1391040 ) ;
ROW ROW_0_1 CoreSite 11520 11340 N DO 4551 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_spectrum.u_record.u_rec0.u_macro RM_IHPSG13_1P_256x32_c2_bm_bist + FIXED ( 293760 498050 ) N ;
    - u_spectrum.u_record.u_rec4.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1227360 498050 ) N ;
    - _049231_ sg13g2_inv_1 + PLACED ( 100320 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 11520 11340 ) N ;
END COMPONENTS
END DESIGN
