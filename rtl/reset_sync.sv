// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic pin_n,
  output logic reset,
  output logic reset_next
);

  logic pin_synced;

  sync_cell u_sync (
    .clk (clk),
    .d   (pin_n),
    .q   (pin_synced)
  );

  // register the fan-out stage
  assign reset_next = !pin_synced;

  always_ff @(posedge clk)
    reset <= reset_next;

endmodule
