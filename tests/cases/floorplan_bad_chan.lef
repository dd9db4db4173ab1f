VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO chan
  CLASS BLOCK ;
  SIZE 90 BY 55 ;
  PIN phy_rx_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.2 0 1.224 0.4 ;
    END
  END phy_rx_data[0]
END chan
END LIBRARY
