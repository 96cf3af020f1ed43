VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eco_layers_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30360 21760 ) ;
COMPONENTS 2 ;
    - u_driver sky130_fd_sc_hd__buf_1 + PLACED ( 5520 5440 ) N ;
    - u_load sky130_fd_sc_hd__buf_1 + PLACED ( 20240 5440 ) N ;
END COMPONENTS
NETS 2 ;
    - kept ( u_driver A ) + USE SIGNAL
      + ROUTED met4 ( 5980 6970 ) ( 5980 14790 ) ;
    - touched ( u_driver X ) ( u_load A ) + USE SIGNAL
      + ROUTED met1 ( 8510 6630 ) ( 8510 12410 ) M1M2_PR
      NEW met2 ( 8510 12410 ) M2M3_PR
      NEW met3 ( 8510 12410 ) ( 20700 12410 ) M2M3_PR
      NEW met2 ( 20700 12410 ) M1M2_PR
      NEW met1 ( 20700 12410 ) ( 20700 6970 ) ;
END NETS
END DESIGN
