VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN refx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 12 ;
    - tap0 TAPCELL_ASAP7_75t_L ;
    - tap1 TAPCELL_ASAP7_75t_L ;
    - fast0 INVx1_ASAP7_75t_SL ;
    - fast1 INVx1_ASAP7_75t_SL ;
    - fast2 INVx1_ASAP7_75t_SL ;
    - fast3 INVx1_ASAP7_75t_SL ;
    - slow0 INVx1_ASAP7_75t_L ;
    - slow1 INVx1_ASAP7_75t_L ;
    - slow2 INVx1_ASAP7_75t_L ;
    - slow3 INVx1_ASAP7_75t_L ;
    - slow4 INVx1_ASAP7_75t_L ;
    - slow5 INVx1_ASAP7_75t_L ;
END COMPONENTS
END DESIGN
