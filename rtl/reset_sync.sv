// -----------------------------------------------------------------------------
// reset_sync.sv: reset synchronizer of one clock domain
// -----------------------------------------------------------------------------
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_synced;

  // Both edges of the pin pass the two stages, because no flop in the
  // block has an asynchronous reset.
  sync_bit u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_synced)
  );

  // Test bypass
  assign rst = test_mode ? !rst_n : !rst_n_synced;

endmodule
