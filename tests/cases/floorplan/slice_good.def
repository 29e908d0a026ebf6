VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN swag_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
ROW row_0 core 1000 1000 N DO 18 BY 1 STEP 1000 0 ;
ROW row_1 core 1000 3000 FS DO 18 BY 1 STEP 1000 0 ;
ROW row_2 core 7000 5000 N DO 6 BY 1 STEP 1000 0 ;
ROW row_3 core 7000 7000 FS DO 6 BY 1 STEP 1000 0 ;
ROW row_4 core 7000 9000 N DO 6 BY 1 STEP 1000 0 ;
ROW row_5 core 7000 11000 FS DO 6 BY 1 STEP 1000 0 ;
ROW row_6 core 7000 13000 N DO 6 BY 1 STEP 1000 0 ;
ROW row_7 core 7000 15000 FS DO 6 BY 1 STEP 1000 0 ;
ROW row_8 core 7000 17000 N DO 6 BY 1 STEP 1000 0 ;
COMPONENTS 16 ;
- ram_west test_ram + FIXED ( 1000 6000 ) FN ;
- ram_east test_ram + FIXED ( 14000 6000 ) N ;
- flop_0_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
- flop_0_1 SDFHx1_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
- flop_1_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 1000 ) N ;
- flop_1_1 SDFHx1_ASAP7_75t_R + PLACED ( 7000 1000 ) N ;
- flop_2_0 SDFHx1_ASAP7_75t_R + PLACED ( 9000 1000 ) N ;
- flop_2_1 SDFHx1_ASAP7_75t_R + PLACED ( 11000 1000 ) N ;
- flop_3_0 SDFHx1_ASAP7_75t_R + PLACED ( 13000 1000 ) N ;
- flop_3_1 SDFHx1_ASAP7_75t_R + PLACED ( 15000 1000 ) N ;
- buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 1000 3000 ) FS ;
- buffer_1 BUFx2_ASAP7_75t_R + PLACED ( 3000 3000 ) FS ;
- buffer_2 BUFx2_ASAP7_75t_R + PLACED ( 5000 3000 ) FS ;
- buffer_3 BUFx2_ASAP7_75t_R + PLACED ( 7000 3000 ) FS ;
- buffer_4 BUFx2_ASAP7_75t_R + PLACED ( 9000 3000 ) FS ;
- buffer_5 BUFx2_ASAP7_75t_R + PLACED ( 11000 3000 ) FS ;
END COMPONENTS
PINS 18 ;
- cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 1500 19700 ) N ;
- cmd_data[0] + NET cmd_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 2500 19700 ) N ;
- cmd_credit + NET cmd_credit + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 3500 19700 ) N ;
- result_valid + NET result_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 4500 19700 ) N ;
- result_ready + NET result_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 5500 19700 ) N ;
- result_data[0] + NET result_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 6500 19700 ) N ;
- spill_valid + NET spill_valid + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 7500 19700 ) N ;
- spill_ready + NET spill_ready + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 8500 19700 ) N ;
- spill_data[0] + NET spill_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 9500 19700 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 10500 19700 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 11500 19700 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 12500 19700 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 13500 19700 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 14500 19700 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 15500 19700 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 16500 19700 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 17500 19700 ) N ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT + LAYER M5 ( -12 -300 ) ( 12 300 ) + FIXED ( 10000 300 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 19000 1000 )
  NEW M6 288 + SHAPE STRIPE ( 1000 10000 ) ( 19000 10000 ) ;
END SPECIALNETS
NETS 13 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_0_0 SI ) + USE SIGNAL ;
- chain_0_link ( flop_0_0 QN ) ( flop_0_1 SI ) + USE SIGNAL ;
- chain_0_tail ( flop_0_1 QN ) ( buffer_0 A ) + USE SIGNAL ;
- scan_out[0] ( buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
- scan_in[1] ( PIN scan_in[1] ) ( flop_1_0 SI ) + USE SIGNAL ;
- chain_1_link ( flop_1_0 QN ) ( flop_1_1 SI ) + USE SIGNAL ;
- scan_out[1] ( flop_1_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
- scan_in[2] ( PIN scan_in[2] ) ( flop_2_0 SI ) + USE SIGNAL ;
- chain_2_link ( flop_2_0 QN ) ( flop_2_1 SI ) + USE SIGNAL ;
- scan_out[2] ( flop_2_1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
- scan_in[3] ( PIN scan_in[3] ) ( flop_3_0 SI ) + USE SIGNAL ;
- chain_3_link ( flop_3_0 QN ) ( flop_3_1 SI ) + USE SIGNAL ;
- scan_out[3] ( flop_3_1 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
END NETS
END DESIGN
