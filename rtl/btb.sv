// Lubango-BTB top

module btb #(
  parameter int L0_ENTRIES = 96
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

  import btb_pkg::*;

  // synchronize the resets
  logic reset;
  logic reset_next;
  logic reg_reset;

  reset_sync u_core_reset (
    .clk        (clk),
    .pin_n      (rst_n),
    .reset      (reset),
    .reset_next (reset_next)
  );

  reset_sync u_reg_reset (
    .clk        (reg_clk),
    .pin_n      (reg_rst_n),
    .reset      (reg_reset),
    .reset_next ()
  );

  // fetch address and pair register
  logic [ADDR_W-1:0]     fa;
  logic                  fa_valid;
  logic [ADDR_W-1:0]     blk0_addr;
  logic [ADDR_W-1:0]     blk1_addr;
  logic                  pair_l0_hit;
  logic [L0_INDEX_W-1:0] pair_l0_entry;
  logic                  pair_checked;
  logic                  redirect_seen;

  logic                  l0_hit;
  logic [L0_INDEX_W-1:0] l0_entry;
  logic [SLOT_W-1:0]     l0_e1;
  logic [ADDR_W-1:0]     l0_t1;
  logic [SLOT_W-1:0]     l0_e2;
  logic [ADDR_W-1:0]     l0_t2;

  logic                  l1_override;
  logic [TAG_W-1:0]      l1_override_tag;
  logic [ADDR_W-1:0]     l1_override_start;
  logic [SLOT_W-1:0]     l1_override_e1;
  logic [ADDR_W-1:0]     l1_override_t1;
  logic [SLOT_W-1:0]     l1_override_e2;
  logic [ADDR_W-1:0]     l1_override_t2;
  logic                  l2_override;
  logic [ADDR_W-1:0]     l2_override_start;
  logic [SLOT_W-1:0]     l2_override_e1;
  logic [ADDR_W-1:0]     l2_override_t1;

  btb_fa u_fa (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .redirect_valid    (fe_redirect_valid),
    .redirect_addr     (fe_redirect_addr[47:2]),
    .redirect_tag      (fe_redirect_tag),
    .l0_hit            (l0_hit),
    .l0_entry          (l0_entry),
    .l0_e1             (l0_e1),
    .l0_t1             (l0_t1),
    .l0_e2             (l0_e2),
    .l0_t2             (l0_t2),
    .l1_override       (l1_override),
    .l1_override_tag   (l1_override_tag),
    .l1_override_start (l1_override_start),
    .l1_override_e1    (l1_override_e1),
    .l1_override_t1    (l1_override_t1),
    .l1_override_e2    (l1_override_e2),
    .l1_override_t2    (l1_override_t2),
    .l2_override       (l2_override),
    .l2_override_tag   (fe_meta_tag),
    .l2_override_start (l2_override_start),
    .l2_override_e1    (l2_override_e1),
    .l2_override_t1    (l2_override_t1),
    .fa                (fa),
    .fa_valid          (fa_valid),
    .blk0_valid        (fe_blk0_valid),
    .blk0_addr         (blk0_addr),
    .blk0_end          (fe_blk0_end),
    .blk1_valid        (fe_blk1_valid),
    .blk1_addr         (blk1_addr),
    .blk1_end          (fe_blk1_end),
    .pair_tag          (fe_pair_tag),
    .flush_valid       (fe_flush_valid),
    .pair_l0_hit       (pair_l0_hit),
    .pair_l0_entry     (pair_l0_entry),
    .redirect_seen     (redirect_seen)
  );

  assign fe_blk0_addr = {blk0_addr, 2'b00};
  assign fe_blk1_addr = {blk1_addr, 2'b00};
  assign fe_flush_tag = fe_pair_tag;
  assign pair_checked = fe_blk0_valid && !fe_flush_valid;

  // control
  logic l0_enable;
  logic l0_alloc_off;
  logic l1_enable;
  logic l2_enable;

  // update unit
  logic                  scrub_running;
  logic [7:0]            scrub_row;
  logic [1:0]            copy_a_ways;
  logic [7:0]            copy_a_row;
  logic [ENTRY_W-1:0]    copy_a_data;
  logic [1:0]            copy_b_ways;
  logic [7:0]            copy_b_row;
  logic [ENTRY_W-1:0]    copy_b_data;
  logic                  push_valid;
  logic [1:0]            push_bank;
  logic                  push_invalidate;
  logic [7:0]            push_row;
  logic [PTAG_W-1:0]     push_tag;
  logic [SLOT_W-1:0]     push_slot;
  logic [2:0]            push_type;
  logic [ADDR_W-1:0]     push_target;
  logic                  update_request_valid;
  logic                  request_valid;
  logic                  request_pair;
  logic [L0_TAG_W-1:0]   request_tag;
  logic [SLOT_W-1:0]     request_e1;
  logic [ADDR_W-1:0]     request_t1;
  logic [SLOT_W-1:0]     request_e2;
  logic [ADDR_W-1:0]     request_t2;
  logic                  request_block;
  logic [L0_INDEX_W-1:0] request_entry;
  logic                  update_event;

  btb_upd u_upd (
    .clk             (clk),
    .reset           (reset),
    .reset_next      (reset_next),
    .scan_en         (scan_en),
    .up_valid        (up_valid),
    .up_ready        (up_ready),
    .up_data         (up_data),
    .scrub_running   (scrub_running),
    .scrub_row       (scrub_row),
    .copy_a_ways     (copy_a_ways),
    .copy_a_row      (copy_a_row),
    .copy_a_data     (copy_a_data),
    .copy_b_ways     (copy_b_ways),
    .copy_b_row      (copy_b_row),
    .copy_b_data     (copy_b_data),
    .push_valid      (push_valid),
    .push_bank       (push_bank),
    .push_invalidate (push_invalidate),
    .push_row        (push_row),
    .push_tag        (push_tag),
    .push_slot       (push_slot),
    .push_type       (push_type),
    .push_target     (push_target),
    .l0_valid        (update_request_valid),
    .l0_pair         (request_pair),
    .l0_tag_key      (request_tag),
    .l0_e1           (request_e1),
    .l0_t1           (request_t1),
    .l0_e2           (request_e2),
    .l0_t2           (request_t2),
    .l0_block        (request_block),
    .l0_entry        (request_entry),
    .update_event    (update_event)
  );

  // Level 0 takes no pair write from an update while CONTROL.L0_ALLOC_OFF
  // is set; invalidates pass.
  assign request_valid = update_request_valid && !(request_pair && l0_alloc_off);

  // level 0
  btb_l0 #(
    .ENTRIES (L0_ENTRIES)
  ) u_l0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fa            (fa),
    .fa_valid      (fa_valid),
    .enable        (l0_enable),
    .hit           (l0_hit),
    .hit_entry     (l0_entry),
    .hit_e1        (l0_e1),
    .hit_t1        (l0_t1),
    .hit_e2        (l0_e2),
    .hit_t2        (l0_t2),
    .request_valid (request_valid),
    .request_pair  (request_pair),
    .request_tag   (request_tag),
    .request_e1    (request_e1),
    .request_t1    (request_t1),
    .request_e2    (request_e2),
    .request_t2    (request_t2),
    .request_block (request_block),
    .request_entry (request_entry)
  );

  // stage valids and queue entry
  logic                  f2_valid;
  logic                  f3_valid;
  logic [ADDR_W-1:0]     queue_t1;
  logic [SLOT_W-1:0]     queue_e2;
  logic [ADDR_W-1:0]     queue_t2;

  // level 1
  logic                  l1_f3_hit0;
  logic                  l1_f3_way0;
  logic [SLOT_W-1:0]     l1_f3_e1;
  logic [ADDR_W-1:0]     l1_f3_t1;
  logic                  l1_f4_hit1;
  logic                  l1_f4_way1;
  logic [SLOT_W-1:0]     l1_f4_e2;
  logic [ADDR_W-1:0]     l1_f4_t2;

  btb_l1 u_l1 (
    .clk         (clk),
    .scan_en     (scan_en),
    .fa          (fa),
    .fa_valid    (fa_valid),
    .pair_valid  (pair_checked),
    .pair_start  (blk0_addr),
    .pair_e1     (fe_blk0_end),
    .pair_t1     (blk1_addr),
    .f2_valid    (f2_valid),
    .f3_valid    (f3_valid),
    .queue_t1    (queue_t1),
    .queue_e2    (queue_e2),
    .queue_t2    (queue_t2),
    .copy_a_ways (copy_a_ways),
    .copy_a_row  (copy_a_row),
    .copy_a_data (copy_a_data),
    .copy_b_ways (copy_b_ways),
    .copy_b_row  (copy_b_row),
    .copy_b_data (copy_b_data),
    .f3_hit0     (l1_f3_hit0),
    .f3_way0     (l1_f3_way0),
    .f3_e1       (l1_f3_e1),
    .f3_t1       (l1_f3_t1),
    .f4_hit1     (l1_f4_hit1),
    .f4_way1     (l1_f4_way1),
    .f4_e2       (l1_f4_e2),
    .f4_t2       (l1_f4_t2)
  );

  // level 2
  logic                  l2_granted;
  logic                  l2_f3_hit;
  logic [1:0]            l2_f3_way;
  logic [SLOT_W-1:0]     l2_f3_e1;
  logic [ADDR_W-1:0]     l2_f3_t1;
  logic                  drop_event;
  logic                  lost_event;

  btb_l2 u_l2 (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .scrub_running   (scrub_running),
    .scrub_row       (scrub_row),
    .fa              (fa),
    .fa_valid        (fa_valid),
    .fa_granted      (l2_granted),
    .pair_valid      (pair_checked),
    .pair_start      (blk0_addr),
    .f2_valid        (f2_valid),
    .f3_hit          (l2_f3_hit),
    .f3_way          (l2_f3_way),
    .f3_e1           (l2_f3_e1),
    .f3_t1           (l2_f3_t1),
    .push_valid      (push_valid),
    .push_bank       (push_bank),
    .push_invalidate (push_invalidate),
    .push_row        (push_row),
    .push_tag        (push_tag),
    .push_slot       (push_slot),
    .push_type       (push_type),
    .push_target     (push_target),
    .drop_event      (drop_event),
    .lost_event      (lost_event)
  );

  // prediction queue and decisions
  btb_pq u_pq (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .redirect_valid    (fe_redirect_valid),
    .scrub_running     (scrub_running),
    .l1_enable         (l1_enable),
    .l2_enable         (l2_enable),
    .copy_a_writing    (|copy_a_ways),
    .l2_granted        (l2_granted),
    .pair_valid        (pair_checked),
    .pair_tag          (fe_pair_tag),
    .pair_start        (blk0_addr),
    .pair_e1           (fe_blk0_end),
    .pair_t1           (blk1_addr),
    .pair_e2           (fe_blk1_end),
    .pair_t2           (fa),
    .pair_l0_hit       (pair_l0_hit),
    .pair_l0_entry     (pair_l0_entry),
    .f2_valid          (f2_valid),
    .f3_valid          (f3_valid),
    .queue_t1          (queue_t1),
    .queue_e2          (queue_e2),
    .queue_t2          (queue_t2),
    .l1_f3_hit0        (l1_f3_hit0),
    .l1_f3_way0        (l1_f3_way0),
    .l1_f3_e1          (l1_f3_e1),
    .l1_f3_t1          (l1_f3_t1),
    .l1_f4_hit1        (l1_f4_hit1),
    .l1_f4_way1        (l1_f4_way1),
    .l1_f4_e2          (l1_f4_e2),
    .l1_f4_t2          (l1_f4_t2),
    .l2_f3_hit         (l2_f3_hit),
    .l2_f3_way         (l2_f3_way),
    .l2_f3_e1          (l2_f3_e1),
    .l2_f3_t1          (l2_f3_t1),
    .l1_override       (l1_override),
    .l1_override_tag   (l1_override_tag),
    .l1_override_start (l1_override_start),
    .l1_override_e1    (l1_override_e1),
    .l1_override_t1    (l1_override_t1),
    .l1_override_e2    (l1_override_e2),
    .l1_override_t2    (l1_override_t2),
    .l2_override       (l2_override),
    .l2_override_start (l2_override_start),
    .l2_override_e1    (l2_override_e1),
    .l2_override_t1    (l2_override_t1),
    .meta_valid        (fe_meta_valid),
    .meta_tag          (fe_meta_tag),
    .meta_l0_hit       (fe_meta_l0_hit),
    .meta_l0_entry     (fe_meta_l0_entry),
    .meta_l1_hit       (fe_meta_l1_hit),
    .meta_l1_way       (fe_meta_l1_way),
    .meta_l2_hit       (fe_meta_l2_hit),
    .meta_l2_way       (fe_meta_l2_way)
  );

  // pairs left unchecked at level 1: in the pair's F0 an update wrote copy A
  // while level 1 was enabled; the event is the pair's F1, registered once
  logic l1_lost_f1;
  logic l1_lost_event;

  always_ff @(posedge clk)
    l1_lost_f1 <= !scrub_running && l1_enable && |copy_a_ways;

  always_ff @(posedge clk) begin
    if (reset)
      l1_lost_event <= 1'b0;
    else
      l1_lost_event <= pair_checked && l1_lost_f1;
  end

  // register block
  logic [EVENTS-1:0] events;

  assign events = {
    l1_lost_event,
    lost_event,
    drop_event,
    update_event,
    redirect_seen,
    fe_blk0_valid && fe_flush_valid && !fe_blk1_valid,
    fe_blk0_valid && fe_flush_valid && fe_blk1_valid,
    pair_checked && pair_l0_hit,
    pair_checked
  };

  btb_regs u_regs (
    .reg_clk    (reg_clk),
    .reg_reset  (reg_reset),
    .rp_req     (rp_req),
    .rp_ack     (rp_ack),
    .rp_write   (rp_write),
    .rp_addr    (rp_addr),
    .rp_wdata   (rp_wdata),
    .rp_rdata   (rp_rdata),
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .l1_enable  (l1_enable),
    .l2_enable  (l2_enable),
    .l0_enable  (l0_enable),
    .l0_alloc_off (l0_alloc_off),
    .scrub_done (!scrub_running),
    .fa_valid   (fa_valid),
    .events     (events)
  );

  // tie the scan outputs low until the chains are stitched after placement
  assign scan_out = '0;

endmodule
