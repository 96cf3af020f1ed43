VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_ecm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2655000 1770000 ) ;

COMPONENTS 11 ;
    - gen_rmb\[0\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 1149100 ) FN ;
    - gen_rmb\[0\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 1149100 ) N ;
    - gen_rmb\[1\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2164760 1149100 ) N ;
    - gen_rmb\[1\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2164760 686800 ) FS ;
    - gen_rmb\[2\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 224500 ) FS ;
    - gen_rmb\[2\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 224500 ) FS ;
    - gen_rmb\[3\].u_sram_hi sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 686800 ) FS ;
    - gen_rmb\[3\].u_sram_lo sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 529920 686800 ) FS ;
    - spare_phy3_tie sky130_fd_sc_hd__conb_1 + PLACED ( 1600000 100640 ) N ;
    - spare_phy3_00 sky130_fd_sc_hd__inv_2 + PLACED ( 1592000 100640 ) N ;
    - spare_phy3_01 sky130_fd_sc_hd__nand2_2 + PLACED ( 1608000 100640 ) N ;
END COMPONENTS

NETS 2 ;
    - spare_phy3_low ( spare_phy3_tie LO ) ( spare_phy3_00 A ) ( spare_phy3_01 A ) + USE SIGNAL ;
    - spare_phy3_loose ( spare_phy3_01 B ) + USE SIGNAL ;
END NETS

END DESIGN
