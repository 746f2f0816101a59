VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN util_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 30 ;
- cell0 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- cell1 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
- cell2 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- cell3 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
- cell4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
- cell5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
- cell6 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2160 ) N ;
- cell7 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 2430 ) FS ;
- cell8 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
- cell9 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
- cell10 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1080 ) N ;
- cell11 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- cell12 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1620 ) N ;
- cell13 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1890 ) FS ;
- cell14 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
- cell15 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 2430 ) FS ;
- cell16 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
- cell17 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
- cell18 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
- cell19 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1350 ) FS ;
- cell20 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
- cell21 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1890 ) FS ;
- cell22 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 2160 ) N ;
- cell23 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
- cell24 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 540 ) N ;
- cell25 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
- cell26 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- cell27 DFFHQNx1_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
- cell28 DFFHQNx1_ASAP7_75t_R + PLACED ( 1620 1620 ) N ;
- cell29 DFFHQNx1_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
END COMPONENTS
END DESIGN
