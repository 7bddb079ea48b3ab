# Ten placed cells, a tap and a macro, the start placement for scripts/moved_cells.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN moved_cells ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - tap_0 TAPCELL_ASAP7_75t_L + FIXED ( 540 1080 ) N ;
    - bank_0 fakeram7_256x32 + FIXED ( 10000 10000 ) N ;
    - cell_0 INVx2_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - cell_1 INVx2_ASAP7_75t_L + PLACED ( 1620 1080 ) N ;
    - cell_2 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - cell_3 NAND2x1_ASAP7_75t_L + PLACED ( 2916 1080 ) N ;
    - cell_4 BUFx2_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
    - cell_5 BUFx2_ASAP7_75t_L + PLACED ( 1836 1350 ) FS ;
    - cell_6 XOR2x2_ASAP7_75t_L + PLACED ( 2592 1350 ) FS ;
    - cell_7 AO22x2_ASAP7_75t_L + PLACED ( 1080 1620 ) N ;
    - cell_8 AO22x2_ASAP7_75t_L + PLACED ( 2160 1620 ) N ;
    - cell_9 SDFHx1_ASAP7_75t_L
      + SOURCE TIMING + PLACED ( 3240 1620 ) N ;
END COMPONENTS
END DESIGN
