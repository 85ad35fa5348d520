# Written by make_bad_def.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpe_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 102438 48330 ) ;
COMPONENTS 13 ;
- u_undo_ram.u_macro fakeregfile_64x64 + FIXED ( 6080 19248 ) FS ;
- g_pair[0].u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 14440 13632 ) E ;
- g_pair[0].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 27800 13632 ) FS ;
- g_pair[1].u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 36160 13632 ) S ;
- g_pair[1].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 49520 13632 ) FS ;
- g_pair[2].u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 57880 13632 ) S ;
- g_pair[2].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 71240 13632 ) FS ;
- g_pair[3].u_ram_low.u_macro fakeregfile_128x64 + FIXED ( 79600 13632 ) S ;
- g_pair[3].u_ram_high.u_macro fakeregfile_128x64 + FIXED ( 92960 13632 ) FS ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 20000 2160 ) N ;
- flop_c DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
- intruder INVx1_ASAP7_75t_L + PLACED ( 50000 20000 ) N ;
END COMPONENTS
PINS 10 ;
- op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 30000 48282 ) S ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER + LAYER M7 ( -100 -100 ) ( 100 100 ) + FIXED ( 50000 24000 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 10000 48282 ) S ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 60000 48282 ) S ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 11000 48282 ) S ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 61000 48282 ) S ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 12000 48282 ) S ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 62000 48282 ) S ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 13000 48282 ) S ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 63000 48282 ) S ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) + ROUTED M7 320 + SHAPE STRIPE ( 50000 0 ) ( 50000 48330 ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
- chain_ab ( flop_a QN ) ( flop_b SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ;
END NETS
END DESIGN
