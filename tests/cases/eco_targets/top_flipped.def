VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 251262 359640 ) ;
COMPONENTS 55 ;
    - u_slice0 cxp_slice + FIXED ( 16032 185760 ) N ;
    - u_slice1 cxp_slice + FIXED ( 115920 185760 ) N ;
    - u_slice2 cxp_slice + FIXED ( 16032 1080 ) S ;
    - u_slice3 cxp_slice + FIXED ( 115920 1080 ) FS ;
    - u_tracker cxp_tracker + FIXED ( 220612 148464 ) N ;
    - _05887_ INVx1_ASAP7_75t_L + PLACED ( 32778 179550 ) FS ;
    - _05888_ INVx1_ASAP7_75t_L + PLACED ( 16848 175230 ) FS ;
    - _05889_ INVx1_ASAP7_75t_L + PLACED ( 14418 169830 ) FS ;
    - _05890_ INVx1_ASAP7_75t_L + PLACED ( 130842 175500 ) N ;
    - _05891_ INVx1_ASAP7_75t_L + PLACED ( 145692 175230 ) FS ;
    - _05892_ INVx2_ASAP7_75t_L + PLACED ( 44820 176040 ) N ;
    - _05893_ INVx3_ASAP7_75t_L + PLACED ( 214812 169560 ) N ;
    - _05894_ INVx1_ASAP7_75t_L + PLACED ( 222318 4860 ) N ;
    - _05895_ INVx2_ASAP7_75t_L + PLACED ( 214650 163350 ) FS ;
    - _05896_ INVx1_ASAP7_75t_L + PLACED ( 35748 182790 ) FS ;
    - _05897_ INVx1_ASAP7_75t_L + PLACED ( 131166 183330 ) FS ;
    - _05898_ INVx1_ASAP7_75t_L + PLACED ( 36450 175230 ) FS ;
    - _05899_ INVx1_ASAP7_75t_L + PLACED ( 46278 182520 ) N ;
    - _05900_ INVx1_ASAP7_75t_L + PLACED ( 145422 182520 ) N ;
    - _05901_ INVx1_ASAP7_75t_L + PLACED ( 46872 175230 ) FS ;
    - _05902_ INVx1_ASAP7_75t_L + PLACED ( 221238 3510 ) FS ;
    - _05903_ INVx1_ASAP7_75t_L + PLACED ( 221076 3240 ) N ;
    - _05904_ INVx1_ASAP7_75t_L + PLACED ( 224208 4860 ) N ;
    - _05905_ INVx1_ASAP7_75t_L + PLACED ( 225180 4320 ) N ;
    - _05906_ INVx1_ASAP7_75t_L + PLACED ( 223344 3780 ) N ;
    - _05907_ INVx1_ASAP7_75t_L + PLACED ( 221994 3240 ) N ;
    - _05908_ INVx1_ASAP7_75t_L + PLACED ( 221778 3510 ) FS ;
    - _05909_ INVx1_ASAP7_75t_L + PLACED ( 226692 4320 ) N ;
    - _05910_ INVx1_ASAP7_75t_L + PLACED ( 222804 5400 ) N ;
    - _05911_ INVx1_ASAP7_75t_L + PLACED ( 225018 5940 ) N ;
    - _05912_ INVx1_ASAP7_75t_L + PLACED ( 225180 5940 ) N ;
    - _05913_ INVx1_ASAP7_75t_L + PLACED ( 223290 5400 ) N ;
    - _05914_ INVx1_ASAP7_75t_L + PLACED ( 222372 6210 ) FS ;
    - _05915_ INVx1_ASAP7_75t_L + PLACED ( 224586 6750 ) FS ;
    - _05916_ INVx1_ASAP7_75t_L + PLACED ( 224316 8100 ) N ;
    - _05917_ INVx1_ASAP7_75t_L + PLACED ( 224424 7830 ) FS ;
    - _05918_ INVx1_ASAP7_75t_L + PLACED ( 222912 4050 ) FS ;
    - _05919_ INVx1_ASAP7_75t_L + PLACED ( 226260 2700 ) N ;
    - _05920_ INVx1_ASAP7_75t_L + PLACED ( 221184 2430 ) FS ;
    - _05921_ INVx1_ASAP7_75t_L + PLACED ( 224586 4320 ) N ;
    - _05922_ INVx1_ASAP7_75t_L + PLACED ( 225450 3510 ) FS ;
    - _05923_ INVx1_ASAP7_75t_L + PLACED ( 223398 2700 ) N ;
    - _05924_ INVx1_ASAP7_75t_L + PLACED ( 225396 1620 ) N ;
    - _05925_ INVx1_ASAP7_75t_L + PLACED ( 226692 1620 ) N ;
    - _05926_ INVx1_ASAP7_75t_L + PLACED ( 227556 1890 ) FS ;
    - _05927_ INVx1_ASAP7_75t_L + PLACED ( 226260 1620 ) N ;
    - _05928_ INVx1_ASAP7_75t_L + PLACED ( 226422 2430 ) FS ;
    - _05929_ INVx1_ASAP7_75t_L + PLACED ( 224316 2430 ) FS ;
    - _05930_ INVx1_ASAP7_75t_L + PLACED ( 227394 3510 ) FS ;
    - _05931_ INVx1_ASAP7_75t_L + PLACED ( 226044 1890 ) FS ;
    - _05932_ INVx1_ASAP7_75t_L + PLACED ( 224640 2160 ) N ;
    - _05933_ BUFx6f_ASAP7_75t_L + PLACED ( 20844 179550 ) FS ;
    - _06138_ NAND2x1_ASAP7_75t_SL + PLACED ( 3186 163080 ) N ;
    - PHY_EDGE_ROW_0_e_e_2_Left_654 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 210870 540 ) N ;
    - FILLER_0_243 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 13122 540 ) N ;
END COMPONENTS
END DESIGN
