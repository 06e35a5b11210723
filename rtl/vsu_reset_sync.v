module vsu_reset_sync (
  input  wire clk,
  input  wire rst_n,
  input  wire test_mode,
  output wire rst_sync_n
);

  wire synced_n;

  // assertion is synchronized too, so that every register of the domain
  // leaves its state on the same edge
  vsu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (synced_n)
  );

  assign rst_sync_n = test_mode ? rst_n : synced_n;

endmodule
