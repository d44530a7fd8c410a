VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN repair_nets_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 10 ;
    - u_reg.data\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_reg.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - rebuffer1 BUFx2_ASAP7_75t_R + PLACED ( 20000 2160 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 20000 4320 ) N ;
    - hold4 HB1xp67_ASAP7_75t_R + PLACED ( 30000 4320 ) N ;
    - _05_ INVx1_ASAP7_75t_R + PLACED ( 40000 2160 ) N ;
    - _06_ INVx1_ASAP7_75t_R + PLACED ( 40000 4320 ) N ;
    - load_slew2 BUFx2_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;
    - u_far.copy\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 2160 ) N ;
    - u_far.copy\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 50000 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 10000 ) N ;
    - d[0] + NET d[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 2160 ) N ;
    - d[1] + NET d[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 4320 ) N ;
    - q[0] + NET q[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 2160 ) N ;
    - q[1] + NET q[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 4320 ) N ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( u_reg.data\[0\]$_DFF_P_ CLK ) ( u_reg.data\[1\]$_DFF_P_ CLK ) ( u_far.copy\[0\]$_DFF_P_ CLK )
      ( u_far.copy\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - d[0] ( PIN d[0] ) ( u_reg.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - d[1] ( PIN d[1] ) ( u_reg.data\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _01_ ( u_reg.data\[0\]$_DFF_P_ QN ) ( rebuffer1 A ) + USE SIGNAL
      + ROUTED M2 ( 3000 2304 ) ( 20000 * ) ;
    - net1 ( rebuffer1 Y ) ( _05_ A ) + USE SIGNAL
      + ROUTED M4 ( 20500 2304 ) ( 40000 * ) ;
    - _02_ ( u_reg.data\[1\]$_DFF_P_ QN ) ( rebuffer3 A ) + USE SIGNAL ;
    - net3 ( rebuffer3 Y ) ( hold4 A ) + USE SIGNAL ;
    - net4 ( hold4 Y ) ( _06_ A ) + USE SIGNAL ;
    - _03_ ( _05_ Y ) ( load_slew2 A ) + USE SIGNAL ;
    - net2 ( load_slew2 Y ) ( u_far.copy\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _04_ ( _06_ Y ) ( u_far.copy\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - q[0] ( PIN q[0] ) ( u_far.copy\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - q[1] ( PIN q[1] ) ( u_far.copy\[1\]$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
