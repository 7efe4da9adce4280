VERSION 5.8 ;
# bad input of the channel and outline checks: 15 um channels between the columns, 13 um above the second row, aspect 1.42
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 470000 330000 ) ;
COMPONENTS 8 ;
- u_lane_0 lane + PLACED ( 200000 20000 ) N ;
- u_lane_1 lane + PLACED ( 286820 20000 ) N ;
- u_lane_2 lane + PLACED ( 200000 94310 ) N ;
- u_lane_3 lane + PLACED ( 286820 94310 ) N ;
- u_lane_4 lane + PLACED ( 200000 175620 ) N ;
- u_lane_5 lane + PLACED ( 286820 175620 ) N ;
- u_lane_6 lane + PLACED ( 200000 249930 ) N ;
- u_lane_7 lane + PLACED ( 286820 249930 ) N ;
END COMPONENTS
END DESIGN
