VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lichen ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 101000 ) ;
ROW ROW_0 asap7sc7p5t 0 55080 N DO 7400 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_chan_0 chan + FIRM ( 4000 0 ) N ;
    - u_chan_1 chan + FIRM ( 102000 0 ) FN ;
    - u_chan_2 chan + FIRM ( 207000 0 ) N ;
    - u_chan_3 chan + FIRM ( 305000 0 ) N ;
    - u_top_tx.u_retransmit_store.g_data[0].u_bank.u_macro fakeregfile_128x64 + FIRM ( 250000 60000 ) N ;
    - u_top_rx.u_reorder_store.g_data[0].u_bank.u_macro fakeregfile_128x64 + FIRM ( 150000 60000 ) N ;
    - u_top_tx.beat[0]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 100000 70000 ) N ;
    - u_top_tx.beat[1]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 151000 70000 ) N ;
END COMPONENTS
PINS 5 ;
    - sw_tx_data[0] + NET sw_tx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 300000 100800 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 20000 100800 ) N ;
    - phy_rx_data_1[0] + NET phy_rx_data_1[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 150000 200 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -200 -12 ) ( 200 12 )
        + PLACED ( 400000 80000 ) N ;
    - scan_in[48] + NET scan_in[48] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -200 -12 ) ( 200 12 )
        + PLACED ( 200 20000 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M7
      RECT ( 8000 0 ) ( 12000 101000 ) ;
    - LAYER M7
      RECT ( 32000 0 ) ( 36000 101000 ) ;
END BLOCKAGES
NETS 3 ;
    - phy_rx_data_1[0] ( PIN phy_rx_data_1[0] ) ( u_chan_1 phy_rx_data[0] ) + USE SIGNAL ;
    - scan_in[48] ( PIN scan_in[48] ) ( u_top_tx.beat[0]$_DFF_P_ SI ) + USE SIGNAL ;
    - sw_tx_data[0] ( PIN sw_tx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
