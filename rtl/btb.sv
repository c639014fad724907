// Lubango-BTB top

module btb #(
  parameter int L0_ENTRIES = 64
) (
  // clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // fetch interface, north edge
  input  logic         fe_redirect_valid,
  input  logic [47:0]  fe_redirect_addr,
  input  logic [3:0]   fe_redirect_tag,
  output logic         fe_blk0_valid,
  output logic [47:0]  fe_blk0_addr,
  output logic [3:0]   fe_blk0_end,
  output logic         fe_blk1_valid,
  output logic [47:0]  fe_blk1_addr,
  output logic [3:0]   fe_blk1_end,
  output logic [3:0]   fe_pair_tag,
  output logic         fe_flush_valid,
  output logic [3:0]   fe_flush_tag,
  output logic         fe_meta_valid,
  output logic [3:0]   fe_meta_tag,
  output logic         fe_meta_l0_hit,
  output logic [6:0]   fe_meta_l0_entry,
  output logic [1:0]   fe_meta_l1_hit,
  output logic [1:0]   fe_meta_l1_way,
  output logic         fe_meta_l2_hit,
  output logic [1:0]   fe_meta_l2_way,

  // update interface, south edge
  input  logic         up_valid,
  output logic         up_ready,
  input  logic [127:0] up_data,

  // register port, west edge
  input  logic         rp_req,
  output logic         rp_ack,
  input  logic         rp_write,
  input  logic [15:0]  rp_addr,
  input  logic [31:0]  rp_wdata,
  output logic [31:0]  rp_rdata,

  // scan, east edge
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

endmodule
