# Rectangle over its utilization: 60 register files take 53.3% of the slot
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN idetx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180360 175230 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 3340 BY 1 STEP 54 0 ;
COMPONENTS 60 ;
    - u_ram_0 fakeregfile_128x64 + FIXED ( 0 0 ) N ;
    - u_ram_1 fakeregfile_128x64 + FIXED ( 8640 0 ) N ;
    - u_ram_2 fakeregfile_128x64 + FIXED ( 17280 0 ) N ;
    - u_ram_3 fakeregfile_128x64 + FIXED ( 25920 0 ) N ;
    - u_ram_4 fakeregfile_128x64 + FIXED ( 34560 0 ) N ;
    - u_ram_5 fakeregfile_128x64 + FIXED ( 43200 0 ) N ;
    - u_ram_6 fakeregfile_128x64 + FIXED ( 51840 0 ) N ;
    - u_ram_7 fakeregfile_128x64 + FIXED ( 60480 0 ) N ;
    - u_ram_8 fakeregfile_128x64 + FIXED ( 69120 0 ) N ;
    - u_ram_9 fakeregfile_128x64 + FIXED ( 77760 0 ) N ;
    - u_ram_10 fakeregfile_128x64 + FIXED ( 86400 0 ) N ;
    - u_ram_11 fakeregfile_128x64 + FIXED ( 95040 0 ) N ;
    - u_ram_12 fakeregfile_128x64 + FIXED ( 103680 0 ) N ;
    - u_ram_13 fakeregfile_128x64 + FIXED ( 112320 0 ) N ;
    - u_ram_14 fakeregfile_128x64 + FIXED ( 120960 0 ) N ;
    - u_ram_15 fakeregfile_128x64 + FIXED ( 129600 0 ) N ;
    - u_ram_16 fakeregfile_128x64 + FIXED ( 138240 0 ) N ;
    - u_ram_17 fakeregfile_128x64 + FIXED ( 146880 0 ) N ;
    - u_ram_18 fakeregfile_128x64 + FIXED ( 155520 0 ) N ;
    - u_ram_19 fakeregfile_128x64 + FIXED ( 164160 0 ) N ;
    - u_ram_20 fakeregfile_128x64 + FIXED ( 0 33750 ) N ;
    - u_ram_21 fakeregfile_128x64 + FIXED ( 8640 33750 ) N ;
    - u_ram_22 fakeregfile_128x64 + FIXED ( 17280 33750 ) N ;
    - u_ram_23 fakeregfile_128x64 + FIXED ( 25920 33750 ) N ;
    - u_ram_24 fakeregfile_128x64 + FIXED ( 34560 33750 ) N ;
    - u_ram_25 fakeregfile_128x64 + FIXED ( 43200 33750 ) N ;
    - u_ram_26 fakeregfile_128x64 + FIXED ( 51840 33750 ) N ;
    - u_ram_27 fakeregfile_128x64 + FIXED ( 60480 33750 ) N ;
    - u_ram_28 fakeregfile_128x64 + FIXED ( 69120 33750 ) N ;
    - u_ram_29 fakeregfile_128x64 + FIXED ( 77760 33750 ) N ;
    - u_ram_30 fakeregfile_128x64 + FIXED ( 86400 33750 ) N ;
    - u_ram_31 fakeregfile_128x64 + FIXED ( 95040 33750 ) N ;
    - u_ram_32 fakeregfile_128x64 + FIXED ( 103680 33750 ) N ;
    - u_ram_33 fakeregfile_128x64 + FIXED ( 112320 33750 ) N ;
    - u_ram_34 fakeregfile_128x64 + FIXED ( 120960 33750 ) N ;
    - u_ram_35 fakeregfile_128x64 + FIXED ( 129600 33750 ) N ;
    - u_ram_36 fakeregfile_128x64 + FIXED ( 138240 33750 ) N ;
    - u_ram_37 fakeregfile_128x64 + FIXED ( 146880 33750 ) N ;
    - u_ram_38 fakeregfile_128x64 + FIXED ( 155520 33750 ) N ;
    - u_ram_39 fakeregfile_128x64 + FIXED ( 164160 33750 ) N ;
    - u_ram_40 fakeregfile_128x64 + FIXED ( 0 67500 ) N ;
    - u_ram_41 fakeregfile_128x64 + FIXED ( 8640 67500 ) N ;
    - u_ram_42 fakeregfile_128x64 + FIXED ( 17280 67500 ) N ;
    - u_ram_43 fakeregfile_128x64 + FIXED ( 25920 67500 ) N ;
    - u_ram_44 fakeregfile_128x64 + FIXED ( 34560 67500 ) N ;
    - u_ram_45 fakeregfile_128x64 + FIXED ( 43200 67500 ) N ;
    - u_ram_46 fakeregfile_128x64 + FIXED ( 51840 67500 ) N ;
    - u_ram_47 fakeregfile_128x64 + FIXED ( 60480 67500 ) N ;
    - u_ram_48 fakeregfile_128x64 + FIXED ( 69120 67500 ) N ;
    - u_ram_49 fakeregfile_128x64 + FIXED ( 77760 67500 ) N ;
    - u_ram_50 fakeregfile_128x64 + FIXED ( 86400 67500 ) N ;
    - u_ram_51 fakeregfile_128x64 + FIXED ( 95040 67500 ) N ;
    - u_ram_52 fakeregfile_128x64 + FIXED ( 103680 67500 ) N ;
    - u_ram_53 fakeregfile_128x64 + FIXED ( 112320 67500 ) N ;
    - u_ram_54 fakeregfile_128x64 + FIXED ( 120960 67500 ) N ;
    - u_ram_55 fakeregfile_128x64 + FIXED ( 129600 67500 ) N ;
    - u_ram_56 fakeregfile_128x64 + FIXED ( 138240 67500 ) N ;
    - u_ram_57 fakeregfile_128x64 + FIXED ( 146880 67500 ) N ;
    - u_ram_58 fakeregfile_128x64 + FIXED ( 155520 67500 ) N ;
    - u_ram_59 fakeregfile_128x64 + FIXED ( 164160 67500 ) N ;
END COMPONENTS
END DESIGN
