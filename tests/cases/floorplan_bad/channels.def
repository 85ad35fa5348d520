VERSION 5.8 ;
DESIGN bpe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 345384 157680 ) ;
COMPONENTS 5 ;
    - u_bank0 bpe_bank + FIXED ( 39312 90720 ) N ;
    - u_bank1 bpe_bank + FIXED ( 134784 90720 ) N ;
    - u_bank2 bpe_bank + FIXED ( 39312 12960 ) FS ;
    - u_bank3 bpe_bank + FIXED ( 134784 12960 ) FS ;
    - u_packer bpe_packer + FIXED ( 240192 2160 ) N ;
END COMPONENTS
END DESIGN
