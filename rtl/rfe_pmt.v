// Pending-miss table with the one-cycle match, merge and allocate stage of the quad lookups.
module rfe_pmt #(
  parameter PMT_DEPTH = 36              // 24 to 48, a multiple of 4
) (
  input             clk,                // lookup clock, gated
  input             rst,

  // compare stage of the tag unit
  input             c_valid,
  input      [3:0]  c_entry,
  input      [1:0]  c_ref,
  input      [8:0]  c_qx,
  input      [8:0]  c_qy,
  input      [3:0]  c_mask,
  input             c_first,
  input             c_last,
  input      [1:0]  c_qi,
  input      [1:0]  c_qj,
  input             c_x_odd,
  input             c_y_odd,
  input      [15:0] c_tag_match,
  input      [15:0] c_tag_error,
  input      [15:0] c_invalid,
  output     [3:0]  age_query_entry,
  input      [15:0] age_query_older,

  // reorder window state
  input      [15:0] parked,

  // line locks
  output     [4:0]  lookup_word,        // word of the quad in the compare stage
  input      [15:0] lookup_count_zero,
  input      [15:0] lookup_refill,
  output     [31:0] take_word_onehot,
  output     [3:0]  take_valid,
  output     [7:0]  take_way,
  output     [3:0]  refill_set_valid,
  output     [7:0]  refill_set_way,
  output            refill_clear_valid,
  output     [8:0]  refill_clear_line,

  // lookup results to the reorder window
  output            result_valid,
  output     [3:0]  result_entry,
  output            result_park,
  output            result_first,
  output            result_last,
  output            result_complete,
  output            result_error,
  output     [3:0]  result_tile_valid,
  output     [19:0] result_tile_index,
  output     [7:0]  result_tile_way,
  output     [15:0] wait_none,          // no pending-miss entry holds the candidate's waiter bit
  output     [15:0] fill_error_mask,
  output reg        pmt_wake,          // a PMT entry freed or the reservation cleared
  output reg        pmt_resume,        // a parked candidate resumed: result_entry's, in the same cycle
  output            abort_valid,
  output     [3:0]  abort_entry,

  // AXI read requests
  output            ar_req_valid,
  input             ar_req_ready,
  output     [5:0]  ar_req_entry,
  output     [1:0]  ar_req_ref,
  output     [9:0]  ar_req_tx,
  output     [9:0]  ar_req_ty,

  // fill path
  input      [5:0]  fill_lookup_entry,
  output            fill_lookup_live,
  output     [2:0]  fill_lookup_tx,
  output     [3:0]  fill_lookup_ty,
  output     [1:0]  fill_lookup_way,
  input             fill_done_valid,
  input      [5:0]  fill_done_entry,
  input             fill_done_error,

  // tag writes
  output            write_valid,
  output     [5:0]  write_entry,
  output     [1:0]  write_bank,
  output     [4:0]  write_word,
  output     [1:0]  write_way,
  output     [14:0] write_key,
  output            write_error,
  input             write_take,
  input             write_done_valid,
  input      [5:0]  write_done_entry,
  input      [8:0]  write_done_line,

  // counter events
  output reg [2:0]  ev_hits,
  output reg [2:0]  ev_misses,
  output reg [2:0]  ev_merges,
  output reg        ev_park,

  output            pmt_active,
  output            pmt_empty
);

  localparam DEPTH = PMT_DEPTH;
  localparam SUB   = PMT_DEPTH / 4;      // entries a bank

  genvar b;
  genvar k;

  // RESERVATION OF A LOCKED WAY
  reg         reserve_valid_q;
  reg  [3:0]  reserve_holder_q;
  reg  [3:0]  reserve_bank_q;      // one-hot
  reg  [4:0]  reserve_word_q;
  reg  [1:0]  reserve_way_q;

  // UPDATE STAGE REGISTERS
  // The PMT stage registers its decisions here, and the entries, the locks
  // and the reorder window apply them one edge later. The next quad sees
  // them through the bypasses below.
  reg              u_valid;
  reg              u_go;
  reg              u_park;
  reg  [3:0]       u_entry;
  reg  [15:0]      u_entry_onehot;
  reg              u_first;
  reg              u_last;
  reg              u_complete;
  reg              u_error;
  reg  [19:0]      u_key;
  reg  [31:0]      u_word_onehot;
  reg  [3:0]       u_mask;
  reg  [19:0]      u_tile;
  reg  [7:0]       u_way;
  reg  [3:0]       u_hit;
  reg  [3:0]       u_merge;
  reg  [3:0]       u_allocate;
  reg  [DEPTH-1:0] u_alloc_slot;        // entries the quad allocates
  reg  [DEPTH-1:0] u_merge_slot;

  wire [3:0]       u_take = u_hit | u_merge | u_allocate;
  wire             u_waits = u_go & |(u_merge | u_allocate);
  wire [15:0]      u_take_line;
  wire [15:0]      u_set_line;

  genvar w;
  generate
    for (b = 0; b < 4; b = b + 1) begin : update_line
      for (w = 0; w < 4; w = w + 1) begin : way
        assign u_take_line[4 * b + w] = u_go & u_take[b] & (u_way[2 * b +: 2] == w);
        assign u_set_line[4 * b + w]  = u_go & u_allocate[b] & (u_way[2 * b +: 2] == w);
      end
    end
  endgenerate

  // COMPARE STAGE PRECOMPUTE
  wire [19:0] c_key    = {c_ref, c_qy, c_qx};
  wire [4:0]  c_word   = {c_qy[2:0], c_qx[1:0]};
  wire        c_holder = reserve_valid_q & (reserve_holder_q == c_entry);
  wire [15:0] c_reserved;
  wire [19:0] c_tile;
  wire        c_key_update  = c_key == u_key;
  wire [DEPTH-1:0] c_match;

  generate
    for (b = 0; b < 4; b = b + 1) begin : precompute
      wire       here   = reserve_valid_q & ~c_holder & reserve_bank_q[b] & (reserve_word_q == c_word);
      localparam [1:0] BANK = b;
      wire [2:0] across = {c_qi, BANK[0]} - {2'b00, c_x_odd};
      wire [2:0] down   = {c_qj, BANK[1]} - {2'b00, c_y_odd};

      assign c_reserved[4 * b +: 4]   = here ? (4'b0001 << reserve_way_q) : 4'b0000;
      assign c_tile[5 * b +: 5]       = {down, 2'b00} + {2'b00, down} + {2'b00, across};
    end
  endgenerate

  assign age_query_entry    = c_entry;
  assign lookup_word        = c_word;

  // PMT STAGE REGISTERS
  reg              p_valid;
  reg  [3:0]       p_entry;
  reg  [15:0]      p_entry_onehot;
  reg  [19:0]      p_key;               // {ref, qy, qx}
  reg  [4:0]       p_word;
  reg  [3:0]       p_mask;
  reg              p_first;
  reg              p_last;
  reg  [19:0]      p_tile;
  reg  [15:0]      p_tag_match;
  reg  [15:0]      p_tag_error;
  reg  [15:0]      p_invalid;
  reg  [15:0]      p_older;
  reg  [15:0]      p_reserved;
  reg  [15:0]      p_count_zero;
  reg  [15:0]      p_refill;
  reg  [DEPTH-1:0] p_match;
  reg              p_same_key;          // same key as the quad ahead
  reg              p_same_word;         // same word as the quad ahead

  always @(posedge clk) begin
    if (rst)
      p_valid <= 1'b0;
    else
      p_valid <= c_valid;
    if (c_valid) begin
      p_entry         <= c_entry;
      p_entry_onehot  <= 16'd1 << c_entry;
      p_key           <= c_key;
      p_word          <= c_word;
      p_mask          <= c_mask;
      p_first         <= c_first;
      p_last          <= c_last;
      p_tile          <= c_tile;
      p_tag_match     <= c_tag_match;
      p_tag_error     <= c_tag_error;
      p_invalid       <= c_invalid;
      p_older         <= age_query_older;
      p_reserved      <= c_reserved;
      p_count_zero    <= lookup_count_zero;
      p_refill        <= lookup_refill;
      p_match         <= c_match;
      p_same_key      <= c_key == p_key;
      p_same_word     <= c_word == p_word;
    end
  end

  // ENTRY STATE VECTORS
  wire [DEPTH-1:0]      fetching;
  wire [DEPTH-1:0]      written;
  wire [DEPTH-1:0]      ar_pending;
  wire [DEPTH-1:0]      write_pending;
  wire [DEPTH-1:0]      entry_error;
  wire [2*DEPTH-1:0]    entry_way;
  wire [20*DEPTH-1:0]   entry_key;
  wire [16*DEPTH-1:0]   entry_waiters;
  wire [6*DEPTH-1:0]    entry_index;
  wire [2*DEPTH-1:0]    entry_bank;
  wire [3*DEPTH-1:0]    entry_tx;       // tile column within the sets
  wire [4*DEPTH-1:0]    entry_ty;
  wire [DEPTH-1:0]      ar_pick;
  wire [DEPTH-1:0]      write_pick;
  wire                  ar_load;
  wire                  write_load;
  wire [DEPTH-1:0]      fill_slot;

  // QUAD CANDIDATE STATE
  // Parks and resumes still in the update stage count already.
  wire [15:0] parked_now   = (parked & ~({16{u_go & u_first}} & u_entry_onehot)) | ({16{u_park}} & u_entry_onehot);
  wire        parked_here  = |(parked_now & p_entry_onehot);
  wire        older_parked = |(parked_now & p_older);
  wire        drop         = parked_here & ~p_first;
  wire        live_quad    = p_valid & ~drop;

  wire [3:0] fail;
  wire       park = live_quad & |fail;
  wire       go   = live_quad & ~|fail;

  // BANK OUTCOMES
  wire [3:0]       hit_tag;
  wire [3:0]       hit_error;
  wire [3:0]       found;
  wire [3:0]       merge;
  wire [3:0]       allocate;
  wire [3:0]       missing;
  wire [3:0]       victim_any;
  wire [7:0]       match_way;
  wire [3:0]       match_error;
  wire [7:0]       chosen_way;
  wire [15:0]      refill_now;
  wire [DEPTH-1:0] pick_all;
  wire [DEPTH-1:0] merge_slot_all;

  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      wire [SUB-1:0] live;
      wire [SUB-1:0] match;
      wire [SUB-1:0] merge_hit;
      wire [SUB-1:0] found_hit;
      wire [SUB-1:0] way_low;
      wire [SUB-1:0] way_high;
      wire [SUB-1:0] error_hit;
      wire [SUB-1:0] free;
      wire [SUB-1:0] free_pick = free & (~free + {{(SUB-1){1'b0}}, 1'b1});
      wire           free_any = |free;

      // An entry that the quad ahead allocated with the same key is not yet
      // written; it is fetching, with the victim way of that quad.
      wire [SUB-1:0] ahead = {SUB{p_same_key}} & u_alloc_slot[b * SUB +: SUB];
      wire [1:0]     ahead_way = u_way[2 * b +: 2];

      // lock flags with the quad ahead applied
      wire [3:0] ahead_take = {4{p_same_word}} & u_take_line[4 * b +: 4];
      wire [3:0] ahead_set  = {4{p_same_word}} & u_set_line[4 * b +: 4];
      wire [3:0] refill     = p_refill[4 * b +: 4] | ahead_set;
      wire [3:0] zero       = p_count_zero[4 * b +: 4] & ~ahead_take & ~refill;

      // victim: unlocked, not reserved, invalid ways first, rotating start
      reg  [1:0] pointer_q;
      wire [3:0] allowed   = zero & ~p_reserved[4 * b +: 4];
      wire [3:0] preferred = allowed & p_invalid[4 * b +: 4];
      wire [3:0] pool      = |preferred ? preferred : allowed;
      wire [3:0] rotated   = (pointer_q == 2'd0) ? pool : ((pointer_q == 2'd1) ? {pool[0], pool[3:1]}
                             : ((pointer_q == 2'd2) ? {pool[1:0], pool[3:2]} : {pool[2:0], pool[3]}));
      wire [1:0] offset    = rotated[0] ? 2'd0 : (rotated[1] ? 2'd1 : (rotated[2] ? 2'd2 : 2'd3));
      wire [1:0] victim    = offset + pointer_q;

      wire [3:0] usable    = p_tag_match[4 * b +: 4] & ~refill;
      wire [1:0] tag_way   = {usable[3] | usable[2], usable[3] | usable[1]};
      wire       tag_ok    = |usable;
      wire       blocked   = |(usable & p_reserved[4 * b +: 4]);
      wire       present   = p_mask[b];
      wire       matched   = |match;
      wire       room      = free_any & |allowed & ~older_parked;

      assign refill_now[4 * b +: 4]  = refill;
      assign victim_any[b]           = |allowed;
      assign match_way[2 * b +: 2]   = {|way_high, |way_low};
      assign match_error[b]          = |error_hit;
      assign merge[b]                = present & |merge_hit;
      assign found[b]                = present & |found_hit;
      assign hit_tag[b]              = present & ~matched & tag_ok & ~blocked;
      assign hit_error[b]            = |(usable & p_tag_error[4 * b +: 4]);
      assign missing[b]              = present & ~matched & ~tag_ok;
      assign allocate[b]             = missing[b] & room;
      assign fail[b]                 = (present & ~matched & blocked) | (missing[b] & ~room);
      assign chosen_way[2 * b +: 2]  = allocate[b] ? victim : (matched ? match_way[2 * b +: 2] : tag_way);
      assign pick_all[b * SUB +: SUB]       = {SUB{allocate[b]}} & free_pick;
      assign merge_slot_all[b * SUB +: SUB] = {SUB{present}} & merge_hit;

      always @(posedge clk) begin
        if (rst)
          pointer_q <= 2'd0;
        else if (go & allocate[b])
          pointer_q <= victim + 2'd1;
      end

      for (k = 0; k < SUB; k = k + 1) begin : slot
        localparam integer E = b * SUB + k;
        localparam [5:0] INDEX = E[5:0];
        localparam [1:0] BANK = b;

        reg        fetching_q;
        reg        written_q;
        reg        ar_pending_q;
        reg        write_pending_q;
        reg        error_q;
        reg [1:0]  way_q;
        reg [19:0] key_q;
        reg [15:0] waiters_q;

        wire fill_now   = fill_done_valid & (fill_done_entry == INDEX) & fetching_q;
        wire free_now   = write_done_valid & (write_done_entry == INDEX);
        wire alloc_here = u_alloc_slot[E];
        wire merge_here = u_go & u_merge_slot[E];
        wire old_match  = p_match[E] & live[k];

        // key compare one stage early, with the entry the update stage writes
        assign c_match[E]   = (live[k] & (key_q == c_key)) | (alloc_here & c_key_update);

        assign live[k]      = fetching_q | written_q;
        assign free[k]      = ~live[k] & ~alloc_here;
        assign match[k]     = old_match | ahead[k];
        assign merge_hit[k] = (old_match & fetching_q & ~fill_now) | ahead[k];
        assign found_hit[k] = old_match & (written_q | fill_now);
        assign way_low[k]   = (old_match & way_q[0]) | (ahead[k] & ahead_way[0]);
        assign way_high[k]  = (old_match & way_q[1]) | (ahead[k] & ahead_way[1]);
        assign error_hit[k] = found_hit[k] & (error_q | (fill_now & fill_done_error));
        assign fill_slot[E] = fill_now;

        always @(posedge clk) begin
          if (rst) begin
            fetching_q      <= 1'b0;
            written_q       <= 1'b0;
            ar_pending_q    <= 1'b0;
            write_pending_q <= 1'b0;
            waiters_q       <= 16'd0;
          end else begin
            if (alloc_here) begin
              fetching_q   <= 1'b1;
              ar_pending_q <= 1'b1;
            end
            if (ar_load & ar_pick[E])
              ar_pending_q <= 1'b0;
            if (fill_now) begin
              fetching_q      <= 1'b0;
              written_q       <= 1'b1;
              write_pending_q <= 1'b1;
            end
            if (write_load & write_pick[E])
              write_pending_q <= 1'b0;
            if (free_now)
              written_q <= 1'b0;

            if (alloc_here)
              waiters_q <= u_entry_onehot;
            else if (fill_now)
              waiters_q <= 16'd0;
            else if (u_park)
              waiters_q <= waiters_q & ~u_entry_onehot;
            else if (merge_here)
              waiters_q <= waiters_q | u_entry_onehot;
          end
        end

        always @(posedge clk) begin
          if (alloc_here) begin
            key_q   <= u_key;
            way_q   <= u_way[2 * b +: 2];
            error_q <= 1'b0;
          end else if (fill_now) begin
            error_q <= fill_done_error;
          end
        end

        assign fetching[E]                 = fetching_q;
        assign written[E]                  = written_q;
        assign ar_pending[E]               = ar_pending_q;
        assign write_pending[E]            = write_pending_q;
        assign entry_error[E]              = error_q;
        assign entry_way[2 * E +: 2]       = way_q;
        assign entry_key[20 * E +: 20]     = key_q;
        assign entry_waiters[16 * E +: 16] = waiters_q;
        assign entry_index[6 * E +: 6]     = INDEX;
        assign entry_bank[2 * E +: 2]      = BANK;
        assign entry_tx[3 * E +: 3]        = {key_q[1:0], BANK[0]};
        assign entry_ty[4 * E +: 4]        = {key_q[11:9], BANK[1]};
      end
    end
  endgenerate

  // QUAD RESULT
  // A candidate whose quad ahead merged or allocated still waits, although
  // its waiter bit is written only at the next edge.
  wire quad_waits   = |(merge | allocate);
  wire ahead_waits  = u_waits & (u_entry == p_entry);
  wire waiting_none = |(wait_none & p_entry_onehot) & ~ahead_waits;

  always @(posedge clk) begin
    if (rst) begin
      u_valid      <= 1'b0;
      u_go         <= 1'b0;
      u_park       <= 1'b0;
      u_alloc_slot <= {DEPTH{1'b0}};
    end else begin
      u_valid      <= live_quad;
      u_go         <= go;
      u_park       <= park;
      u_alloc_slot <= {DEPTH{go}} & pick_all;
    end
    u_entry        <= p_entry;
    u_entry_onehot <= p_entry_onehot;
    u_first        <= p_first;
    u_last         <= p_last;
    u_complete     <= go & p_last & ~quad_waits & waiting_none;
    u_error        <= |((hit_tag & hit_error) | (found & match_error));
    u_key          <= p_key;
    u_word_onehot  <= 32'd1 << p_word;
    u_mask         <= p_mask;
    u_tile         <= p_tile;
    u_way          <= chosen_way;
    u_hit          <= hit_tag | found;
    u_merge        <= merge;
    u_allocate     <= allocate;
    u_merge_slot   <= merge_slot_all;
  end

  // LOCK UPDATES
  assign take_word_onehot  = u_word_onehot;
  assign take_valid        = {4{u_go}} & u_take;
  assign take_way          = u_way;
  assign refill_set_valid  = {4{u_go}} & u_allocate;
  assign refill_set_way    = u_way;

  // RESULTS
  assign result_valid      = u_valid;
  assign result_entry      = u_entry;
  assign result_park       = u_park;
  assign result_first      = u_first;
  assign result_last       = u_last;
  assign result_complete   = u_complete;
  assign result_error      = u_error;
  assign result_tile_valid = {4{u_go}} & u_mask;
  assign result_tile_index = u_tile;
  assign result_tile_way   = u_way;

  // RESERVATION UPDATE
  // The oldest candidate parked on a fully locked set reserves its lowest way
  // with no refill in flight; nobody else takes a count or a victim there.
  wire [3:0] locked_open;
  wire [7:0] open_way;

  generate
    for (b = 0; b < 4; b = b + 1) begin : reserve
      wire [3:0] open = ~refill_now[4 * b +: 4];

      assign locked_open[b]       = missing[b] & ~victim_any[b] & |open;
      assign open_way[2 * b +: 2] = open[0] ? 2'd0 : (open[1] ? 2'd1 : (open[2] ? 2'd2 : 2'd3));
    end
  endgenerate

  wire [1:0] reserve_bank   = locked_open[0] ? 2'd0 : (locked_open[1] ? 2'd1 : (locked_open[2] ? 2'd2 : 2'd3));
  wire [3:0] reserve_onehot = 4'b0001 << reserve_bank;
  wire       holder_here    = reserve_valid_q & (reserve_holder_q == p_entry);
  wire       holder_older   = reserve_valid_q & p_older[reserve_holder_q];
  wire       reserve_take   = park & ~older_parked & |locked_open & ~holder_older;
  wire       reserve_clear  = go & holder_here & p_last;

  always @(posedge clk) begin
    if (rst) begin
      reserve_valid_q <= 1'b0;
    end else if (reserve_take) begin
      reserve_valid_q  <= 1'b1;
      reserve_holder_q <= p_entry;
      reserve_bank_q   <= reserve_onehot;
      reserve_word_q   <= p_word;
      reserve_way_q    <= open_way[2 * reserve_bank +: 2];
    end else if (reserve_clear) begin
      reserve_valid_q <= 1'b0;
    end
  end

  // WAITERS
  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : waiter
      wire [DEPTH-1:0] column;
      for (k = 0; k < DEPTH; k = k + 1) begin : entry
        assign column[k] = entry_waiters[16 * k + c];
      end
      assign wait_none[c] = ~|column;
    end
  endgenerate

  // A merge still in the update stage is completed with the entry.
  reg [15:0] fill_waiters;

  always @* begin : waiter_select
    integer i;
    fill_waiters = 16'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (fill_slot[i])
        fill_waiters = fill_waiters | entry_waiters[16 * i +: 16] | ({16{u_go & u_merge_slot[i]}} & u_entry_onehot);
    end
  end

  assign fill_error_mask = {16{fill_done_error}} & fill_waiters;

  // LOWEST PENDING REQUESTS
  // An entry written by the update stage in this cycle is offered at once,
  // with its key from the update stage.
  wire [DEPTH-1:0] ar_wanted = ar_pending | u_alloc_slot;

  assign ar_pick    = ar_wanted & (~ar_wanted + {{(DEPTH-1){1'b0}}, 1'b1});
  assign write_pick = write_pending & (~write_pending + {{(DEPTH-1){1'b0}}, 1'b1});

  reg  [5:0]  ar_index;
  reg  [19:0] ar_key;
  reg  [1:0]  ar_bank;
  reg  [5:0]  write_index;
  reg  [19:0] write_key_full;
  reg  [1:0]  write_bank_pick;
  reg  [1:0]  write_way_pick;
  reg         write_error_pick;

  always @* begin : request_select
    integer i;
    ar_index         = 6'd0;
    ar_key           = 20'd0;
    ar_bank          = 2'd0;
    write_index      = 6'd0;
    write_key_full   = 20'd0;
    write_bank_pick  = 2'd0;
    write_way_pick   = 2'd0;
    write_error_pick = 1'b0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (ar_pick[i]) begin
        ar_index = ar_index | entry_index[6 * i +: 6];
        ar_key   = ar_key | (u_alloc_slot[i] ? u_key : entry_key[20 * i +: 20]);
        ar_bank  = ar_bank | entry_bank[2 * i +: 2];
      end
      if (write_pick[i]) begin
        write_index      = write_index | entry_index[6 * i +: 6];
        write_key_full   = write_key_full | entry_key[20 * i +: 20];
        write_bank_pick  = write_bank_pick | entry_bank[2 * i +: 2];
        write_way_pick   = write_way_pick | entry_way[2 * i +: 2];
        write_error_pick = write_error_pick | entry_error[i];
      end
    end
  end

  // AR OFFER
  reg        ar_valid_q;
  reg [5:0]  ar_entry_q;
  reg [1:0]  ar_ref_q;
  reg [9:0]  ar_tx_q;
  reg [9:0]  ar_ty_q;

  assign ar_load = ~ar_valid_q | ar_req_ready;

  always @(posedge clk) begin
    if (rst)
      ar_valid_q <= 1'b0;
    else if (ar_load)
      ar_valid_q <= |ar_wanted;
    if (ar_load) begin
      ar_entry_q <= ar_index;
      ar_ref_q   <= ar_key[19:18];
      ar_tx_q    <= {ar_key[8:0], ar_bank[0]};
      ar_ty_q    <= {ar_key[17:9], ar_bank[1]};
    end
  end

  assign ar_req_valid = ar_valid_q;
  assign ar_req_entry = ar_entry_q;
  assign ar_req_ref   = ar_ref_q;
  assign ar_req_tx    = ar_tx_q;
  assign ar_req_ty    = ar_ty_q;

  // TAG WRITE OFFER
  reg        write_valid_q;
  reg [5:0]  write_entry_q;
  reg [1:0]  write_bank_q;
  reg [4:0]  write_word_q;
  reg [1:0]  write_way_q;
  reg [14:0] write_key_q;
  reg        write_error_q;

  assign write_load = ~write_valid_q | write_take;

  always @(posedge clk) begin
    if (rst)
      write_valid_q <= 1'b0;
    else if (write_load)
      write_valid_q <= |write_pending;
    if (write_load) begin
      write_entry_q <= write_index;
      write_bank_q  <= write_bank_pick;
      write_word_q  <= {write_key_full[11:9], write_key_full[1:0]};
      write_way_q   <= write_way_pick;
      write_key_q   <= {write_key_full[19:18], write_key_full[17:12], write_key_full[8:2]};
      write_error_q <= write_error_pick;
    end
  end

  assign write_valid = write_valid_q;
  assign write_entry = write_entry_q;
  assign write_bank  = write_bank_q;
  assign write_word  = write_word_q;
  assign write_way   = write_way_q;
  assign write_key   = write_key_q;
  assign write_error = write_error_q;

  // ENTRY LOOKUP PORTS
  reg       lookup_live;
  reg [2:0] lookup_tx;
  reg [3:0] lookup_ty;
  reg [1:0] lookup_way;

  always @* begin : entry_select
    integer i;
    lookup_live = 1'b0;
    lookup_tx   = 3'd0;
    lookup_ty   = 4'd0;
    lookup_way  = 2'd0;
    for (i = 0; i < DEPTH; i = i + 1) begin
      if (fill_lookup_entry == entry_index[6 * i +: 6]) begin
        lookup_live = fetching[i];
        lookup_tx   = entry_tx[3 * i +: 3];
        lookup_ty   = entry_ty[4 * i +: 4];
        lookup_way  = entry_way[2 * i +: 2];
      end
    end
  end

  assign fill_lookup_live   = lookup_live;
  assign fill_lookup_tx     = lookup_tx;
  assign fill_lookup_ty     = lookup_ty;
  assign fill_lookup_way    = lookup_way;

  // The entry frees one edge after its tag write, so a quad compared before
  // the write still finds it at the pending-miss stage. The tag writer gives
  // the line itself, which keeps the entry select out of the refill clear.
  assign refill_clear_valid = write_done_valid;
  assign refill_clear_line  = write_done_line;

  // ABORT, WAKE AND EVENTS
  wire [3:0] hit_event   = {4{u_go}} & u_hit;
  wire [3:0] miss_event  = {4{u_go}} & u_allocate;
  wire [3:0] merge_event = {4{u_go}} & u_merge;

  assign abort_valid = u_park;
  assign abort_entry = u_entry;

  always @(posedge clk) begin
    if (rst) begin
      pmt_wake  <= 1'b0;
      pmt_resume <= 1'b0;
      ev_hits   <= 3'd0;
      ev_misses <= 3'd0;
      ev_merges <= 3'd0;
      ev_park   <= 1'b0;
    end else begin
      pmt_wake  <= write_done_valid | reserve_clear;
      pmt_resume <= go & p_first & parked_here;
      ev_hits   <= {2'd0, hit_event[0]} + {2'd0, hit_event[1]} + {2'd0, hit_event[2]} + {2'd0, hit_event[3]};
      ev_misses <= {2'd0, miss_event[0]} + {2'd0, miss_event[1]} + {2'd0, miss_event[2]} + {2'd0, miss_event[3]};
      ev_merges <= {2'd0, merge_event[0]} + {2'd0, merge_event[1]} + {2'd0, merge_event[2]} + {2'd0, merge_event[3]};
      ev_park   <= u_park;
    end
  end

  // ACTIVITY
  wire entries_live = |(fetching | written);

  assign pmt_empty  = ~entries_live;
  assign pmt_active = p_valid | u_valid | entries_live | ar_valid_q | write_valid_q | pmt_wake | pmt_resume
                      | |ev_hits | |ev_misses | |ev_merges | ev_park;

endmodule
