VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN refx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 33 ;
    - tie_low TIELOx1_ASAP7_75t_L ;
    - chain0_flop0 SDFHx1_ASAP7_75t_L ;
    - chain0_flop1 SDFHx1_ASAP7_75t_L ;
    - chain0_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_0 BUFx2_ASAP7_75t_L ;
    - chain1_flop0 SDFHx1_ASAP7_75t_L ;
    - chain1_flop1 SDFHx1_ASAP7_75t_L ;
    - chain1_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_1 BUFx2_ASAP7_75t_L ;
    - chain2_flop0 SDFHx1_ASAP7_75t_L ;
    - chain2_flop1 SDFHx1_ASAP7_75t_L ;
    - chain2_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_2 BUFx2_ASAP7_75t_L ;
    - chain3_flop0 SDFHx1_ASAP7_75t_L ;
    - chain3_flop1 SDFHx1_ASAP7_75t_L ;
    - chain3_flop2 SDFHx1_ASAP7_75t_L ;
    - chain3_flop3 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_3 BUFx2_ASAP7_75t_L ;
    - chain4_flop0 SDFHx1_ASAP7_75t_L ;
    - chain4_flop1 SDFHx1_ASAP7_75t_L ;
    - chain4_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_4 BUFx2_ASAP7_75t_L ;
    - chain5_flop0 SDFHx1_ASAP7_75t_L ;
    - chain5_flop1 SDFHx1_ASAP7_75t_L ;
    - chain5_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_5 BUFx2_ASAP7_75t_L ;
    - chain6_flop0 SDFHx1_ASAP7_75t_L ;
    - chain6_flop1 SDFHx1_ASAP7_75t_L ;
    - chain6_flop2 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_6 BUFx2_ASAP7_75t_L ;
    - chain7_flop0 SDFHx1_ASAP7_75t_L ;
    - chain7_flop1 SDFHx1_ASAP7_75t_L ;
    - scan_out_buffer_7 BUFx2_ASAP7_75t_L ;
