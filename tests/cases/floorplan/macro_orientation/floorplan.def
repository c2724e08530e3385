VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN callao_nbic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1893120 1281420 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 3860 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 20160 1254960 N DO 3860 BY 1 STEP 480 0 ;
COMPONENTS 7 ;
    - u_delay_line.g_bank\[0\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 392640 22680 ) FS ;
    - u_delay_line.g_bank\[1\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1135680 22680 ) S ;
    - u_delay_line.g_bank\[2\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 392640 260970 ) N ;
    - u_delay_line.g_bank\[3\].u_bank.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1135680 260970 ) N ;
    - g_tracker\[0\].u_tracker.u_history_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 20160 1194380 ) N ;
    - g_tracker\[1\].u_tracker.u_history_ram.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 854400 1194380 ) N ;
    - u_estimator.u_coef_ram.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 479040 863410 ) FS ;
END COMPONENTS
END DESIGN
