VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skewed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
COMPONENTS 13 ;
    - ff_near DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - ff_far DFFHQNx1_ASAP7_75t_R + PLACED ( 56000 1080 ) N ;
    - ff_mgmt DFFHQNx1_ASAP7_75t_R + PLACED ( 1000 2160 ) FS ;
    - chain_0 BUFx2_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - chain_1 BUFx2_ASAP7_75t_R + PLACED ( 9000 1080 ) N ;
    - chain_2 BUFx2_ASAP7_75t_R + PLACED ( 14000 1080 ) N ;
    - chain_3 BUFx2_ASAP7_75t_R + PLACED ( 19000 1080 ) N ;
    - chain_4 BUFx2_ASAP7_75t_R + PLACED ( 24000 1080 ) N ;
    - chain_5 BUFx2_ASAP7_75t_R + PLACED ( 29000 1080 ) N ;
    - chain_6 BUFx2_ASAP7_75t_R + PLACED ( 34000 1080 ) N ;
    - chain_7 BUFx2_ASAP7_75t_R + PLACED ( 39000 1080 ) N ;
    - chain_8 BUFx2_ASAP7_75t_R + PLACED ( 44000 1080 ) N ;
    - chain_9 BUFx2_ASAP7_75t_R + PLACED ( 49000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 -24 ) ( 24 24 )
      + PLACED ( 0 1500 ) N ;
    - clk_mgmt + NET clk_mgmt + DIRECTION INPUT + USE CLOCK
      + LAYER M4 ( -24 -24 ) ( 24 24 )
      + PLACED ( 0 2500 ) N ;
END PINS
NETS 12 ;
    - clk ( PIN clk ) ( ff_near CLK ) ( chain_0 A ) + USE CLOCK ;
    - chain_net_0 ( chain_0 Y ) ( chain_1 A ) + USE CLOCK ;
    - chain_net_1 ( chain_1 Y ) ( chain_2 A ) + USE CLOCK ;
    - chain_net_2 ( chain_2 Y ) ( chain_3 A ) + USE CLOCK ;
    - chain_net_3 ( chain_3 Y ) ( chain_4 A ) + USE CLOCK ;
    - chain_net_4 ( chain_4 Y ) ( chain_5 A ) + USE CLOCK ;
    - chain_net_5 ( chain_5 Y ) ( chain_6 A ) + USE CLOCK ;
    - chain_net_6 ( chain_6 Y ) ( chain_7 A ) + USE CLOCK ;
    - chain_net_7 ( chain_7 Y ) ( chain_8 A ) + USE CLOCK ;
    - chain_net_8 ( chain_8 Y ) ( chain_9 A ) + USE CLOCK ;
    - chain_net_9 ( chain_9 Y ) ( ff_far CLK ) + USE CLOCK ;
    - clk_mgmt ( PIN clk_mgmt ) ( ff_mgmt CLK ) + USE CLOCK ;
END NETS
END DESIGN
