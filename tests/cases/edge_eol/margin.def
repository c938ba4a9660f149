VERSION 5.8 ;
DESIGN edge_eol_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
BLOCKAGES 1 ;
    - LAYER M5 RECT ( 78540 87460 ) ( 78660 87523 ) ;
END BLOCKAGES
NETS 1 ;
    - probe_net ( a A ) ( b B ) + USE SIGNAL
      + ROUTED M5 ( 78588 87567 ) ( * 89724 )
      NEW M4 ( 78588 87567 ) ( 80000 * )
      NEW M5 ( 78588 87567 ) VIA45_1_1 ;
END NETS
END DESIGN
