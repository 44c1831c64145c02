# Hand-written case for scripts/check_abstract.py: a 100 x 80 um die with
# a 20 x 20 um keep-out blocked on M1 to M9
VERSION 5.8 ;
DESIGN wmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M2 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M3 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M4 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M5 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M6 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M7 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M8 RECT ( 20000 30000 ) ( 40000 50000 ) ;
    - LAYER M9 RECT ( 20000 30000 ) ( 40000 50000 ) ;
END BLOCKAGES
END DESIGN
