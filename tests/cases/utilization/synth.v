module vsu_slice (clk);
  input clk;
  DFFHQNx1_ASAP7_75t_L flop_a ();
  DFFHQNx1_ASAP7_75t_L flop_b ();
  INVx1_ASAP7_75t_L invert ();
  BUFx2_ASAP7_75t_L buffer ();
endmodule
