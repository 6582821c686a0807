# expect: hold_buffers
VERSION 5.8 ;
DESIGN hold_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 13 ;
    - logic0 sg13g2_nand2_1 + PLACED ( 0 0 ) N ;
    - logic1 sg13g2_nand2_1 + PLACED ( 2400 0 ) N ;
    - logic2 sg13g2_nand2_1 + PLACED ( 4800 0 ) N ;
    - logic3 sg13g2_nand2_1 + PLACED ( 7200 0 ) N ;
    - logic4 sg13g2_nand2_1 + PLACED ( 9600 0 ) N ;
    - logic5 sg13g2_nand2_1 + PLACED ( 12000 0 ) N ;
    - logic6 sg13g2_nand2_1 + PLACED ( 14400 0 ) N ;
    - logic7 sg13g2_nand2_1 + PLACED ( 16800 0 ) N ;
    - logic8 sg13g2_nand2_1 + PLACED ( 19200 0 ) N ;
    - logic9 sg13g2_nand2_1 + PLACED ( 21600 0 ) N ;
    - hold1 sg13g2_buf_1 + PLACED ( 2400 3780 ) FS ;
    - hold2 sg13g2_buf_1 + PLACED ( 4800 3780 ) FS ;
    - hold3 sg13g2_buf_1 + PLACED ( 7200 3780 ) FS ;
END COMPONENTS
END DESIGN
