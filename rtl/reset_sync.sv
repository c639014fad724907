// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic pin_n,
  output logic reset
);

  logic pin_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_synced)
  );

  // register the fan-out stage
  always_ff @(posedge clk)
    reset <= !pin_synced;

endmodule
