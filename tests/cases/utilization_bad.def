# Bad input for scripts/utilization.py: 54% of the core, fill left out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 1080 ) ;
ROW ROW_0 asap7sc7p5t 1080 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 540 N DO 100 BY 1 STEP 54 0 ;

COMPONENTS 22 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 270 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1350 270 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 270 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 1890 270 ) N ;
    - gate0 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 270 ) N ;
    - gate1 NAND2xp5_ASAP7_75t_R + PLACED ( 2430 270 ) N ;
    - gate2 NAND2xp5_ASAP7_75t_R + PLACED ( 2700 270 ) N ;
    - gate3 NAND2xp5_ASAP7_75t_R + PLACED ( 2970 270 ) N ;
    - gate4 NAND2xp5_ASAP7_75t_R + PLACED ( 3240 270 ) N ;
    - gate5 NAND2xp5_ASAP7_75t_R + PLACED ( 3510 270 ) N ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 3780 270 ) N ;
    - tap1 TAPCELL_ASAP7_75t_R + PLACED ( 4050 270 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - fill1 FILLER_ASAP7_75t_R + PLACED ( 4590 270 ) N ;
    - fill2 FILLER_ASAP7_75t_R + PLACED ( 4860 270 ) N ;
    - fill3 FILLER_ASAP7_75t_R + PLACED ( 5130 270 ) N ;
    - fill4 FILLER_ASAP7_75t_R + PLACED ( 5400 270 ) N ;
    - fill5 FILLER_ASAP7_75t_R + PLACED ( 5670 270 ) N ;
    - fill6 FILLER_ASAP7_75t_R + PLACED ( 5940 270 ) N ;
    - fill7 FILLER_ASAP7_75t_R + PLACED ( 6210 270 ) N ;
    - fill8 FILLER_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - fill9 FILLER_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
END COMPONENTS
END DESIGN
