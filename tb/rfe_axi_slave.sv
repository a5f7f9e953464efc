module rfe_axi_slave #(
  parameter int PMT_DEPTH = 36
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arvalid,
  output logic         arready,
  input  logic [5:0]   arid,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic [3:0]   arcache,
  input  logic [2:0]   arprot,
  output logic         rvalid,
  input  logic         rready,
  output logic [5:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import rfe_model::*;

  // SETTINGS FROM THE TEST
  real     skew_ns = 0.1;
  int      arready_percent = 100;
  int      rvalid_percent = 100;
  int      latency_min = 8;
  int      latency_max = 30;
  bit      hold = 0;            // no beat leaves while set
  logic [39:0] hold_low = '0;   // nor beats of tiles in [hold_low, hold_high)
  logic [39:0] hold_high = '0;
  logic [39:0] hold_lows [$];   // nor in any of these ranges
  logic [39:0] hold_highs [$];
  int      beat_gap_max = 3;
  int      error_density = 0;
  int      stray_percent = 0;   // chance of a stray beat in a free cycle
  bit      stray_low_ids = 0;   // strays may use entry IDs (only while the engine is idle)
  logic [63:0] seed = 64'h1234_5678_9ABC_DEF1;

  // OUTSTANDING READS BY ID
  bit          busy [64];
  logic [39:0] address [64];
  int          beats_sent [64];
  longint      due [64];
  bit          had_error [64];

  // COUNTS SINCE THE LAST RESET
  int     outstanding = 0;
  longint reads_accepted = 0;
  longint reads_completed = 0;
  longint error_reads = 0;
  longint stray_beats = 0;
  longint beats = 0;
  longint dropped_reads = 0;
  int     errors = 0;

  longint cycle = 0;
  bit     presenting_stray = 0;
  bit     beat_taken = 0;
  bit     ready_seen = 0;
  int     presented_id = 0;
  int     presented_beat = 0;

  // AR stability
  bit          ar_waiting = 0;
  logic [65:0] ar_held = '0;

  function automatic int pick(int limit);
    logic [31:0] value = next_random(seed);
    return int'(value % 32'(limit));
  endfunction

  function automatic bit chance(int percent);
    return pick(100) < percent;
  endfunction

  function automatic bit held(logic [39:0] tile);
    if (tile >= hold_low && tile < hold_high)
      return 1;
    foreach (hold_lows[i])
      if (tile >= hold_lows[i] && tile < hold_highs[i])
        return 1;
    return 0;
  endfunction

  task automatic report(string text);
    errors++;
    $display("ERROR t=%0.1f ns axi: %s", $realtime, text);
  endtask

  task automatic drop_all();
    for (int i = 0; i < 64; i++) begin
      if (busy[i])
        dropped_reads++;
      busy[i] = 0;
      beats_sent[i] = 0;
      had_error[i] = 0;
    end
    outstanding = 0;
    reads_accepted = 0;
    reads_completed = 0;
    error_reads = 0;
    stray_beats = 0;
    beats = 0;
    presenting_stray = 0;
    beat_taken = 0;
    ar_waiting = 0;
    rvalid = 0;
    arready = 0;
  endtask

  initial begin
    arready = 0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    for (int i = 0; i < 64; i++) begin
      busy[i] = 0;
      address[i] = '0;
      beats_sent[i] = 0;
      due[i] = 0;
      had_error[i] = 0;
    end
  end

  // ARESETn drops every read in flight
  always @(negedge rst_n)
    drop_all();

  // SAMPLE AT THE EDGE, DRIVE AFTER THE SKEW
  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      beat_taken = 0;
      if (rst_n) begin
        sample_read_address();
        sample_read_data();
      end
      #(skew_ns);
      if (rst_n) begin
        arready = chance(arready_percent);
        drive_read_data();
      end else begin
        arready = 0;
        rvalid = 0;
      end
    end
  end

  task automatic sample_read_address();
    if (ar_waiting && !arvalid)
      report("axi_arvalid fell before axi_arready");
    if (ar_waiting && arvalid && {arid, araddr, arlen, arsize, arburst, arcache, arprot} != ar_held)
      report("AR fields changed while axi_arvalid waited");
    ar_waiting = arvalid && !arready;
    ar_held = {arid, araddr, arlen, arsize, arburst, arcache, arprot};
    if (!(arvalid && arready))
      return;
    if (arlen != 8'd1)
      report($sformatf("ARLEN %0d, expected 1", arlen));
    if (arsize != 3'd5)
      report($sformatf("ARSIZE %0d, expected 5", arsize));
    if (arburst != 2'b01)
      report($sformatf("ARBURST %0d, expected INCR", arburst));
    if (arcache != 4'b0011)
      report($sformatf("ARCACHE %0h, expected 3", arcache));
    if (arprot != 3'b000)
      report($sformatf("ARPROT %0h, expected 0", arprot));
    if (araddr[5:0] != 6'd0)
      report($sformatf("ARADDR %h not 64-byte aligned", araddr));
    if (int'(arid) >= PMT_DEPTH)
      report($sformatf("ARID %0d beyond the pending-miss table", arid));
    if (busy[arid]) begin
      report($sformatf("ARID %0d reused while outstanding (address %h, new %h)", arid, address[arid], araddr));
      return;
    end
    if (outstanding >= PMT_DEPTH)
      report($sformatf("more than %0d reads outstanding", PMT_DEPTH));
    busy[arid] = 1;
    address[arid] = {araddr[39:6], 6'd0};
    beats_sent[arid] = 0;
    had_error[arid] = 0;
    due[arid] = cycle + latency_min + pick(latency_max - latency_min + 1);
    outstanding++;
    reads_accepted++;
  endtask

  task automatic sample_read_data();
    ready_seen = rready;
    beat_taken = rvalid && rready;
    if (!beat_taken)
      return;
    beats++;
    if (presenting_stray) begin
      stray_beats++;
      presenting_stray = 0;
      return;
    end
    if (rresp != RESP_OKAY)
      had_error[presented_id] = 1;
    beats_sent[presented_id]++;
    if (beats_sent[presented_id] == 2) begin
      busy[presented_id] = 0;
      outstanding--;
      reads_completed++;
      if (had_error[presented_id])
        error_reads++;
    end
  endtask

  task automatic drive_read_data();
    int ready_ids [$];
    int stray_id;
    if (rvalid && !beat_taken)
      return;
    rvalid = 0;
    if (stray_percent > 0 && chance(stray_percent)) begin
      // An entry ID goes out only when the engine takes it at once, so it never meets that entry's own read
      if (stray_low_ids && outstanding == 0 && ready_seen)
        stray_id = pick(PMT_DEPTH);
      else
        stray_id = PMT_DEPTH + pick(64 - PMT_DEPTH);
      presenting_stray = 1;
      rvalid = 1;
      rid = 6'(stray_id);
      rdata = {8{next_random(seed)}};
      rresp = RESP_OKAY;
      rlast = pick(2) == 1;
      return;
    end
    if (hold || !chance(rvalid_percent))
      return;
    for (int i = 0; i < 64; i++)
      if (busy[i] && due[i] <= cycle && !held(address[i]))
        ready_ids.push_back(i);
    if (ready_ids.size() == 0)
      return;
    presented_id = ready_ids[pick(ready_ids.size())];
    presented_beat = beats_sent[presented_id];
    rvalid = 1;
    rid = 6'(presented_id);
    rdata = beat_data(address[presented_id], presented_beat, error_density);
    rresp = beat_response(address[presented_id], presented_beat, error_density);
    rlast = presented_beat == 1;
    // A random gap before the second beat spreads the two beats of a tile apart
    due[presented_id] = cycle + pick(beat_gap_max + 1);
  endtask

endmodule
