VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_short ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 60 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - inverter_0 INVx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - inverter_1 INVx1_ASAP7_75t_R + PLACED ( 702 540 ) N ;
    - inverter_2 INVx1_ASAP7_75t_R + PLACED ( 864 540 ) N ;
    - inverter_3 INVx1_ASAP7_75t_R + PLACED ( 1026 540 ) N ;
    - inverter_4 INVx1_ASAP7_75t_R + PLACED ( 1188 540 ) N ;
    - inverter_5 INVx1_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - inverter_6 INVx1_ASAP7_75t_R + PLACED ( 1512 540 ) N ;
    - inverter_7 INVx1_ASAP7_75t_R + PLACED ( 1674 540 ) N ;
    - inverter_8 INVx1_ASAP7_75t_R + PLACED ( 1836 540 ) N ;
    - inverter_9 INVx1_ASAP7_75t_R + PLACED ( 1998 540 ) N ;
    - inverter_10 INVx1_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - inverter_11 INVx1_ASAP7_75t_R + PLACED ( 2322 540 ) N ;
    - inverter_12 INVx1_ASAP7_75t_R + PLACED ( 2484 540 ) N ;
    - inverter_13 INVx1_ASAP7_75t_R + PLACED ( 2646 540 ) N ;
    - inverter_14 INVx1_ASAP7_75t_R + PLACED ( 2808 540 ) N ;
    - inverter_15 INVx1_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - inverter_16 INVx1_ASAP7_75t_R + PLACED ( 3132 540 ) N ;
    - inverter_17 INVx1_ASAP7_75t_R + PLACED ( 3294 540 ) N ;
    - inverter_18 INVx1_ASAP7_75t_R + PLACED ( 3456 540 ) N ;
    - inverter_19 INVx1_ASAP7_75t_R + PLACED ( 3618 540 ) N ;
    - inverter_20 INVx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - inverter_21 INVx1_ASAP7_75t_R + PLACED ( 702 810 ) FS ;
    - inverter_22 INVx1_ASAP7_75t_R + PLACED ( 864 810 ) FS ;
    - inverter_23 INVx1_ASAP7_75t_R + PLACED ( 1026 810 ) FS ;
    - inverter_24 INVx1_ASAP7_75t_R + PLACED ( 1188 810 ) FS ;
    - inverter_25 INVx1_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
    - inverter_26 INVx1_ASAP7_75t_R + PLACED ( 1512 810 ) FS ;
    - inverter_27 INVx1_ASAP7_75t_R + PLACED ( 1674 810 ) FS ;
    - inverter_28 INVx1_ASAP7_75t_R + PLACED ( 1836 810 ) FS ;
    - inverter_29 INVx1_ASAP7_75t_R + PLACED ( 1998 810 ) FS ;
    - inverter_30 INVx1_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - inverter_31 INVx1_ASAP7_75t_R + PLACED ( 2322 810 ) FS ;
    - inverter_32 INVx1_ASAP7_75t_R + PLACED ( 2484 810 ) FS ;
    - inverter_33 INVx1_ASAP7_75t_R + PLACED ( 2646 810 ) FS ;
    - inverter_34 INVx1_ASAP7_75t_R + PLACED ( 2808 810 ) FS ;
    - inverter_35 INVx1_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - inverter_36 INVx1_ASAP7_75t_R + PLACED ( 3132 810 ) FS ;
    - inverter_37 INVx1_ASAP7_75t_R + PLACED ( 3294 810 ) FS ;
    - inverter_38 INVx1_ASAP7_75t_R + PLACED ( 3456 810 ) FS ;
    - inverter_39 INVx1_ASAP7_75t_R + PLACED ( 3618 810 ) FS ;
    - inverter_40 INVx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - inverter_41 INVx1_ASAP7_75t_R + PLACED ( 702 1080 ) N ;
    - inverter_42 INVx1_ASAP7_75t_R + PLACED ( 864 1080 ) N ;
    - inverter_43 INVx1_ASAP7_75t_R + PLACED ( 1026 1080 ) N ;
END COMPONENTS
END DESIGN
