VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sas_ecm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2655000 1770000 ) ;

ROW ROW_0 unithd 10120 10880 N DO 5727 BY 642 STEP 460 2720 ;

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

END DESIGN
