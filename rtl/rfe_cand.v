// Candidate unit that clamps each window and issues its quad lookups.
module rfe_cand (
  input             free_clk,
  input             clk,                // lookup clock, gated
  input             rst,

  // candidate port
  input             cand_valid,
  input      [63:0] cand_data,
  output reg        cand_ready_q,

  // configuration and drain
  input      [13:0] frame_width,
  input      [13:0] frame_height,
  input             drain_req,
  input             tag_clear_start,
  input             tag_clear_busy,
  output reg        engine_drained,
  output reg        engine_busy,
  output reg        ev_cand_accept,

  // reorder entry allocation
  input             rob_alloc_ready,
  input             rob_alloc_spare,    // a second entry is free
  input      [3:0]  rob_alloc_entry,
  output            rob_alloc_valid,
  output     [7:0]  rob_alloc_id,
  output     [1:0]  rob_alloc_ref,
  output     [12:0] rob_alloc_x0,
  output     [12:0] rob_alloc_y0,

  // retry of parked candidates
  input             retry_valid,
  input      [3:0]  retry_entry,
  input      [1:0]  retry_ref,
  input      [12:0] retry_x0,
  input      [12:0] retry_y0,
  output            retry_take,
  input             abort_valid,
  input      [3:0]  abort_entry,

  // quad issue
  input             issue_stall,
  output            issue_valid,
  output     [3:0]  issue_entry,
  output     [1:0]  issue_ref,
  output     [8:0]  issue_qx,
  output     [8:0]  issue_qy,
  output     [3:0]  issue_mask,
  output            issue_first,
  output            issue_last,
  output     [1:0]  issue_qi,
  output     [1:0]  issue_qj,
  output            issue_x_odd,        // window origin x bit 3
  output            issue_y_odd,

  // activity of the other lookup units
  input             tag_active,
  input             pmt_active,
  input             pmt_empty,
  input             lock_active,
  input             rob_lookup_active,
  input             rob_any_valid,
  output            lookup_busy,
  output            reorder_busy
);

  // PIN REGISTER
  reg         pin_valid_q;
  reg  [55:0] pin_data_q;          // candidate word without the kind and reserved bits

  wire        accept = cand_valid & cand_ready_q;

  // WINDOW REGISTER
  reg         window_valid_q;
  reg  [3:0]  window_entry_q;
  reg  [1:0]  window_ref_q;
  reg  [12:0] window_x0_q;
  reg  [12:0] window_y0_q;
  reg  [1:0]  quad_i_q;
  reg  [1:0]  quad_j_q;
  reg         quad_first_q;
  reg         retry_turn_q;

  // CLAMP LIMITS
  reg  [12:0] limit_x_q;
  reg  [12:0] limit_y_q;

  always @(posedge clk) begin
    limit_x_q <= frame_width[12:0] - 13'd32;
    limit_y_q <= frame_height[12:0] - 13'd32;
  end

  // WINDOW ORIGIN
  // The origin is 16 * block + vector - 8; the limit test is a second sum
  // beside it so that the clamp select waits for one adder only.
  wire [15:0] block_x   = {3'b000, pin_data_q[18:10], 4'b0000};
  wire [15:0] block_y   = {3'b000, pin_data_q[27:19], 4'b0000};
  wire [15:0] vector_x  = {{2{pin_data_q[41]}}, pin_data_q[41:28]};
  wire [15:0] vector_y  = {{2{pin_data_q[55]}}, pin_data_q[55:42]};
  wire [15:0] raw_x     = block_x + vector_x - 16'd8;
  wire [15:0] raw_y     = block_y + vector_y - 16'd8;
  wire [15:0] room_x    = {3'b000, limit_x_q} + 16'd8 - block_x - vector_x;
  wire [15:0] room_y    = {3'b000, limit_y_q} + 16'd8 - block_y - vector_y;

  wire [12:0] clamp_x0  = raw_x[15] ? 13'd0 : (room_x[15] ? limit_x_q : raw_x[12:0]);
  wire [12:0] clamp_y0  = raw_y[15] ? 13'd0 : (room_y[15] ? limit_y_q : raw_y[12:0]);

  // QUAD SEQUENCE
  wire        wide_x    = |window_x0_q[3:0];
  wire        wide_y    = |window_y0_q[3:0];
  wire [1:0]  last_i    = wide_x ? 2'd2 : 2'd1;
  wire [1:0]  last_j    = wide_y ? 2'd2 : 2'd1;
  wire        end_odd_x = window_x0_q[3] ^ ~|window_x0_q[2:0];
  wire        end_odd_y = window_y0_q[3] ^ ~|window_y0_q[2:0];

  wire        column_even = (quad_i_q != 2'd0) | ~window_x0_q[3];
  wire        column_odd  = (quad_i_q != last_i) | end_odd_x;
  wire        row_even    = (quad_j_q != 2'd0) | ~window_y0_q[3];
  wire        row_odd     = (quad_j_q != last_j) | end_odd_y;
  wire        quad_last   = (quad_i_q == last_i) & (quad_j_q == last_j);

  wire        abort_hit   = abort_valid & window_valid_q & (abort_entry == window_entry_q);
  wire        fire        = issue_valid & ~issue_stall;
  wire        window_free = ~window_valid_q | abort_hit | (fire & quad_last);

  assign issue_valid = window_valid_q & ~abort_hit;
  assign issue_entry = window_entry_q;
  assign issue_ref   = window_ref_q;
  assign issue_qx    = window_x0_q[12:4] + {7'd0, quad_i_q};
  assign issue_qy    = window_y0_q[12:4] + {7'd0, quad_j_q};
  assign issue_mask  = {row_odd & column_odd, row_odd & column_even, row_even & column_odd, row_even & column_even};
  assign issue_first = quad_first_q;
  assign issue_last  = quad_last;
  assign issue_qi    = quad_i_q;
  assign issue_qj    = quad_j_q;
  assign issue_x_odd = window_x0_q[3];
  assign issue_y_odd = window_y0_q[3];

  // WINDOW LOAD
  // New candidates and retries take turns so that a retry loop cannot hold off new candidates.
  wire        pin_ready  = pin_valid_q & rob_alloc_ready;
  wire        take_retry = window_free & retry_valid & (~pin_ready | retry_turn_q);
  wire        load_pin   = window_free & pin_ready & ~take_retry;

  assign retry_take      = take_retry;
  assign rob_alloc_valid = load_pin;
  assign rob_alloc_id    = pin_data_q[7:0];
  assign rob_alloc_ref   = pin_data_q[9:8];
  assign rob_alloc_x0    = clamp_x0;
  assign rob_alloc_y0    = clamp_y0;

  always @(posedge clk) begin
    if (rst) begin
      window_valid_q <= 1'b0;
      retry_turn_q   <= 1'b1;
      quad_i_q       <= 2'd0;
      quad_j_q       <= 2'd0;
      quad_first_q   <= 1'b0;
    end else begin
      if (take_retry | load_pin) begin
        window_valid_q <= 1'b1;
        quad_i_q       <= 2'd0;
        quad_j_q       <= 2'd0;
        quad_first_q   <= 1'b1;
        retry_turn_q   <= load_pin;
      end else if (window_free) begin
        window_valid_q <= 1'b0;
      end else if (fire) begin
        quad_first_q <= 1'b0;
        if (quad_i_q == last_i) begin
          quad_i_q <= 2'd0;
          quad_j_q <= quad_j_q + 2'd1;
        end else begin
          quad_i_q <= quad_i_q + 2'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (take_retry) begin
      window_entry_q <= retry_entry;
      window_ref_q   <= retry_ref;
      window_x0_q    <= retry_x0;
      window_y0_q    <= retry_y0;
    end else if (load_pin) begin
      window_entry_q <= rob_alloc_entry;
      window_ref_q   <= pin_data_q[9:8];
      window_x0_q    <= clamp_x0;
      window_y0_q    <= clamp_y0;
    end
  end

  // PIN REGISTER AND READY
  wire pin_free_next = ~accept & (~pin_valid_q | load_pin);
  wire room_next     = load_pin ? rob_alloc_spare : rob_alloc_ready;

  always @(posedge free_clk) begin
    if (rst) begin
      pin_valid_q    <= 1'b0;
      cand_ready_q   <= 1'b0;
      ev_cand_accept <= 1'b0;
    end else begin
      pin_valid_q    <= accept | (pin_valid_q & ~load_pin);
      cand_ready_q   <= ~drain_req & ~tag_clear_busy & pin_free_next & room_next;
      ev_cand_accept <= accept;
    end
  end

  always @(posedge free_clk) begin
    if (accept)
      pin_data_q <= {cand_data[57:12], cand_data[9:0]};
  end

  // BUSY AND DRAIN
  // The pin register valid opens both gates for the edge that moves the
  // candidate on; the work flags keep them open from the next edge.
  reg lookup_work_q;
  reg reorder_work_q;

  always @(posedge free_clk) begin
    if (rst) begin
      lookup_work_q  <= 1'b1;
      reorder_work_q <= 1'b0;
      engine_drained <= 1'b0;
      engine_busy    <= 1'b0;
    end else begin
      lookup_work_q  <= pin_valid_q | window_valid_q | tag_clear_start | drain_req | tag_active
                        | pmt_active | lock_active | rob_lookup_active;
      reorder_work_q <= pin_valid_q | rob_any_valid;
      engine_drained <= drain_req & ~cand_ready_q & ~pin_valid_q & ~window_valid_q & ~rob_lookup_active
                        & pmt_empty;
      engine_busy    <= pin_valid_q | rob_any_valid | ~pmt_empty;
    end
  end

  assign lookup_busy  = pin_valid_q | lookup_work_q;
  assign reorder_busy = pin_valid_q | reorder_work_q;

endmodule
