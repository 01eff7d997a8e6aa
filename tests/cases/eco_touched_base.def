# ECO touched-cell case: forty cells and ten fill cells, written by hand
VERSION 5.8 ;
DESIGN touched_case ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 50 ;
    - cell_0 sg13g2_inv_1 + PLACED ( 0 0 ) N ;
    - cell_1 sg13g2_inv_1 + PLACED ( 480 0 ) N ;
    - cell_2 sg13g2_inv_1 + PLACED ( 960 0 ) N ;
    - cell_3 sg13g2_inv_1 + PLACED ( 1440 0 ) N ;
    - cell_4 sg13g2_inv_1 + PLACED ( 1920 0 ) N ;
    - cell_5 sg13g2_inv_1 + PLACED ( 2400 0 ) N ;
    - cell_6 sg13g2_inv_1 + PLACED ( 2880 0 ) N ;
    - cell_7 sg13g2_inv_1 + PLACED ( 3360 0 ) N ;
    - cell_8 sg13g2_inv_1 + PLACED ( 3840 0 ) N ;
    - cell_9 sg13g2_inv_1 + PLACED ( 4320 0 ) N ;
    - cell_10 sg13g2_inv_1 + PLACED ( 4800 0 ) N ;
    - cell_11 sg13g2_inv_1 + PLACED ( 5280 0 ) N ;
    - cell_12 sg13g2_inv_1 + PLACED ( 5760 0 ) N ;
    - cell_13 sg13g2_inv_1 + PLACED ( 6240 0 ) N ;
    - cell_14 sg13g2_inv_1 + PLACED ( 6720 0 ) N ;
    - cell_15 sg13g2_inv_1 + PLACED ( 7200 0 ) N ;
    - cell_16 sg13g2_inv_1 + PLACED ( 7680 0 ) N ;
    - cell_17 sg13g2_inv_1 + PLACED ( 8160 0 ) N ;
    - cell_18 sg13g2_inv_1 + PLACED ( 8640 0 ) N ;
    - cell_19 sg13g2_inv_1 + PLACED ( 9120 0 ) N ;
    - cell_20 sg13g2_inv_1 + PLACED ( 9600 0 ) N ;
    - cell_21 sg13g2_inv_1 + PLACED ( 10080 0 ) N ;
    - cell_22 sg13g2_inv_1 + PLACED ( 10560 0 ) N ;
    - cell_23 sg13g2_inv_1 + PLACED ( 11040 0 ) N ;
    - cell_24 sg13g2_inv_1 + PLACED ( 11520 0 ) N ;
    - cell_25 sg13g2_inv_1 + PLACED ( 12000 0 ) N ;
    - cell_26 sg13g2_inv_1 + PLACED ( 12480 0 ) N ;
    - cell_27 sg13g2_inv_1 + PLACED ( 12960 0 ) N ;
    - cell_28 sg13g2_inv_1 + PLACED ( 13440 0 ) N ;
    - cell_29 sg13g2_inv_1 + PLACED ( 13920 0 ) N ;
    - cell_30 sg13g2_inv_1 + PLACED ( 14400 0 ) N ;
    - cell_31 sg13g2_inv_1 + PLACED ( 14880 0 ) N ;
    - cell_32 sg13g2_inv_1 + PLACED ( 15360 0 ) N ;
    - cell_33 sg13g2_inv_1 + PLACED ( 15840 0 ) N ;
    - cell_34 sg13g2_inv_1 + PLACED ( 16320 0 ) N ;
    - cell_35 sg13g2_inv_1 + PLACED ( 16800 0 ) N ;
    - cell_36 sg13g2_inv_1 + PLACED ( 17280 0 ) N ;
    - cell_37 sg13g2_inv_1 + PLACED ( 17760 0 ) N ;
    - cell_38 sg13g2_inv_1 + PLACED ( 18240 0 ) N ;
    - cell_39 sg13g2_inv_1 + PLACED ( 18720 0 ) N ;
    - fill_0 sg13g2_fill_1 + PLACED ( 0 3780 ) N ;
    - fill_1 sg13g2_fill_1 + PLACED ( 480 3780 ) N ;
    - fill_2 sg13g2_fill_1 + PLACED ( 960 3780 ) N ;
    - fill_3 sg13g2_fill_1 + PLACED ( 1440 3780 ) N ;
    - fill_4 sg13g2_fill_1 + PLACED ( 1920 3780 ) N ;
    - fill_5 sg13g2_fill_1 + PLACED ( 2400 3780 ) N ;
    - fill_6 sg13g2_fill_1 + PLACED ( 2880 3780 ) N ;
    - fill_7 sg13g2_fill_1 + PLACED ( 3360 3780 ) N ;
    - fill_8 sg13g2_fill_1 + PLACED ( 3840 3780 ) N ;
    - fill_9 sg13g2_fill_1 + PLACED ( 4320 3780 ) N ;
END COMPONENTS
END DESIGN
