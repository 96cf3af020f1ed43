VERSION 5.8 ;
DESIGN splice_case ;
NETS 3 ;
    - held ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED met1 ( 100 200 ) ( 300 * ) ;
    - select ( u_c X ) ( u_d B1 ) ( u_mux S ) + USE SIGNAL
      + ROUTED met3 ( 500 200 ) ( 900 * )
      NEW met2 ( 500 200 ) M2M3_PR
      NEW met2 ( 900 200 ) M2M3_PR ;
    - touched ( u_e Y ) ( u_mux A0 ) + USE SIGNAL ;
END NETS
END DESIGN
