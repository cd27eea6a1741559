# Four SLVT and six RVT cells, with six taps that would take the share under the limit if they counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 16 ;
    - clock_buffer_0 BUFx12_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - clock_buffer_1 BUFx12_ASAP7_75t_SL + PLACED ( 5160 2160 ) N ;
    - clock_buffer_2 BUFx12_ASAP7_75t_SL + PLACED ( 8160 2160 ) N ;
    - clock_buffer_3 BUFx12_ASAP7_75t_SL + PLACED ( 11160 2160 ) N ;
    - logic_0 NAND2xp5_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
    - logic_1 NAND2xp5_ASAP7_75t_R + PLACED ( 3160 2430 ) FS ;
    - logic_2 NAND2xp5_ASAP7_75t_R + PLACED ( 4160 2430 ) FS ;
    - logic_3 NAND2xp5_ASAP7_75t_R + PLACED ( 5160 2430 ) FS ;
    - logic_4 NAND2xp5_ASAP7_75t_R + PLACED ( 6160 2430 ) FS ;
    - logic_5 NAND2xp5_ASAP7_75t_R + PLACED ( 7160 2430 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 2160 2700 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 3160 2700 ) N ;
    - tap_2 TAPCELL_ASAP7_75t_L + PLACED ( 4160 2700 ) N ;
    - tap_3 TAPCELL_ASAP7_75t_L + PLACED ( 5160 2700 ) N ;
    - tap_4 TAPCELL_ASAP7_75t_L + PLACED ( 6160 2700 ) N ;
    - tap_5 TAPCELL_ASAP7_75t_L + PLACED ( 7160 2700 ) N ;
END COMPONENTS
END DESIGN
