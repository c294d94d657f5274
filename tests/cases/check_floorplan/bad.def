VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pag ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 90000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1777 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 1777 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t 2160 85590 N DO 1777 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
- u_bank\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) S ;
- u_tail_reg SDFHx1_ASAP7_75t_L + PLACED ( 90000 10000 ) N ;
- u_spare SDFHx1_ASAP7_75t_L + PLACED ( 50000 50000 ) N ;
- u_buf BUFx2_ASAP7_75t_L + PLACED ( 40000 50000 ) N ;
- TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 30000 2160 ) N ;
END COMPONENTS
PINS 4 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 20000 89952 ) S ;
- scan_out[0] + NET n1 + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 21000 89952 ) S ;
- hw_data[0] + NET hw_data[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M8 ( -12 0 ) ( 12 48 ) + PLACED ( 99952 45000 ) W ;
- VDD_bump_0 + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT + LAYER M9 ( -800 -8000 ) ( 800 8000 ) + FIXED ( 92000 20000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD + ROUTED M5 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 87000 ) ;
END SPECIALNETS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( u_tail_reg SI ) ;
- n1 ( u_tail_reg QN ) ( PIN scan_out[0] ) ;
- hw_data[0] ( PIN hw_data[0] ) ( u_buf A ) + ROUTED M8 0 ( 40000 50000 ) ( 99952 * ) ;
END NETS
END DESIGN
