// Engine check of level-2 bank 2

module l2_engine_check (
  input logic [1:0] state,
  input logic [2:0] count
);

  // engine busy only with a queued request
  always_comb
    assert (state == 2'd0 || count != 3'd0);

endmodule

bind btb_l2 l2_engine_check u_engine_check (
  .state (bank[2].state),
  .count (bank[2].count)
);
