VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cxp_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 93906 172800 ) ;
COMPONENTS 54 ;
    - u_bank0_hi.u_macro fakeram_256x128 + FIXED ( 76106 87696 ) N ;
    - u_bank0_lo.u_macro fakeram_256x128 + FIXED ( 1080 87696 ) FN ;
    - u_bank1_hi.u_macro fakeram_256x128 + FIXED ( 76106 1080 ) FS ;
    - u_bank1_lo.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) S ;
    - _16015_ INVx1_ASAP7_75t_L + PLACED ( 48978 2700 ) N ;
    - _16016_ INVx1_ASAP7_75t_L + PLACED ( 59238 15930 ) FS ;
    - _16017_ INVx1_ASAP7_75t_L + PLACED ( 41202 25650 ) FS ;
    - _16018_ INVx1_ASAP7_75t_L + PLACED ( 55782 11070 ) FS ;
    - _16019_ INVx1_ASAP7_75t_L + PLACED ( 54918 2160 ) N ;
    - _16020_ INVx1_ASAP7_75t_L + PLACED ( 55080 12150 ) FS ;
    - _16021_ INVx4_ASAP7_75t_L + PLACED ( 46926 76950 ) FS ;
    - _16029_ INVx2_ASAP7_75t_L + PLACED ( 37692 32400 ) N ;
    - _16032_ INVx1_ASAP7_75t_L + PLACED ( 58806 13230 ) FS ;
    - _16033_ INVx1_ASAP7_75t_L + PLACED ( 58968 11340 ) N ;
    - _16034_ INVx1_ASAP7_75t_L + PLACED ( 60156 18900 ) N ;
    - _16035_ INVx1_ASAP7_75t_L + PLACED ( 58266 11340 ) N ;
    - _16036_ INVx1_ASAP7_75t_L + PLACED ( 60804 16470 ) FS ;
    - _16037_ INVx1_ASAP7_75t_L + PLACED ( 44982 27000 ) N ;
    - _16038_ INVx1_ASAP7_75t_L + PLACED ( 35046 49950 ) FS ;
    - _16039_ INVx2_ASAP7_75t_L + PLACED ( 50166 16470 ) FS ;
    - _16044_ INVx1_ASAP7_75t_L + PLACED ( 52542 17010 ) FS ;
    - _16046_ AO21x1_ASAP7_75t_L + PLACED ( 48438 5400 ) N ;
    - _16047_ AO21x1_ASAP7_75t_L + PLACED ( 48546 5130 ) FS ;
    - _16052_ AO21x1_ASAP7_75t_L + PLACED ( 47952 5940 ) N ;
    - _16053_ AO21x1_ASAP7_75t_L + PLACED ( 48492 5670 ) FS ;
    - _16054_ NAND2x1_ASAP7_75t_L + PLACED ( 48600 4860 ) N ;
    - _16055_ AO21x1_ASAP7_75t_L + PLACED ( 48006 2430 ) FS ;
    - _16056_ AO21x1_ASAP7_75t_L + PLACED ( 47898 3240 ) N ;
    - _16057_ AO21x1_ASAP7_75t_L + PLACED ( 48708 3780 ) N ;
    - _16058_ AO21x1_ASAP7_75t_L + PLACED ( 48762 3510 ) FS ;
    - _16059_ NAND2x1_ASAP7_75t_L + PLACED ( 48330 2430 ) FS ;
    - _16061_ AO21x1_ASAP7_75t_L + PLACED ( 48276 1890 ) FS ;
    - _16062_ AO21x1_ASAP7_75t_L + PLACED ( 47952 1890 ) FS ;
    - _16064_ AO21x1_ASAP7_75t_L + PLACED ( 47844 2160 ) N ;
    - _16065_ AO21x1_ASAP7_75t_L + PLACED ( 48168 2160 ) N ;
    - _16066_ NAND2x1_ASAP7_75t_L + PLACED ( 48168 1350 ) FS ;
    - _16067_ AO21x1_ASAP7_75t_L + PLACED ( 48276 7020 ) N ;
    - _16068_ AO21x1_ASAP7_75t_L + PLACED ( 48276 6750 ) FS ;
    - _16069_ AO21x1_ASAP7_75t_L + PLACED ( 48114 7560 ) N ;
    - _16070_ AO21x1_ASAP7_75t_L + PLACED ( 48060 7290 ) FS ;
    - _16071_ NAND2x1_ASAP7_75t_L + PLACED ( 48600 7020 ) N ;
    - _16072_ AO21x1_ASAP7_75t_L + PLACED ( 48654 2430 ) FS ;
    - _16073_ AO21x1_ASAP7_75t_L + PLACED ( 48978 2430 ) FS ;
    - _16074_ AO21x1_ASAP7_75t_L + PLACED ( 49788 2970 ) FS ;
    - _16075_ AO21x1_ASAP7_75t_L + PLACED ( 49572 2160 ) N ;
    - _16076_ NAND2x1_ASAP7_75t_L + PLACED ( 49302 2430 ) FS ;
    - _16077_ AO21x1_ASAP7_75t_L + PLACED ( 48546 8640 ) N ;
    - _16078_ AO21x1_ASAP7_75t_L + PLACED ( 48870 8640 ) N ;
    - _16079_ AO21x1_ASAP7_75t_L + PLACED ( 49410 7830 ) FS ;
    - _16080_ AO21x1_ASAP7_75t_L + PLACED ( 49572 8100 ) N ;
    - _16081_ NAND2x1_ASAP7_75t_L + PLACED ( 49086 8100 ) N ;
    - _16094_ AO21x1_ASAP7_75t_SL + PLACED ( 49950 6210 ) FS ;
    - PHY_EDGE_ROW_0_2_Left_1263 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 19818 1080 ) N ;
    - FILLER_0_1024 FILLERxp5_ASAP7_75t_L + SOURCE DIST + PLACED ( 56376 1080 ) N ;
END COMPONENTS
END DESIGN
