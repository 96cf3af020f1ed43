VERSION 5.8 ;
DESIGN splice_case ;
NETS 3 ;
    - held ( u_a Y ) ( u_b A ) + USE SIGNAL ;
    - select ( u_mux S ) ( u_c X ) ( u_d B1 ) + USE SIGNAL
      + ROUTED met2 ( 500 200 ) ( * 600 )
      NEW met1 ( 500 600 ) M1M2_PR ;
    - touched ( u_e Y ) ( u_mux A0 ) + USE SIGNAL
      + ROUTED met1 ( 700 600 ) ( 800 * ) ;
END NETS
END DESIGN
