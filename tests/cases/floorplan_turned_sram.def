VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bulbul_hr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3000000 0 ) ( 3000000 1000000 ) ( 1500000 1000000 ) ( 1500000 2000000 ) ( 0 2000000 ) ;

ROW row_0 CoreSite 20160 20160 FS DO 3000 BY 1 STEP 480 0 ;
ROW row_1 CoreSite 20160 1500660 N DO 3000 BY 1 STEP 480 0 ;

COMPONENTS 4 ;
- u_bank_0 RM_IHPSG13_1P_256x64_c2_bm_bist + PLACED ( 100000 300000 ) W ;
- u_vector_row_0 RM_IHPSG13_1P_256x32_c2_bm_bist + PLACED ( 900000 1300000 ) N ;
- u_buffer_0 sg13g2_buf_1 + PLACED ( 500160 20160 ) FS ;
- u_buffer_1 sg13g2_buf_1 + PLACED ( 500160 1500660 ) N ;
END COMPONENTS

PINS 8 ;
- clk_pix + NET clk_pix + DIRECTION INPUT + USE CLOCK
  + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 1499900 1060000 ) N ;
- mv_valid + NET mv_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 2000000 999900 ) N ;
- rf_prev_valid + NET rf_prev_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal2 ( -100 -300 ) ( 100 300 ) + PLACED ( 600000 300 ) N ;
- px_valid + NET px_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 2999700 500000 ) N ;
- clk_fab + NET clk_fab + DIRECTION INPUT + USE CLOCK
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 1200000 ) N ;
- ahb_sel + NET ahb_sel + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 1210000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 1220000 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER Metal3 ( -300 -100 ) ( 300 100 ) + PLACED ( 300 1230000 ) N ;
END PINS

NETS 8 ;
- clk_pix ( PIN clk_pix ) ;
- mv_valid ( PIN mv_valid ) ( u_buffer_0 A ) ;
- rf_prev_valid ( PIN rf_prev_valid ) ;
- px_valid ( PIN px_valid ) ( u_buffer_0 X ) ;
- clk_fab ( PIN clk_fab ) ;
- ahb_sel ( PIN ahb_sel ) ( u_buffer_1 A ) ;
- scan_in[0] ( PIN scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_buffer_1 X ) ;
END NETS

END DESIGN
