VERSION 5.8 ;
DESIGN splice_case ;
NETS 2 ;
    - kept ( u_a Y ) ( u_b A ) + USE SIGNAL ;
    - touched ( u_c Y ) ( u_e A ) + USE SIGNAL
      + ROUTED met1 ( 500 600 ) ( 700 * ) ;
END NETS
END DESIGN
