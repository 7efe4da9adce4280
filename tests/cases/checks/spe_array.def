VERSION 5.8 ;
# good input of the channel and outline checks: 8 um channels between the columns, 6 um between the rows, aspect 1.21
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 330000 ) ;
COMPONENTS 8 ;
- u_lane_0 lane + PLACED ( 200000 20000 ) N ;
- u_lane_1 lane + PLACED ( 279820 20000 ) N ;
- u_lane_2 lane + PLACED ( 200000 94310 ) N ;
- u_lane_3 lane + PLACED ( 279820 94310 ) N ;
- u_lane_4 lane + PLACED ( 200000 168620 ) N ;
- u_lane_5 lane + PLACED ( 279820 168620 ) N ;
- u_lane_6 lane + PLACED ( 200000 242930 ) N ;
- u_lane_7 lane + PLACED ( 279820 242930 ) N ;
END COMPONENTS
END DESIGN
