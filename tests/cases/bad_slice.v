module vsu_slice (clk);
  input clk;
  fakeram7_64x256 u_ram_0 ();
  fakeram7_64x256 u_ram_1 ();
  fakeregfile_64x64 u_file_0 ();
  fakeregfile_64x64 u_file_1 ();
  DFFHQNx1_ASAP7_75t_L flop_a ();
  DFFHQNx1_ASAP7_75t_L flop_b ();
  DFFHQNx1_ASAP7_75t_L flop_c ();
  DFFHQNx1_ASAP7_75t_L flop_d ();
  INVx1_ASAP7_75t_L crowd ();
  BUFx2_ASAP7_75t_L clock_buffer ();
endmodule
