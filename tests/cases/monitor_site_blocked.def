VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xch_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 250000 ) ;
VIAS 1 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
PINS 32 ;
    - mon_ctl[0] + NET mon_ctl[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 110000 ) N ;
    - mon_site_ctl[0] + NET mon_site_ctl[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 110000 ) N ;
    - mon_ctl[1] + NET mon_ctl[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 112000 ) N ;
    - mon_site_ctl[1] + NET mon_site_ctl[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 112000 ) N ;
    - mon_ctl[2] + NET mon_ctl[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 114000 ) N ;
    - mon_site_ctl[2] + NET mon_site_ctl[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 114000 ) N ;
    - mon_ctl[3] + NET mon_ctl[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 116000 ) N ;
    - mon_site_ctl[3] + NET mon_site_ctl[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 250000 116000 ) N ;
    - mon_ctl[4] + NET mon_ctl[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 118000 ) N ;
    - mon_site_ctl[4] + NET mon_site_ctl[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 118000 ) N ;
    - mon_ctl[5] + NET mon_ctl[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 120000 ) N ;
    - mon_site_ctl[5] + NET mon_site_ctl[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 120000 ) N ;
    - mon_ctl[6] + NET mon_ctl[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 122000 ) N ;
    - mon_site_ctl[6] + NET mon_site_ctl[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 122000 ) N ;
    - mon_ctl[7] + NET mon_ctl[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 124000 ) N ;
    - mon_site_ctl[7] + NET mon_site_ctl[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 124000 ) N ;
    - mon_sts[0] + NET mon_sts[0] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 128000 ) N ;
    - mon_site_sts[0] + NET mon_site_sts[0] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 128000 ) N ;
    - mon_sts[1] + NET mon_sts[1] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 130000 ) N ;
    - mon_site_sts[1] + NET mon_site_sts[1] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 225000 126000 ) N ;
    - mon_sts[2] + NET mon_sts[2] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 132000 ) N ;
    - mon_site_sts[2] + NET mon_site_sts[2] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 132000 ) N ;
    - mon_sts[3] + NET mon_sts[3] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 134000 ) N ;
    - mon_site_sts[3] + NET mon_site_sts[3] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 134000 ) N ;
    - mon_sts[4] + NET mon_sts[4] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 136000 ) N ;
    - mon_site_sts[4] + NET mon_site_sts[4] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 136000 ) N ;
    - mon_sts[5] + NET mon_sts[5] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 138000 ) N ;
    - mon_site_sts[5] + NET mon_site_sts[5] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 138000 ) N ;
    - mon_sts[6] + NET mon_sts[6] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 140000 ) N ;
    - mon_site_sts[6] + NET mon_site_sts[6] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 140000 ) N ;
    - mon_sts[7] + NET mon_sts[7] + DIRECTION OUTPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 299965 150000 ) N ;
    - mon_site_sts[7] + NET mon_site_sts[7] + DIRECTION INPUT + USE SIGNAL + PORT + LAYER M6 ( -35 -16 ) ( 35 16 ) + FIXED ( 244000 142000 ) N ;
END PINS
BLOCKAGES 12 ;
    - LAYER M1 RECT ( 205000 105000 ) ( 245000 145000 ) ;
    - LAYER M2 RECT ( 205000 105000 ) ( 245000 145000 ) ;
    - LAYER M3 RECT ( 205000 105000 ) ( 245000 145000 ) ;
    - LAYER M4 RECT ( 205000 105000 ) ( 245000 145000 ) ;
    - LAYER M5 RECT ( 205000 105000 ) ( 245000 145000 ) ;
    - LAYER M8 RECT ( 217000 117000 ) ( 233000 133000 ) ;
    - LAYER M9 RECT ( 217000 117000 ) ( 233000 133000 ) ;
    - LAYER M6 RECT ( 223000 123000 ) ( 227000 127000 ) ;
    - LAYER M7 RECT ( 223000 123000 ) ( 227000 127000 ) ;
    - LAYER M8 RECT ( 223000 123000 ) ( 227000 127000 ) ;
    - LAYER M9 RECT ( 223000 123000 ) ( 227000 127000 ) ;
    - PLACEMENT RECT ( 205000 105000 ) ( 245000 145000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 205000 125664 ) ( 223000 125664 )
      NEW M6 0 + SHAPE STRIPE ( 222800 124000 ) via6_7_544_288_4_7_78_78
      NEW M8 2000 + SHAPE STRIPE ( 218000 121000 ) ( 236000 121000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 224000 105000 ) ( 224000 145000 ) ;
END SPECIALNETS
NETS 1 ;
    - broadcast_trunk + USE SIGNAL
      + ROUTED M6 ( 215000 126000 ) ( 222990 126000 )
      NEW M7 ( 226000 127010 ) VIA67 ;
END NETS
END DESIGN
