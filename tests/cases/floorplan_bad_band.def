# port band with a buffer far from its pin and a repair buffer among the port buffers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lichen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 101080 ) ;
ROW port_band_row_0 asap7sc7p5t 0 0 N DO 7400 BY 1 STEP 54 0 ;
ROW port_band_row_1 asap7sc7p5t 0 270 FS DO 7400 BY 1 STEP 54 0 ;
ROW ROW_0 asap7sc7p5t 0 56160 N DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_chan_0 chan + FIXED ( 4000 1080 ) N ;
    - u_chan_1 chan + FIXED ( 102000 1080 ) N ;
    - u_chan_2 chan + FIXED ( 200000 1080 ) N ;
    - u_chan_3 chan + FIXED ( 298000 1080 ) N ;
    - port_buffer0 HB4xp67_ASAP7_75t_R + SOURCE TIMING + FIXED ( 5076 0 ) N ;
    - port_buffer1 HB4xp67_ASAP7_75t_R + SOURCE TIMING + FIXED ( 110000 270 ) FS ;
    - rebuffer1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 150012 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + FIXED ( 5400 0 ) N ;
    - port_band_row_0_tap_20 TAPCELL_ASAP7_75t_R + FIXED ( 19980 0 ) N ;
    - u_top_tx.beat[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100008 70000 ) N ;
END COMPONENTS
PINS 3 ;
    - phy_rx_data_0[0] + NET phy_rx_data_0[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 5212 200 ) N ;
    - phy_rx_data_1[0] + NET phy_rx_data_1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 103212 200 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 20000 ) N ;
END PINS
NETS 6 ;
    - phy_rx_data_0[0] ( PIN phy_rx_data_0[0] ) ( port_buffer0 A ) + USE SIGNAL ;
    - port_buffer_net0 ( port_buffer0 Y ) ( u_chan_0 phy_rx_data[0] ) + USE SIGNAL ;
    - phy_rx_data_1[0] ( PIN phy_rx_data_1[0] ) ( port_buffer1 A ) + USE SIGNAL ;
    - port_buffer_net1 ( port_buffer1 Y ) ( u_chan_1 phy_rx_data[0] ) + USE SIGNAL ;
    - scan_in[48] ( PIN scan_in[48] ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 Y ) ( u_top_tx.beat[0]$_DFF_P_ SI ) + USE SIGNAL ;
END NETS
END DESIGN
