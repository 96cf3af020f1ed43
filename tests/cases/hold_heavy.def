VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_ecm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 212060 2720 ) ;

COMPONENTS 50 ;
    - u_state\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 0 0 ) N ;
    - u_state\[1\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 9660 0 ) N ;
    - u_state\[2\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 19320 0 ) N ;
    - u_state\[3\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 28980 0 ) N ;
    - u_state\[4\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 38640 0 ) N ;
    - u_state\[5\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 48300 0 ) N ;
    - u_state\[6\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 57960 0 ) N ;
    - u_state\[7\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 67620 0 ) N ;
    - u_state\[8\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 77280 0 ) N ;
    - u_state\[9\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 86940 0 ) N ;
    - u_logic_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 96600 0 ) N ;
    - u_logic_1 sky130_fd_sc_hd__nand2_1 + PLACED ( 97980 0 ) N ;
    - u_hold_data sky130_fd_sc_hd__buf_1 + PLACED ( 99360 0 ) N ;
    - hold1 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 100740 0 ) N ;
    - hold2 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 104420 0 ) N ;
    - hold3 sky130_fd_sc_hd__dlygate4sd3_1 + PLACED ( 108100 0 ) N ;
    - DECAP_0 sky130_fd_sc_hd__decap_12 + PLACED ( 111780 0 ) N ;
    - DECAP_1 sky130_fd_sc_hd__decap_12 + PLACED ( 117300 0 ) N ;
    - DECAP_2 sky130_fd_sc_hd__decap_12 + PLACED ( 122820 0 ) N ;
    - DECAP_3 sky130_fd_sc_hd__decap_12 + PLACED ( 128340 0 ) N ;
    - TAP_0 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 133860 0 ) N ;
    - TAP_1 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 134320 0 ) N ;
    - TAP_2 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 134780 0 ) N ;
    - TAP_3 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 135240 0 ) N ;
    - TAP_4 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 135700 0 ) N ;
    - TAP_5 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 136160 0 ) N ;
    - TAP_6 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 136620 0 ) N ;
    - TAP_7 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 137080 0 ) N ;
    - TAP_8 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 137540 0 ) N ;
    - TAP_9 sky130_fd_sc_hd__tapvpwrvgnd_1 + PLACED ( 138000 0 ) N ;
    - FILLER_0_0 sky130_fd_sc_hd__fill_8 + PLACED ( 138460 0 ) N ;
    - FILLER_0_1 sky130_fd_sc_hd__fill_8 + PLACED ( 142140 0 ) N ;
    - FILLER_0_2 sky130_fd_sc_hd__fill_8 + PLACED ( 145820 0 ) N ;
    - FILLER_0_3 sky130_fd_sc_hd__fill_8 + PLACED ( 149500 0 ) N ;
    - FILLER_0_4 sky130_fd_sc_hd__fill_8 + PLACED ( 153180 0 ) N ;
    - FILLER_0_5 sky130_fd_sc_hd__fill_8 + PLACED ( 156860 0 ) N ;
    - FILLER_0_6 sky130_fd_sc_hd__fill_8 + PLACED ( 160540 0 ) N ;
    - FILLER_0_7 sky130_fd_sc_hd__fill_8 + PLACED ( 164220 0 ) N ;
    - FILLER_0_8 sky130_fd_sc_hd__fill_8 + PLACED ( 167900 0 ) N ;
    - FILLER_0_9 sky130_fd_sc_hd__fill_8 + PLACED ( 171580 0 ) N ;
    - FILLER_0_10 sky130_fd_sc_hd__fill_8 + PLACED ( 175260 0 ) N ;
    - FILLER_0_11 sky130_fd_sc_hd__fill_8 + PLACED ( 178940 0 ) N ;
    - FILLER_0_12 sky130_fd_sc_hd__fill_8 + PLACED ( 182620 0 ) N ;
    - FILLER_0_13 sky130_fd_sc_hd__fill_8 + PLACED ( 186300 0 ) N ;
    - FILLER_0_14 sky130_fd_sc_hd__fill_8 + PLACED ( 189980 0 ) N ;
    - FILLER_0_15 sky130_fd_sc_hd__fill_8 + PLACED ( 193660 0 ) N ;
    - FILLER_0_16 sky130_fd_sc_hd__fill_8 + PLACED ( 197340 0 ) N ;
    - FILLER_0_17 sky130_fd_sc_hd__fill_8 + PLACED ( 201020 0 ) N ;
    - FILLER_0_18 sky130_fd_sc_hd__fill_8 + PLACED ( 204700 0 ) N ;
    - FILLER_0_19 sky130_fd_sc_hd__fill_8 + PLACED ( 208380 0 ) N ;
END COMPONENTS

END DESIGN
