module refx(clk);
  input clk;

  fakeram_256x128 u_ram (
    .clk(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop0 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop1 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop2 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop3 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop4 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop5 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop6 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop7 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop8 (
    .CLK(clk)
  );
  DFFHQNx1_ASAP7_75t_L flop9 (
    .CLK(clk)
  );
endmodule
