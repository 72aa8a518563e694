VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zrop_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 61776 135000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 FS DO 1144 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 134460 N DO 1144 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- g_sram\[0\].u_sram fakeregfile_128x64 + FIXED ( 0 288 ) N ;
- g_sram\[1\].u_sram fakeregfile_128x64 + FIXED ( 0 33888 ) N ;
- g_sram\[2\].u_sram fakeregfile_128x64 + FIXED ( 0 67488 ) N ;
- g_sram\[3\].u_sram fakeregfile_128x64 + FIXED ( 0 101088 ) N ;
- g_sram\[4\].u_sram fakeregfile_128x64 + FIXED ( 53416 288 ) FN ;
- g_sram\[5\].u_sram fakeregfile_128x64 + FIXED ( 53416 33888 ) FN ;
- g_sram\[6\].u_sram fakeregfile_128x64 + FIXED ( 53416 67488 ) FN ;
- g_sram\[7\].u_sram fakeregfile_128x64 + FIXED ( 53416 101088 ) FN ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 0 ) N ;
- hit_valid + NET hit_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 31008 135000 ) S ;
END PINS
NETS 2 ;
- clk_core ( PIN clk_core ) + USE SIGNAL ;
- hit_valid ( PIN hit_valid ) + USE SIGNAL ;
END NETS
END DESIGN
