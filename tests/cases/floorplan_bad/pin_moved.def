VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN riverside_csi ;
UNITS DISTANCE MICRONS 1000 ;
PINS 1 ;
    - est_out_data[5] + NET est_out_data[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 118680 50000 ) N ;
END PINS
END DESIGN
