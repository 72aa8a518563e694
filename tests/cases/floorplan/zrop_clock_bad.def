VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 252288 310176 ) ;
ROW ROW_0 asap7sc7p5t 432 20250 N DO 64 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 20520 FS DO 64 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 432 20790 N DO 64 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 432 21060 FS DO 64 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 75600 20250 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 75600 20520 FS DO 900 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 75600 20790 N DO 900 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 75600 21060 FS DO 900 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
- u_bank0 zrop_bank + FIXED ( 432 166992 ) N ;
- u_bank1 zrop_bank + FIXED ( 62640 166992 ) N ;
- u_ingress zrop_ingress + FIXED ( 3888 20016 ) N ;
- u_bank2 zrop_bank + FIXED ( 126576 20016 ) N ;
- u_bank3 zrop_bank + FIXED ( 188784 20016 ) N ;
- u_core_0 SDFHx1_ASAP7_75t_R + PLACED ( 77168 30240 ) N ;
- u_core_1 SDFHx1_ASAP7_75t_R + PLACED ( 78248 30780 ) N ;
- u_core_2 SDFHx1_ASAP7_75t_R + PLACED ( 79328 31320 ) N ;
- u_core_3 SDFHx1_ASAP7_75t_R + PLACED ( 80408 31860 ) N ;
- u_core_4 SDFHx1_ASAP7_75t_R + PLACED ( 81488 32400 ) N ;
- u_core_5 SDFHx1_ASAP7_75t_R + PLACED ( 82568 32940 ) N ;
- u_ring_0 SDFHx1_ASAP7_75t_R + PLACED ( 83648 33480 ) N ;
END COMPONENTS
PINS 22 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 150012 0 ) N ;
- clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 79200 0 ) N ;
- rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 80208 0 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 81216 0 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 82224 0 ) N ;
- scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 83232 0 ) N ;
- readout_valid + NET readout_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 84240 0 ) N ;
- readout_data[0] + NET readout_data[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 85248 0 ) N ;
- hit0_valid + NET hit0_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 60048 ) N ;
- hit0_ready + NET hit0_ready + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 84 12 ) + PLACED ( 0 61056 ) N ;
- readout_data[128] + NET readout_data[128] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 146592 0 ) N ;
- readout_data[192] + NET readout_data[192] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 208800 0 ) N ;
- scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 98264 0 ) N ;
- scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 116408 0 ) N ;
- scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 99264 0 ) N ;
- scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 117408 0 ) N ;
- scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 100264 0 ) N ;
- scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 118408 0 ) N ;
- scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 101264 0 ) N ;
- scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 119408 0 ) N ;
- scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 102264 0 ) N ;
- scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 84 ) + PLACED ( 120408 0 ) N ;
END PINS
BLOCKAGES 10 ;
- PLACEMENT RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M1 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M2 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M3 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M4 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M5 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M6 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M7 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M8 RECT ( 126144 155088 ) ( 252288 310176 ) ;
- LAYER M9 RECT ( 126144 155088 ) ( 252288 310176 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
- VDD + USE POWER
  + ROUTED M8 2000 ( 0 10000 ) ( 252288 * )
  NEW M9 2000 ( 10000 0 ) ( * 310176 ) ;
- VSS + USE GROUND
  + ROUTED M8 2000 ( 0 14000 ) ( 252288 * )
  NEW M9 2000 ( 14000 0 ) ( * 310176 ) ;
END SPECIALNETS
NETS 24 ;
- clk_core ( PIN clk_core ) ( u_core_0 CLK ) ( u_core_1 CLK ) ( u_core_2 CLK ) ( u_core_3 CLK ) ( u_core_4 CLK ) ( u_core_5 CLK ) ;
- clk_ring ( PIN clk_ring ) ( u_ring_0 CLK ) ;
- rst_core_n ( PIN rst_core_n ) ;
- ring_in_valid ( PIN ring_in_valid ) ;
- scan_en ( PIN scan_en ) ;
- scan_mode ( PIN scan_mode ) ;
- readout_valid ( PIN readout_valid ) ;
- readout_data[0] ( PIN readout_data[0] ) ;
- hit0_valid ( PIN hit0_valid ) ;
- hit0_ready ( PIN hit0_ready ) ;
- readout_data[128] ( PIN readout_data[128] ) ;
- readout_data[192] ( PIN readout_data[192] ) ;
- scan_in[11] ( PIN scan_in[11] ) ( u_core_0 SI ) ;
- scan_out[11] ( u_core_0 QN ) ( PIN scan_out[11] ) ;
- scan_in[12] ( PIN scan_in[12] ) ( u_core_1 SI ) ;
- scan_out[12] ( u_core_1 QN ) ( PIN scan_out[12] ) ;
- scan_in[13] ( PIN scan_in[13] ) ( u_core_2 SI ) ;
- scan_out[13] ( u_core_2 QN ) ( PIN scan_out[13] ) ;
- scan_in[14] ( PIN scan_in[14] ) ( u_core_3 SI ) ;
- scan_out[14] ( u_core_5 QN ) ( PIN scan_out[14] ) ;
- scan_in[15] ( PIN scan_in[15] ) ( u_ring_0 SI ) ;
- scan_out[15] ( u_ring_0 QN ) ( PIN scan_out[15] ) ;
- u_core_3_qn ( u_core_3 QN ) ( u_core_4 SI ) ;
- u_core_4_qn ( u_core_4 QN ) ( u_core_5 SI ) ;
END NETS
END DESIGN
