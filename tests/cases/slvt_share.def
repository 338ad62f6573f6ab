VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slvt_share ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
COMPONENTS 20 ;
    - cell_0 INVx1_ASAP7_75t_SL ;
    - cell_1 NAND2x1_ASAP7_75t_SL ;
    - cell_2 BUFx2_ASAP7_75t_SL ;
    - cell_3 INVx1_ASAP7_75t_R ;
    - cell_4 NAND2x1_ASAP7_75t_R ;
    - cell_5 NOR2x1_ASAP7_75t_R ;
    - cell_6 AND2x2_ASAP7_75t_L ;
    - cell_7 OR2x2_ASAP7_75t_L ;
    - cell_8 SDFHx1_ASAP7_75t_R ;
    - cell_9 BUFx2_ASAP7_75t_R ;
    - tap_0 TAPCELL_ASAP7_75t_R ;
    - tap_1 TAPCELL_ASAP7_75t_R ;
    - tap_2 TAPCELL_ASAP7_75t_R ;
    - tap_3 TAPCELL_ASAP7_75t_R ;
    - tap_4 TAPCELL_ASAP7_75t_R ;
    - tap_5 TAPCELL_ASAP7_75t_R ;
    - tap_6 TAPCELL_ASAP7_75t_R ;
    - tap_7 TAPCELL_ASAP7_75t_R ;
    - tap_8 TAPCELL_ASAP7_75t_R ;
    - tap_9 TAPCELL_ASAP7_75t_R ;
END COMPONENTS
END DESIGN
