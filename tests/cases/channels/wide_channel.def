# Three partitions, with a 20 um channel between the last two

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN solent_pb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
COMPONENTS 3 ;
    - u_port0 pb_port + FIXED ( 5000 5000 ) N ;
    - u_port1 pb_port + FIXED ( 67000 5000 ) N ;
    - u_port2 pb_port + FIXED ( 137000 5000 ) N ;
END COMPONENTS
END DESIGN
