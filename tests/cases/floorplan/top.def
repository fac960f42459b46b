VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ormara_acl ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 196800 0 ) ( 196800 74160 ) ( 98400 74160 ) ( 98400 148320 ) ( 0 148320 ) ;
ROW ROW_0 asap7sc7p5t 6480 2160 N DO 555 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 63450 N DO 3564 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 136080 N DO 1750 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_head acl_head + FIXED ( 6480 74160 ) FS ;
    - u_col0 acl_column + FIXED ( 48480 74160 ) N ;
    - u_col1 acl_column + FIXED ( 48480 2160 ) FS ;
    - u_col2 acl_column + FIXED ( 100480 2160 ) FS ;
    - u_col3 acl_column + FIXED ( 152480 2160 ) FS ;
    - _0001_ INVx1_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - key_valid + NET key_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 94172 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20012 42 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22028 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24044 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26060 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -144 -71856 ) ( 144 71856 )
        + FIXED ( 60016 74160 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M7 288 + SHAPE STRIPE ( 60016 2304 ) ( 60016 146016 )
      NEW M7 288 + SHAPE STRIPE ( 146016 2304 ) ( 146016 72016 ) ;
END SPECIALNETS
NETS 7 ;
    - key_valid ( PIN key_valid ) ( u_head key_valid ) + USE SIGNAL ;
    - axi_awvalid ( PIN axi_awvalid ) ( _0001_ A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_head scan_in[0] ) + USE SIGNAL ;
    - chain_head ( u_head scan_out[0] ) ( u_col0 scan_in[0] ) + USE SIGNAL ;
    - chain_col0 ( u_col0 scan_out[0] ) ( u_col1 scan_in[0] ) + USE SIGNAL ;
    - chain_col1 ( u_col1 scan_out[0] ) ( u_col2 scan_in[0] ) + USE SIGNAL ;
    - chain_col2 ( u_col2 scan_out[0] ) ( u_col3 scan_in[0] ) ;
    - chain_col3 ( u_col3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
