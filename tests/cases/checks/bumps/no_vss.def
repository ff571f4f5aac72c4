VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 80000 ) ;
COMPONENTS 2 ;
    - u_left blk + FIXED ( 10000 0 ) N ;
    - u_right blk + FIXED ( 60000 0 ) FN ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 13000 0 ) ( 13000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 23000 0 ) ( 23000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 33000 0 ) ( 33000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 43000 0 ) ( 43000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 53000 0 ) ( 53000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 63000 0 ) ( 63000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 73000 0 ) ( 73000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 83000 0 ) ( 83000 80000 )
      NEW M9 1600 + SHAPE STRIPE ( 93000 0 ) ( 93000 80000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 ) ;
END SPECIALNETS
END DESIGN
