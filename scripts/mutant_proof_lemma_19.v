// Invariants of the lookup core that keep a usable tag way and a pending-miss entry of one tile apart.
module lemma_19_check (
  (* from = "core_rst" *)              input           rst,
  (* from = "u_tag.clear_request_q" *) input           clear_request,
  (* from = "u_tag.clear_active_q" *)  input           clear_active,
  (* from = "issue_valid" *)           input           issue_valid,

  // tracked word of the tag SRAMs of bank 2, ways 0 and 1, then ways 2 and 3
  (* from = "u_tag.macro[4].sram.macro.proof_word" *) input  [4:0]    tracked,
  (* from = "u_tag.macro[5].sram.macro.proof_word" *) input  [4:0]    tracked_high,
  (* from = "u_tag.macro[4].sram.macro.proof_kept" *) input  [45:0]   kept_low,
  (* from = "u_tag.macro[5].sram.macro.proof_kept" *) input  [45:0]   kept_high,
  (* from = "u_tag.sram_read_data" *)                 input  [367:0]  read_data,

  // tag unit pipeline
  (* from = "u_tag.r_valid" *)       input           r_valid,
  (* from = "u_tag.r_mask" *)        input  [3:0]    r_mask,
  (* from = "u_tag.r_qx" *)          input  [8:0]    r_qx,
  (* from = "u_tag.r_qy" *)          input  [8:0]    r_qy,
  (* from = "u_tag.held_q" *)        input  [271:0]  held,
  (* from = "u_tag.c_valid" *)       input           c_valid,
  (* from = "u_tag.c_mask" *)        input  [3:0]    c_mask,
  (* from = "u_tag.c_qx" *)          input  [8:0]    c_qx,
  (* from = "u_tag.c_qy" *)          input  [8:0]    c_qy,
  (* from = "u_tag.c_ref" *)         input  [1:0]    c_ref,
  (* from = "u_tag.c_word_onehot" *) input  [31:0]   c_word_onehot,

  // tag write engine
  (* from = "u_tag.write_state_q" *)    input  [1:0]    engine_state,
  (* from = "u_tag.write_entry_q" *)    input  [5:0]    engine_entry,
  (* from = "u_tag.write_macro_q" *)    input  [2:0]    engine_macro,
  (* from = "u_tag.write_half_q" *)     input           engine_half,
  (* from = "u_tag.write_word_q" *)     input  [4:0]    engine_word,
  (* from = "u_tag.write_key_q" *)      input  [14:0]   engine_key,
  (* from = "u_tag.write_error_q" *)    input           engine_error,
  (* from = "u_tag.write_old_q" *)      input  [45:0]   engine_old,
  (* from = "u_tag.write_done_valid" *) input           done_valid,
  (* from = "u_tag.write_done_entry" *) input  [5:0]    done_entry,
  (* from = "u_tag.write_done_line" *)  input  [8:0]    done_line,

  // pending-miss entries
  (* from = "u_pmt.fetching" *)      input  [35:0]   fetching,
  (* from = "u_pmt.written" *)       input  [35:0]   written,
  (* from = "u_pmt.write_pending" *) input  [35:0]   write_pending,
  (* from = "u_pmt.entry_error" *)   input  [35:0]   entry_error,
  (* from = "u_pmt.entry_way" *)     input  [71:0]   entry_way,
  (* from = "u_pmt.entry_key" *)     input  [719:0]  entry_key,

  // tag write offer
  (* from = "u_pmt.write_valid_q" *) input           offer_valid,
  (* from = "u_pmt.write_entry_q" *) input  [5:0]    offer_entry,
  (* from = "u_pmt.write_bank_q" *)  input  [1:0]    offer_bank,
  (* from = "u_pmt.write_word_q" *)  input  [4:0]    offer_word,
  (* from = "u_pmt.write_way_q" *)   input  [1:0]    offer_way,
  (* from = "u_pmt.write_key_q" *)   input  [14:0]   offer_key,
  (* from = "u_pmt.write_error_q" *) input           offer_error,

  // pending-miss stage
  (* from = "u_pmt.p_valid" *)         input           p_valid,
  (* from = "u_pmt.p_key" *)           input  [19:0]   p_key,
  (* from = "u_pmt.p_word" *)          input  [4:0]    p_word,
  (* from = "u_pmt.p_mask" *)          input  [3:0]    p_mask,
  (* from = "u_pmt.p_tag_match" *)     input  [15:0]   p_tag_match,
  (* from = "u_pmt.p_tag_error" *)     input  [15:0]   p_tag_error,
  (* from = "u_pmt.p_refill" *)        input  [15:0]   p_refill,
  (* from = "u_pmt.p_match" *)         input  [35:0]   p_match,
  (* from = "u_pmt.p_same_key" *)      input           p_same_key,
  (* from = "u_pmt.p_same_word" *)     input           p_same_word,
  (* from = "u_pmt.go" *)              input           go,
  (* from = "u_pmt.hit_tag" *)         input  [3:0]    hit_tag,
  (* from = "u_pmt.hit_error" *)       input  [3:0]    hit_error,
  (* from = "u_pmt.bank[2].matched" *) input           matched,  // bank 2
  (* from = "u_pmt.bank[2].usable" *)  input  [3:0]    usable,  // bank 2

  // update stage
  (* from = "u_pmt.u_alloc_slot" *)  input  [35:0]   u_alloc_slot,
  (* from = "u_pmt.u_key" *)         input  [19:0]   u_key,
  (* from = "u_pmt.u_way" *)         input  [7:0]    u_way,
  (* from = "u_pmt.u_go" *)          input           u_go,
  (* from = "u_pmt.u_allocate" *)    input  [3:0]    u_allocate,
  (* from = "u_pmt.u_word_onehot" *) input  [31:0]   u_word_onehot,

  // line locks
  (* from = "u_lock.refill" *) input  [511:0]  refill,

  output          assumption,
  output [20:0]   fail
);

  localparam [1:0] IDLE    = 2'd0;
  localparam [1:0] CAPTURE = 2'd2;
  localparam [1:0] UPDATE  = 2'd3;

  function [4:0] word_of(input [19:0] key);
    word_of = {key[11:9], key[1:0]};
  endfunction

  function [14:0] tag_of(input [19:0] key);
    tag_of = {key[19:18], key[17:12], key[8:2]};
  endfunction

  function [8:0] line_of(input [1:0] bank, input [4:0] word, input [1:0] way);
    line_of = {word[4:2], bank[1], word[1:0], bank[0], way};
  endfunction

  wire [35:0]   live        = fetching | written;
  wire [4:0]    r_word      = {r_qy[2:0], r_qx[1:0]};
  wire [4:0]    c_word      = {c_qy[2:0], c_qx[1:0]};
  wire          engine_busy = engine_state != IDLE;
  wire [4:0]    u_word      = word_of(u_key);
  wire [14:0]   u_tag       = tag_of(u_key);

  // way fields of the tracked word: key 14:0, valid 15, error 16
  wire [16:0]   field [0:3];
  wire [3:0]    tracked_refill;
  wire [3:0]    usable_way;

  assign field[0] = kept_low[16:0];
  assign field[1] = kept_low[39:23];
  assign field[2] = kept_high[16:0];
  assign field[3] = kept_high[39:23];

  genvar e;
  genvar f;
  genvar v;
  generate
    for (v = 0; v < 4; v = v + 1) begin : way
      localparam [1:0] WAY = v;
      assign tracked_refill[v] = refill[line_of(2'd2, tracked, WAY)];
      assign usable_way[v]     = field[v][15] & ~tracked_refill[v];
    end
  endgenerate

  // ENTRIES
  wire [35:0] state_bad;
  wire [35:0] refill_bad;
  wire [35:0] line_bad;
  wire [35:0] key_bad;
  wire [35:0] slot_bad;
  wire [35:0] victim_bad;
  wire [35:0] slot_key_bad;
  wire [35:0] slot_tag_bad;
  wire [35:0] usable_bad;
  wire [35:0] match_bad;
  wire [35:0] engine_bad;
  wire [35:0] done_bad;
  wire [35:0] offer_bad;

  generate
    for (e = 0; e < 36; e = e + 1) begin : entry
      localparam [1:0] BANK = e / 9;
      localparam [5:0] INDEX = e;
      wire [19:0] key  = entry_key[20 * e +: 20];
      wire [1:0]  way  = entry_way[2 * e +: 2];
      wire [4:0]  word = word_of(key);
      wire [14:0] tag  = tag_of(key);
      wire [35:0] same_line;
      wire [35:0] same_key;
      wire [35:0] other_slot;
      wire [35:0] slot_key;

      for (f = 0; f < 36; f = f + 1) begin : other
        if (f != e && f / 9 == e / 9) begin : peer
          assign same_line[f]  = live[f] & ({word_of(entry_key[20 * f +: 20]), entry_way[2 * f +: 2]} == {word, way});
          assign same_key[f]   = live[f] & (entry_key[20 * f +: 20] == key);
          assign other_slot[f] = u_alloc_slot[f];
          assign slot_key[f]   = live[f] & (entry_key[20 * f +: 20] == u_key);
        end else if (f == e) begin : self
          assign same_line[f]  = 1'b0;
          assign same_key[f]   = 1'b0;
          assign other_slot[f] = 1'b0;
          assign slot_key[f]   = live[f] & (entry_key[20 * f +: 20] == u_key);
        end else begin : apart
          assign same_line[f]  = 1'b0;
          assign same_key[f]   = 1'b0;
          assign other_slot[f] = 1'b0;
          assign slot_key[f]   = 1'b0;
        end
      end

      assign state_bad[e]  = (fetching[e] & written[e]) | (write_pending[e] & ~written[e]);
      assign refill_bad[e] = (BANK == 2'd2) & live[e] & (word == tracked) & ~tracked_refill[way];
      assign line_bad[e]   = (BANK == 2'd2) & live[e] & (word == tracked) & |same_line;
      assign key_bad[e]    = live[e] & |same_key;

      // an allocation in the update stage
      assign slot_bad[e]     = u_alloc_slot[e] & (live[e] | ~u_go | ~u_allocate[BANK] | (u_word_onehot != (32'd1 << u_word))
                                                  | |other_slot);
      assign victim_bad[e]   = (BANK == 2'd2) & u_alloc_slot[e] & (u_word == tracked) & tracked_refill[u_way[5:4]];
      assign slot_key_bad[e] = u_alloc_slot[e] & |slot_key;
      if (e / 9 == 2) begin : bank_2
        wire [3:0] holder;
        wire [3:0] way_hit;
        for (v = 0; v < 4; v = v + 1) begin : way
          assign holder[v]  = usable_way[v] & (field[v][14:0] == u_tag);
          assign way_hit[v] = usable_way[v] & (field[v][14:0] == tag);
        end
        assign slot_tag_bad[e] = u_alloc_slot[e] & (u_word == tracked) & |holder;
        assign usable_bad[e]   = live[e] & (word == tracked) & |way_hit;
      end else begin : other_bank
        assign slot_tag_bad[e] = 1'b0;
        assign usable_bad[e]   = 1'b0;
      end

      // the pending-miss stage's match, taken one edge earlier
      assign match_bad[e] = p_valid & live[e] & (p_match[e] != (key == p_key));

      // the tag write engine, its offer and its end
      assign engine_bad[e] = engine_busy & (engine_entry == INDEX)
                             & (clear_active | ~written[e] | write_pending[e] | ({engine_macro, engine_half} != {BANK, way})
                                | (engine_word != word) | (engine_key != tag) | (engine_error != entry_error[e]));
      assign offer_bad[e]  = offer_valid & (offer_entry == INDEX)
                             & (clear_active | ~written[e] | write_pending[e] | ({offer_bank, offer_way} != {BANK, way})
                                | (offer_word != word) | (offer_key != tag) | (offer_error != entry_error[e])
                                | (engine_busy & (engine_entry == INDEX)) | (done_valid & (done_entry == INDEX)));
      if (e / 9 == 2) begin : bank_2_done
        wire [16:0] done_field = field[way];
        assign done_bad[e] = done_valid & (done_entry == INDEX)
                             & (clear_active | ~written[e] | write_pending[e] | (done_line != line_of(BANK, word, way))
                                | (engine_busy & (engine_entry == INDEX))
                                | ((word == tracked) & (done_field != {entry_error[e], 1'b1, tag})));
      end else begin : other_bank_done
        assign done_bad[e] = done_valid & (done_entry == INDEX)
                             & (clear_active | ~written[e] | write_pending[e] | (done_line != line_of(BANK, word, way))
                                | (engine_busy & (engine_entry == INDEX)));
      end
    end
  endgenerate

  // STAGES OF THE TAG UNIT AND THE PENDING-MISS STAGE
  wire [3:0]  p_way_bad;
  wire [15:0] p_refill_bad;

  generate
    for (v = 0; v < 4; v = v + 1) begin : p_way
      wire [16:0] now = field[v];
      assign p_way_bad[v] = p_valid & p_mask[2] & (p_word == tracked)
                            & ((p_tag_match[8 + v] != (now[15] & (now[14:0] == tag_of(p_key)))) | (p_tag_error[8 + v] != now[16]));
    end
    for (e = 0; e < 16; e = e + 1) begin : p_line
      localparam [1:0] BANK = e / 4;
      localparam [1:0] WAY = e % 4;
      if (BANK == 2'd2) begin : bank_2
        assign p_refill_bad[e] = p_valid & (p_word == tracked) & (p_refill[e] != tracked_refill[WAY]);
      end else begin : other_bank
        assign p_refill_bad[e] = 1'b0;
      end
    end
  endgenerate

  wire read_bad    = r_valid & ((engine_state == CAPTURE) | clear_active
                                | (r_mask[2] & (r_word == tracked)
                                   & ((read_data[46 * 4 +: 46] != kept_low) | (read_data[46 * 5 +: 46] != kept_high))));
  wire compare_bad = c_valid & ((engine_state == UPDATE) | clear_active | (c_word_onehot != (32'd1 << c_word))
                                | (c_mask[2] & (c_word == tracked)
                                   & ((held[34 * 4 +: 34] != {kept_low[39:23], kept_low[16:0]})
                                      | (held[34 * 5 +: 34] != {kept_high[39:23], kept_high[16:0]}))));
  wire stage_bad   = (p_valid & clear_active) | (p_word != word_of(p_key)) | (p_valid & (p_same_key != (p_key == u_key)))
                     | (p_valid & (p_same_word != (u_word_onehot == (32'd1 << p_word))))
                     | ((u_word_onehot != 32'd0) & (u_word_onehot != (32'd1 << u_word)));
  wire engine_here = engine_word == tracked;
  wire old_bad     = engine_here
                     & (((engine_state == CAPTURE) & (engine_macro == 3'd4) & (read_data[46 * 4 +: 46] != kept_low))
                        | ((engine_state == CAPTURE) & (engine_macro == 3'd5) & (read_data[46 * 5 +: 46] != kept_high))
                        | ((engine_state == UPDATE) & (engine_macro == 3'd4) & (engine_old != kept_low))
                        | ((engine_state == UPDATE) & (engine_macro == 3'd5) & (engine_old != kept_high)));
  wire range_bad   = (engine_busy & (engine_entry > 6'd35)) | (done_valid & (done_entry > 6'd35))
                     | (offer_valid & (offer_entry > 6'd35));
  wire clear_bad   = clear_active & (|live | |u_alloc_slot | r_valid | c_valid | p_valid | engine_busy | offer_valid | done_valid);

  // THE MUTANT'S CONDITION
  wire quiet;

  lemma_19_clear start (
    .rst           (rst),
    .clear_request (clear_request),
    .clear_active  (clear_active),
    .issue_valid   (issue_valid),
    .fetching      (fetching),
    .written       (written),
    .u_alloc_slot  (u_alloc_slot),
    .r_valid       (r_valid),
    .c_valid       (c_valid),
    .p_valid       (p_valid),
    .engine_state  (engine_state),
    .offer_valid   (offer_valid),
    .done_valid    (done_valid),
    .holds         (quiet)
  );

  // The lemma set speaks of the tracked word alone; since that word is chosen freely, it holds for every word.
  wire target_bad = (p_valid & p_mask[2] & (p_word == tracked) & matched & |usable)
                    | (p_valid & ~p_mask[2] & |p_tag_match[11:8]);
  wire mutant_bad = go & hit_error[2] & ~hit_tag[2] & (p_word == tracked);

  assign assumption = quiet & (tracked_high == tracked);
  assign fail = {mutant_bad, target_bad, clear_bad, range_bad, old_bad, stage_bad, compare_bad, read_bad,
                 |p_way_bad | |p_refill_bad, |offer_bad, |done_bad, |engine_bad, |match_bad, |usable_bad, |slot_tag_bad,
                 |slot_key_bad, |victim_bad, |slot_bad, |key_bad, |line_bad, |refill_bad | |state_bad};

endmodule

// The mutant's term can change the error flag only where bank 2 of the quad in the pending-miss stage both
// matches a pending-miss entry and has a usable way holding its tile.
module lemma_19_assume (
  input         p_valid,
  input  [3:0]  p_mask,
  input  [15:0] p_tag_match,
  input         matched,
  input  [3:0]  usable,
  output        holds
);

  assign holds = ~(p_valid & p_mask[2] & matched & |usable) & ~(p_valid & ~p_mask[2] & |p_tag_match[11:8]);

endmodule

// A tag clear starts only on an idle lookup core.
module lemma_19_clear (
  input         rst,
  input         clear_request,
  input         clear_active,
  input         issue_valid,
  input  [35:0] fetching,
  input  [35:0] written,
  input  [35:0] u_alloc_slot,
  input         r_valid,
  input         c_valid,
  input         p_valid,
  input  [1:0]  engine_state,
  input         offer_valid,
  input         done_valid,
  output        holds
);

  assign holds = rst | ~clear_request | clear_active
                 | (~|fetching & ~|written & ~|u_alloc_slot & ~r_valid & ~c_valid & ~p_valid & (engine_state == 2'd0)
                    & ~offer_valid & ~done_valid & ~issue_valid);

endmodule

// The clear condition above, proved on the whole design with the drain sequence that leads to it.
module lemma_19_clear_check (
  (* from = "core_rst" *)                input           rst,
  (* from = "u_tag.clear_request_q" *)   input           clear_request,
  (* from = "u_tag.clear_active_q" *)    input           clear_active,
  (* from = "issue_valid" *)             input           issue_valid,
  (* from = "u_cand.lookup_work_q" *)    input           lookup_work,

  // pending-miss entries and the tag write engine
  (* from = "u_pmt.fetching" *)          input  [35:0]   fetching,
  (* from = "u_pmt.written" *)           input  [35:0]   written,
  (* from = "u_pmt.write_pending" *)     input  [35:0]   write_pending,
  (* from = "u_pmt.u_alloc_slot" *)      input  [35:0]   u_alloc_slot,
  (* from = "u_tag.write_state_q" *)     input  [1:0]    engine_state,
  (* from = "u_tag.write_entry_q" *)     input  [5:0]    engine_entry,
  (* from = "u_pmt.write_valid_q" *)     input           offer_valid,
  (* from = "u_pmt.write_entry_q" *)     input  [5:0]    offer_entry,
  (* from = "u_tag.write_done_valid" *)  input           done_valid,
  (* from = "u_tag.write_done_entry" *)  input  [5:0]    done_entry,

  // quads in flight
  (* from = "u_cand.window_valid_q" *)   input           window_valid,
  (* from = "u_cand.window_entry_q" *)   input  [3:0]    window_entry,
  (* from = "u_cand.quad_first_q" *)     input           window_first,
  (* from = "u_cand.quad_i_q" *)         input  [1:0]    window_i,
  (* from = "u_cand.quad_j_q" *)         input  [1:0]    window_j,
  (* from = "u_tag.r_valid" *)           input           r_valid,
  (* from = "u_tag.r_entry" *)           input  [3:0]    r_entry,
  (* from = "u_tag.r_first" *)           input           r_first,
  (* from = "u_tag.r_last" *)            input           r_last,
  (* from = "u_tag.c_valid" *)           input           c_valid,
  (* from = "u_tag.c_entry" *)           input  [3:0]    c_entry,
  (* from = "u_tag.c_first" *)           input           c_first,
  (* from = "u_tag.c_last" *)            input           c_last,
  (* from = "u_pmt.p_valid" *)           input           p_valid,
  (* from = "u_pmt.p_entry" *)           input  [3:0]    p_entry,
  (* from = "u_pmt.p_first" *)           input           p_first,
  (* from = "u_pmt.p_last" *)            input           p_last,
  (* from = "u_pmt.p_entry_onehot" *)    input  [15:0]   p_entry_onehot,
  (* from = "u_pmt.u_entry_onehot" *)    input  [15:0]   u_entry_onehot,
  (* from = "u_pmt.u_valid" *)           input           u_valid,
  (* from = "u_pmt.u_go" *)              input           u_go,
  (* from = "u_pmt.u_park" *)            input           u_park,
  (* from = "u_pmt.u_entry" *)           input  [3:0]    u_entry,
  (* from = "u_pmt.u_first" *)           input           u_first,
  (* from = "u_pmt.u_last" *)            input           u_last,

  // candidate port and drain
  (* from = "u_cand.pin_valid_q" *)      input           pin_valid,
  (* from = "u_cand.cand_ready_q" *)     input           cand_ready,
  (* from = "u_cand.engine_drained" *)   input           engine_drained,
  (* from = "u_regs.drain_q" *)          input           drain,
  (* from = "u_regs.clear_start_q" *)    input           clear_start,
  (* from = "u_regs.clear_started_q" *)  input           clear_started,
  (* from = "u_regs.clear_seen_q" *)     input           clear_seen,

  // reorder window
  (* from = "u_rob.valid" *)             input  [15:0]   rob_valid,
  (* from = "u_rob.done" *)              input  [15:0]   rob_done,
  (* from = "u_rob.parked" *)            input  [15:0]   rob_parked,
  (* from = "u_rob.complete" *)          input  [15:0]   rob_complete,
  (* from = "u_rob.taken" *)             input  [15:0]   rob_taken,
  (* from = "u_rob.issued" *)            input  [15:0]   rob_issued,
  (* from = "u_rob.giveback_pending" *)  input  [15:0]   rob_giveback,
  (* from = "u_rob.older_all" *)         input  [255:0]  older,
  // release order: entries that go before each entry
  (* from = "u_rob.entry[0].before_q" *) input  [15:0]   before_0,
  (* from = "u_rob.entry[1].before_q" *) input  [15:0]   before_1,
  (* from = "u_rob.entry[2].before_q" *) input  [15:0]   before_2,
  (* from = "u_rob.entry[3].before_q" *) input  [15:0]   before_3,
  (* from = "u_rob.entry[4].before_q" *) input  [15:0]   before_4,
  (* from = "u_rob.entry[5].before_q" *) input  [15:0]   before_5,
  (* from = "u_rob.entry[6].before_q" *) input  [15:0]   before_6,
  (* from = "u_rob.entry[7].before_q" *) input  [15:0]   before_7,
  (* from = "u_rob.entry[8].before_q" *) input  [15:0]   before_8,
  (* from = "u_rob.entry[9].before_q" *) input  [15:0]   before_9,
  (* from = "u_rob.entry[10].before_q" *) input  [15:0]   before_10,
  (* from = "u_rob.entry[11].before_q" *) input  [15:0]   before_11,
  (* from = "u_rob.entry[12].before_q" *) input  [15:0]   before_12,
  (* from = "u_rob.entry[13].before_q" *) input  [15:0]   before_13,
  (* from = "u_rob.entry[14].before_q" *) input  [15:0]   before_14,
  (* from = "u_rob.entry[15].before_q" *) input  [15:0]   before_15,
  (* from = "u_rob.retry_valid" *)       input           retry_valid,
  (* from = "u_rob.retry_entry" *)       input  [3:0]    retry_entry,
  (* from = "u_rob.rel_valid" *)         input           rel_valid,
  (* from = "u_rob.rel_entry" *)         input  [3:0]    rel_entry,
  (* from = "u_rob.giveback_active_q" *) input           giveback_active,
  (* from = "u_rob.giveback_origin_q" *) input  [15:0]   giveback_origin,
  (* from = "u_rob.giveback_row_q" *)    input  [2:0]    giveback_row,

  // assembler
  (* from = "u_asm.next_valid_q" *)      input           next_valid,
  (* from = "u_asm.next_entry_q" *)      input  [3:0]    next_entry,
  (* from = "u_asm.current_valid_q" *)   input           current_valid,
  (* from = "u_asm.current_entry_q" *)   input  [3:0]    current_entry,
  (* from = "u_asm.a_valid_q" *)         input           a_valid,
  (* from = "u_asm.a_tag_q" *)           input  [14:0]   a_tag,
  (* from = "u_asm.done_valid_q" *)      input           asm_done_valid,
  (* from = "u_asm.done_entry_q" *)      input  [3:0]    asm_done_entry,
  output [10:0] fail
);

  wire holds;

  lemma_19_clear start (
    .rst           (rst),
    .clear_request (clear_request),
    .clear_active  (clear_active),
    .issue_valid   (issue_valid),
    .fetching      (fetching),
    .written       (written),
    .u_alloc_slot  (u_alloc_slot),
    .r_valid       (r_valid),
    .c_valid       (c_valid),
    .p_valid       (p_valid),
    .engine_state  (engine_state),
    .offer_valid   (offer_valid),
    .done_valid    (done_valid),
    .holds         (holds)
  );

  wire [35:0] live        = fetching | written;
  wire [15:0] looked_up   = rob_valid & ~rob_done;
  wire        engine_busy = engine_state != 2'd0;

  // QUADS IN FLIGHT BELONG TO A CANDIDATE STILL LOOKED UP
  // Stages in pipeline order, the window first: a quad behind the last quad of a pass never has its entry.
  wire [4:0]  stage_valid = {u_valid, p_valid, c_valid, r_valid, window_valid};
  wire [19:0] stage_entry = {u_entry, p_entry, c_entry, r_entry, window_entry};
  wire [4:0]  stage_first = {u_first, p_first, c_first, r_first, window_first};
  wire [4:0]  stage_last  = {u_last, p_last, c_last, r_last, 1'b0};
  wire [4:0]  stage_bad;
  wire [4:0]  order_bad;

  genvar s;
  genvar t;
  generate
    for (s = 0; s < 5; s = s + 1) begin : stage
      wire [3:0] entry = stage_entry[4 * s +: 4];
      wire [4:0] behind;
      wire [4:0] ahead;
      for (t = 0; t < 5; t = t + 1) begin : other
        if (t < s) begin : earlier
          assign behind[t] = stage_valid[t] & (stage_entry[4 * t +: 4] == entry);
          assign ahead[t]  = 1'b0;
        end else if (t > s) begin : later
          assign behind[t] = 1'b0;
          assign ahead[t]  = stage_valid[t] & (stage_entry[4 * t +: 4] == entry);
        end else begin : self
          assign behind[t] = 1'b0;
          assign ahead[t]  = 1'b0;
        end
      end
      // After a park the pass's later quads drain from the compare and pending-miss stages while the counts
      // are given back; two rows into the give-back they are gone.
      wire drained = (s != 2 && s != 3)
                     | (giveback_active & giveback_origin[entry] & (giveback_row >= (s == 2 ? 3'd1 : 3'd2)));
      wire parked   = rob_parked[entry];
      wire reissued = rob_issued[entry] & ~rob_giveback[entry];
      assign stage_bad[s] = stage_valid[s] & (~looked_up[entry] | (stage_first[s] & stage_last[s])
                                              | (parked & ~rob_issued[entry] & (~rob_giveback[entry] | drained))
                                              | (stage_first[s] & parked & ~reissued));
      assign order_bad[s] = stage_valid[s] & ((stage_last[s] & |behind) | (stage_first[s] & |ahead));
    end
  endgenerate

  wire window_bad = window_valid
                    & ((window_first & ((window_i != 2'd0) | (window_j != 2'd0)))
                       | (rob_parked[window_entry] & (~rob_issued[window_entry] | rob_giveback[window_entry])));
  wire flight_bad = |stage_bad | |order_bad | window_bad | (u_valid & (u_go == u_park))
                    | (p_valid & (p_entry_onehot != (16'd1 << p_entry)))
                    | (u_valid & (u_entry_onehot != (16'd1 << u_entry))) | (|u_alloc_slot & ~(u_valid & u_go));

  // PENDING-MISS ENTRIES AND TAG WRITES
  wire entry_bad = |(fetching & written) | |(write_pending & ~written) | |(u_alloc_slot & live)
                   | (offer_valid & ((offer_entry > 6'd35) | ~written[offer_entry] | write_pending[offer_entry]))
                   | (engine_busy & ((engine_entry > 6'd35) | ~written[engine_entry] | write_pending[engine_entry]
                                     | (offer_valid & (offer_entry == engine_entry))))
                   | (done_valid & ((done_entry > 6'd35) | ~written[done_entry] | (engine_busy & (engine_entry == done_entry))
                                    | (offer_valid & (offer_entry == done_entry))));

  // REORDER FLAGS
  // Two entries waiting for release are ordered one way only, and an entry goes only after waiting ones.
  wire [255:0] before = {before_15, before_14, before_13, before_12, before_11, before_10, before_9, before_8,
                         before_7, before_6, before_5, before_4, before_3, before_2, before_1, before_0};
  wire [15:0]  waiting = rob_complete & ~rob_taken;
  wire [15:0]  older_bad;
  wire [15:0]  before_bad;
  genvar e;
  genvar f;
  generate
    for (e = 0; e < 16; e = e + 1) begin : entry
      wire [15:0] pair;
      wire [15:0] order;
      for (f = 0; f < 16; f = f + 1) begin : other
        if (f == e) begin : self
          assign pair[f]  = older[16 * e + f];
          assign order[f] = before[16 * e + f];
        end else begin : peer
          assign pair[f]  = rob_valid[f] & (older[16 * e + f] == older[16 * f + e]);
          assign order[f] = (before[16 * e + f] & ~waiting[f])
                            | (waiting[f] & (before[16 * e + f] == before[16 * f + e]));
        end
      end
      assign older_bad[e]  = rob_valid[e] & |pair;
      assign before_bad[e] = waiting[e] & |order;
    end
  endgenerate

  wire [15:0] origin_low = giveback_origin & (~giveback_origin + 16'd1);
  wire rob_bad = (giveback_active & ((origin_low != giveback_origin) | (giveback_row > 3'd4)
                                     | ~|(giveback_origin & rob_valid & rob_parked & rob_giveback & ~rob_issued)))
                 | |(rob_valid & rob_parked & rob_done) | |(rob_valid & rob_taken & ~rob_complete)
                 | |(~rob_valid & rob_complete & ~rob_taken)
                 | |(rob_valid & rob_complete & ~rob_done) | |(rob_giveback & ~(rob_valid & rob_parked & ~rob_issued))
                 | (retry_valid & ~(rob_valid[retry_entry] & rob_parked[retry_entry] & ~rob_issued[retry_entry]
                                    & ~rob_giveback[retry_entry]));

  // RELEASE AND ASSEMBLER
  // Every window between the release register and the assembler's last row is a taken entry of its own.
  wire       a_last     = a_valid & a_tag[13];
  wire [3:0] held_valid = {asm_done_valid, a_last | current_valid, next_valid, rel_valid};
  wire [15:0] held_entry = {asm_done_entry, current_entry, next_entry, rel_entry};
  wire [3:0] held_bad;

  generate
    for (s = 0; s < 4; s = s + 1) begin : held
      wire [3:0] entry = held_entry[4 * s +: 4];
      wire [3:0] same;
      for (t = 0; t < 4; t = t + 1) begin : other
        if (t < s) begin : earlier
          assign same[t] = held_valid[t] & (held_entry[4 * t +: 4] == entry);
        end else begin : later
          assign same[t] = 1'b0;
        end
      end
      assign held_bad[s] = held_valid[s] & (~rob_valid[entry] | ~rob_taken[entry] | |same);
    end
  endgenerate

  // NOTHING STARTS FROM A DRAINED ENGINE UNTIL ITS CLEAR IS OVER
  wire idle = ~|fetching & ~|written & ~|u_alloc_slot & ~r_valid & ~c_valid & ~p_valid & ~u_valid & ~engine_busy
              & ~offer_valid & ~done_valid & ~window_valid & ~pin_valid & ~cand_ready & ~|looked_up & ~giveback_active;
  wire regs_bad = (clear_seen & ~clear_started) | (clear_start & ~drain) | (~rst & clear_request & ~lookup_work);

  assign fail = {(older_bad != 16'd0) | (before_bad != 16'd0), held_bad != 4'd0, rob_bad, entry_bad, regs_bad, ~holds,
                 ~rst & clear_active & ~idle, ~rst & clear_request & ~idle, clear_start & ~idle, engine_drained & ~idle,
                 flight_bad};

endmodule

// The condition above, assumed in the miter of the mutant against rtl/.
module lemma_19_assume_check (
  (* from = "u_pmt.p_valid" *)         input           p_valid,
  (* from = "u_pmt.p_mask" *)          input  [3:0]    p_mask,
  (* from = "u_pmt.p_tag_match" *)     input  [15:0]   p_tag_match,
  (* from = "u_pmt.bank[2].matched" *) input           matched,
  (* from = "u_pmt.bank[2].usable" *)  input  [3:0]    usable,
  output        holds
);

  lemma_19_assume target (
    .p_valid     (p_valid),
    .p_mask      (p_mask),
    .p_tag_match (p_tag_match),
    .matched     (matched),
    .usable      (usable),
    .holds       (holds)
  );

endmodule
