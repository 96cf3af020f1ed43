VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_ecm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2655000 1770000 ) ;

COMPONENTS 8 ;
    - gen_rmb\[0\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 1149100 ) FN ;
    - gen_rmb\[0\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 1149100 ) N ;
    - gen_rmb\[1\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2164760 1149100 ) N ;
    - gen_rmb\[1\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2164760 686800 ) FS ;
    - gen_rmb\[2\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 224500 ) FS ;
    - gen_rmb\[2\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 224500 ) FS ;
    - gen_rmb\[3\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 686800 ) FS ;
    - gen_rmb\[3\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 686800 ) FS ;
END COMPONENTS

PINS 7 ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1111130 245 ) N ;
    - phy_rx_data[1055] + NET phy_rx_data[1055] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 2584740 400 ) N ;
    - phy_rx_data[66] + NET phy_rx_data[66] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -245 ) ( 70 245 )
        + FIXED ( 1314450 1769755 ) N ;
    - phy_tx_data[1055] + NET phy_tx_data[1055] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met4 ( -150 -400 ) ( 150 400 )
        + FIXED ( 2638100 400 ) N ;
    - pt_in_data[0] + NET pt_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 2654600 228820 ) N ;
    - pt_out_data[0] + NET pt_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 218620 ) N ;
    - s_axi_awaddr[0] + NET s_axi_awaddr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + FIXED ( 400 1726180 ) N ;
END PINS

END DESIGN
