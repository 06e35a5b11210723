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

  // The bypass is two kept terms and a gate. Written as one expression,
  // synthesis mapped it to a multiplexer with a consensus term, through
  // which the raw reset reaches the domain in functional mode.
  (* keep *) wire release_n = synced_n | test_mode;
  (* keep *) wire bypass_n = rst_n | ~test_mode;

  assign rst_sync_n = release_n & bypass_n;

endmodule
