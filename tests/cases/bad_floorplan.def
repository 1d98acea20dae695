VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clary_fdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 120000 ) ;
COMPONENTS 4 ;
    - u_lane\[0\].u_coef_mem.u_macro fakeregfile_64x64 + FIXED ( 10000 89840 ) N ;
    - u_lane\[1\].u_coef_mem.u_macro fakeregfile_64x64 + FIXED ( 20000 89840 ) W ;
    - u_lane\[0\].u_level_mem.u_macro fakeregfile_64x64 + FIXED ( 10000 2160 ) E ;
    - u_snap_store.u_snap_mem.u_macro fakeram7_128x64 + FIXED ( 30000 65000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 60000 119850 ) N ;
    - res_valid + NET res_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + PLACED ( 30000 150 ) N ;
    - lvl_valid + NET lvl_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 -150 ) ( 12 150 )
        + PLACED ( 40000 150 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + PLACED ( 119850 30000 ) N ;
    - pt_in_data[1] + NET pt_in_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + PLACED ( 150 20000 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -150 -16 ) ( 150 16 )
        + PLACED ( 119850 30000 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
