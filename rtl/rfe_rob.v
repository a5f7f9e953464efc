// Reorder window of 16 candidates that releases windows in completion order.
module rfe_rob (
  input             clk,                // reorder clock, gated
  input             rst,

  // entry allocation
  input             rob_alloc_valid,
  input      [7:0]  rob_alloc_id,
  input      [1:0]  rob_alloc_ref,
  input      [12:0] rob_alloc_x0,
  input      [12:0] rob_alloc_y0,
  output            rob_alloc_ready,
  output            rob_alloc_spare,
  output     [3:0]  rob_alloc_entry,

  // allocation order for the pending-miss stage
  input      [3:0]  age_query_entry,
  output     [15:0] age_query_older,

  // lookup results
  input             result_valid,
  input      [3:0]  result_entry,
  input             result_park,
  input             result_first,
  input             result_last,
  input             result_complete,
  input             result_error,
  input      [3:0]  result_tile_valid,
  input      [19:0] result_tile_index,
  input      [7:0]  result_tile_way,
  input      [15:0] wait_none,
  input      [15:0] fill_error_mask,
  input             pmt_wake,
  input             pmt_resume,
  input             lock_wake,
  output     [15:0] parked,

  // retry offer
  output reg        retry_valid,
  output reg [3:0]  retry_entry,
  output reg [1:0]  retry_ref,
  output reg [12:0] retry_x0,
  output reg [12:0] retry_y0,
  input             retry_take,

  // counts given back by parked candidates
  output reg [4:0]  giveback_valid,
  output reg [44:0] giveback_line,

  // release to the assembler
  output reg        rel_valid,
  input             rel_ready,
  output reg [3:0]  rel_entry,
  output reg [7:0]  rel_id,
  output reg [12:0] rel_x0,
  output reg [12:0] rel_y0,
  output reg        rel_error,
  output reg [49:0] rel_ways,
  input             asm_done_valid,
  input      [3:0]  asm_done_entry,

  output            rob_any_valid,
  output            rob_lookup_active
);

  genvar e;
  genvar t;
  genvar b;

  // ENTRY VECTORS
  wire [15:0]  valid;
  wire [15:0]  done;
  wire [15:0]  complete;
  wire [15:0]  taken;
  wire [15:0]  giveback_pending;
  wire [15:0]  retry_ok;
  wire [15:0]  issued;
  wire [15:0]  error;
  wire [15:0]  complete_new;
  wire [127:0] id_all;
  wire [31:0]  ref_all;
  wire [207:0] x0_all;
  wire [207:0] y0_all;
  wire [799:0] ways_all;
  wire [399:0] held_all;
  wire [255:0] older_all;

  // RESULT TILES
  wire [24:0] tile_write;
  wire [49:0] tile_way;

  generate
    for (t = 0; t < 25; t = t + 1) begin : tile
      localparam [4:0] INDEX = t;
      wire [3:0] hit;
      for (b = 0; b < 4; b = b + 1) begin : bank
        assign hit[b] = result_tile_valid[b] & (result_tile_index[5 * b +: 5] == INDEX);
      end
      assign tile_write[t]       = |hit;
      assign tile_way[2 * t +: 2] = ({2{hit[0]}} & result_tile_way[1:0]) | ({2{hit[1]}} & result_tile_way[3:2])
                                   | ({2{hit[2]}} & result_tile_way[5:4]) | ({2{hit[3]}} & result_tile_way[7:6]);
    end
  endgenerate

  // RELEASE SELECT
  // An entry goes after every entry that completed before it, and after
  // older entries that completed in the same cycle.
  wire [15:0] waiting = complete & ~taken;
  wire [15:0] release_pick;
  wire        release_load = (~rel_valid | rel_ready) & |release_pick;

  // A candidate completed by the result of its last quad is released in the
  // same cycle when no entry waits for release or can complete on a fill, so
  // the result register adds no cycle to the first-row latency.
  wire [15:0] result_onehot = 16'd1 << result_entry;
  wire [15:0] fill_wait     = valid & done & ~complete & ~parked;
  wire        release_fast  = result_valid & ~result_park & result_complete & ~|waiting & ~|fill_wait
                              & (~rel_valid | rel_ready);
  wire [15:0] taken_now     = ({16{release_load}} & release_pick) | ({16{release_fast}} & result_onehot);

  // GIVE-BACK SEQUENCER
  reg         giveback_active_q;
  reg  [15:0] giveback_origin_q;        // parked entry, one-hot
  reg  [2:0]  giveback_row_q;

  // Results reach the entries one edge after the PMT stage, so a park keeps
  // the wake of the cycle before and starts its give-back from the result.
  // A candidate's own resume and its own give-back cannot let it through, so
  // neither wakes it. A resume comes with the candidate's first result, and a
  // give-back row wakes the other entries one edge after giveback_valid, as a
  // count returned by the assembler does through the lock's wake.
  reg  [15:0] giveback_owner_q;         // entry whose rows are in giveback_valid
  reg  [15:0] giveback_wake_q;
  reg  [15:0] wake_q;

  wire [15:0] wake     = {16{pmt_wake | lock_wake}} | ({16{pmt_resume}} & ~result_onehot) | giveback_wake_q;
  wire        park_now = result_valid & result_park;

  always @(posedge clk) begin
    giveback_owner_q <= giveback_origin_q;
    if (rst) begin
      giveback_wake_q <= 16'd0;
      wake_q          <= 16'd0;
    end else begin
      giveback_wake_q <= {16{|giveback_valid}} & ~giveback_owner_q;
      wake_q          <= wake;
    end
  end

  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      localparam [3:0] INDEX = e;

      reg        valid_q;
      reg        done_q;
      reg        complete_q;
      reg        taken_q;
      reg        parked_q;
      reg        giveback_q;
      reg        retry_ok_q;
      reg        issued_q;
      reg        error_q;
      reg [7:0]  id_q;
      reg [1:0]  ref_q;
      reg [12:0] x0_q;
      reg [12:0] y0_q;
      reg [49:0] ways_q;
      reg [24:0] held_q;
      reg [15:0] older_q;
      reg [15:0] before_q;

      wire alloc_here    = rob_alloc_valid & (rob_alloc_entry == INDEX);
      wire result_here   = result_valid & (result_entry == INDEX);
      wire park_here     = result_here & result_park;
      wire go_here       = result_here & ~result_park;
      wire free_here     = asm_done_valid & (asm_done_entry == INDEX);
      wire take_here     = retry_take & (retry_entry == INDEX);
      wire giveback_end  = giveback_active_q & (giveback_row_q == 3'd4) & giveback_origin_q[e];

      assign complete_new[e] = (go_here & result_complete)
                               | (valid_q & done_q & ~complete_q & ~parked_q & wait_none[e]);

      always @(posedge clk) begin
        if (rst) begin
          valid_q    <= 1'b0;
          done_q     <= 1'b0;
          complete_q <= 1'b0;
          taken_q    <= 1'b0;
          parked_q   <= 1'b0;
          giveback_q <= 1'b0;
          retry_ok_q <= 1'b0;
          issued_q   <= 1'b0;
          error_q    <= 1'b0;
          held_q     <= 25'd0;
        end else if (alloc_here) begin
          valid_q    <= 1'b1;
          done_q     <= 1'b0;
          complete_q <= 1'b0;
          taken_q    <= 1'b0;
          parked_q   <= 1'b0;
          giveback_q <= 1'b0;
          retry_ok_q <= 1'b0;
          issued_q   <= 1'b0;
          error_q    <= 1'b0;
          held_q     <= 25'd0;
        end else begin
          if (free_here)
            valid_q <= 1'b0;
          if (complete_new[e])
            complete_q <= 1'b1;
          if (taken_now[e])
            taken_q <= 1'b1;

          // a park resets the pass and starts the give-back
          if (park_here) begin
            parked_q   <= 1'b1;
            giveback_q <= 1'b1;
            issued_q   <= 1'b0;
            error_q    <= 1'b0;
            retry_ok_q <= wake[e] | wake_q[e];
          end else begin
            retry_ok_q <= retry_ok_q | wake[e];
            error_q    <= error_q | (go_here & result_error) | fill_error_mask[e];
            if (go_here & result_first) begin
              parked_q <= 1'b0;
              issued_q <= 1'b0;
            end
            if (go_here & result_last)
              done_q <= 1'b1;
            if (take_here)
              issued_q <= 1'b1;
          end

          if (go_here)
            held_q <= held_q | tile_write;
          else if (giveback_end) begin
            held_q     <= 25'd0;
            giveback_q <= 1'b0;
          end
        end
      end

      // WAY MAP AND CONTEXT
      always @(posedge clk) begin : way_map
        integer i;
        if (alloc_here) begin
          id_q   <= rob_alloc_id;
          ref_q  <= rob_alloc_ref;
          x0_q   <= rob_alloc_x0;
          y0_q   <= rob_alloc_y0;
          ways_q <= 50'd0;
        end else if (go_here) begin
          for (i = 0; i < 25; i = i + 1) begin
            if (tile_write[i])
              ways_q[2 * i +: 2] <= tile_way[2 * i +: 2];
          end
        end
      end

      // ORDER MATRICES
      // older: the entry allocated before this one; before: released before it.
      always @(posedge clk) begin
        if (alloc_here)
          older_q <= valid;
        else if (rob_alloc_valid)
          older_q[rob_alloc_entry] <= 1'b0;

        if (complete_new[e])
          before_q <= (waiting | (complete_new & older_q)) & ~taken_now;
        else
          before_q <= before_q & ~taken_now;
      end

      assign release_pick[e] = waiting[e] & ~|(before_q & waiting);

      assign valid[e]                = valid_q;
      assign done[e]                 = done_q;
      assign complete[e]             = complete_q;
      assign taken[e]                = taken_q;
      assign parked[e]               = parked_q;
      assign giveback_pending[e]     = giveback_q;
      assign retry_ok[e]             = retry_ok_q;
      assign issued[e]               = issued_q;
      assign error[e]                = error_q;
      assign id_all[8 * e +: 8]      = id_q;
      assign ref_all[2 * e +: 2]     = ref_q;
      assign x0_all[13 * e +: 13]    = x0_q;
      assign y0_all[13 * e +: 13]    = y0_q;
      assign ways_all[50 * e +: 50]  = ways_q;
      assign held_all[25 * e +: 25]  = held_q;
      assign older_all[16 * e +: 16] = older_q;
    end
  endgenerate

  // ALLOCATION
  wire [15:0] free_entries = ~valid;
  wire [15:0] free_pick    = free_entries & (~free_entries + 16'd1);
  reg  [3:0]  free_index;

  always @* begin : free_select
    integer i;
    free_index = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (free_pick[i])
        free_index = free_index | i[3:0];
    end
  end

  assign rob_alloc_ready = |free_entries;
  assign rob_alloc_spare = |(free_entries & ~free_pick);
  assign rob_alloc_entry = free_index;
  assign age_query_older = older_all[16 * age_query_entry +: 16];

  // RELEASE REGISTER
  reg  [3:0]  release_index;
  reg  [7:0]  release_id;
  reg  [12:0] release_x0;
  reg  [12:0] release_y0;
  reg         release_error;
  reg  [49:0] release_ways;

  always @* begin : release_select
    integer i;
    release_index = 4'd0;
    release_id    = 8'd0;
    release_x0    = 13'd0;
    release_y0    = 13'd0;
    release_error = 1'b0;
    release_ways  = 50'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (release_pick[i]) begin
        release_index = release_index | i[3:0];
        release_id    = release_id | id_all[8 * i +: 8];
        release_x0    = release_x0 | x0_all[13 * i +: 13];
        release_y0    = release_y0 | y0_all[13 * i +: 13];
        release_error = release_error | error[i];
        release_ways  = release_ways | ways_all[50 * i +: 50];
      end
    end
  end

  // the result's own tiles are not yet in the way map
  wire [49:0] fast_ways_old = ways_all[50 * result_entry +: 50];
  wire [49:0] fast_ways;

  generate
    for (t = 0; t < 25; t = t + 1) begin : fast_tile
      assign fast_ways[2 * t +: 2] = tile_write[t] ? tile_way[2 * t +: 2] : fast_ways_old[2 * t +: 2];
    end
  endgenerate

  always @(posedge clk) begin
    if (rst)
      rel_valid <= 1'b0;
    else if (release_load | release_fast)
      rel_valid <= 1'b1;
    else if (rel_ready)
      rel_valid <= 1'b0;
    if (release_fast) begin
      rel_entry <= result_entry;
      rel_id    <= id_all[8 * result_entry +: 8];
      rel_x0    <= x0_all[13 * result_entry +: 13];
      rel_y0    <= y0_all[13 * result_entry +: 13];
      rel_error <= error[result_entry] | result_error;
      rel_ways  <= fast_ways;
    end else if (release_load) begin
      rel_entry <= release_index;
      rel_id    <= release_id;
      rel_x0    <= release_x0;
      rel_y0    <= release_y0;
      rel_error <= release_error;
      rel_ways  <= release_ways;
    end
  end

  // RETRY OFFER
  // Only the oldest parked candidate not yet reissued is offered, once its
  // counts are back and some lock or entry has been freed since it parked.
  // A park still in the result register already ends the reissue.
  wire [15:0] park_entry       = {16{park_now}} & result_onehot;
  wire [15:0] retry_candidates = valid & parked & ~(issued & ~park_entry);
  wire [15:0] giveback_wanted  = giveback_pending | park_entry;
  wire [15:0] retry_oldest;

  generate
    for (e = 0; e < 16; e = e + 1) begin : oldest
      assign retry_oldest[e] = retry_candidates[e] & ~|(older_all[16 * e +: 16] & retry_candidates);
    end
  endgenerate

  wire [15:0] retry_ready = retry_oldest & ~giveback_wanted & retry_ok;
  reg  [3:0]  retry_index;
  reg  [1:0]  retry_pick_ref;
  reg  [12:0] retry_pick_x0;
  reg  [12:0] retry_pick_y0;

  always @* begin : retry_select
    integer i;
    retry_index    = 4'd0;
    retry_pick_ref = 2'd0;
    retry_pick_x0  = 13'd0;
    retry_pick_y0  = 13'd0;
    for (i = 0; i < 16; i = i + 1) begin
      if (retry_oldest[i]) begin
        retry_index    = retry_index | i[3:0];
        retry_pick_ref = retry_pick_ref | ref_all[2 * i +: 2];
        retry_pick_x0  = retry_pick_x0 | x0_all[13 * i +: 13];
        retry_pick_y0  = retry_pick_y0 | y0_all[13 * i +: 13];
      end
    end
  end

  always @(posedge clk) begin
    if (rst)
      retry_valid <= 1'b0;
    else
      retry_valid <= |retry_ready & ~retry_take;
    retry_entry <= retry_index;
    retry_ref   <= retry_pick_ref;
    retry_x0    <= retry_pick_x0;
    retry_y0    <= retry_pick_y0;
  end

  // GIVE-BACK
  // Five rows of the parked candidate's footprint, one a cycle, through the
  // same line decrement as the assembler's retired rows.
  wire [15:0] giveback_pick = giveback_wanted & (~giveback_wanted + 16'd1);
  wire [4:0]  giveback_row_held;
  wire [44:0] giveback_row_lines;
  reg  [2:0]  giveback_tx0;
  reg  [3:0]  giveback_ty0;

  // The parked entry is held one-hot in six equal copies, one for its origin
  // and one for each footprint column, so that no copy drives more than 16
  // loads. The keep attributes stop synthesis from merging the copies.
  (* keep *)
  always @(posedge clk) begin
    if (~giveback_active_q)
      giveback_origin_q <= giveback_pick;
  end

  always @* begin : origin_select
    integer i;
    giveback_tx0 = 3'd0;
    giveback_ty0 = 4'd0;
    for (i = 0; i < 16; i = i + 1) begin
      giveback_tx0 = giveback_tx0 | ({3{giveback_origin_q[i]}} & x0_all[13 * i + 3 +: 3]);
      giveback_ty0 = giveback_ty0 | ({4{giveback_origin_q[i]}} & y0_all[13 * i + 3 +: 4]);
    end
  end

  wire [3:0] giveback_ty = giveback_ty0 + {1'b0, giveback_row_q};

  generate
    for (t = 0; t < 5; t = t + 1) begin : column
      localparam [2:0] OFFSET = t;
      reg  [15:0] select_q;
      reg  [4:0]  held_rows;
      reg  [9:0]  way_rows;

      (* keep *)
      always @(posedge clk) begin
        if (~giveback_active_q)
          select_q <= giveback_pick;
      end

      always @* begin : column_select
        integer i;
        integer r;
        held_rows = 5'd0;
        way_rows  = 10'd0;
        for (i = 0; i < 16; i = i + 1) begin
          for (r = 0; r < 5; r = r + 1) begin
            held_rows[r]         = held_rows[r] | (select_q[i] & held_all[25 * i + 5 * r + t]);
            way_rows[2 * r +: 2] = way_rows[2 * r +: 2] | ({2{select_q[i]}} & ways_all[50 * i + 10 * r + 2 * t +: 2]);
          end
        end
      end

      wire [2:0] tx = giveback_tx0 + OFFSET;
      assign giveback_row_held[t]           = held_rows[giveback_row_q];
      assign giveback_row_lines[9 * t +: 9] = {giveback_ty, tx, way_rows[2 * giveback_row_q +: 2]};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      giveback_active_q <= 1'b0;
      giveback_row_q    <= 3'd0;
      giveback_valid    <= 5'd0;
    end else begin
      if (giveback_active_q) begin
        giveback_active_q <= giveback_row_q != 3'd4;
        giveback_row_q    <= giveback_row_q + 3'd1;
      end else if (|giveback_wanted) begin
        giveback_active_q <= 1'b1;
        giveback_row_q    <= 3'd0;
      end
      giveback_valid <= giveback_active_q ? giveback_row_held : 5'd0;
    end
  end

  always @(posedge clk) begin
    giveback_line <= giveback_row_lines;
  end

  // ACTIVITY
  assign rob_any_valid     = |valid;
  assign rob_lookup_active = |(valid & ~done) | giveback_active_q | |giveback_valid;

endmodule
