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

  // written as a gate rather than a mux, so that synthesis cannot add a
  // consensus term that lets the raw reset through in functional mode
  assign rst_sync_n = (synced_n | test_mode) & (rst_n | ~test_mode);

endmodule
