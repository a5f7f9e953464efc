module edisto_rfe_tb;

  import rfe_model::*;

  localparam int GROUP_PLAIN = 0;
  localparam int GROUP_LOAD = 1;
  localparam int GROUP_COLD = 2;
  localparam int GROUP_HIT = 3;
  localparam int GROUP_PROBE = 4;
  localparam int GROUP_TARGET = 5;

  // CLOCKS AND RESETS
  real  period_ns = 1.0416;
  real  reg_period_ns = 10.0;
  real  core_skew_ns = 0.2;
  logic core_clk = 0;
  logic reg_clk = 0;
  logic core_rst_n = 1;                  // both fall at power-on, so the synchronizers clear at once
  logic reg_rst_n = 1;

  // PORTS
  logic         cand_valid = 0;
  wire          cand_ready;
  logic [63:0]  cand_data = '0;
  wire          win_valid;
  logic         win_ready = 1;
  wire [255:0]  win_data;
  wire [15:0]   win_tag;
  wire          axi_arvalid;
  wire          axi_arready;
  wire [5:0]    axi_arid;
  wire [39:0]   axi_araddr;
  wire [7:0]    axi_arlen;
  wire [2:0]    axi_arsize;
  wire [1:0]    axi_arburst;
  wire [3:0]    axi_arcache;
  wire [2:0]    axi_arprot;
  wire          axi_rvalid;
  wire          axi_rready;
  wire [5:0]    axi_rid;
  wire [255:0]  axi_rdata;
  wire [1:0]    axi_rresp;
  wire          axi_rlast;
  wire          reg_req;
  wire          reg_we;
  wire [7:0]    reg_addr;
  wire [31:0]   reg_wdata;
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  logic         scan_en = 0;
  logic [16:0]  scan_in = '0;
  wire  [16:0]  scan_out;

  edisto_rfe dut (
    .core_clk(core_clk),
    .reg_clk(reg_clk),
    .core_rst_n(core_rst_n),
    .reg_rst_n(reg_rst_n),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .win_valid(win_valid),
    .win_ready(win_ready),
    .win_data(win_data),
    .win_tag(win_tag),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arcache(axi_arcache),
    .axi_arprot(axi_arprot),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  rfe_axi_slave #(.PMT_DEPTH(PMT_DEPTH)) slave (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arcache(axi_arcache),
    .arprot(axi_arprot),
    .rvalid(axi_rvalid),
    .rready(axi_rready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast)
  );

  rfe_reg_host host (
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .core_rst_n(core_rst_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata)
  );

  // RUN SETTINGS
  string       test_name = "workload";
  int          seed = 1;
  logic [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;
  real         watchdog_us = 120.0;
  int          error_density = 0;
  int          errors = 0;
  bit          finished = 0;

  function automatic int pick(int limit);
    logic [31:0] value = next_random(random_state);
    if (limit <= 1)
      return 0;
    return int'(value % 32'(limit));
  endfunction

  function automatic int range(int low, int high);
    return low + pick(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  task automatic report(string text);
    errors++;
    $display("ERROR t=%0.1f ns tb: %s", $realtime, text);
    if (errors + slave.errors + host.errors >= 25)
      finish();
  endtask

  task automatic finish();
    int total;
    if (finished)
      return;
    finished = 1;
    total = errors + slave.errors + host.errors;
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors (bench %0d, axi %0d, register port %0d)", total, errors, slave.errors, host.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // CLOCK GENERATION
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_skew_ns = period_ns * 0.2;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  // The register clock starts out of phase with the core clock and never lines up with it
  initial begin
    #3.7;
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  real reg_edge_time = 0.0;

  always @(posedge reg_clk)
    reg_edge_time = $realtime;

  initial begin
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    report($sformatf("watchdog: test %s still running after %0.1f us", test_name, watchdog_us));
    finish();
  end

  // FRAME IN FORCE AND REGISTER WRITES ON THEIR WAY
  frame_t      frame_sure = reset_frame();
  logic [7:0]  pending_address [$];
  logic [31:0] pending_value [$];
  int          ambiguity_epoch = 0;
  int          fetch_suspend = 0;
  bit          geometry_refused_expected = 0;
  bit          axi_error_seen_expected = 0;

  // newest pending write on the port
  bit          pending_requested = 0;           // reg_req has risen for it
  bit          pending_acknowledged = 0;        // reg_ack has risen for it
  bit          pending_clean = 0;               // alone, on an idle port, with no reset since
  int          pending_reg_edges = 0;           // reg_clk edges since its reg_req rose, up to 2
  real         pending_limit_ns = 0.0;          // last acceptance that keeps the old frame
  real         pending_high_ns = -1.0;          // first edge after that with cand_ready high
  real         reg_req_rise_ns = 0.0;
  real         last_reset_ns = 0.0;
  real         core_edge_ns = 0.0;
  real         core_period_seen = 0.0;
  int          drains_applied = 0;              // drain writes seen acknowledged

  // candidates accepted while a drain write is pending
  longint      drain_old = 0;
  longint      drain_new = 0;
  longint      drain_new_early = 0;
  longint      drain_either = 0;

  function automatic frame_t frame_with_pending(int count);
    frame_t frame = frame_sure;
    for (int i = 0; i < count; i++)
      frame = frame_after_write(frame, pending_address[i], pending_value[i]);
    return frame;
  endfunction

  // SCOREBOARD RECORDS
  typedef struct {
    longint          seq;
    logic [63:0]     word;
    int              group;
    longint          accept_cycle;
    longint          presented_cycle;
    longint          first_row_cycle;
    longint          done_cycle;
    int              alternatives;
    frame_t [3:0]    frames;
    logic [3:0][3:0] alt_low;
    logic [3:0][3:0] alt_high;
    logic [3:0]      alt_error;
    int              chosen;
    logic [3:0]      open;              // frame choices that fit every row so far
    int              rows;
    int              epoch;
    int              drains;            // drain writes in force for its lookups, -1 when open
  } record_t;

  record_t in_flight [int];
  record_t finished_records [longint];
  longint  cycle = 0;
  longint  accepted = 0;
  longint  windows_done = 0;
  longint  footprint_total = 0;
  longint  candidates_lost_to_reset = 0;
  bit      in_window = 0;
  int      window_id = 0;
  longint  accept_order = 0;              // acceptance order over the whole run, resets included

  // resolved candidates accepted while a drain write was pending: epoch, seq, low, high
  int      resolved_epoch [$];
  longint  resolved_seq [$];
  int      resolved_low [$];
  int      resolved_high [$];
  longint  accept_cycles [$];              // by acceptance order

  // The tag clear keeps cand_ready low for 32 cycles, so candidates on either side of a drain are accepted at
  // least 33 edges apart.
  localparam int DRAIN_GAP_EDGES = 33;

  // TILES WANTED AND READS IN FLIGHT
  typedef struct {
    int         id;
    longint     seq;
    int         alternative;
    logic [6:0] set;
  } want_t;

  want_t       wants [logic [39:0]][$];    // each frame choice of each candidate in flight that needs the tile
  bit          fetching [logic [39:0]];
  longint      fetched_mark [logic [39:0]];
  longint      set_fetches [128];
  bit          read_live [64];
  logic [39:0] read_address [64];
  int          read_beats [64];
  longint      reads_issued = 0;
  longint      beats_seen = 0;

  // win port stall history
  bit           win_waiting = 0;
  logic [271:0] win_held = '0;
  int           core_reset_edges = 0;
  int           release_edges = -1;       // core edges since core_rst_n rose, until cand_ready is seen
  bit           release_drain = 0;

  // CANDIDATE OFFERS
  typedef struct {
    logic [63:0] word;
    int          group;
    int          gap;
  } offer_t;

  offer_t offers [$];
  int     offered_group = GROUP_PLAIN;
  longint next_seq = 0;
  int     id_offset = 0;
  int     win_ready_percent = 100;
  bit     withdraw = 0;             // drop the offer on the port, only while cand_ready is low
  bit     win_ready_low = 0;

  function automatic logic [7:0] next_id();
    logic [7:0] id = 8'(next_seq * 37 + id_offset);
    next_seq++;
    return id;
  endfunction

  task automatic offer(logic [63:0] word, int group, int gap);
    offer_t item;
    item.word = {word[63:8], next_id()};
    item.group = group;
    item.gap = gap;
    offers.push_back(item);
  endtask

  // Split an unclamped origin into block position and vector, with some spread in both
  function automatic logic [63:0] candidate_at(int ref_index, int x, int y);
    int bx = (x + 8) / 16 + range(-20, 20);
    int by = (y + 8) / 16 + range(-20, 20);
    int mvx;
    int mvy;
    bx = bx < 0 ? 0 : (bx > 511 ? 511 : bx);
    by = by < 0 ? 0 : (by > 511 ? 511 : by);
    mvx = x + 8 - 16 * bx;
    mvy = y + 8 - 16 * by;
    return encode(8'd0, 2'(ref_index), 2'(pick(4)), 9'(bx), 9'(by), 14'(mvx), 14'(mvy), 6'(pick(64)));
  endfunction

  function automatic logic [63:0] random_candidate(int ref_low, int ref_high, int x_low, int x_high, int y_low, int y_high);
    return candidate_at(range(ref_low, ref_high), range(x_low, x_high), range(y_low, y_high));
  endfunction

  // CANDIDATE DRIVER
  initial begin
    int gap_left = 0;
    bit gap_done = 0;
    bit taken;
    forever begin
      @(posedge core_clk);
      taken = cand_valid && cand_ready;
      #(core_skew_ns);
      if (cand_valid && !taken && !withdraw)
        continue;
      withdraw = 0;
      cand_valid = 0;
      cand_data = {next_random(random_state), next_random(random_state)};
      if (gap_left > 0) begin
        gap_left--;
        continue;
      end
      if (offers.size() == 0)
        continue;
      if (offers[0].gap > 0 && !gap_done) begin
        gap_left = offers[0].gap - 1;
        gap_done = 1;
        continue;
      end
      gap_done = 0;
      cand_valid = 1;
      cand_data = offers[0].word;
      offered_group = offers[0].group;
      void'(offers.pop_front());
    end
  end

  // WINDOW READY DRIVER
  initial begin
    forever begin
      @(posedge core_clk);
      #(core_skew_ns);
      win_ready = !win_ready_low && chance(win_ready_percent);
    end
  end

  // CORE RESET DROPS EVERYTHING IN FLIGHT
  always @(negedge core_rst_n) begin
    candidates_lost_to_reset += in_flight.size();
    in_flight.delete();
    in_window = 0;
    wants.delete();
    fetching.delete();
    clear_fetch_history();
    for (int i = 0; i < 64; i++)
      read_live[i] = 0;
    frame_sure = reset_frame();
    geometry_refused_expected = 0;
    axi_error_seen_expected = 0;
    accepted = 0;
    windows_done = 0;
    footprint_total = 0;
    reads_issued = 0;
    win_waiting = 0;
  end

  function automatic void clear_fetch_history();
    fetched_mark.delete();
    for (int i = 0; i < 128; i++)
      set_fetches[i] = 0;
  endfunction

  // MONITOR: EVERY CORE EDGE
  always @(posedge core_clk) begin
    cycle++;
    core_period_seen = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
    if (!finished && errors + slave.errors + host.errors >= 25)
      finish();
    if (!finished) begin
      check_reset_outputs();
      check_ready_after_reset();
      if (core_rst_n) begin
        note_drain_ready();
        if (cand_valid && cand_ready)
          accept_candidate();
        note_read_address();
        note_read_data();
        window_port();
      end
    end
  end

  task automatic check_reset_outputs();
    if (core_rst_n) begin
      core_reset_edges = 0;
      return;
    end
    core_reset_edges++;
    if (cand_ready)
      report("cand_ready high during the core reset");
    if (axi_rready)
      report("axi_rready high during the core reset");
    // Sending ports clear at the first edge after the reset arrives, so they are low from the second
    if (core_reset_edges > 1 && win_valid)
      report("win_valid high during the core reset");
    if (core_reset_edges > 1 && axi_arvalid)
      report("axi_arvalid high during the core reset");
  endtask

  // Release takes 6 edges, the tag clear starts at the next edge and takes 32 cycles, and cand_ready rises at
  // the edge after the clear, so it is seen high at the 41st edge after core_rst_n rises
  task automatic check_ready_after_reset();
    if (!core_rst_n) begin
      release_edges = 0;
      release_drain = pending_address.size() != 0;
      return;
    end
    if (release_edges < 0)
      return;
    release_edges++;
    release_drain |= pending_address.size() != 0;
    if (cand_ready) begin
      $display("cand_ready seen at edge %0d after core_rst_n rose", release_edges);
      release_edges = -1;
    end else if (release_edges >= 41 && !release_drain) begin
      report("cand_ready still low at the 41st core_clk edge after core_rst_n rose, with no drain write waiting");
      release_edges = -1;
    end
  endtask

  // ACCEPTED CANDIDATE
  // A lone drain write on an idle port is in force for a candidate accepted after pending_limit_ns and for no
  // earlier one. A write cut by a reset, or one of several pending writes, may be in force or not, in order.
  task automatic accept_candidate();
    record_t record;
    logic [79:0] keys [4];
    int count = pending_address.size();
    int first = 0;
    logic [7:0] id = cand_data[7:0];
    if (in_flight.exists(int'(id))) begin
      report($sformatf("bench: candidate id %0d accepted while its earlier window is still due", id));
      return;
    end
    record.drains = drains_applied;
    if (count > 0 && !pending_requested)
      count--;
    if (count == 0 && pending_address.size() != 0) begin
      drain_old++;
    end else if (count == 1 && (pending_acknowledged || (pending_clean && $realtime > pending_limit_ns))) begin
      first = 1;
      drain_new++;
      if (!pending_acknowledged) begin
        drain_new_early++;
        record.drains++;
      end
    end else if (count == 1 && pending_clean) begin
      count = 0;
      drain_old++;
    end else if (count > 0) begin
      record.drains = -1;
      drain_either++;
    end
    if (count > 3)
      count = 3;
    record.seq = accept_order;
    record.word = cand_data;
    record.group = offered_group;
    record.accept_cycle = cycle;
    record.presented_cycle = -1;
    record.first_row_cycle = -1;
    record.done_cycle = -1;
    record.alternatives = 0;
    record.frames = '0;
    record.alt_low = '0;
    record.alt_high = '0;
    record.alt_error = '0;
    record.chosen = 0;
    record.open = '0;
    record.rows = 0;
    record.epoch = pending_address.size() != 0 ? ambiguity_epoch : -1;
    for (int k = first; k <= count; k++) begin
      frame_t frame = frame_with_pending(k);
      logic [79:0] key = view_key(frame, cand_data);
      int found = -1;
      for (int a = 0; a < record.alternatives; a++)
        if (keys[a] == key)
          found = a;
      if (found >= 0) begin
        record.alt_high[found] = 4'(k);
      end else begin
        keys[record.alternatives] = key;
        record.frames[record.alternatives] = frame;
        record.alt_low[record.alternatives] = 4'(k);
        record.alt_high[record.alternatives] = 4'(k);
        record.alt_error[record.alternatives] = window_error(frame, cand_data, error_density);
        record.alternatives++;
      end
    end
    for (int a = 0; a < record.alternatives; a++)
      want_tiles(record, a, 1);
    in_flight[int'(id)] = record;
    accept_cycles.push_back(cycle);
    accepted++;
    accept_order++;
  endtask

  function automatic void want_tiles(record_t record, int alternative, int step);
    frame_t frame = record.frames[alternative];
    window_t w = window_of(frame, record.word);
    candidate_t c = decode(record.word);
    for (int ty = int'(w.ty0); ty <= int'(w.ty1); ty++) begin
      for (int tx = int'(w.tx0); tx <= int'(w.tx1); tx++) begin
        logic [39:0] tile = tile_address(frame, c.ref_index, 10'(tx), 10'(ty));
        if (step > 0) begin
          want_t want;
          want.id = int'(record.word[7:0]);
          want.seq = record.seq;
          want.alternative = alternative;
          want.set = tag_set(10'(tx), 10'(ty));
          wants[tile].push_back(want);
        end else if (wants.exists(tile)) begin
          for (int i = 0; i < wants[tile].size(); i++) begin
            if (wants[tile][i].seq == record.seq && wants[tile][i].alternative == alternative) begin
              wants[tile].delete(i);
              break;
            end
          end
          if (wants[tile].size() == 0)
            wants.delete(tile);
        end
      end
    end
  endfunction

  // READ ADDRESSES: EACH ONE WANTED, MERGED AND FETCHED ONCE WHILE CACHED
  // The tile's set, and so the bank that holds its ARID, follows from the frame of the candidate that missed.
  // Once a candidate's rows have ruled a frame choice out, that choice explains no read. A drain waits for the
  // reads of every candidate accepted before it, so such a candidate explains no read after the ack.
  task automatic note_read_address();
    logic [39:0] tile;
    logic [6:0] set;
    logic [3:0] banks = '0;
    logic [6:0] sets [$];
    bit set_known = 1;
    if (!(axi_arvalid && axi_arready))
      return;
    tile = {axi_araddr[39:6], 6'd0};
    reads_issued++;
    if (!wants.exists(tile)) begin
      report($sformatf("read of address %h, which is no tile of a candidate in flight", axi_araddr));
      return;
    end
    if (fetching.exists(tile))
      report($sformatf("tile %h read again while its first read is outstanding (merge missed)", tile));
    foreach (wants[tile][i]) begin
      want_t want = wants[tile][i];
      if (in_flight[want.id].rows != 0 && !in_flight[want.id].open[want.alternative])
        continue;
      if (in_flight[want.id].drains >= 0 && in_flight[want.id].drains < drains_applied)
        continue;
      banks[tag_bank(want.set)] = 1;
      if (read_id_in_bank(axi_arid, tag_bank(want.set)))
        sets.push_back(want.set);
    end
    if (banks == 0) begin
      report($sformatf("read of address %h, which is no tile of a candidate in flight that can still miss in the frame its rows show",
                       axi_araddr));
      return;
    end
    if (sets.size() == 0) begin
      report($sformatf("ARID %0d for tile %h of tag bank %s, outside that bank's pending-miss entries", axi_arid, tile,
                       bank_list(banks)));
      sets.push_back(wants[tile][0].set);
    end

    // fetched once while cached, where the set is known
    set = sets[0];
    foreach (sets[i])
      if (sets[i] != set)
        set_known = 0;
    if (set_known) begin
      if (fetch_suspend == 0 && fetched_mark.exists(tile) && fetched_mark[tile] == set_fetches[set])
        report($sformatf("tile %h read twice while cached (no other tile of set %0d was read in between)", tile, set));
      set_fetches[set]++;
      fetched_mark[tile] = set_fetches[set];
    end else begin
      foreach (sets[i])
        set_fetches[sets[i]]++;
      fetched_mark.delete(tile);
    end
    fetching[tile] = 1;
    if (int'(axi_arid) < 64) begin
      read_live[axi_arid] = 1;
      read_address[axi_arid] = tile;
      read_beats[axi_arid] = 0;
    end
  endtask

  function automatic string bank_list(logic [3:0] banks);
    string text = "";
    for (int b = 0; b < 4; b++)
      if (banks[b])
        text = text == "" ? $sformatf("%0d", b) : $sformatf("%s or %0d", text, b);
    return text;
  endfunction

  task automatic note_read_data();
    if (!(axi_rvalid && axi_rready))
      return;
    beats_seen++;
    if (!read_live[axi_rid])
      return;
    read_beats[axi_rid]++;
    if (read_beats[axi_rid] == 2) begin
      read_live[axi_rid] = 0;
      fetching.delete(read_address[axi_rid]);
      if (tile_error_beats(read_address[axi_rid], error_density) != 2'b00)
        axi_error_seen_expected = 1;
    end
  endtask

  // WINDOW PORT
  task automatic window_port();
    logic [271:0] now = {win_tag, win_data};
    if (win_waiting && !win_valid)
      report("win_valid fell before win_ready took the row");
    else if (win_waiting && now != win_held)
      report($sformatf("window row changed while stalled (tag %h to %h)", win_held[271:256], win_tag));
    win_waiting = win_valid && !win_ready;
    win_held = now;
    if (win_valid && win_tag[12:8] == 5'd0 && in_flight.exists(int'(win_tag[7:0])))
      if (in_flight[int'(win_tag[7:0])].presented_cycle < 0)
        in_flight[int'(win_tag[7:0])].presented_cycle = cycle - 1;
    if (win_valid && win_ready)
      take_row();
  endtask

  // Frame choices stay open until a row tells them apart: a row of tile row 0 can be equal in two geometries
  task automatic take_row();
    int id = int'(win_tag[7:0]);
    int row = int'(win_tag[12:8]);
    record_t record;
    logic [255:0] expected;
    logic [15:0] expected_tag;
    logic [3:0] fitting = '0;
    if (in_window && id != window_id) begin
      report($sformatf("row %0d of window %0d interleaved into window %0d", row, id, window_id));
      return;
    end
    if (!in_flight.exists(id)) begin
      report($sformatf("row %0d of window %0d, which no accepted candidate is waiting for", row, id));
      return;
    end
    record = in_flight[id];
    if (!in_window) begin
      if (row != 0)
        report($sformatf("window %0d starts at row %0d", id, row));
      record.open = 4'((1 << record.alternatives) - 1);
      record.first_row_cycle = cycle;
      in_window = 1;
      window_id = id;
    end
    if (row != record.rows)
      report($sformatf("window %0d: row %0d arrived where row %0d was due", id, row, record.rows));
    for (int a = 0; a < record.alternatives; a++)
      if (record.open[a] && win_data == window_row(record.frames[a], record.word, record.rows, error_density) &&
          win_tag[14] == record.alt_error[a])
        fitting[a] = 1;
    record.chosen = first_open(record.open);
    if (fitting != 0) begin
      record.open = fitting;
      record.chosen = first_open(fitting);
    end
    expected = window_row(record.frames[record.chosen], record.word, record.rows, error_density);
    expected_tag = {1'b0, record.alt_error[record.chosen], record.rows == 31, 5'(record.rows), record.word[7:0]};
    if (win_tag != expected_tag)
      report($sformatf("window %0d row %0d: tag %h, expected %h (error flag %0d, last %0d)", id, record.rows, win_tag,
                       expected_tag, expected_tag[14], expected_tag[13]));
    if (win_data != expected)
      report_row_mismatch(record, expected);
    record.rows++;
    if (record.rows == 32) begin
      complete_window(record);
      in_flight.delete(id);
      in_window = 0;
    end else begin
      in_flight[id] = record;
    end
  endtask

  function automatic int first_open(logic [3:0] open);
    for (int a = 0; a < 4; a++)
      if (open[a])
        return a;
    return 0;
  endfunction

  task automatic report_row_mismatch(record_t record, logic [255:0] expected);
    window_t w = window_of(record.frames[record.chosen], record.word);
    int first = 0;
    int other = -1;
    for (int k = 31; k >= 0; k--)
      if (win_data[8*k +: 8] != expected[8*k +: 8])
        first = k;
    for (int a = 0; a < record.alternatives; a++)
      if (!record.open[a] && win_data == window_row(record.frames[a], record.word, record.rows, error_density))
        other = a;
    report($sformatf("window %0d row %0d (origin %0d,%0d ref %0d, accepted at cycle %0d): pixel %0d is %h, expected %h; %0d pixels differ%s",
                     record.word[7:0], record.rows, w.x0, w.y0, record.word[9:8], record.accept_cycle, first,
                     win_data[8*first +: 8], expected[8*first +: 8], count_differences(expected),
                     other < 0 ? "" : "; the row belongs to the other side of a register write than the rows before it"));
  endtask

  function automatic int count_differences(logic [255:0] expected);
    int count = 0;
    for (int k = 0; k < 32; k++)
      if (win_data[8*k +: 8] != expected[8*k +: 8])
        count++;
    return count;
  endfunction

  task automatic complete_window(record_t record);
    record.done_cycle = cycle;
    for (int a = 0; a < record.alternatives; a++)
      want_tiles(record, a, -1);
    footprint_total += footprint_tiles(window_of(record.frames[record.chosen], record.word));
    windows_done++;
    if (record.epoch >= 0)
      check_frame_order(record);
    finished_records[record.seq] = record;
  endtask

  // Candidates accepted in order must see the register writes in order
  task automatic check_frame_order(record_t record);
    int low = 15;
    int high = 0;
    for (int a = 0; a < record.alternatives; a++) begin
      if (record.open[a] && int'(record.alt_low[a]) < low)
        low = int'(record.alt_low[a]);
      if (record.open[a] && int'(record.alt_high[a]) > high)
        high = int'(record.alt_high[a]);
    end
    for (int i = 0; i < resolved_seq.size(); i++) begin
      if (resolved_epoch[i] != record.epoch)
        continue;
      if (resolved_seq[i] < record.seq && resolved_low[i] > high)
        report($sformatf("candidate %0d saw an older frame than candidate %0d accepted before it", record.seq, resolved_seq[i]));
      if (resolved_seq[i] > record.seq && low > resolved_high[i])
        report($sformatf("candidate %0d saw a newer frame than candidate %0d accepted after it", record.seq, resolved_seq[i]));
      if (resolved_seq[i] < record.seq && resolved_high[i] < low)
        check_drain_gap(resolved_seq[i], record.seq);
      if (resolved_seq[i] > record.seq && high < resolved_low[i])
        check_drain_gap(record.seq, resolved_seq[i]);
    end
    resolved_epoch.push_back(record.epoch);
    resolved_seq.push_back(record.seq);
    resolved_low.push_back(low);
    resolved_high.push_back(high);
  endtask

  // Two candidates that saw different frames were accepted on either side of a drain
  task automatic check_drain_gap(longint older, longint younger);
    for (longint seq = older + 1; seq <= younger; seq++)
      if (accept_cycles[seq] - accept_cycles[seq - 1] >= DRAIN_GAP_EDGES)
        return;
    report($sformatf("candidates %0d and %0d saw different frames, with no gap of %0d cycles between acceptances for a drain",
                     older, younger, DRAIN_GAP_EDGES));
  endtask

  // WAITING
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
    #(core_skew_ns);
  endtask

  task automatic reg_cycles(int count);
    repeat (count) @(posedge reg_clk);
  endtask

  task automatic dump_in_flight();
    foreach (in_flight[id])
      $display("  in flight: id %0d seq %0d group %0d accepted at cycle %0d, rows %0d, frame choices %0d", id,
               in_flight[id].seq, in_flight[id].group, in_flight[id].accept_cycle, in_flight[id].rows, in_flight[id].alternatives);
    $display("  offers queued %0d, cand_valid %0d, reads outstanding %0d, in window %0d", offers.size(), cand_valid,
             slave.outstanding, in_window);
  endtask

  task automatic wait_idle(int timeout_cycles, string what);
    int waited = 0;
    while (offers.size() != 0 || cand_valid || in_flight.size() != 0) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("time-out: %s not done after %0d cycles", what, timeout_cycles));
        dump_in_flight();
        finish();
      end
    end
    core_cycles(8);
  endtask

  task automatic wait_record(longint seq, int timeout_cycles, string what);
    int waited = 0;
    while (!finished_records.exists(seq)) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("time-out: %s", what));
        dump_in_flight();
        return;
      end
    end
  endtask

  // REGISTER ACCESS
  // One process drives the host, so its handshake code is built once
  bit          access_busy = 0;
  bit          access_request = 0;
  bit          access_done = 0;
  bit          access_write = 0;
  logic [7:0]  access_address = '0;
  logic [31:0] access_value = '0;
  logic [31:0] access_data = '0;
  bit          access_acknowledged = 0;
  bit          access_completed = 0;

  initial begin
    forever begin
      wait (access_request);
      host.access(access_write, access_address, access_value, access_data, access_acknowledged, access_completed);
      access_request = 0;
      access_done = 1;
    end
  end

  task automatic reg_access(bit write, logic [7:0] address, logic [31:0] value, output logic [31:0] data,
                            output bit acknowledged, output bit completed);
    while (access_busy)
      @(posedge reg_clk);
    access_busy = 1;
    access_write = write;
    access_address = address;
    access_value = value;
    access_done = 0;
    access_request = 1;
    wait (access_done);
    data = access_data;
    acknowledged = access_acknowledged;
    completed = access_completed;
    access_busy = 0;
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    bit acknowledged;
    bit completed;
    reg_access(0, address, 32'd0, data, acknowledged, completed);
    if (!acknowledged)
      report($sformatf("read of %h not acknowledged", address));
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      report($sformatf("register %h (%s) reads %h, expected %h", address, what, data, expected));
  endtask

  task automatic reg_write(logic [7:0] address, logic [31:0] value);
    bit completed;
    reg_write_status(address, value, completed);
    if (!completed)
      report($sformatf("write of %h to %h not completed", value, address));
  endtask

  // A write cut short by a port reset stays pending until resolve_pending says whether the core took it
  task automatic reg_write_status(logic [7:0] address, logic [31:0] value, output bit completed);
    bit drain = is_drain_write(address, value);
    bit acknowledged;
    logic [31:0] data;
    real requested = $realtime;
    if (drain) begin
      if (pending_address.size() == 0)
        ambiguity_epoch++;
      pending_address.push_back(address);
      pending_value.push_back(value);
      pending_requested = 0;
      pending_acknowledged = 0;
      pending_clean = 0;
      fetch_suspend++;
    end
    reg_access(1, address, value, data, acknowledged, completed);
    if (drain)
      $display("drain write %h to %h: requested %0.1f ns (cycle %0d), %s %0.1f ns", value, address, requested,
               longint'(requested / period_ns), acknowledged ? "acknowledged by" : "cut at", $realtime);
    if (acknowledged) begin
      apply_write(address, value);
      if (drain)
        retire_pending();
    end
  endtask

  task automatic resolve_pending(bit applied);
    if (pending_address.size() == 0)
      return;
    if (applied)
      apply_write(pending_address[0], pending_value[0]);
    retire_pending();
  endtask

  task automatic retire_pending();
    void'(pending_address.pop_front());
    void'(pending_value.pop_front());
    if (pending_address.size() == 0) begin
      pending_requested = 0;
      pending_acknowledged = 0;
      pending_clean = 0;
    end
    fetch_suspend--;
    clear_fetch_history();
  endtask

  // DRAIN WRITE ON THE PORT
  // For a lone drain write on an idle port, cand_ready is low from four core_clk periods after the second
  // reg_clk edge that follows reg_req until the tag clear is done, and reg_ack rises at most three reg_clk
  // cycles after cand_ready rises again.
  function automatic bit pending_on_port();
    int last = pending_address.size() - 1;
    return last >= 0 && access_busy && access_write && access_address == pending_address[last] &&
           access_value == pending_value[last];
  endfunction

  // After a reset the port may hold a new request back until the core has finished an older access
  always @(posedge reg_req) begin
    reg_req_rise_ns = $realtime;
    if (pending_on_port() && !pending_requested) begin
      pending_requested = 1;
      pending_clean = pending_address.size() == 1 && $realtime - last_reset_ns > 8.0 * reg_period_ns;
      pending_reg_edges = 0;
      pending_limit_ns = 1.0e15;
      pending_high_ns = -1.0;
    end
  end

  always @(posedge reg_clk) begin
    if (pending_requested && pending_reg_edges < 2) begin
      pending_reg_edges++;
      if (pending_reg_edges == 2)
        pending_limit_ns = $realtime + 4.0 * core_period_seen + 0.01;
    end
  end

  task automatic note_drain_ready();
    if (pending_clean && !pending_acknowledged && cand_ready && $realtime > pending_limit_ns && pending_high_ns < 0.0)
      pending_high_ns = $realtime;
  endtask

  always @(posedge reg_ack) begin
    if (pending_requested && !pending_acknowledged && reg_req && pending_on_port()) begin
      pending_acknowledged = 1;
      drains_applied++;
      if (pending_clean && pending_high_ns >= 0.0 &&
          pending_high_ns - core_period_seen < $realtime - 3.0 * reg_period_ns - 0.01)
        report($sformatf("cand_ready high at %0.1f ns in the drain of the write of %h to %h (reg_req %0.1f ns, reg_ack %0.1f ns)",
                         pending_high_ns - core_period_seen, access_value, access_address, reg_req_rise_ns, $realtime));
    end
  end

  always @(reg_rst_n or core_rst_n) begin
    last_reset_ns = $realtime;
    pending_clean = 0;
  end

  task automatic apply_write(logic [7:0] address, logic [31:0] value);
    logic [7:0] word = {address[7:2], 2'b00};
    frame_sure = frame_after_write(frame_sure, address, value);
    if (word == REG_GEOMETRY && !geometry_legal(value))
      geometry_refused_expected = 1;
    if (word == REG_STATUS && value[0])
      geometry_refused_expected = 0;
    if (word == REG_STATUS && value[2])
      axi_error_seen_expected = 0;
  endtask

  task automatic check_frame_registers();
    reg_check(REG_GEOMETRY, register_readback(frame_sure, REG_GEOMETRY), "GEOMETRY");
    for (int k = 0; k < 4; k++) begin
      reg_check(base_lo_address(k), register_readback(frame_sure, base_lo_address(k)), "REF_BASE_LO");
      reg_check(base_hi_address(k), register_readback(frame_sure, base_hi_address(k)), "REF_BASE_HI");
    end
  endtask

  task automatic program_frame(int width, int height, logic [3:0][39:0] bases);
    if (int'(frame_sure.width) != width || int'(frame_sure.height) != height)
      reg_write(REG_GEOMETRY, {2'b00, 14'(height), 2'b00, 14'(width)});
    for (int k = 0; k < 4; k++) begin
      if (frame_sure.base[k][39:6] != bases[k][39:6]) begin
        reg_write(base_lo_address(k), {bases[k][31:6], 6'(pick(64))});
        reg_write(base_hi_address(k), {24'(next_random(random_state)), bases[k][39:32]});
      end
    end
  endtask

  function automatic logic [3:0][39:0] random_bases();
    logic [3:0][39:0] bases;
    for (int k = 0; k < 4; k++)
      bases[k] = {8'(pick(255)), next_random(random_state)} & 40'hFF_FBFF_FFC0;
    return bases;
  endfunction

  task automatic check_status(int busy);
    logic [31:0] data;
    reg_read(REG_STATUS, data);
    if (data[0] != geometry_refused_expected)
      report($sformatf("STATUS.geometry_refused %0d, expected %0d", data[0], geometry_refused_expected));
    if (data[2] != axi_error_seen_expected)
      report($sformatf("STATUS.axi_error_seen %0d, expected %0d", data[2], axi_error_seen_expected));
    if (busy >= 0 && data[1] != busy[0])
      report($sformatf("STATUS.engine_busy %0d, expected %0d", data[1], busy));
    if (data[31:3] != 0)
      report($sformatf("STATUS reads %h, unused bits set", data));
  endtask

  // Exact counts need an idle engine; hits and merges are checked against the footprints
  task automatic check_counters(string when);
    logic [31:0] hits;
    logic [31:0] misses;
    logic [31:0] merges;
    logic [31:0] parks;
    reg_check(REG_CANDIDATES, 32'(accepted), {"CANDIDATES ", when});
    reg_check(REG_WINDOWS, 32'(windows_done), {"WINDOWS ", when});
    reg_check(REG_TILE_MISSES, 32'(reads_issued), {"TILE_MISSES ", when});
    reg_check(REG_AXI_ERRORS, 32'(slave.error_reads), {"AXI_ERRORS ", when});
    reg_check(REG_STRAY_BEATS, 32'(slave.stray_beats), {"STRAY_BEATS ", when});
    reg_read(REG_TILE_HITS, hits);
    reg_read(REG_TILE_MERGES, merges);
    reg_read(REG_PARKS, parks);
    misses = 32'(reads_issued);
    if (parks == 0 && longint'(hits) + longint'(merges) + longint'(misses) != footprint_total)
      report($sformatf("counters %s: hits %0d + merges %0d + misses %0d, expected %0d footprint tiles with no park", when, hits,
                       merges, misses, footprint_total));
    if (parks != 0 && longint'(hits) + longint'(merges) + longint'(misses) < footprint_total)
      report($sformatf("counters %s: hits %0d + merges %0d + misses %0d, fewer than %0d footprint tiles", when, hits, merges,
                       misses, footprint_total));
    $display("counters %s: candidates %0d windows %0d hits %0d misses %0d merges %0d parks %0d", when, accepted, windows_done,
             hits, misses, merges, parks);
  endtask

  task automatic read_counter(logic [7:0] address, output longint value);
    logic [31:0] data;
    reg_read(address, data);
    value = longint'(data);
  endtask

  // RESETS
  // Every pulse is the interface's minimum. core_rst_n alone is low across two core_clk edges, reg_rst_n alone
  // across no reg_clk edge.
  localparam int CORE_RESET_EDGES = 2;

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(period_ns * (0.05 + 0.009 * pick(100)));
    hold_core_reset();
  endtask

  task automatic hold_core_reset();
    core_rst_n = 0;
    repeat (CORE_RESET_EDGES) @(posedge core_clk);
    #(period_ns * (0.05 + 0.009 * pick(100)));
    core_rst_n = 1;
  endtask

  // The pulse falls and rises between two reg_clk edges, at least 0.2 ns wide
  task automatic pulse_reg_reset();
    real room;
    #(0.5 + 0.09 * pick(100));
    room = reg_edge_time + reg_period_ns - $realtime;
    if (room < 1.0 || room > reg_period_ns - 0.5) begin
      @(posedge reg_clk);
      #0.5;
      room = reg_period_ns - 0.5;
    end
    reg_rst_n = 0;
    #(0.2 + 0.009 * pick(100) * (room - 0.6));
    reg_rst_n = 1;
  endtask

  // COMMON START
  // Power-on at the interface's minimum. Both resets fall together, reg_rst_n rises before any reg_clk edge,
  // and core_rst_n rises just after the first one. A register read is raised just after that edge, while the
  // core logic is still in reset.
  task automatic start();
    core_rst_n = 0;
    reg_rst_n = 0;
    #1.3;
    reg_rst_n = 1;
    fork
      reg_check(REG_ID, ID_VALUE, "ID in the first cycle after power-on");
      begin
        reg_cycles(1);
        #0.2;
        core_rst_n = 1;
      end
    join
    check_frame_registers();
  endtask

  task automatic fill_region(int ref_index, int x_low, int x_high, int y_low, int y_high);
    for (int y = y_low; y <= y_high; y += 32)
      for (int x = x_low; x <= x_high; x += 32)
        offer(candidate_at(ref_index, x, y), GROUP_PLAIN, 0);
    wait_idle(20000, "filling the cache");
  endtask

  // TEST HELPERS
  function automatic logic [63:0] candidate_raw(int ref_index, int block_x, int mv_x, int block_y, int mv_y);
    return encode(8'd0, 2'(ref_index), 2'(pick(4)), 9'(block_x), 9'(block_y), 14'(mv_x), 14'(mv_y), 6'(pick(64)));
  endfunction

  function automatic longint group_count(int group);
    longint count = 0;
    foreach (finished_records[seq])
      if (finished_records[seq].group == group)
        count++;
    return count;
  endfunction

  task automatic wait_accepted(longint count, int timeout_cycles, string what);
    int waited = 0;
    while (accept_order < count) begin
      @(posedge core_clk);
      waited++;
      if (waited > timeout_cycles) begin
        report($sformatf("time-out: %s not accepted", what));
        dump_in_flight();
        finish();
      end
    end
  endtask

  task automatic set_traffic(int latency_min, int latency_max, int rvalid_percent, int arready_percent, int ready_percent);
    slave.latency_min = latency_min;
    slave.latency_max = latency_max;
    slave.rvalid_percent = rvalid_percent;
    slave.arready_percent = arready_percent;
    win_ready_percent = ready_percent;
  endtask

  // Tile address range of one window, for holding its reads in the slave
  task automatic hold_window(logic [63:0] word);
    window_t w = window_of(frame_sure, word);
    candidate_t c = decode(word);
    slave.hold_low = tile_address(frame_sure, c.ref_index, w.tx0, w.ty0);
    slave.hold_high = tile_address(frame_sure, c.ref_index, w.tx1, w.ty1) + 40'd64;
  endtask

  // 1. WORKLOAD: ALL HITS AT FULL LOAD, IDLE, FIRST-ROW LATENCY
  task automatic test_workload();
    int count = 192;
    longint first = -1;
    longint last = 0;
    longint reads_before;
    longint worst = 0;
    real load_start;
    real load_end;
    real idle_start;
    int probe_x [8] = '{128, 139, 131, 136, 139, 200, 221, 147};
    int probe_y [8] = '{128, 139, 136, 131, 131, 213, 221, 203};
    set_traffic(10, 40, 100, 100, 100);
    program_frame(1920, 1080, random_bases());
    check_frame_registers();

    // two ways of every set, so no miss can evict a warm tile
    fill_region(0, 128, 224, 128, 224);
    reads_before = reads_issued;
    load_start = $realtime;
    for (int i = 0; i < count; i++)
      offer(random_candidate(0, 0, 128, 224, 128, 224), GROUP_LOAD, 0);
    wait_idle(count * 48 + 2000, "the all-hit phase");
    load_end = $realtime;
    foreach (finished_records[seq]) begin
      if (finished_records[seq].group != GROUP_LOAD)
        continue;
      if (first < 0 || finished_records[seq].first_row_cycle < first)
        first = finished_records[seq].first_row_cycle;
      if (finished_records[seq].done_cycle > last)
        last = finished_records[seq].done_cycle;
    end
    if (group_count(GROUP_LOAD) != count)
      report($sformatf("%0d of %0d all-hit windows seen", group_count(GROUP_LOAD), count));
    if (reads_issued != reads_before)
      report($sformatf("%0d reads in the all-hit phase", reads_issued - reads_before));
    $display("FIGURE window_cycles %0.3f", real'(last - first + 1) / real'(count));
    if (last - first + 1 > 32 * count)
      report($sformatf("%0d all-hit windows took %0d cycles, more than 32 a window", count, last - first + 1));
    $display("FIGURE load_start_ns %0.0f", load_start);
    $display("FIGURE load_end_ns %0.0f", load_end);

    // idle phase for power
    idle_start = $realtime;
    core_cycles(600);
    $display("FIGURE idle_start_ns %0.0f", idle_start);
    $display("FIGURE idle_end_ns %0.0f", $realtime);

    // single all-hit candidates on an idle engine
    for (int i = 0; i < 8; i++) begin
      longint seq = accept_order;
      longint latency;
      core_cycles(60);
      offer(candidate_at(0, probe_x[i], probe_y[i]), GROUP_PROBE, 0);
      wait_idle(2000, "a first-row probe");
      latency = finished_records[seq].presented_cycle - finished_records[seq].accept_cycle;
      $display("first row of window at %0d,%0d after %0d cycles", probe_x[i], probe_y[i], latency);
      if (latency > 20)
        report($sformatf("first row of an all-hit window on an idle engine after %0d cycles, more than 20", latency));
      if (latency > worst)
        worst = latency;
    end
    if (reads_issued != reads_before)
      report("the first-row probes missed");
    $display("FIGURE first_row_cycles %0d", worst);
    check_counters("after the workload");
    check_status(0);
  endtask

  // 2. MISSES AND MERGES
  task automatic read_lookup_counters(output longint values [4]);
    read_counter(REG_TILE_HITS, values[0]);
    read_counter(REG_TILE_MISSES, values[1]);
    read_counter(REG_TILE_MERGES, values[2]);
    read_counter(REG_PARKS, values[3]);
  endtask

  task automatic hold_tiles_of(logic [63:0] word);
    window_t w = window_of(frame_sure, word);
    candidate_t c = decode(word);
    slave.hold_lows.push_back(tile_address(frame_sure, c.ref_index, w.tx0, w.ty0));
    slave.hold_highs.push_back(tile_address(frame_sure, c.ref_index, w.tx1, w.ty1) + 40'd64);
  endtask

  task automatic check_outstanding(int low, int high, string what);
    if (slave.outstanding < low || slave.outstanding > high)
      report($sformatf("%0d reads outstanding for %s, expected %0d to %0d", slave.outstanding, what, low, high));
    else
      $display("%0d reads outstanding for %s", slave.outstanding, what);
  endtask

  task automatic test_merges();
    longint counts_start [4];
    longint counts_end [4];
    longint reads_before;
    logic [63:0] ways [5];
    set_traffic(20, 60, 100, 100, 100);
    program_frame(1920, 1080, random_bases());

    // A way is evicted while other ways of its set (one of them in its tag word) wait for their fills. Their tag
    // writes must not bring back the evicted tile's tag, so that tile is read again. Two held 4x4 windows take 8
    // entries of each sub-table; the third way is held by a window waiting at the port.
    for (int r = 0; r < 4; r++)
      ways[r] = candidate_at(r, 8 * 100, 8 * 48);
    ways[4] = candidate_at(0, 8 * 108, 8 * 48);
    offer(ways[0], GROUP_PLAIN, 0);
    offer(ways[3], GROUP_PLAIN, 0);
    wait_idle(3000, "two references of one position");
    for (int r = 1; r < 3; r++) begin
      hold_tiles_of(ways[r]);
      offer(ways[r], GROUP_PLAIN, 0);
    end
    core_cycles(100);
    check_outstanding(32, 32, "two held 4x4 windows");
    win_ready_low = 1;
    offer(ways[3], GROUP_PLAIN, 0);
    offer(ways[3], GROUP_PLAIN, 0);
    core_cycles(100);
    offer(ways[4], GROUP_PLAIN, 0);
    core_cycles(250);
    win_ready_low = 0;
    core_cycles(100);
    slave.hold_lows.delete();
    slave.hold_highs.delete();
    wait_idle(3000, "two held windows");
    reads_before = reads_issued;
    offer(ways[0], GROUP_PLAIN, 0);
    wait_idle(3000, "the evicted window");
    if (reads_issued - reads_before != 16)
      report($sformatf("an evicted 4x4 window read %0d tiles again, expected 16", reads_issued - reads_before));

    // a cold 5x5 footprint has 9 tiles in bank 0, which fit that bank's sub-table
    read_lookup_counters(counts_start);
    slave.hold = 1;
    offer(candidate_at(1, 8 * 20 + 3, 8 * 20 + 3), GROUP_PLAIN, 0);
    core_cycles(150);
    check_outstanding(25, 25, "one cold 5x5 window");
    read_counter(REG_PARKS, counts_end[3]);
    if (counts_end[3] != counts_start[3])
      report("a cold 5x5 window parked with its sub-table empty");

    // a second cold footprint with 9 tiles in the full bank parks; tiles of its first quad in other banks may be fetched
    offer(candidate_at(2, 8 * 60 + 3, 8 * 30 + 3), GROUP_PLAIN, 0);
    core_cycles(150);
    check_outstanding(25, 28, "two disjoint cold 5x5 windows with bank 0 full");
    read_counter(REG_PARKS, counts_end[3]);
    if (counts_end[3] == counts_start[3])
      report("a cold window with 9 tiles in a full sub-table did not park");
    slave.hold = 0;
    wait_idle(5000, "two disjoint cold windows");
    read_lookup_counters(counts_end);
    // a retried candidate's lookups count again, so merges onto its own earlier fills may show
    if (counts_end[1] - counts_start[1] != 50 || counts_end[3] == counts_start[3])
      report($sformatf("disjoint cold windows: misses %0d parks %0d, expected 50, at least 1", counts_end[1] - counts_start[1],
                       counts_end[3] - counts_start[3]));

    // two cold 5x5 footprints one tile apart: 30 reads and 20 merges, at most 9 in each bank
    read_lookup_counters(counts_start);
    slave.hold = 1;
    offer(candidate_at(1, 8 * 40 + 3, 8 * 40 + 5), GROUP_PLAIN, 0);
    offer(candidate_at(1, 8 * 41 + 3, 8 * 40 + 5), GROUP_PLAIN, 0);
    core_cycles(150);
    check_outstanding(30, 30, "two overlapping cold windows");
    slave.hold = 0;
    wait_idle(5000, "two overlapping cold windows");
    read_lookup_counters(counts_end);
    if (counts_end[0] != counts_start[0] || counts_end[1] - counts_start[1] != 30 || counts_end[2] - counts_start[2] != 20 || counts_end[3] != counts_start[3])
      report($sformatf("overlapping cold windows: hits %0d misses %0d merges %0d parks %0d, expected 0, 30, 20, 0",
                       counts_end[0] - counts_start[0], counts_end[1] - counts_start[1], counts_end[2] - counts_start[2], counts_end[3] - counts_start[3]));

    // two references of one block back to back share tag words, then hit
    offer(candidate_at(2, 8 * 60, 8 * 20), GROUP_PLAIN, 0);
    offer(candidate_at(3, 8 * 60, 8 * 20), GROUP_PLAIN, 0);
    wait_idle(5000, "two references of one block");
    read_counter(REG_TILE_HITS, counts_start[0]);
    offer(candidate_at(3, 8 * 60, 8 * 20), GROUP_PLAIN, 0);
    offer(candidate_at(2, 8 * 60, 8 * 20), GROUP_PLAIN, 0);
    wait_idle(5000, "two references of one block, again");
    read_counter(REG_TILE_HITS, counts_end[0]);
    if (counts_end[0] - counts_start[0] != 32)
      report($sformatf("two cached 4x4 windows gave %0d hits, expected 32", counts_end[0] - counts_start[0]));
    offer(candidate_at(0, 8 * 70 + 4, 8 * 30 + 4), GROUP_PLAIN, 0);
    offer(candidate_at(1, 8 * 70 + 4, 8 * 30 + 4), GROUP_PLAIN, 1);
    wait_idle(5000, "two references of one unaligned block");

    // second footprint offered at every delay around the fills of the first; 7 new tiles each time
    set_traffic(24, 24, 100, 100, 100);
    slave.beat_gap_max = 0;
    read_lookup_counters(counts_start);
    for (int d = 0; d < 22; d++) begin
      int x = 8 * (2 + 6 * d);
      reads_before = reads_issued;
      offer(candidate_at(0, x, 16), GROUP_PLAIN, 0);
      offer(candidate_at(0, x + 8, 24), GROUP_PLAIN, 3 * d);
      wait_idle(3000, "a merge onto completing fills");
      if (reads_issued - reads_before != 23)
        report($sformatf("overlapping 4x4 windows %0d cycles apart read %0d tiles, expected 23", 3 * d, reads_issued - reads_before));
    end
    read_lookup_counters(counts_end);
    if (counts_end[0] - counts_start[0] + counts_end[2] - counts_start[2] != 22 * 9 || counts_end[3] != counts_start[3])
      report($sformatf("overlapping 4x4 windows: hits and merges %0d, parks %0d, expected %0d, 0",
                       counts_end[0] - counts_start[0] + counts_end[2] - counts_start[2], counts_end[3] - counts_start[3], 22 * 9));

    // three candidates on one footprint, the fills timed at every cycle around the third's lookups
    for (int latency = 0; latency < 16; latency++) begin
      logic [63:0] word = candidate_at(3, 8 * (2 + 6 * latency), 8 * 26);
      set_traffic(latency, latency, 100, 100, 100);
      reads_before = reads_issued;
      for (int i = 0; i < 3; i++)
        offer(word, GROUP_PLAIN, 0);
      wait_idle(3000, "three candidates merging onto one set of fills");
      if (reads_issued - reads_before != 16)
        report($sformatf("three equal 4x4 windows at read latency %0d read %0d tiles, expected 16", latency,
                         reads_issued - reads_before));
    end

    // a second candidate on one footprint, offered at every cycle across the first one's fills and tag writes
    set_traffic(12, 12, 100, 100, 100);
    read_lookup_counters(counts_start);
    for (int gap = 8; gap < 56; gap++) begin
      logic [63:0] word = candidate_at(1, 8 * (2 + 6 * (gap % 16)), 8 * (60 + 6 * (gap / 16)));
      offer(word, GROUP_PLAIN, 0);
      offer(word, GROUP_PLAIN, gap);
      wait_idle(3000, "a candidate on a footprint being filled");
    end
    read_lookup_counters(counts_end);
    if (counts_end[1] - counts_start[1] != 48 * 16 || counts_end[0] - counts_start[0] + counts_end[2] - counts_start[2] != 48 * 16 ||
        counts_end[3] != counts_start[3])
      report($sformatf("48 pairs of equal 4x4 windows: misses %0d, hits and merges %0d, parks %0d, expected 768, 768, 0",
                       counts_end[1] - counts_start[1], counts_end[0] - counts_start[0] + counts_end[2] - counts_start[2],
                       counts_end[3] - counts_start[3]));
    slave.beat_gap_max = 3;

    // random mix of hits, merges and misses
    set_traffic(10, 200, 70, 70, 100);
    for (int i = 0; i < 110; i++)
      offer(random_candidate(0, 1, 0, 200, 0, 150), GROUP_PLAIN, pick(3));
    wait_idle(40000, "random overlapping traffic");
    read_counter(REG_TILE_MERGES, counts_end[2]);
    if (counts_end[2] == 0)
      report("no merge counted in overlapping traffic");
    check_counters("after merges");
    way_sweep(2);
  endtask

  // After an invalidate, three references of one 4x4 position are looked up and held at the port; a fourth
  // reference must then take the last way of each of its 16 sets without a park. Eight positions cover the 128
  // sets, so a count or refill flag left on any line shows as a park or a missing read.
  task automatic way_sweep(int rounds);
    longint parks [2];
    longint reads_before;
    logic [63:0] words [8][4];
    set_traffic(10, 40, 100, 100, 100);
    win_ready_percent = 100;
    if (frame_sure.width < 14'd256 || frame_sure.height < 14'd256)
      reg_write(REG_GEOMETRY, {16'd1080, 16'd1920});
    for (int round = 0; round < rounds; round++) begin
      reg_write(REG_CONTROL, 32'h0000_0001);
      for (int g = 0; g < 8; g++)
        for (int r = 0; r < 4; r++)
          words[g][r] = candidate_at(r, 32 * (g % 2) + 64 * round, 32 * (g / 2));
      for (int g = 0; g < 8; g++)
        for (int r = 0; r < 3; r++)
          offer(words[g][r], GROUP_PLAIN, 0);
      wait_idle(10000, "three references at eight positions");
      for (int g = 0; g < 8; g++) begin
        read_counter(REG_PARKS, parks[0]);
        win_ready_low = 1;
        offer(words[(g + 1) % 8][0], GROUP_PLAIN, 0);
        for (int r = 0; r < 3; r++)
          offer(words[g][r], GROUP_PLAIN, 0);
        reads_before = reads_issued;
        offer(words[g][3], GROUP_PLAIN, 0);
        core_cycles(200);
        read_counter(REG_PARKS, parks[1]);
        if (parks[1] != parks[0] || reads_issued - reads_before != 16)
          report($sformatf("way sweep round %0d position %0d: the fourth reference read %0d tiles with %0d parks, expected 16 and none",
                           round, g, reads_issued - reads_before, parks[1] - parks[0]));
        win_ready_low = 0;
        wait_idle(3000, "the way sweep");
      end
    end
  endtask

  // 3. COLD CANDIDATES, THEN ALL-HIT CANDIDATES THAT MUST PASS THEM
  task automatic test_cold_then_hits();
    longint base_seq;
    longint parks [2];
    logic [63:0] early;
    logic [63:0] late;
    set_traffic(10, 40, 100, 100, 100);
    program_frame(1920, 1080, random_bases());
    fill_region(0, 128, 224, 128, 224);

    // the first cold 5x5 window fills bank 0's sub-table, so the two later ones park
    read_counter(REG_PARKS, parks[0]);
    slave.hold = 1;
    base_seq = accept_order;
    offer(candidate_at(2, 8 * 100 + 3, 8 * 60 + 3), GROUP_COLD, 0);
    offer(candidate_at(2, 8 * 150 + 3, 8 * 90 + 3), GROUP_COLD, 0);
    offer(candidate_at(3, 8 * 200 + 3, 8 * 20 + 3), GROUP_COLD, 0);
    for (int i = 0; i < 10; i++)
      offer(random_candidate(0, 0, 128, 224, 128, 224), GROUP_HIT, 0);
    wait_record(base_seq + 12, 10 * 32 + 600, "all-hit candidates held back by older misses");
    for (int i = 3; i < 13; i++)
      if (!finished_records.exists(base_seq + i))
        report($sformatf("all-hit candidate %0d not released while older misses wait", base_seq + i));
    for (int i = 4; i < 13; i++)
      if (finished_records.exists(base_seq + i) && finished_records.exists(base_seq + i - 1))
        if (finished_records[base_seq + i].done_cycle < finished_records[base_seq + i - 1].done_cycle)
          report("all-hit windows left out of completion order");
    for (int i = 0; i < 3; i++)
      if (finished_records.exists(base_seq + i))
        report("a window left before its reads returned");
    check_outstanding(25, 31, "three cold 5x5 windows with 9 tiles each in bank 0");
    read_counter(REG_PARKS, parks[1]);
    if (parks[1] - parks[0] < 2)
      report($sformatf("%0d parks for two cold windows behind a full sub-table, expected at least 2", parks[1] - parks[0]));
    check_status(1);
    slave.hold = 0;
    wait_idle(10000, "the cold windows");

    // the younger candidate whose reads return first leaves first
    early = candidate_at(2, 8 * 20, 8 * 100);
    late = candidate_at(3, 8 * 30, 8 * 110);
    hold_window(early);
    base_seq = accept_order;
    offer(early, GROUP_COLD, 0);
    offer(late, GROUP_COLD, 0);
    wait_record(base_seq + 1, 3000, "a younger complete window waited for an older incomplete one");
    if (finished_records.exists(base_seq))
      report("a window left before its reads returned");
    slave.hold_low = 0;
    slave.hold_high = 0;
    wait_idle(5000, "the held window");
    check_counters("after cold and hit candidates");
    parked_order();
    equal_pairs();
    park_once();
  endtask

  // Two equal cold candidates complete on the same fill, and the older one leaves first. The older one takes
  // the reorder entry of a window that has just left, and the younger one is allocated at every cycle around the
  // release of the entry of the window behind it, so it may take that entry in the cycle it is freed. The
  // all-hit windows in front are the same in every round, so that each step of the gap moves that allocation by
  // one cycle.
  task automatic equal_pairs();
    logic [63:0] hit_word = candidate_at(0, 8 * 20 + 3, 8 * 20 + 3);
    set_traffic(10, 40, 100, 100, 100);
    fill_region(0, 128, 224, 128, 224);
    for (int gap = 0; gap < 40; gap++) begin
      longint base_seq = accept_order;
      logic [63:0] cold = candidate_at(1, 8 * (10 + 6 * (gap % 16)) + 3, 8 * (100 + 6 * (gap / 16)) + 3);
      offer(hit_word, GROUP_HIT, 0);
      offer(hit_word, GROUP_HIT, 0);
      wait_record(base_seq, 1000, "the first all-hit window of a pair");
      hold_window(cold);
      offer(cold, GROUP_COLD, gap);
      offer(cold, GROUP_COLD, 0);
      core_cycles(150);
      slave.hold_low = 0;
      slave.hold_high = 0;
      wait_idle(3000, "two equal cold candidates");
      if (finished_records.exists(base_seq + 2) && finished_records.exists(base_seq + 3) &&
          finished_records[base_seq + 3].done_cycle < finished_records[base_seq + 2].done_cycle)
        report($sformatf("two equal candidates completing on one fill left youngest first (gap %0d)", gap));
    end
    check_counters("after equal cold pairs");
  endtask

  // While an older candidate is parked, a younger one parks at its first miss even where its sub-table has room.
  // The younger window starts on odd tile coordinates, so its first row of quads has no bank 0 tile and would
  // take 5 entries. Held all-hit windows in front shift the candidates through the reorder entries.
  task automatic parked_order();
    longint parks [2];
    logic [63:0] pad_word = candidate_at(0, 128, 128);
    set_traffic(10, 40, 100, 100, 100);
    for (int pad = 0; pad < 10; pad++) begin
      offer(pad_word, GROUP_PLAIN, 0);
      wait_idle(2000, "the window in front");
      slave.hold = 1;
      win_ready_low = 1;
      read_counter(REG_PARKS, parks[0]);
      for (int i = 0; i < pad; i++)
        offer(pad_word, GROUP_HIT, 0);
      offer(candidate_at(1, 8 * 20 + 3, 8 * (10 * pad) + 3), GROUP_COLD, 0);
      offer(candidate_at(1, 8 * 40 + 3, 8 * (10 * pad) + 3), GROUP_COLD, 0);
      offer(candidate_at(1, 8 * 61 + 3, 8 * (10 * pad + 1) + 3), GROUP_COLD, 0);
      core_cycles(200 + 40 * pad);
      check_outstanding(25, 28, "a cold window, an older parked one and a younger one behind it");
      read_counter(REG_PARKS, parks[1]);
      if (parks[1] - parks[0] < 2)
        report($sformatf("%0d parks for two cold windows behind a full sub-table, expected at least 2", parks[1] - parks[0]));
      slave.hold = 0;
      win_ready_low = 0;
      wait_idle(5000, "parked candidates in order");
    end
  endtask

  // Tiles that a cold window allocates before one of its quads finds its bank's pending-miss group full, or -1
  // when none does. used holds the live entries of each group and takes the window's allocations.
  function automatic int tiles_before_park(logic [63:0] word, inout int used [4]);
    window_t w = window_of(frame_sure, word);
    int taken = 0;
    for (int qy = int'(w.ty0) / 2; qy <= int'(w.ty1) / 2; qy++) begin
      for (int qx = int'(w.tx0) / 2; qx <= int'(w.tx1) / 2; qx++) begin
        int count [4];
        for (int b = 0; b < 4; b++) begin
          int tx = 2 * qx + b % 2;
          int ty = 2 * qy + b / 2;
          if (tx >= int'(w.tx0) && tx <= int'(w.tx1) && ty >= int'(w.ty0) && ty <= int'(w.ty1))
            count[b] = 1;
          else
            count[b] = 0;
        end
        for (int b = 0; b < 4; b++)
          if (used[b] + count[b] > PMT_BANK_ENTRIES)
            return taken;
        for (int b = 0; b < 4; b++) begin
          used[b] += count[b];
          taken += count[b];
        end
      end
    end
    return -1;
  endfunction

  // A candidate parked on a full pending-miss group while no R beat is sent has nothing that can let it
  // through, so it parks once and is not retried. Its own give-back is no returned count. The cold window in
  // front fills group 0 with its 9 tiles in bank 0. With fewer than 9 entries a group it would park itself, so
  // it is left out, and the second window parks alone on group 3, where it has 9 tiles.
  task automatic park_once();
    longint parks [3];
    int used [4] = '{0, 0, 0, 0};
    int outstanding = 0;
    int taken;
    longint seq;
    logic [63:0] filler;
    logic [63:0] parked;
    pulse_core_reset();
    set_traffic(10, 40, 100, 100, 100);
    win_ready_percent = 100;
    slave.hold = 1;
    filler = candidate_at(0, 323, 163);
    parked = candidate_at(1, 811, 491);
    if (tiles_before_park(filler, used) < 0) begin
      seq = accept_order;
      offer(filler, GROUP_COLD, 0);
      wait_accepted(seq + 1, 2000, "the cold window that fills group 0");
      core_cycles(200);
      outstanding = 25;
    end else begin
      used = '{0, 0, 0, 0};
    end
    taken = tiles_before_park(parked, used);
    if (taken < 0)
      report("bench: the second cold window finds room in every group");
    read_counter(REG_PARKS, parks[0]);
    seq = accept_order;
    offer(parked, GROUP_COLD, 0);
    wait_accepted(seq + 1, 2000, "the cold window behind a full group");
    core_cycles(300);
    read_counter(REG_PARKS, parks[1]);
    check_outstanding(outstanding + taken, outstanding + taken, "a cold window parked on a full group");
    core_cycles(2000);
    read_counter(REG_PARKS, parks[2]);
    $display("cold window parked with no R beat: PARKS +%0d in 300 cycles, +%0d in the next 2000", parks[1] - parks[0],
             parks[2] - parks[1]);
    if (parks[1] - parks[0] != 1 || parks[2] != parks[1])
      report($sformatf("a window parked on a full group with no R beat: PARKS +%0d in 300 cycles and +%0d in the next 2000, expected +1 and +0",
                       parks[1] - parks[0], parks[2] - parks[1]));
    slave.hold = 0;
    wait_idle(5000, "the window parked with no R beat");
    park_again_after_resume();
    check_counters("after lone parks");
  endtask

  // A retried window whose first quad passes and whose second parks again on the full group has only its own
  // resume since that park, so it is not retried again. Its first quad's tiles are in banks 1 and 3, its second
  // has a bank 0 tile, and the read of one first-quad tile is let through to free one entry for one retry. The
  // window in front fills group 0 with 9 tiles in bank 0, or 6 with one tile row fewer.
  task automatic park_again_after_resume();
    longint parks [3];
    int used [4] = '{0, 0, 0, 0};
    int outstanding;
    longint seq;
    logic [39:0] tile;
    logic [63:0] filler = candidate_at(2, 8 * 60 + 3, 8 * 30 + (PMT_BANK_ENTRIES == 6 ? 0 : 3));
    logic [63:0] parked = candidate_at(3, 8 * 121, 8 * 40 + 3);
    if (tiles_before_park(filler, used) >= 0 || used[0] != PMT_BANK_ENTRIES || tiles_before_park(parked, used) != 2) begin
      $display("park after resume not run: its windows do not fill group 0 at %0d entries a group", PMT_BANK_ENTRIES);
      return;
    end
    slave.hold = 1;
    seq = accept_order;
    offer(filler, GROUP_COLD, 0);
    wait_accepted(seq + 1, 2000, "the cold window that fills group 0");
    core_cycles(200);
    read_counter(REG_PARKS, parks[0]);
    offer(parked, GROUP_COLD, 0);
    wait_accepted(seq + 2, 2000, "the cold window that parks on its second quad");
    core_cycles(300);
    read_counter(REG_PARKS, parks[1]);
    outstanding = footprint_tiles(window_of(frame_sure, filler)) + 2;
    check_outstanding(outstanding, outstanding, "a cold window parked on its second quad");

    tile = tile_address(frame_sure, 2'd3, 10'd121, 10'd40);
    slave.hold_lows.push_back(40'd0);
    slave.hold_highs.push_back(tile);
    slave.hold_lows.push_back(tile + 40'd64);
    slave.hold_highs.push_back(40'hFF_FFFF_FFFF);
    slave.hold = 0;
    core_cycles(2000);
    read_counter(REG_PARKS, parks[2]);
    check_outstanding(outstanding - 1, outstanding - 1, "one read of the parked window let through");
    $display("window parked on its second quad: PARKS +%0d, then +%0d once one entry was freed", parks[1] - parks[0],
             parks[2] - parks[1]);
    if (parks[1] - parks[0] != 1 || parks[2] - parks[1] != 1)
      report($sformatf("a window parked on its second quad: PARKS +%0d, then +%0d once one entry was freed, expected +1 and +1",
                       parks[1] - parks[0], parks[2] - parks[1]));
    slave.hold_lows.delete();
    slave.hold_highs.delete();
    wait_idle(5000, "the window parked after its resume");
  endtask

  // 4. FULL PENDING-MISS TABLE AND A FULLY LOCKED SET
  task automatic test_pmt_full();
    longint parks [2];
    longint target_seq;
    longint target_accept;
    set_traffic(40, 300, 90, 100, 100);
    program_frame(8192, 8192, random_bases());
    read_counter(REG_PARKS, parks[0]);
    for (int i = 0; i < 32; i++)
      offer(random_candidate(0, 3, 0, 8160, 0, 8160), GROUP_PLAIN, 0);
    wait_idle(30000, "far-apart cold candidates");
    read_counter(REG_PARKS, parks[1]);
    if (parks[1] == parks[0])
      report("far-apart cold candidates never parked");
    check_counters("after far-apart cold candidates");

    // four references of one tile position fill every way of 16 sets
    set_traffic(10, 40, 100, 100, 100);
    program_frame(1920, 1080, random_bases());
    for (int r = 0; r < 4; r++)
      offer(candidate_at(r, 640, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "four references of one position");

    // younger hits keep the ways locked; the fifth tile of the set must still come
    read_counter(REG_PARKS, parks[0]);
    target_seq = accept_order + 12;
    for (int i = 0; i < 12; i++)
      offer(candidate_at(i % 4, 640, 320), GROUP_HIT, 0);
    offer(candidate_at(0, 720, 336), GROUP_TARGET, 0);
    for (int i = 12; i < 200; i++)
      offer(candidate_at(i % 4, 640, 320), GROUP_HIT, 0);
    wait_accepted(target_seq + 1, 2000, "the candidate for a locked set");
    target_accept = cycle;
    win_ready_percent = 75;
    // The reorder window drains twice (holders of the set, then windows that completed first) and one fetch
    // returns, at 75% win_ready: about 1,500 cycles
    while (!finished_records.exists(target_seq) && cycle < target_accept + 1600)
      @(posedge core_clk);
    if (!finished_records.exists(target_seq))
      report("a candidate needing a fifth tile of a locked set was starved by younger hits for 1600 cycles");
    else
      $display("locked-set candidate done %0d cycles after acceptance, %0d windows of the stream after it", finished_records[target_seq].done_cycle
               - target_accept, group_count(GROUP_HIT) - 12);
    if (offers.size() == 0)
      report("bench: the hitting stream ended before the bound");
    wait_idle(20000, "the hitting stream");
    win_ready_percent = 100;
    read_counter(REG_PARKS, parks[1]);
    if (parks[1] == parks[0])
      report("a miss into a fully locked set did not park");
    check_counters("after a locked set");
    crossed_sets();
  endtask

  // Candidates of one kind meet sets P then Q, the others Q then P, eight tiles for four ways in each. A parked
  // candidate that kept its ways would hold one set while waiting for the other.
  task automatic crossed_sets();
    set_traffic(5, 60, 90, 100, 100);
    for (int round = 0; round < 3; round++) begin
      for (int r = 0; r < 4; r++) begin
        offer(candidate_at(r, 8 * 41 + 3, 8 * (21 + 16 * round) + 3), GROUP_PLAIN, 0);
        offer(candidate_at(r, 8 * 53 + 3, 8 * (21 + 16 * round) + 3), GROUP_PLAIN, 0);
      end
      fork
        repeat (4) begin
          core_cycles(range(20, 120));
          win_ready_low = 1;
          core_cycles(range(20, 120));
          win_ready_low = 0;
        end
      join_none
      wait_idle(8000, "candidates crossing two sets in opposite order");
    end
    check_counters("after crossed sets");
    way_sweep(2);
    refill_sweep();
  endtask

  // A line taken as a victim gives no tag hit on its old tile until its refill is done. Four windows 64 pixels
  // apart fill the four ways of 16 sets, three of them are held at the port, and a new tile of each set evicts
  // the fourth with its reads held. The fourth window, looked up again, must read all its 16 tiles. Eight
  // positions and four choices of the evicted window make every line the refilled one once. A core reset
  // before each round empties the cache and starts victim choice afresh, so the four windows take the same
  // ways in every round of a position. The reset leaves every base at 0, and one reference serves.
  task automatic refill_sweep();
    longint reads_before;
    logic [63:0] words [4];
    logic [63:0] newcomer;
    set_traffic(10, 30, 100, 100, 100);
    win_ready_percent = 100;
    for (int g = 0; g < 8; g++) begin
      for (int evicted = 0; evicted < 4; evicted++) begin
        pulse_core_reset();
        for (int r = 0; r < 4; r++) begin
          words[r] = candidate_at(0, 32 * (g % 2) + 64 * r, 32 * (g / 2));
          offer(words[r], GROUP_PLAIN, 0);
        end
        wait_idle(3000, "four windows on the same sets");
        win_ready_low = 1;
        for (int r = 0; r < 4; r++)
          if (r != evicted)
            offer(words[r], GROUP_PLAIN, 0);
        newcomer = candidate_at(0, 32 * (g % 2) + 256, 32 * (g / 2));
        hold_tiles_of(newcomer);
        offer(newcomer, GROUP_PLAIN, 0);
        core_cycles(60);
        reads_before = reads_issued;
        offer(words[evicted], GROUP_PLAIN, 0);
        core_cycles(60);
        win_ready_low = 0;
        core_cycles(100);
        slave.hold_lows.delete();
        slave.hold_highs.delete();
        wait_idle(3000, "a reference looked up while its lines are refilled");
        if (reads_issued - reads_before != 16)
          report($sformatf("refill sweep position %0d: a window whose 16 tiles were being replaced read %0d tiles, expected 16",
                           g, reads_issued - reads_before));
      end
    end
  endtask

  // 5. CLAMPING AND GEOMETRY
  task automatic test_clamp();
    logic [3:0][39:0] bases = random_bases();
    int block [5] = '{0, 0, 250, 510, 511};
    int vector [5] = '{-8192, 7, 11, 8, 8191};
    logic [31:0] refused [10] = '{{16'd32, 16'd24}, {16'd24, 16'd32}, {16'd64, 16'd8200}, {16'd8200, 16'd64},
                                 {16'd64, 16'd1924}, {16'd1084, 16'd64}, 32'd0, {16'd16376, 16'd16376},
                                 {16'd8, 16'd8}, {16'd40, 16'd33}};
    set_traffic(10, 60, 100, 100, 100);
    bases[1] = 40'hFF_F000_0000;
    bases[2] = 40'hFB_FFFF_FFC0 & 40'hFF_FBFF_FFC0;

    // smallest frame: every window lands on the origin
    program_frame(32, 32, bases);
    check_frame_registers();
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j += 2)
        offer(candidate_raw(pick(4), block[i], vector[i], block[4 - j], vector[4 - j]), GROUP_PLAIN, 0);
    wait_idle(5000, "windows of a 32x32 frame");

    // refused sizes leave the geometry and set the sticky flag
    for (int i = 0; i < 10; i++) begin
      reg_write(REG_GEOMETRY, refused[i]);
      check_frame_registers();
      check_status(0);
      if (i % 3 == 2) begin
        reg_write(REG_STATUS, 32'h0000_0001);
        check_status(0);
      end
    end
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_status(0);

    // largest frame at the top of the address space: every edge and corner
    program_frame(8192, 8192, bases);
    check_frame_registers();
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        offer(candidate_raw(1 + pick(2), block[i], vector[i], block[j], vector[j]), GROUP_PLAIN, 0);
    for (int i = 0; i < 6; i++)
      offer(random_candidate(0, 3, 8100, 8200, -40, 8200), GROUP_PLAIN, 0);
    wait_idle(20000, "windows of an 8192x8192 frame");

    // narrow and flat frames, and unused GEOMETRY bits that must be ignored
    program_frame(32, 8192, bases);
    for (int j = 0; j < 5; j++)
      offer(candidate_raw(pick(4), block[pick(5)], vector[pick(5)], block[j], vector[j]), GROUP_PLAIN, 0);
    wait_idle(5000, "windows of a 32x8192 frame");
    program_frame(8192, 32, bases);
    for (int i = 0; i < 5; i++)
      offer(candidate_raw(pick(4), block[i], vector[i], block[pick(5)], vector[pick(5)]), GROUP_PLAIN, 0);
    wait_idle(5000, "windows of an 8192x32 frame");
    reg_write(REG_GEOMETRY, {2'b11, 14'd1088, 2'b11, 14'd1928});
    check_frame_registers();
    reg_write(base_hi_address(3), {24'hA5A5A5, bases[3][39:32]});
    check_frame_registers();
    for (int i = 0; i < 12; i++)
      offer(random_candidate(0, 3, -50, 1960, -50, 1120), GROUP_PLAIN, 0);
    wait_idle(10000, "windows of a 1928x1088 frame");
    check_status(0);
    check_counters("after clamping");
    register_sweep();
  endtask

  // Every word address reads its register or 0, and writes to read-only words change nothing
  task automatic register_sweep();
    logic [31:0] data;
    logic [31:0] earlier [64];
    for (int word = 0; word < 64; word++) begin
      logic [7:0] address = 8'(4 * word + pick(4));
      reg_read(address, data);
      earlier[word] = data;
      if (word == 2)
        continue;
      if (word >= 12 && word <= 19)
        continue;
      if (data != register_readback(frame_sure, address))
        report($sformatf("register %h reads %h, expected %h", address, data, register_readback(frame_sure, address)));
    end
    for (int word = 0; word < 64; word++) begin
      if (word >= 1 && word <= 11)
        continue;
      reg_write(8'(4 * word), next_random(random_state));
    end
    for (int word = 0; word < 64; word++) begin
      reg_read(8'(4 * word), data);
      if (data != earlier[word])
        report($sformatf("register %h reads %h after a write to a read-only word, expected %h", 4 * word, data, earlier[word]));
    end
    check_frame_registers();
  endtask

  // 6. AXI ERRORS AND STRAY BEATS
  task automatic test_axi_errors();
    int found = 0;
    error_density = 5;
    slave.error_density = 5;
    set_traffic(10, 100, 80, 90, 80);
    program_frame(1920, 1080, random_bases());
    slave.stray_percent = 3;
    for (int i = 0; i < 70; i++)
      offer(random_candidate(0, 3, 0, 600, 0, 400), GROUP_PLAIN, pick(3));
    wait_idle(30000, "traffic with error responses");
    slave.stray_percent = 0;
    win_ready_percent = 100;

    // a window over an error tile, fetched and then hit
    for (int ty = 100; ty < 120 && found == 0; ty++)
      for (int tx = 100; tx < 140 && found == 0; tx++)
        if (tile_error_beats(tile_address(frame_sure, 2'd1, 10'(tx), 10'(ty)), error_density) != 2'b00) begin
          offer(candidate_at(1, 8 * tx - 3, 8 * ty - 5), GROUP_PLAIN, 0);
          offer(candidate_at(1, 8 * tx - 3, 8 * ty - 5), GROUP_PLAIN, 40);
          found = 1;
        end
    wait_idle(5000, "windows over an error tile");

    // strays with entry IDs only while nothing is outstanding
    slave.stray_low_ids = 1;
    slave.stray_percent = 30;
    core_cycles(100);
    slave.stray_percent = 0;
    slave.stray_low_ids = 0;
    core_cycles(20);
    if (slave.stray_beats == 0 || slave.error_reads == 0)
      report("bench: no stray beat or no error read happened");
    check_counters("after errors");
    check_status(0);
    reg_write(REG_STATUS, 32'h0000_0004);
    check_status(0);
    error_entries();
  endtask

  function automatic bit error_tile(int ref_index, int tx, int ty);
    return tile_error_beats(tile_address(frame_sure, 2'(ref_index), 10'(tx), 10'(ty)), error_density) != 2'b00;
  endfunction

  // A cold window with 5x5 tiles has nine in one tag bank, which take every pending-miss entry of that bank.
  // Nine such windows put an error tile on each of the nine tiles in turn, and four banks cover every entry. The
  // read of that tile is held while a second window merges onto its entry, so the second window must wait for
  // that fill. A third window, equal to the second, then hits the cached tag and must carry the error flag too.
  task automatic error_entries();
    int block = 0;
    int found = 0;
    set_traffic(10, 30, 100, 100, 100);
    program_frame(8192, 8192, random_bases());
    error_density = 16;
    slave.error_density = 16;
    for (int bank = 0; bank < 4; bank++) begin
      for (int position = 0; position < 9; position++) begin
        int ref_index = 0;
        int tx0 = 0;
        int ty0 = 0;
        int tx = 0;
        int ty = 0;
        int second_x = 0;
        int second_y = 0;
        bit fits = 0;
        logic [39:0] tile;
        logic [63:0] second;
        // every block of 8x8 tiles is used once, so each first window is cold
        while (!fits && block < 4 * 127 * 127) begin
          ref_index = block / (127 * 127);
          tx0 = 8 * (block % 127) + bank % 2;
          ty0 = 8 * ((block / 127) % 127) + bank / 2;
          tx = tx0 + 2 * (position % 3);
          ty = ty0 + 2 * (position / 3);
          // the second window's tiles of this bank all lie in the first, so it never waits for a free entry
          second_x = tx < tx0 + 2 ? tx : tx0 + 2;
          second_y = ty < ty0 + 2 ? ty : ty0 + 2;
          block++;
          fits = error_tile(ref_index, tx, ty);
          for (int j = 0; j < 4 && fits; j++)
            for (int i = 0; i < 4 && fits; i++)
              if ((second_x + i != tx || second_y + j != ty) && error_tile(ref_index, second_x + i, second_y + j))
                fits = 0;
        end
        if (!fits) begin
          report("bench: no block found for an error tile");
          return;
        end
        found++;
        tile = tile_address(frame_sure, 2'(ref_index), 10'(tx), 10'(ty));
        second = candidate_at(ref_index, 8 * second_x, 8 * second_y);
        slave.hold_lows.push_back(tile);
        slave.hold_highs.push_back(tile + 40'd64);
        offer(candidate_at(ref_index, 8 * tx0 + 3, 8 * ty0 + 3), GROUP_PLAIN, 0);
        offer(second, GROUP_PLAIN, 0);
        core_cycles(120);
        slave.hold_lows.delete();
        slave.hold_highs.delete();
        wait_idle(3000, "a window merging onto a held error tile");
        offer(second, GROUP_PLAIN, 0);
        wait_idle(3000, "a window over one cached error tile");
      end
    end
    $display("%0d error tiles placed in %0d blocks", found, block);
    check_counters("after errors in every pending-miss entry");
  endtask

  // 7. CORE RESET ALONE
  task automatic test_core_reset();
    logic [31:0] data;
    real released = 0.0;
    set_traffic(100, 300, 90, 100, 100);
    program_frame(1920, 1080, random_bases());

    // reads outstanding and a staged low base half, then a candidate and a register read in the first cycle after reset
    reg_write(base_lo_address(1), 32'h7654_3200);
    for (int i = 0; i < 24; i++)
      offer(random_candidate(0, 3, 0, 1800, 0, 1000), GROUP_PLAIN, 0);
    core_cycles(400);
    if (slave.outstanding == 0)
      report("bench: no read outstanding when the core reset came");
    offers.delete();
    fork
      pulse_core_reset();
      begin
        @(negedge core_rst_n);
        offer(random_candidate(0, 3, 0, 1900, 0, 1060), GROUP_TARGET, 0);
      end
      begin
        @(posedge core_rst_n);
        reg_check(REG_GEOMETRY, register_readback(reset_frame(), REG_GEOMETRY), "GEOMETRY just after the core reset");
      end
      begin
        // beats with the IDs of entries live before the reset, before any new read
        @(posedge core_rst_n);
        slave.stray_low_ids = 1;
        slave.stray_percent = 40;
        core_cycles(25);
        slave.stray_percent = 0;
        slave.stray_low_ids = 0;
      end
    join
    $display("core reset dropped %0d reads and %0d candidates; %0d stray beats after it", slave.dropped_reads,
             candidates_lost_to_reset, slave.stray_beats);
    if (slave.stray_beats == 0)
      report("bench: no stray beat after the core reset");
    set_traffic(10, 60, 90, 100, 100);
    wait_idle(10000, "the candidate offered across the core reset");
    check_frame_registers();
    check_counters("after the first core reset");

    // the reset cleared the staged low half, so the high half applies it as 0
    reg_write(base_hi_address(1), 32'h0000_00A7);
    check_frame_registers();
    reg_write(REG_CONTROL, 32'h0000_0001);

    // a register write raised during the core reset is done after it; the host raises reg_req skew_ns after
    // the next reg_clk edge, and the reset falls half a nanosecond before that
    for (int i = 0; i < 10; i++)
      offer(random_candidate(0, 3, 0, 1800, 0, 1000), GROUP_PLAIN, 0);
    core_cycles(50);
    fork
      begin
        reg_cycles(1);
        #(host.skew_ns - 0.5);
        hold_core_reset();
        released = $realtime;
      end
      begin
        @(negedge core_rst_n);
        offers.delete();
        withdraw = 1;
      end
      begin
        reg_write(base_lo_address(2), 32'h1234_5680);
        if ($realtime < released || released == 0)
          report("a register write was acknowledged during the core reset");
      end
    join
    check_frame_registers();
    reg_write(base_hi_address(2), 32'h0000_005A);
    check_frame_registers();
    reg_check(REG_CANDIDATES, 32'd0, "CANDIDATES after the core reset");
    wait_idle(10000, "after the second core reset");

    // a read waiting when the core reset arrives is done after it, with the reset value; the reset falls just
    // before the port forwards the request, so the request reaches the core while its logic is in reset
    program_frame(1024, 512, random_bases());
    fork
      reg_check(REG_GEOMETRY, register_readback(reset_frame(), REG_GEOMETRY), "GEOMETRY read across a core reset");
      begin
        wait (reg_req);
        reg_cycles(1);
        #(reg_period_ns - 0.5);
        hold_core_reset();
      end
    join

    // a core reset that arrives while reg_ack is high: reg_ack and reg_rdata fall at once, the read is done again
    program_frame(1024, 512, random_bases());
    fork
      reg_check(REG_GEOMETRY, register_readback(reset_frame(), REG_GEOMETRY), "GEOMETRY read acknowledged as the core reset came");
      begin
        wait (reg_ack);
        #0.7;
        hold_core_reset();
      end
    join
    check_frame_registers();

    // a core reset while a window waits at the port
    fill_region(0, 0, 64, 0, 64);
    win_ready_low = 1;
    for (int i = 0; i < 3; i++)
      offer(random_candidate(0, 0, 0, 64, 0, 64), GROUP_PLAIN, 0);
    while (!win_valid)
      @(posedge core_clk);
    core_cycles(20);
    offers.delete();
    pulse_core_reset();
    win_ready_low = 0;
    reg_write(base_lo_address(0), next_random(random_state));
    reg_write(base_hi_address(0), next_random(random_state));
    check_frame_registers();

    // a core reset that arrives just before the edge at which a candidate would be taken
    fill_region(0, 0, 64, 0, 64);
    for (int i = 0; i < 40; i++)
      offer(random_candidate(0, 0, 0, 64, 0, 64), GROUP_PLAIN, 0);
    core_cycles(range(150, 250));
    while (!(cand_valid && cand_ready))
      @(posedge core_clk);
    #(period_ns * 0.97);
    offers.delete();
    hold_core_reset();

    // The reset leaves every base at 0, so one reference serves. Two references would read the same
    // addresses under different tags, which the fetch-once check takes for a lost tile.
    for (int i = 0; i < 16; i++)
      offer(random_candidate(0, 0, 0, 1800, 0, 1000), GROUP_PLAIN, pick(2));
    wait_idle(10000, "traffic after the core resets");
    check_counters("after the core resets");
    check_status(0);
  endtask

  // 8. REGISTER-PORT RESET ALONE
  task automatic test_reg_reset();
    logic [31:0] data;
    logic [63:0] cold;
    bit completed;
    set_traffic(10, 150, 80, 90, 70);
    program_frame(1920, 1080, random_bases());

    // traffic runs while the port resets in each phase of a read
    for (int i = 0; i < 70; i++)
      offer(random_candidate(0, 3, 0, 800, 0, 600), GROUP_PLAIN, pick(4));
    for (int phase = 0; phase < 4; phase++) begin
      reg_cycles(10);
      reg_check(REG_GEOMETRY, register_readback(frame_sure, REG_GEOMETRY), "GEOMETRY before a port reset");
      fork
        begin
          bit acknowledged;
          reg_access(0, REG_WINDOWS, 32'd0, data, acknowledged, completed);
        end
        begin
          if (phase < 3)
            wait (reg_req);
          if (phase == 1)
            wait (reg_ack);
          reg_cycles(phase == 2 ? 2 : 0);
          pulse_reg_reset();
        end
      join
      reg_check(REG_ID, ID_VALUE, "ID in the first cycle after a port reset");
      reg_check(REG_GEOMETRY, register_readback(frame_sure, REG_GEOMETRY), "GEOMETRY after a port reset");
    end
    wait_idle(30000, "traffic across port resets");
    win_ready_percent = 100;

    // a drain write cut by a port reset, then a new write that must not take its acknowledge
    slave.hold = 1;
    cold = candidate_at(2, 8 * 100 + 3, 8 * 50 + 3);
    offer(cold, GROUP_PLAIN, 0);
    core_cycles(100);
    reg_write(base_lo_address(1), 32'h0ABC_DE40);
    fork
      reg_write_status(base_hi_address(1), 32'h0000_0031, completed);
      begin
        reg_cycles(25);
        if (!reg_req || reg_ack)
          report("a drain write was acknowledged while reads were outstanding");
        pulse_reg_reset();
      end
    join
    // the write had reached the core, so the core finishes it; the low half written next waits for that
    resolve_pending(1);
    fork
      reg_write(base_lo_address(0), 32'h0246_8AC0);
      begin
        reg_cycles(40);
        slave.hold = 0;
      end
    join
    reg_write(base_hi_address(0), 32'h0000_00C4);
    check_frame_registers();
    for (int r = 0; r < 2; r++)
      offer(candidate_at(r, 8 * 100 + 3, 8 * 50 + 3), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after the cut write");

    // a drain write cut by a port reset with no access after it
    slave.hold = 1;
    offer(candidate_at(2, 8 * 120 + 3, 8 * 70 + 3), GROUP_PLAIN, 0);
    core_cycles(100);
    reg_write(base_lo_address(3), 32'h1357_9BC0);
    fork
      reg_write_status(base_hi_address(3), 32'h0000_00E2, completed);
      begin
        reg_cycles(20);
        pulse_reg_reset();
        reg_cycles(10);
        slave.hold = 0;
      end
    join
    resolve_pending(1);
    wait_idle(5000, "the cold window behind the cut write");
    reg_cycles(20);
    check_frame_registers();
    drains_cut_after_forward();
    check_counters("after port resets");
  endtask

  // A drain write that the port forwarded at reg_clk edge R2 is cut by a port reset that falls and rises
  // before edge R3. The core has the access, so it applies the write as sent, whatever the host drives on its
  // fields from the reset on. Held reads of a cold window keep the drain from applying before the reset. With
  // next_request the host raises a request for its new fields at R3, which the port holds until the core side
  // is idle. Without it the host leaves its fields at 0 and raises nothing until the drain is over.
  task automatic drain_cut_after_forward(logic [7:0] address, logic [31:0] value, bit next_request,
                                         logic [7:0] next_address, logic [31:0] next_value, int position);
    bit completed;
    int waited = 0;
    real released = 0.0;
    slave.hold = 1;
    offer(candidate_at(position % 4, 8 * (20 + 20 * position) + 3, 8 * 50 + 3), GROUP_PLAIN, 0);
    core_cycles(100);
    fork
      reg_write_status(address, value, completed);
      begin
        wait (reg_req);
        reg_cycles(2);
        #6.0;
        if (cand_ready)
          report("bench: cand_ready still high 6 ns after the forwarding edge of a drain write");
        reg_rst_n = 0;
        if (next_request)
          host.hold_fields(1, next_address, next_value);
        else
          host.hold_fields(0, 8'd0, 32'd0);
        #2.0;
        reg_rst_n = 1;
        released = $realtime;
      end
    join
    if (completed)
      report("bench: a drain write cut by a port reset finished its handshake");
    resolve_pending(1);

    if (next_request) begin
      fork
        reg_write(next_address, next_value);
        begin
          reg_cycles(20);
          slave.hold = 0;
        end
      join
      if (reg_req_rise_ns - released > reg_period_ns)
        report($sformatf("bench: the next request rose %0.1f ns after the port reset, later than the next reg_clk edge",
                         reg_req_rise_ns - released));
    end else begin
      reg_cycles(20);
      slave.hold = 0;
      while (!cand_ready && waited < 5000) begin
        @(posedge core_clk);
        waited++;
      end
      if (!cand_ready)
        report("time-out: the drain of a write cut by a port reset not done after 5000 cycles");
      reg_cycles(4);
      host.fields_held = 0;
    end
    check_frame_registers();
    check_status(-1);
    wait_idle(5000, "the cold window behind a cut drain write");
  endtask

  // GEOMETRY from 1280x720 to 1920x1080, once with the host's next write (16x16, refused) in its fields and
  // once with idle fields, then REF_BASE_HI with its staged low half while the next write stages another
  task automatic drains_cut_after_forward();
    set_traffic(10, 40, 100, 100, 100);
    win_ready_percent = 100;
    program_frame(1280, 720, frame_sure.base);
    drain_cut_after_forward(REG_GEOMETRY, 32'h0438_0780, 1, REG_GEOMETRY, 32'h0010_0010, 0);
    reg_write(REG_STATUS, 32'h0000_0001);
    program_frame(1280, 720, frame_sure.base);
    drain_cut_after_forward(REG_GEOMETRY, 32'h0438_0780, 0, 8'd0, 32'd0, 1);

    // the geometry is written again, so that a failure above does not carry into the base case
    reg_write(REG_GEOMETRY, 32'h0438_0780);
    reg_write(base_lo_address(2), 32'h2468_ACC0);
    drain_cut_after_forward(base_hi_address(2), 32'h0000_005B, 1, base_lo_address(2), 32'h1357_9BC0, 2);
    reg_write(base_hi_address(2), 32'h0000_0036);
    check_frame_registers();
    for (int i = 0; i < 3; i++)
      offer(random_candidate(2, 2, 0, 600, 0, 400), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after the cut base write");
  endtask

  // 9. DRAIN WRITES DURING TRAFFIC
  // All four low halves are staged before any high half, so a low write that also loaded another reference's
  // staged half would show in that reference's base when its high half is written later.
  task automatic staged_halves_apart();
    logic [3:0][39:0] bases;
    logic [3:0][39:0] old_bases;
    int high_order [4] = '{2, 0, 3, 1};
    bit [3:0] applied = '0;
    bit apart;
    logic [39:0] expected;
    logic [31:0] data;
    for (int k = 0; k < 4; k++)
      old_bases[k] = frame_sure.base[k];
    do begin
      bases = random_bases();
      apart = 1;
      for (int k = 0; k < 4; k++)
        for (int j = 0; j < 4; j++)
          if (bases[k][31:6] == old_bases[j][31:6] || (j != k && bases[k][31:6] == bases[j][31:6]))
            apart = 0;
    end while (!apart);

    for (int k = 0; k < 4; k++)
      reg_write(base_lo_address(k), {bases[k][31:6], 6'(pick(64))});
    check_frame_registers();

    // high halves in another order, each base read back exactly after every one
    for (int i = 0; i < 4; i++) begin
      reg_write(base_hi_address(high_order[i]), {24'(next_random(random_state)), bases[high_order[i]][39:32]});
      applied[high_order[i]] = 1;
      for (int k = 0; k < 4; k++) begin
        expected = applied[k] ? bases[k] : old_bases[k];
        if (applied[k]) begin
          reg_read(base_lo_address(k), data);
          if (data != {expected[31:6], 6'd0})
            report($sformatf("REF_BASE_LO %0d reads %h after REF_BASE_HI %0d, expected %h", k, data, high_order[i],
                             {expected[31:6], 6'd0}));
        end
        reg_read(base_hi_address(k), data);
        if (data != {24'd0, expected[39:32]})
          report($sformatf("REF_BASE_HI %0d reads %h after REF_BASE_HI %0d, expected %h", k, data, high_order[i],
                           {24'd0, expected[39:32]}));
      end
    end
    for (int k = 0; k < 4; k++)
      if (frame_sure.base[k] != bases[k])
        report($sformatf("reference model holds base %h for reference %0d, written %h", frame_sure.base[k], k, bases[k]));

    for (int i = 0; i < 12; i++)
      offer(random_candidate(i % 4, i % 4, 256, 320, 256, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "windows of four references after their staged bases");
  endtask

  task automatic test_drain_writes();
    longint target_seq;
    longint reads_before;
    real requested;
    set_traffic(10, 60, 90, 100, 100);
    program_frame(1920, 1080, random_bases());

    // a low base half is staged: acknowledged while reads wait, with no drain and no effect on the tags
    fill_region(0, 256, 320, 256, 320);
    slave.hold = 1;
    offer(candidate_at(2, 8 * 150 + 3, 8 * 100 + 3), GROUP_PLAIN, 0);
    core_cycles(100);
    requested = $realtime;
    reg_write(base_lo_address(0), next_random(random_state));
    if ($realtime - requested > 250.0)
      report($sformatf("a REF_BASE_LO write took %0.1f ns with reads outstanding, as if it drained", $realtime - requested));
    slave.hold = 0;
    check_frame_registers();
    reads_before = reads_issued;
    for (int i = 0; i < 6; i++)
      offer(random_candidate(0, 0, 256, 320, 256, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after a staged low base half");
    if (reads_issued != reads_before)
      report("a staged low base half cleared the tags");
    for (int i = 0; i < 4; i++)
      offer(random_candidate(0, 0, 0, 1800, 0, 1000), GROUP_PLAIN, 0);
    wait_idle(5000, "cold windows after a staged low base half");

    // the high half applies both halves, and the old frame's tiles are no longer valid
    reg_write(base_hi_address(0), next_random(random_state));
    check_frame_registers();
    for (int i = 0; i < 6; i++)
      offer(random_candidate(0, 0, 256, 320, 256, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after a base write");

    // candidates accepted between the two halves use the old base, those after the high half the new one
    for (int i = 0; i < 60; i++)
      offer(random_candidate(0, 0, 200, 400, 200, 400), GROUP_PLAIN, pick(4));
    reg_cycles(range(5, 20));
    reg_write(base_lo_address(0), next_random(random_state));
    reg_cycles(range(5, 20));
    reg_write(base_hi_address(0), next_random(random_state));
    wait_idle(10000, "windows around a two-half base write");
    check_frame_registers();
    fill_region(3, 256, 320, 256, 320);
    reg_write(base_hi_address(3), 32'(pick(200)));
    for (int i = 0; i < 4; i++)
      offer(random_candidate(3, 3, 256, 320, 256, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after a base-high write");

    // a geometry write alone moves every tile address
    fill_region(1, 256, 320, 256, 320);
    reg_write(REG_GEOMETRY, {16'd1080, 16'd2048});
    for (int i = 0; i < 6; i++)
      offer(random_candidate(1, 1, 256, 320, 256, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "windows after a geometry write");

    // every reference stages its own low half
    staged_halves_apart();

    // a candidate parked on a locked set before a base write keeps the old frame
    for (int r = 0; r < 4; r++)
      offer(candidate_at(r, 640, 320), GROUP_PLAIN, 0);
    wait_idle(5000, "four references of one position");
    win_ready_low = 1;
    for (int r = 0; r < 4; r++)
      offer(candidate_at(r, 640, 320), GROUP_HIT, 0);
    target_seq = accept_order + 4;
    offer(candidate_at(0, 720, 336), GROUP_TARGET, 0);
    wait_accepted(target_seq + 1, 2000, "the candidate for a locked set");
    core_cycles(60);
    reg_write(base_lo_address(0), next_random(random_state));
    fork
      reg_write(base_hi_address(0), next_random(random_state));
      begin
        reg_cycles(30);
        if (!reg_req || reg_ack)
          report("a REF_BASE_HI write was acknowledged while a parked candidate waited");
        win_ready_low = 0;
      end
    join
    wait_idle(5000, "the parked candidate");

    // a cold candidate offered at each edge around the fall of cand_ready for a base write, on an idle engine
    for (int offset = 0; offset < 8; offset++) begin
      logic [63:0] cold = candidate_at(1, range(0, 1800), range(0, 1000));
      fork
        reg_write(base_hi_address(1), {24'(next_random(random_state)), frame_sure.base[1][39:32] ^ 8'(1 + offset)});
        begin
          wait (reg_req);
          reg_cycles(2);
          core_cycles(offset);
          offer(cold, GROUP_PLAIN, 0);
        end
      join
      wait_idle(5000, "a candidate offered at the start of a drain");
    end

    // random drain writes among random traffic
    for (int i = 0; i < 110; i++)
      offer(random_candidate(0, 3, 0, 700, 0, 500), GROUP_PLAIN, pick(5));
    for (int i = 0; i < 10; i++) begin
      int choice = pick(5);
      int k = pick(4);
      reg_cycles(range(10, 40));
      if (choice == 0) begin
        reg_write(REG_CONTROL, 32'h0000_0001);
      end else if (choice == 1) begin
        reg_write(base_lo_address(k), next_random(random_state));
        reg_write(base_hi_address(k), 32'(pick(250)));
      end else if (choice == 2) begin
        reg_write(base_lo_address(k), next_random(random_state));
      end else if (choice == 3) begin
        reg_write(base_hi_address(k), 32'(pick(250)));
      end else begin
        reg_write(REG_GEOMETRY, {2'b00, 14'(8 * range(100, 160)), 2'b00, 14'(8 * range(100, 260))});
      end
    end
    reg_write(REG_CONTROL, 32'h0000_0000);
    wait_idle(30000, "traffic with drain writes");
    check_frame_registers();
    check_counters("after drain writes");
  endtask

  // FULL REORDER WINDOW
  // From an idle engine with win_ready held low no window can send its last row, since the output queue has
  // six places, so no reorder entry is freed and exactly 16 of the 20 offers are taken.
  task automatic reorder_full();
    longint first_seq = accept_order;
    win_ready_low = 1;
    for (int i = 0; i < 20; i++)
      offer(random_candidate(1, 1, 0, 96, 0, 96), GROUP_PLAIN, 0);
    core_cycles(400);
    $display("candidates taken with win_ready low: %0d", accept_order - first_seq);
    if (accept_order - first_seq != 16)
      report($sformatf("%0d candidates taken with win_ready low from idle, expected one for each of the 16 reorder entries",
                       accept_order - first_seq));
    win_ready_low = 0;
    wait_idle(5000, "windows after a full reorder window");
  endtask

  // 10. RANDOM BACKPRESSURE
  task automatic test_backpressure();
    set_traffic(5, 80, 60, 40, 50);
    program_frame(1920, 1080, random_bases());
    fill_region(1, 0, 96, 0, 96);
    reorder_full();
    for (int i = 0; i < 140; i++) begin
      if (chance(50))
        offer(random_candidate(1, 1, 0, 96, 0, 96), GROUP_PLAIN, pick(2));
      else
        offer(random_candidate(0, 3, 0, 1000, 0, 800), GROUP_PLAIN, pick(2));
    end
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          core_cycles(range(100, 300));
          win_ready_low = 1;
          core_cycles(range(10, 80));
          win_ready_low = 0;
        end
      end
    join_none
    wait_idle(40000, "traffic under backpressure");
    win_ready_percent = 100;
    check_counters("after backpressure");
  endtask

  // 11. EVERYTHING AT ONCE, RANDOMLY
  task automatic test_mixed();
    bit host_done = 0;
    error_density = 9;
    slave.error_density = 9;
    set_traffic(5, 150, 70, 60, 70);
    slave.stray_percent = 2;
    program_frame(1920, 1080, random_bases());
    fill_region(2, 320, 384, 320, 384);
    for (int i = 0; i < 160; i++) begin
      int kind = pick(10);
      if (kind < 4) begin
        offer(random_candidate(2, 2, 320, 384, 320, 384), GROUP_PLAIN, pick(3));
      end else if (kind < 7) begin
        offer(random_candidate(0, 3, -40, 1960, -40, 1120), GROUP_PLAIN, pick(3));
      end else begin
        int x = range(0, 1800);
        int y = range(0, 1000);
        offer(candidate_at(pick(4), x, y), GROUP_PLAIN, 0);
        offer(candidate_at(pick(4), x + range(-12, 12), y + range(-12, 12)), GROUP_PLAIN, pick(8));
      end
    end
    fork
      begin
        for (int i = 0; i < 14; i++) begin
          int choice = pick(12);
          logic [31:0] data;
          reg_cycles(range(10, 60));
          if (choice < 5) begin
            logic [7:0] address = 8'(4 * pick(20));
            reg_read(address, data);
            if ((address <= 8'h04 || (address >= 8'h0C && address <= 8'h2C)) && pending_address.size() == 0)
              if (data != register_readback(frame_sure, address))
                report($sformatf("register %h reads %h during traffic, expected %h", address, data, register_readback(frame_sure, address)));
          end else if (choice < 7) begin
            reg_write(REG_CONTROL, 32'h0000_0001);
          end else if (choice < 8) begin
            reg_write(base_lo_address(pick(4)), next_random(random_state));
          end else if (choice < 9) begin
            reg_write(base_hi_address(pick(4)), next_random(random_state));
          end else if (choice < 10) begin
            reg_write(REG_GEOMETRY, {2'b00, 14'(8 * range(60, 200)), 2'b00, 14'(8 * range(100, 600))});
          end else if (choice < 11) begin
            fork
              begin
                bit acknowledged;
                bit completed;
                reg_access(0, REG_STATUS, 32'd0, data, acknowledged, completed);
              end
              begin
                wait (reg_req);
                reg_cycles(pick(4));
                pulse_reg_reset();
              end
            join
          end else begin
            reg_write(REG_GEOMETRY, {16'(range(0, 9000)), 16'(range(0, 9000))});
          end
        end
        host_done = 1;
      end
      begin
        for (int i = 0; i < 10; i++) begin
          core_cycles(range(200, 600));
          win_ready_low = 1;
          core_cycles(range(5, 60));
          win_ready_low = 0;
        end
      end
    join
    wait_idle(60000, "mixed traffic");
    slave.stray_percent = 0;
    win_ready_percent = 100;
    core_cycles(30);
    check_frame_registers();
    check_counters("after mixed traffic");
    error_density = 0;
    slave.error_density = 0;
    way_sweep(1);
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "merges": test_merges();
      "cold_then_hits": test_cold_then_hits();
      "park_once": park_once();
      "pmt_full": test_pmt_full();
      "clamp": test_clamp();
      "axi_errors": test_axi_errors();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "drain_cut": drains_cut_after_forward();
      "drain_writes": test_drain_writes();
      "backpressure": test_backpressure();
      "mixed": test_mixed();
      default: report($sformatf("unknown test %s", test_name));
    endcase
  endtask

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'h0000_0100_0000_01B3);
    slave.seed = random_state ^ 64'h5555_AAAA_3333_CCCC;
    host.seed = random_state ^ 64'h0F0F_F0F0_1234_4321;
    id_offset = pick(256);
    for (int i = 0; i < 128; i++)
      set_fetches[i] = 0;
    for (int i = 0; i < 64; i++)
      read_live[i] = 0;
    #0.01;
    slave.skew_ns = core_skew_ns;
    $display("test %s seed %0d core_clk period %0.4f ns", test_name, seed, period_ns);
    start();
    run_test();
    wait_idle(40000, "the last windows");
    if (slave.outstanding != 0)
      report($sformatf("%0d reads still outstanding at the end", slave.outstanding));
    $display("windows %0d, reads %0d, beats %0d, cycles %0d", windows_done, reads_issued, beats_seen, cycle);
    $display("candidates during drain writes: %0d with the old frame, %0d with the new before reg_ack, %0d after it, %0d either",
             drain_old, drain_new_early, drain_new - drain_new_early, drain_either);
    finish();
  end

endmodule
