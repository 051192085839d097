VERSION 5.8 ;
DESIGN eco_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 15 ;
    - u_bank0_lo.u_macro fakeram_256x128 + FIXED ( 1080 4320 ) FN ;
    - u_a0 NAND2x1_ASAP7_75t_SL + PLACED ( 1080 1350 ) N ;
    - u_a1 NOR2x1_ASAP7_75t_SL + PLACED ( 2080 1350 ) N ;
    - u_a2 INVx1_ASAP7_75t_SL + PLACED ( 3080 1350 ) N ;
    - u_a3 BUFx2_ASAP7_75t_SL + PLACED ( 4080 1350 ) N ;
    - u_a4 AOI22x1_ASAP7_75t_SL + PLACED ( 5080 1350 ) N ;
    - u_a5 OAI21x1_ASAP7_75t_SL + PLACED ( 6080 1350 ) N ;
    - u_a6 NAND2x1_ASAP7_75t_L + PLACED ( 7134 1350 ) N ;
    - u_a7 NOR2x1_ASAP7_75t_L + PLACED ( 8080 1350 ) N ;
    - u_a8 INVx1_ASAP7_75t_L + PLACED ( 9080 1350 ) N ;
    - u_a9 BUFx4_ASAP7_75t_L + PLACED ( 10080 1350 ) N ;
    - u_a10 AO21x1_ASAP7_75t_L + PLACED ( 11080 1350 ) N ;
    - u_a11 XOR2x1_ASAP7_75t_L + PLACED ( 12080 1350 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1350 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 19000 1350 ) N ;
END COMPONENTS
END DESIGN