END COMPONENTS
PINS 21 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE SIGNAL ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - fab_rst_n + NET fab_rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 44 ;
    - scan_in[0] ( PIN scan_in[0] ) ( chain0_flop0 SI ) + USE SIGNAL ;
    - chain0_net1 ( chain0_flop0 QN ) ( chain0_flop1 SI ) + USE SIGNAL ;
    - chain0_net2 ( chain0_flop1 QN ) ( chain0_flop2 SI ) + USE SIGNAL ;
    - chain0_net3 ( chain0_flop2 QN ) ( scan_out_buffer_0 A ) + USE SIGNAL ;
    - scan_out[0] ( scan_out_buffer_0 Y ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( chain1_flop0 SI ) + USE SIGNAL ;
    - chain1_net1 ( chain1_flop0 QN ) ( chain1_flop1 SI ) + USE SIGNAL ;
    - chain1_net2 ( chain1_flop1 QN ) ( chain1_flop2 SI ) + USE SIGNAL ;
    - chain1_net3 ( chain1_flop2 QN ) ( scan_out_buffer_1 A ) + USE SIGNAL ;
    - scan_out[1] ( scan_out_buffer_1 Y ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( chain2_flop0 SI ) + USE SIGNAL ;
    - chain2_net1 ( chain2_flop0 QN ) ( chain2_flop1 SI ) + USE SIGNAL ;
    - chain2_net2 ( chain2_flop1 QN ) ( chain2_flop2 SI ) + USE SIGNAL ;
    - chain2_net3 ( chain2_flop2 QN ) ( scan_out_buffer_2 A ) + USE SIGNAL ;
    - scan_out[2] ( scan_out_buffer_2 Y ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( chain3_flop0 SI ) + USE SIGNAL ;
    - chain3_net1 ( chain3_flop0 QN ) ( chain3_flop1 SI ) + USE SIGNAL ;
    - chain3_net2 ( chain3_flop1 QN ) + USE SIGNAL ;
    - chain3_net3 ( chain3_flop2 QN ) ( chain3_flop3 SI ) + USE SIGNAL ;
    - chain3_net4 ( chain3_flop3 QN ) ( scan_out_buffer_3 A ) + USE SIGNAL ;
    - scan_out[3] ( scan_out_buffer_3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( chain4_flop0 SI ) + USE SIGNAL ;
    - chain4_net1 ( chain4_flop0 QN ) ( chain4_flop1 SI ) + USE SIGNAL ;
    - chain4_net2 ( chain4_flop1 QN ) ( chain4_flop2 SI ) + USE SIGNAL ;
    - chain4_net3 ( chain4_flop2 QN ) ( scan_out_buffer_4 A ) + USE SIGNAL ;
    - scan_out[4] ( scan_out_buffer_4 Y ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( chain5_flop0 SI ) + USE SIGNAL ;
    - chain5_net1 ( chain5_flop0 QN ) ( chain5_flop1 SI ) + USE SIGNAL ;
    - chain5_net2 ( chain5_flop1 QN ) ( chain5_flop2 SI ) + USE SIGNAL ;
    - chain5_net3 ( chain5_flop2 QN ) ( scan_out_buffer_5 A ) + USE SIGNAL ;
    - scan_out[5] ( scan_out_buffer_5 Y ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( chain6_flop0 SI ) + USE SIGNAL ;
    - chain6_net1 ( chain6_flop0 QN ) ( chain6_flop1 SI ) + USE SIGNAL ;
    - chain6_net2 ( chain6_flop1 QN ) ( chain6_flop2 SI ) + USE SIGNAL ;
    - chain6_net3 ( chain6_flop2 QN ) ( scan_out_buffer_6 A ) + USE SIGNAL ;
    - scan_out[6] ( scan_out_buffer_6 Y ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( chain7_flop0 SI ) + USE SIGNAL ;
    - chain7_net1 ( chain7_flop0 QN ) ( chain7_flop1 SI ) + USE SIGNAL ;
    - chain7_net2 ( chain7_flop1 QN ) ( scan_out_buffer_7 A ) + USE SIGNAL ;
    - scan_out[7] ( scan_out_buffer_7 Y ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( chain0_flop0 CLK ) ( chain0_flop1 CLK ) ( chain0_flop2 CLK ) ( chain1_flop0 CLK ) ( chain1_flop1 CLK ) ( chain1_flop2 CLK ) ( chain2_flop0 CLK ) ( chain2_flop1 CLK ) ( chain2_flop2 CLK ) ( chain3_flop0 CLK ) ( chain3_flop1 CLK ) ( chain3_flop2 CLK ) ( chain3_flop3 CLK ) ( chain4_flop0 CLK ) ( chain4_flop1 CLK ) ( chain4_flop2 CLK ) ( chain5_flop0 CLK ) ( chain5_flop1 CLK ) ( chain5_flop2 CLK ) ( chain6_flop0 CLK ) ( chain6_flop1 CLK ) ( chain6_flop2 CLK ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( chain7_flop0 CLK ) ( chain7_flop1 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( chain0_flop0 SE ) ( chain0_flop1 SE ) ( chain0_flop2 SE ) ( chain1_flop0 SE ) ( chain1_flop1 SE ) ( chain1_flop2 SE ) ( chain2_flop0 SE ) ( chain2_flop1 SE ) ( chain2_flop2 SE ) ( chain3_flop0 SE ) ( chain3_flop1 SE ) ( chain3_flop2 SE ) ( chain3_flop3 SE ) ( chain4_flop0 SE ) ( chain4_flop1 SE ) ( chain4_flop2 SE ) ( chain5_flop0 SE ) ( chain5_flop1 SE ) ( chain5_flop2 SE ) ( chain6_flop0 SE ) ( chain6_flop1 SE ) ( chain6_flop2 SE ) ( chain7_flop0 SE ) ( chain7_flop1 SE ) + USE SIGNAL ;
    - tied_low ( tie_low L ) ( chain3_flop2 SI ) + USE SIGNAL ;
END NETS
END DESIGN
