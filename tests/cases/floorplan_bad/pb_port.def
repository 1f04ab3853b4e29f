VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pb_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196236 196290 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3554 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 3554 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 3554 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 3554 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_data0 fakeram_256x128 + FIXED ( 3996 45360 ) FN ;
- u_data1 fakeram_256x128 + FIXED ( 32724 45360 ) N ;
- u_data2 fakeram_256x128 + FIXED ( 51624 45360 ) N ;
- u_data3 fakeram_256x128 + FIXED ( 80352 45360 ) N ;
- u_data4 fakeram_256x128 + FIXED ( 99198 45360 ) FN ;
- u_data5 fakeram_256x128 + FIXED ( 127926 45360 ) N ;
- u_data6 fakeram_256x128 + FIXED ( 146772 45360 ) FN ;
- u_data7 fakeram_256x128 + FIXED ( 175500 45360 ) N ;
- u_flop SDFHx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
- u_crowded INVx2_ASAP7_75t_R + PLACED ( 21000 45360 ) N ;
END COMPONENTS
PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 50000 196290 ) S ;
- mac_valid + NET mac_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 196290 ) S ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 70000 196290 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 80000 196290 ) S ;
END PINS
NETS 3 ;
- core_clk ( PIN core_clk ) ( u_flop CLK ) + USE SIGNAL ;
- scan_in[0] ( PIN scan_in[0] ) ( u_flop D ) + USE SIGNAL ;
- scan_out[0] ( PIN scan_out[0] ) ( u_flop QN ) + USE SIGNAL ;
END NETS
END DESIGN
