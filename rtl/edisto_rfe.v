// Top level of the reference fetch engine.
module edisto_rfe #(
  // Nine entries a bank, because a 5x5 footprint always has nine tiles in one bank.
  parameter PMT_DEPTH = 36              // 24 to 48, a multiple of 4
) (
  input          core_clk,
  input          reg_clk,
  input          core_rst_n,
  input          reg_rst_n,

  // candidate port
  input          cand_valid,
  output         cand_ready,
  input  [63:0]  cand_data,

  // window port
  output         win_valid,
  input          win_ready,
  output [255:0] win_data,
  output [15:0]  win_tag,

  // AXI4 read master
  output         axi_arvalid,
  input          axi_arready,
  output [5:0]   axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  output [3:0]   axi_arcache,
  output [2:0]   axi_arprot,
  input          axi_rvalid,
  output         axi_rready,
  input  [5:0]   axi_rid,
  input  [255:0] axi_rdata,
  input  [1:0]   axi_rresp,
  input          axi_rlast,

  // register port, address bits 1:0 ignored
  input          reg_req,
  input          reg_we,
  input  [7:0]   reg_addr,
  input  [31:0]  reg_wdata,
  output         reg_ack,
  output [31:0]  reg_rdata,

  // scan, chains stitched after synthesis
  input          scan_en,
  input  [16:0]  scan_in,
  output [16:0]  scan_out
);

  // resets and clocks
  wire core_rst_sync_n;
  wire reg_rst_sync_n;
  wire core_rst_reg_sync_n;             // core reset on reg_clk
  reg  [3:0] core_reset_stretch;
  wire core_rst;
  wire reg_rst;
  wire gates_open;
  wire port_rst;
  wire lookup_clk;
  wire reorder_clk;
  wire fill_clk;
  wire assembler_clk;

  // registers
  wire         access_valid;
  wire         access_we;
  wire [7:2]   access_addr;
  wire [31:0]  access_wdata;
  wire         access_done;
  wire [31:0]  access_rdata;
  wire         reg_ack_q;
  wire [13:0]  frame_width;
  wire [13:0]  frame_height;
  wire [159:0] ref_base;
  wire         drain_req;
  wire         engine_drained;
  wire         tag_clear_start;
  wire         tag_clear_busy;
  wire         engine_busy;
  wire         ev_cand_accept;
  wire         ev_window_sent;
  wire [2:0]   ev_hits;
  wire [2:0]   ev_misses;
  wire [2:0]   ev_merges;
  wire         ev_axi_error;
  wire         ev_stray_beat;
  wire         ev_park;

  // candidate unit
  wire         cand_ready_q;
  wire         lookup_busy;
  wire         reorder_busy;
  wire         rob_alloc_ready;
  wire         rob_alloc_spare;
  wire [3:0]   rob_alloc_entry;
  wire         rob_alloc_valid;
  wire [7:0]   rob_alloc_id;
  wire [1:0]   rob_alloc_ref;
  wire [12:0]  rob_alloc_x0;
  wire [12:0]  rob_alloc_y0;
  wire         retry_valid;
  wire [3:0]   retry_entry;
  wire [1:0]   retry_ref;
  wire [12:0]  retry_x0;
  wire [12:0]  retry_y0;
  wire         retry_take;
  wire         abort_valid;
  wire [3:0]   abort_entry;
  wire         issue_stall;
  wire         issue_valid;
  wire [3:0]   issue_entry;
  wire [1:0]   issue_ref;
  wire [8:0]   issue_qx;
  wire [8:0]   issue_qy;
  wire [3:0]   issue_mask;
  wire         issue_first;
  wire         issue_last;
  wire [1:0]   issue_qi;
  wire [1:0]   issue_qj;
  wire         issue_x_odd;
  wire         issue_y_odd;

  // activity flags
  wire         tag_active;
  wire         pmt_active;
  wire         pmt_empty;
  wire         lock_active;
  wire         rob_lookup_active;
  wire         rob_any_valid;

  // tag unit
  wire         write_valid;
  wire [5:0]   write_entry;
  wire [1:0]   write_bank;
  wire [4:0]   write_word;
  wire [1:0]   write_way;
  wire [14:0]  write_key;
  wire         write_error;
  wire         write_take;
  wire         write_done_valid;
  wire [5:0]   write_done_entry;
  wire [8:0]   write_done_line;
  wire         c_valid;
  wire [3:0]   c_entry;
  wire [1:0]   c_ref;
  wire [8:0]   c_qx;
  wire [8:0]   c_qy;
  wire [31:0]  c_word_onehot;
  wire [3:0]   c_mask;
  wire         c_first;
  wire         c_last;
  wire [1:0]   c_qi;
  wire [1:0]   c_qj;
  wire         c_x_odd;
  wire         c_y_odd;
  wire [15:0]  c_tag_match;
  wire [15:0]  c_tag_error;
  wire [15:0]  c_invalid;

  // pending-miss table
  wire [3:0]   age_query_entry;
  wire [15:0]  age_query_older;
  wire [15:0]  parked;
  wire [4:0]   lookup_word;
  wire [15:0]  lookup_count_zero;
  wire [31:0]  take_word_onehot;
  wire [15:0]  lookup_refill;
  wire [3:0]   take_valid;
  wire [7:0]   take_way;
  wire [3:0]   refill_set_valid;
  wire [7:0]   refill_set_way;
  wire         refill_clear_valid;
  wire [8:0]   refill_clear_line;
  wire         result_valid;
  wire [3:0]   result_entry;
  wire         result_park;
  wire         result_first;
  wire         result_last;
  wire         result_complete;
  wire         result_error;
  wire [3:0]   result_tile_valid;
  wire [19:0]  result_tile_index;
  wire [7:0]   result_tile_way;
  wire [15:0]  wait_none;
  wire [15:0]  fill_error_mask;
  wire         pmt_wake;
  wire         pmt_resume;
  wire         ar_req_valid;
  wire         ar_req_ready;
  wire [5:0]   ar_req_entry;
  wire [1:0]   ar_req_ref;
  wire [9:0]   ar_req_tx;
  wire [9:0]   ar_req_ty;

  // line locks and reorder window
  wire         lock_wake;
  wire [4:0]   giveback_valid;
  wire [44:0]  giveback_line;
  wire         rel_valid;
  wire         rel_ready;
  wire [3:0]   rel_entry;
  wire [7:0]   rel_id;
  wire [12:0]  rel_x0;
  wire [12:0]  rel_y0;
  wire         rel_error;
  wire [49:0]  rel_ways;

  // fill path and assembler
  wire         axi_busy;
  wire         axi_rready_q;
  wire [5:0]   fill_lookup_entry;
  wire         fill_lookup_live;
  wire [2:0]   fill_lookup_tx;
  wire [3:0]   fill_lookup_ty;
  wire [1:0]   fill_lookup_way;
  wire [15:0]  fill_wr_req;
  wire [127:0] fill_wr_addr;
  wire [1023:0] fill_wr_data;
  wire [15:0]  fill_wr_grant;
  wire         fill_done_valid;
  wire [5:0]   fill_done_entry;
  wire         fill_done_error;
  wire         fill_busy;
  wire         asm_done_valid;
  wire [3:0]   asm_done_entry;
  wire [4:0]   ret_valid;
  wire [44:0]  ret_line;
  wire [15:0]  sram_chip_enable;
  wire [15:0]  sram_write_enable;
  wire [127:0] sram_address;
  wire [1023:0] sram_write_data;
  wire [1023:0] sram_read_data;
  wire         asm_busy;

  // RESETS
  rfe_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  rfe_reset_sync u_reg_reset_sync (
    .clk(reg_clk),
    .async_rst_n(reg_rst_n),
    .rst_n(reg_rst_sync_n)
  );

  // The core reset also enters the reg_clk domain through its own synchronizer, so reg_ack falls
  // as soon as core_rst_n asserts and stays low until that release has reached the port.
  rfe_reset_sync u_core_reset_reg_sync (
    .clk(reg_clk),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_reg_sync_n)
  );

  // The core logic reset is held four edges past the synchronizer. The unit gates are forced open
  // from the moment the synchronizer asserts, so every unit flop sees at least four reset edges.
  always @(posedge core_clk) begin
    if (!core_rst_sync_n)
      core_reset_stretch <= 4'b1111;
    else
      core_reset_stretch <= {core_reset_stretch[2:0], 1'b0};
  end

  assign core_rst = core_reset_stretch[3];
  assign reg_rst = ~reg_rst_sync_n;
  assign gates_open = ~core_rst_sync_n | core_rst;

  // The window and AR valid flags clear at the first edge after core_rst_n asserts, one edge ahead of the
  // stretched reset, as the interface requires.
  assign port_rst = ~core_rst_sync_n;

  // UNIT CLOCK GATES
  rfe_clock_gate u_lookup_gate (
    .clk(core_clk),
    .enable(lookup_busy | gates_open),
    .test_enable(scan_en),
    .gated_clk(lookup_clk)
  );

  rfe_clock_gate u_reorder_gate (
    .clk(core_clk),
    .enable(reorder_busy | gates_open),
    .test_enable(scan_en),
    .gated_clk(reorder_clk)
  );

  rfe_clock_gate u_fill_gate (
    .clk(core_clk),
    .enable(fill_busy | axi_busy | gates_open),
    .test_enable(scan_en),
    .gated_clk(fill_clk)
  );

  rfe_clock_gate u_assembler_gate (
    .clk(core_clk),
    .enable(asm_busy | gates_open),
    .test_enable(scan_en),
    .gated_clk(assembler_clk)
  );

  // PORT READY AND ACK
  // Each passes one AND gate with the resets as they assert, so no transfer is taken in the edge
  // where a reset arrives. reg_ack takes both the port reset and the core reset.
  assign cand_ready = cand_ready_q & core_rst_sync_n;
  assign axi_rready = axi_rready_q & core_rst_sync_n;
  assign reg_ack = reg_ack_q & reg_rst_sync_n & core_rst_reg_sync_n;

  assign scan_out = 17'd0;

  // REGISTER PORT
  rfe_reg_bridge u_reg_bridge (
    .reg_clk(reg_clk),
    .reg_rst(reg_rst),
    .core_rst_reg_sync_n(core_rst_reg_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr[7:2]),
    .reg_wdata(reg_wdata),
    .reg_ack_q(reg_ack_q),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata)
  );

  // Rows still in the assembler after their reorder entry is freed count as busy too.
  rfe_regs u_regs (
    .clk(core_clk),
    .rst(core_rst),
    .access_valid(access_valid),
    .access_we(access_we),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_rdata(access_rdata),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .ref_base(ref_base),
    .drain_req(drain_req),
    .engine_drained(engine_drained),
    .tag_clear_start(tag_clear_start),
    .tag_clear_busy(tag_clear_busy),
    .engine_busy(engine_busy | asm_busy),
    .ev_cand_accept(ev_cand_accept),
    .ev_window_sent(ev_window_sent),
    .ev_hits(ev_hits),
    .ev_misses(ev_misses),
    .ev_merges(ev_merges),
    .ev_axi_error(ev_axi_error),
    .ev_stray_beat(ev_stray_beat),
    .ev_park(ev_park)
  );

  // LOOKUP CORE
  rfe_cand u_cand (
    .free_clk(core_clk),
    .clk(lookup_clk),
    .rst(core_rst),
    .cand_valid(cand_valid),
    .cand_data(cand_data),
    .cand_ready_q(cand_ready_q),
    .frame_width(frame_width),
    .frame_height(frame_height),
    .drain_req(drain_req),
    .tag_clear_start(tag_clear_start),
    .tag_clear_busy(tag_clear_busy),
    .engine_drained(engine_drained),
    .engine_busy(engine_busy),
    .ev_cand_accept(ev_cand_accept),
    .rob_alloc_ready(rob_alloc_ready),
    .rob_alloc_spare(rob_alloc_spare),
    .rob_alloc_entry(rob_alloc_entry),
    .rob_alloc_valid(rob_alloc_valid),
    .rob_alloc_id(rob_alloc_id),
    .rob_alloc_ref(rob_alloc_ref),
    .rob_alloc_x0(rob_alloc_x0),
    .rob_alloc_y0(rob_alloc_y0),
    .retry_valid(retry_valid),
    .retry_entry(retry_entry),
    .retry_ref(retry_ref),
    .retry_x0(retry_x0),
    .retry_y0(retry_y0),
    .retry_take(retry_take),
    .abort_valid(abort_valid),
    .abort_entry(abort_entry),
    .issue_stall(issue_stall),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_ref(issue_ref),
    .issue_qx(issue_qx),
    .issue_qy(issue_qy),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_qi(issue_qi),
    .issue_qj(issue_qj),
    .issue_x_odd(issue_x_odd),
    .issue_y_odd(issue_y_odd),
    .tag_active(tag_active),
    .pmt_active(pmt_active),
    .pmt_empty(pmt_empty),
    .lock_active(lock_active),
    .rob_lookup_active(rob_lookup_active),
    .rob_any_valid(rob_any_valid),
    .lookup_busy(lookup_busy),
    .reorder_busy(reorder_busy)
  );

  rfe_tag u_tag (
    .free_clk(core_clk),
    .clk(lookup_clk),
    .rst(core_rst),
    .tag_clear_start(tag_clear_start),
    .tag_clear_busy(tag_clear_busy),
    .issue_valid(issue_valid),
    .issue_entry(issue_entry),
    .issue_ref(issue_ref),
    .issue_qx(issue_qx),
    .issue_qy(issue_qy),
    .issue_mask(issue_mask),
    .issue_first(issue_first),
    .issue_last(issue_last),
    .issue_qi(issue_qi),
    .issue_qj(issue_qj),
    .issue_x_odd(issue_x_odd),
    .issue_y_odd(issue_y_odd),
    .issue_stall(issue_stall),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_way(write_way),
    .write_key(write_key),
    .write_error(write_error),
    .write_take(write_take),
    .write_done_valid(write_done_valid),
    .write_done_entry(write_done_entry),
    .write_done_line(write_done_line),
    .c_valid(c_valid),
    .c_entry(c_entry),
    .c_ref(c_ref),
    .c_qx(c_qx),
    .c_qy(c_qy),
    .c_word_onehot(c_word_onehot),
    .c_mask(c_mask),
    .c_first(c_first),
    .c_last(c_last),
    .c_qi(c_qi),
    .c_qj(c_qj),
    .c_x_odd(c_x_odd),
    .c_y_odd(c_y_odd),
    .c_tag_match(c_tag_match),
    .c_tag_error(c_tag_error),
    .c_invalid(c_invalid),
    .tag_active(tag_active)
  );

  rfe_pmt #(
    .PMT_DEPTH(PMT_DEPTH)
  ) u_pmt (
    .clk(lookup_clk),
    .rst(core_rst),
    .c_valid(c_valid),
    .c_entry(c_entry),
    .c_ref(c_ref),
    .c_qx(c_qx),
    .c_qy(c_qy),
    .c_mask(c_mask),
    .c_first(c_first),
    .c_last(c_last),
    .c_qi(c_qi),
    .c_qj(c_qj),
    .c_x_odd(c_x_odd),
    .c_y_odd(c_y_odd),
    .c_tag_match(c_tag_match),
    .c_tag_error(c_tag_error),
    .c_invalid(c_invalid),
    .age_query_entry(age_query_entry),
    .age_query_older(age_query_older),
    .parked(parked),
    .lookup_word(lookup_word),
    .lookup_count_zero(lookup_count_zero),
    .lookup_refill(lookup_refill),
    .take_word_onehot(take_word_onehot),
    .take_valid(take_valid),
    .take_way(take_way),
    .refill_set_valid(refill_set_valid),
    .refill_set_way(refill_set_way),
    .refill_clear_valid(refill_clear_valid),
    .refill_clear_line(refill_clear_line),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_park(result_park),
    .result_first(result_first),
    .result_last(result_last),
    .result_complete(result_complete),
    .result_error(result_error),
    .result_tile_valid(result_tile_valid),
    .result_tile_index(result_tile_index),
    .result_tile_way(result_tile_way),
    .wait_none(wait_none),
    .fill_error_mask(fill_error_mask),
    .pmt_wake(pmt_wake),
    .pmt_resume(pmt_resume),
    .abort_valid(abort_valid),
    .abort_entry(abort_entry),
    .ar_req_valid(ar_req_valid),
    .ar_req_ready(ar_req_ready),
    .ar_req_entry(ar_req_entry),
    .ar_req_ref(ar_req_ref),
    .ar_req_tx(ar_req_tx),
    .ar_req_ty(ar_req_ty),
    .fill_lookup_entry(fill_lookup_entry),
    .fill_lookup_live(fill_lookup_live),
    .fill_lookup_tx(fill_lookup_tx),
    .fill_lookup_ty(fill_lookup_ty),
    .fill_lookup_way(fill_lookup_way),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_error(fill_done_error),
    .write_valid(write_valid),
    .write_entry(write_entry),
    .write_bank(write_bank),
    .write_word(write_word),
    .write_way(write_way),
    .write_key(write_key),
    .write_error(write_error),
    .write_take(write_take),
    .write_done_valid(write_done_valid),
    .write_done_entry(write_done_entry),
    .write_done_line(write_done_line),
    .ev_hits(ev_hits),
    .ev_misses(ev_misses),
    .ev_merges(ev_merges),
    .ev_park(ev_park),
    .pmt_active(pmt_active),
    .pmt_empty(pmt_empty)
  );

  rfe_lock u_lock (
    .clk(lookup_clk),
    .rst(core_rst),
    .lookup_word(lookup_word),
    .lookup_word_onehot(c_word_onehot),
    .lookup_count_zero(lookup_count_zero),
    .lookup_refill(lookup_refill),
    .take_word_onehot(take_word_onehot),
    .take_valid(take_valid),
    .take_way(take_way),
    .refill_set_valid(refill_set_valid),
    .refill_set_way(refill_set_way),
    .refill_clear_valid(refill_clear_valid),
    .refill_clear_line(refill_clear_line),
    .ret_valid(ret_valid),
    .ret_line(ret_line),
    .giveback_valid(giveback_valid),
    .giveback_line(giveback_line),
    .lock_active(lock_active),
    .lock_wake(lock_wake)
  );

  rfe_rob u_rob (
    .clk(reorder_clk),
    .rst(core_rst),
    .rob_alloc_valid(rob_alloc_valid),
    .rob_alloc_id(rob_alloc_id),
    .rob_alloc_ref(rob_alloc_ref),
    .rob_alloc_x0(rob_alloc_x0),
    .rob_alloc_y0(rob_alloc_y0),
    .rob_alloc_ready(rob_alloc_ready),
    .rob_alloc_spare(rob_alloc_spare),
    .rob_alloc_entry(rob_alloc_entry),
    .age_query_entry(age_query_entry),
    .age_query_older(age_query_older),
    .result_valid(result_valid),
    .result_entry(result_entry),
    .result_park(result_park),
    .result_first(result_first),
    .result_last(result_last),
    .result_complete(result_complete),
    .result_error(result_error),
    .result_tile_valid(result_tile_valid),
    .result_tile_index(result_tile_index),
    .result_tile_way(result_tile_way),
    .wait_none(wait_none),
    .fill_error_mask(fill_error_mask),
    .pmt_wake(pmt_wake),
    .pmt_resume(pmt_resume),
    .lock_wake(lock_wake),
    .parked(parked),
    .retry_valid(retry_valid),
    .retry_entry(retry_entry),
    .retry_ref(retry_ref),
    .retry_x0(retry_x0),
    .retry_y0(retry_y0),
    .retry_take(retry_take),
    .giveback_valid(giveback_valid),
    .giveback_line(giveback_line),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_entry(rel_entry),
    .rel_id(rel_id),
    .rel_x0(rel_x0),
    .rel_y0(rel_y0),
    .rel_error(rel_error),
    .rel_ways(rel_ways),
    .asm_done_valid(asm_done_valid),
    .asm_done_entry(asm_done_entry),
    .rob_any_valid(rob_any_valid),
    .rob_lookup_active(rob_lookup_active)
  );

  // DATA PATH
  rfe_axi u_axi (
    .clk(fill_clk),
    .free_clk(core_clk),
    .rst(core_rst),
    .port_rst(port_rst),
    .frame_width(frame_width),
    .ref_base(ref_base),
    .ar_req_valid(ar_req_valid),
    .ar_req_ready(ar_req_ready),
    .ar_req_entry(ar_req_entry),
    .ar_req_ref(ar_req_ref),
    .ar_req_tx(ar_req_tx),
    .ar_req_ty(ar_req_ty),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_busy(axi_busy)
  );

  rfe_fill #(
    .PMT_DEPTH(PMT_DEPTH)
  ) u_fill (
    .clk(fill_clk),
    .free_clk(core_clk),
    .rst(core_rst),
    .axi_rvalid(axi_rvalid),
    .axi_rready_q(axi_rready_q),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .fill_lookup_entry(fill_lookup_entry),
    .fill_lookup_live(fill_lookup_live),
    .fill_lookup_tx(fill_lookup_tx),
    .fill_lookup_ty(fill_lookup_ty),
    .fill_lookup_way(fill_lookup_way),
    .fill_wr_req(fill_wr_req),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .fill_wr_grant(fill_wr_grant),
    .fill_done_valid(fill_done_valid),
    .fill_done_entry(fill_done_entry),
    .fill_done_error(fill_done_error),
    .ev_axi_error(ev_axi_error),
    .ev_stray_beat(ev_stray_beat),
    .fill_busy(fill_busy)
  );

  rfe_asm u_asm (
    .clk(assembler_clk),
    .free_clk(core_clk),
    .rst(core_rst),
    .port_rst(port_rst),
    .rel_valid(rel_valid),
    .rel_ready(rel_ready),
    .rel_entry(rel_entry),
    .rel_id(rel_id),
    .rel_x0(rel_x0),
    .rel_y0(rel_y0),
    .rel_error(rel_error),
    .rel_ways(rel_ways),
    .asm_done_valid(asm_done_valid),
    .asm_done_entry(asm_done_entry),
    .ret_valid(ret_valid),
    .ret_line(ret_line),
    .fill_wr_req(fill_wr_req),
    .fill_wr_addr(fill_wr_addr),
    .fill_wr_data(fill_wr_data),
    .fill_wr_grant(fill_wr_grant),
    .sram_chip_enable(sram_chip_enable),
    .sram_write_enable(sram_write_enable),
    .sram_address(sram_address),
    .sram_write_data(sram_write_data),
    .sram_read_data(sram_read_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .win_tag(win_tag),
    .ev_window_sent(ev_window_sent),
    .asm_busy(asm_busy)
  );

  // DATA SRAMS
  // SRAM s holds tile column s/2 and pixel-row parity s%2, on the assembler clock.
  genvar s;
  generate
    for (s = 0; s < 16; s = s + 1) begin : data_sram
      rfe_sram_data u_sram (
        .clk(assembler_clk),
        .chip_enable(sram_chip_enable[s]),
        .write_enable(sram_write_enable[s]),
        .address(sram_address[8*s+7:8*s]),
        .write_data(sram_write_data[64*s+63:64*s]),
        .read_data(sram_read_data[64*s+63:64*s])
      );
    end
  endgenerate

endmodule
