// Address register with a gated upper part

module address_register
  import btb_pkg::*;
(
  input  logic              clk,
  input  logic              stage_clock,
  input  logic              load,
  input  logic              scan_en,
  input  logic [ADDR_W-1:0] d,
  output logic [ADDR_W-1:0] q
);

  // The low bits change with nearly every load and stay on the stage's
  // gated clock. The bits above the region only take a clock when the stage
  // loads a value whose upper part differs, since they repeat for as long
  // as fetch stays in one region.
  logic [REGION_W-1:0]        lower;
  logic [ADDR_W-1:REGION_W]   upper;
  logic                       upper_clock;

  always_ff @(posedge stage_clock)
    lower <= d[REGION_W-1:0];

  clock_gate u_upper_gate (
    .clk         (clk),
    .enable      (load && d[ADDR_W-1:REGION_W] != upper),
    .test_enable (scan_en),
    .gated_clock (upper_clock)
  );

  always_ff @(posedge upper_clock)
    upper <= d[ADDR_W-1:REGION_W];

  assign q = {upper, lower};

endmodule
