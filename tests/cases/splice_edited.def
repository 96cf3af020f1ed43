VERSION 5.8 ;
DESIGN splice_case ;
NETS 2 ;
    - kept ( u_a Y ) ( u_b A ) + USE SIGNAL
      + ROUTED met1 ( 100 200 ) ( 300 * ) ;
    - touched ( u_c Y ) ( u_d A ) + USE SIGNAL ;
END NETS
END DESIGN
