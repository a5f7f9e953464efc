// Line locks holding a reference count and a refill flag for each of the 512 cache lines.
module rfe_lock (
  input             clk,                // lookup clock, gated
  input             rst,

  // flags after this edge for the quad in the compare stage
  input      [4:0]  lookup_word,
  input      [31:0] lookup_word_onehot,
  output     [15:0] lookup_count_zero,  // bank b, way k at 4b+k
  output     [15:0] lookup_refill,

  // counts taken by the quad in the update stage
  input      [31:0] take_word_onehot,
  input      [3:0]  take_valid,
  input      [7:0]  take_way,
  input      [3:0]  refill_set_valid,
  input      [7:0]  refill_set_way,

  // pending-miss entry freed
  input             refill_clear_valid,
  input      [8:0]  refill_clear_line,

  // counts given back
  input      [4:0]  ret_valid,
  input      [44:0] ret_line,
  input      [4:0]  giveback_valid,
  input      [44:0] giveback_line,

  output reg        lock_active,
  output reg        lock_wake          // a count returned by the assembler
);

  // COLUMN ROUTING
  // The five lines of one footprint tile row lie in five different set
  // columns (set bits 2:0), so each column takes at most one of them. Its
  // set row (set bits 6:3) and way are decoded once for the column's lines.
  wire [127:0] ret_column_row;      // set row one-hot per column, zero when idle
  wire [31:0]  ret_column_way;      // way one-hot per column
  wire [127:0] giveback_column_row;
  wire [31:0]  giveback_column_way;

  genvar s;
  genvar k;
  generate
    for (s = 0; s < 8; s = s + 1) begin : column
      wire [4:0] ret_here;
      wire [4:0] giveback_here;
      wire [5:0] ret_rest [0:4];
      wire [5:0] giveback_rest [0:4];

      localparam [2:0] COLUMN = s;

      for (k = 0; k < 5; k = k + 1) begin : port
        assign ret_here[k]      = ret_valid[k] & (ret_line[9 * k + 2 +: 3] == COLUMN);
        assign giveback_here[k] = giveback_valid[k] & (giveback_line[9 * k + 2 +: 3] == COLUMN);
        assign ret_rest[k]      = {6{ret_here[k]}} & {ret_line[9 * k + 5 +: 4], ret_line[9 * k +: 2]};
        assign giveback_rest[k] = {6{giveback_here[k]}} & {giveback_line[9 * k + 5 +: 4], giveback_line[9 * k +: 2]};
      end

      wire [5:0] ret_rest_all      = ret_rest[0] | ret_rest[1] | ret_rest[2] | ret_rest[3] | ret_rest[4];
      wire [5:0] giveback_rest_all = giveback_rest[0] | giveback_rest[1] | giveback_rest[2] | giveback_rest[3]
                                     | giveback_rest[4];

      assign ret_column_row[16 * s +: 16]      = {16{|ret_here}} & (16'd1 << ret_rest_all[5:2]);
      assign ret_column_way[4 * s +: 4]        = 4'd1 << ret_rest_all[1:0];
      assign giveback_column_row[16 * s +: 16] = {16{|giveback_here}} & (16'd1 << giveback_rest_all[5:2]);
      assign giveback_column_way[4 * s +: 4]   = 4'd1 << giveback_rest_all[1:0];
    end
  endgenerate

  // TAKE DECODE
  wire [15:0] take_onehot;
  wire [15:0] refill_set_onehot;

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : bank
      for (k = 0; k < 4; k = k + 1) begin : way
        assign take_onehot[4 * b + k]       = take_valid[b] & (take_way[2 * b +: 2] == k);
        assign refill_set_onehot[4 * b + k] = refill_set_valid[b] & (refill_set_way[2 * b +: 2] == k);
      end
    end
  endgenerate

  // LINES
  // Line number {set, way} with set = {word[4:2], bank[1], word[1:0], bank[0]}.
  wire [511:0] count_zero;
  wire [511:0] count_one;
  wire [511:0] count_two;
  wire [511:0] refill;
  wire [511:0] refill_ahead;

  genvar line;
  genvar w;
  generate
    for (line = 0; line < 512; line = line + 1) begin : entry
      localparam WAY    = line % 4;
      localparam COLUMN = (line / 4) % 8;
      localparam ROW    = line / 32;
      localparam [8:0] ADDRESS = line;
      localparam BANK   = ((line / 32) % 2) * 2 + (line / 4) % 2;
      localparam WORD   = (line / 64) * 4 + (line / 8) % 4;

      reg  [4:0] count_q;
      reg        refill_q;
      reg        count_zero_q;

      wire take      = take_word_onehot[WORD] & take_onehot[4 * BANK + WAY];
      wire fill_set  = take_word_onehot[WORD] & refill_set_onehot[4 * BANK + WAY];
      wire fill_end  = refill_clear_valid & (refill_clear_line == ADDRESS);
      wire ret_hit   = ret_column_row[16 * COLUMN + ROW] & ret_column_way[4 * COLUMN + WAY];
      wire back_hit  = giveback_column_row[16 * COLUMN + ROW] & giveback_column_way[4 * COLUMN + WAY];
      wire [1:0] drop = {1'b0, ret_hit} + {1'b0, back_hit};
      wire refill_next = (refill_q & ~fill_end) | fill_set;
      wire count_zero_next = ~take & (count_q == {3'd0, drop});

      always @(posedge clk) begin
        if (rst) begin
          count_q      <= 5'd0;
          refill_q     <= 1'b0;
          count_zero_q <= 1'b1;
        end else begin
          count_q      <= count_q + {4'd0, take} - {3'd0, drop};
          refill_q     <= refill_next;
          count_zero_q <= count_zero_next;
        end
      end

      assign count_zero[line]   = count_zero_q;
      assign count_one[line]    = count_q == 5'd1;
      assign count_two[line]    = count_q == 5'd2;
      assign refill[line]       = refill_q;
      assign refill_ahead[line] = refill_next;
    end
  endgenerate

  // LOOKUP FLAGS
  // The flags are read for the quad in the compare stage as they will be
  // after this edge, with the counts taken and returned in this cycle. The
  // returned lines are matched against the looked-up word directly, and the
  // word's counts before the edge are selected in parallel, so that a return
  // does not pass the per-line decode and the word select in series.
  wire        take_same_word     = |(take_word_onehot & lookup_word_onehot);
  wire [9:0]  return_valid       = {giveback_valid, ret_valid};
  wire [89:0] return_line        = {giveback_line, ret_line};
  wire [9:0]  return_word_hit;

  genvar p;
  generate
    for (p = 0; p < 10; p = p + 1) begin : return_port
      assign return_word_hit[p] = return_valid[p] & (return_line[9 * p + 6 +: 3] == lookup_word[4:2])
                                  & (return_line[9 * p + 3 +: 2] == lookup_word[1:0]);
    end
  endgenerate

  generate
    for (b = 0; b < 4; b = b + 1) begin : flags
      for (k = 0; k < 4; k = k + 1) begin : way
        localparam [1:0] BANK = b;
        localparam [1:0] WAY  = k;
        wire [31:0] zero_column;
        wire [31:0] one_column;
        wire [31:0] two_column;
        wire [31:0] refill_column;
        wire [9:0]  return_hit;
        for (w = 0; w < 32; w = w + 1) begin : word
          localparam LINE = (w / 4) * 64 + (b / 2) * 32 + (w % 4) * 8 + (b % 2) * 4 + k;
          assign zero_column[w]   = count_zero[LINE];
          assign one_column[w]    = count_one[LINE];
          assign two_column[w]    = count_two[LINE];
          assign refill_column[w] = refill_ahead[LINE];
        end
        for (p = 0; p < 10; p = p + 1) begin : port
          assign return_hit[p] = return_word_hit[p]
                                 & ({return_line[9 * p + 5], return_line[9 * p + 2], return_line[9 * p +: 2]} == {BANK, WAY});
        end

        wire was_zero = |(zero_column & lookup_word_onehot);
        wire was_one  = |(one_column & lookup_word_onehot);
        wire was_two  = |(two_column & lookup_word_onehot);
        wire take     = take_same_word & take_onehot[4 * b + k];
        wire ret_hit  = |return_hit[4:0];
        wire back_hit = |return_hit[9:5];

        assign lookup_count_zero[4 * b + k] = ~take & ((was_zero & ~ret_hit & ~back_hit) | (was_one & (ret_hit ^ back_hit))
                                                       | (was_two & ret_hit & back_hit));
        assign lookup_refill[4 * b + k] = |(refill_column & lookup_word_onehot);
      end
    end
  endgenerate

  // ACTIVITY
  // Give-backs wake parked candidates in the reorder unit, which knows whose rows they are.
  always @(posedge clk) begin
    if (rst) begin
      lock_active <= 1'b0;
      lock_wake   <= 1'b0;
    end else begin
      lock_active <= ~&count_zero | |refill;
      lock_wake   <= |ret_valid;
    end
  end

endmodule
