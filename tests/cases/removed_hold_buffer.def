# Final DEF whose hold-repair instance hold2 sits on the removed 0.33-drive inverter
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN removed_hold_buffer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;

COMPONENTS 9 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) FS ;
    - _001_ NAND2xp5_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - _002_ DFFHQNx1_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - hold2 INVxp33_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - FILLER_0_12 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 2430 0 ) N ;
    - FILLER_1_14 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 2700 270 ) FS ;
END COMPONENTS

END DESIGN
