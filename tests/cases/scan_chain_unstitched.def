VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN scan_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 5 ;
- first SDFHx1_ASAP7_75t_R ;
- second SDFHx1_ASAP7_75t_R ;
- third SDFHx1_ASAP7_75t_R ;
- lone SDFHx1_ASAP7_75t_R ;
- stray SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 8 ;
- clk ( PIN clk ) ( first CLK ) ( second CLK ) ( third CLK ) ( lone CLK ) ( stray CLK ) + USE SIGNAL ;
- scan_en ( PIN scan_en ) ( first SE ) ( second SE ) ( third SE ) ( lone SE ) ( stray SE ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
- first_qn ( first QN ) ( second SI ) + USE SIGNAL ;
- second_qn ( second QN ) ( third SI ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( third QN ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( lone SI ) + USE SIGNAL ;
- scan_out[1] ( PIN scan_out[1] ) ( lone QN ) + USE SIGNAL ;
END NETS
END DESIGN
