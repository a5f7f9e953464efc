// Window assembler that reads five data SRAMs a row and streams 32-pixel rows to the window port.
module rfe_asm (
  input           clk,              // assembler clock, gated; also clocks the data SRAMs
  input           free_clk,
  input           rst,
  input           port_rst,         // clears the port register at the first edge of a reset

  // release from the reorder window
  input           rel_valid,
  output          rel_ready,
  input  [3:0]    rel_entry,
  input  [7:0]    rel_id,
  input  [12:0]   rel_x0,
  input  [12:0]   rel_y0,
  input           rel_error,
  input  [49:0]   rel_ways,

  output          asm_done_valid,
  output [3:0]    asm_done_entry,

  // tile rows retired, to the line locks
  output [4:0]    ret_valid,
  output [44:0]   ret_line,

  // fill writes, SRAM s = 2 * tile column + row parity
  input  [15:0]   fill_wr_req,
  input  [127:0]  fill_wr_addr,
  input  [1023:0] fill_wr_data,
  output [15:0]   fill_wr_grant,

  // data SRAM pins
  output [15:0]   sram_chip_enable,
  output [15:0]   sram_write_enable,
  output [127:0]  sram_address,
  output [1023:0] sram_write_data,
  input  [1023:0] sram_read_data,

  // window port
  output          win_valid,
  input           win_ready,
  output [255:0]  win_data,
  output [15:0]   win_tag,

  output          ev_window_sent,
  output          asm_busy          // opens the assembler gate
);

  // RELEASE REGISTER, free-running clock
  reg          next_valid_q;
  reg  [5:0]   next_x0_q;           // origin x modulo 64
  reg  [6:0]   next_y0_q;           // origin y modulo 128
  reg  [7:0]   next_used_q;         // tile columns in the footprint
  reg  [49:0]  next_ways_q;
  reg  [7:0]   next_id_q;
  reg  [3:0]   next_entry_q;
  reg          next_error_q;
  reg          busy_q;

  // CURRENT WINDOW
  reg          current_valid_q;     // rows left to issue
  reg  [4:0]   current_row_q;
  reg  [6:0]   current_y_q;
  reg  [2:0]   current_tile_row_q;
  reg  [5:0]   current_x0_q;
  reg  [7:0]   current_used_q;
  reg  [49:0]  current_ways_q;
  reg  [7:0]   current_id_q;
  reg  [3:0]   current_entry_q;
  reg          current_error_q;

  // SRAM INPUT FLOPS
  reg  [15:0]  chip_enable_q;
  reg  [15:0]  write_enable_q;
  reg  [7:0]   address_q [0:15];
  reg  [63:0]  write_data_q [0:15];

  // ROW PIPELINE
  reg          a_valid_q;           // address in the SRAM input flops
  reg          a_parity_q;
  reg  [5:0]   a_x0_q;
  reg  [14:0]  a_tag_q;
  reg  [3:0]   a_ty_q;
  reg  [2:0]   a_tile_row_q;
  reg          a_tile_end_q;

  reg          b_valid_q;           // SRAM read data out
  reg          b_parity_q;
  reg  [5:0]   b_x0_q;
  reg  [14:0]  b_tag_q;

  reg          p_valid_q;           // parity select flop
  reg  [511:0] ring_q;              // 64 pixels, pixel x at x modulo 64
  reg  [5:0]   p_x0_q;
  reg  [14:0]  p_tag_q;

  reg          r_valid_q;           // rotate flop
  reg  [255:0] rotated_q;
  reg  [14:0]  r_tag_q;

  reg  [4:0]   ret_valid_q;
  reg  [44:0]  ret_line_q;
  reg          done_valid_q;
  reg  [3:0]   done_entry_q;

  // OUTPUT QUEUE
  reg  [255:0] fifo_data_q [0:3];
  reg  [14:0]  fifo_tag_q [0:3];
  reg  [1:0]   fifo_write_q;
  reg  [1:0]   fifo_read_q;
  reg  [2:0]   fifo_count_q;

  reg          skid_valid_q;
  reg  [255:0] skid_data_q;
  reg  [14:0]  skid_tag_q;
  reg          output_valid_q;
  reg  [255:0] output_data_q;
  reg  [14:0]  output_tag_q;
  reg          watch_last_q;        // last row in the port register
  reg          watch_refill_q;      // port register had a row to load

  wire [7:0]   release_used;
  wire [15:0]  read_candidate;
  wire [63:0]  read_address;        // per tile column

  wire         release_take;
  wire         from_current;
  wire         source_valid;
  wire [4:0]   source_row;
  wire [6:0]   source_y;
  wire [2:0]   source_tile_row;
  wire [5:0]   source_x0;
  wire [7:0]   source_used;
  wire [49:0]  source_ways;
  wire [9:0]   source_row_ways;
  wire [14:0]  source_tag;
  wire         source_last;
  wire [3:0]   occupancy;
  wire         credit;
  wire         issue;
  wire [15:0]  read;
  wire [15:0]  grant;
  wire [9:0]   retire_row_ways;
  wire [44:0]  retire_line;
  wire [511:0] ring_select;
  wire [511:0] shift_stage [0:6];
  wire         fifo_empty;
  wire         offer_valid;
  wire [255:0] offer_data;
  wire [14:0]  offer_tag;
  wire         offer_take;
  wire         fifo_push;
  wire         fifo_pop;
  wire         output_load;
  wire         output_fill;

  integer      s;
  genvar       g;

  // Way of footprint tile column i within one tile row of ways
  function [1:0] tile_way;
    input [9:0] row_ways;
    input [2:0] column;
    begin
      case (column)
        3'd0: tile_way = row_ways[1:0];
        3'd1: tile_way = row_ways[3:2];
        3'd2: tile_way = row_ways[5:4];
        3'd3: tile_way = row_ways[7:6];
        default: tile_way = row_ways[9:8];
      endcase
    end
  endfunction

  // Ways of footprint tile row j
  function [9:0] row_ways_of;
    input [49:0] ways;
    input [2:0]  tile_row;
    begin
      case (tile_row)
        3'd0: row_ways_of = ways[9:0];
        3'd1: row_ways_of = ways[19:10];
        3'd2: row_ways_of = ways[29:20];
        3'd3: row_ways_of = ways[39:30];
        default: row_ways_of = ways[49:40];
      endcase
    end
  endfunction

  // RELEASE
  assign rel_ready = !next_valid_q;
  assign release_take = rel_valid & !next_valid_q;

  // Footprint columns: four from the tile of x0, five when x0 is not tile aligned
  generate
    for (g = 0; g < 8; g = g + 1) begin : release_column
      localparam [2:0] COLUMN = g;
      wire [2:0] offset = COLUMN - rel_x0[5:3];
      assign release_used[g] = (offset < 3'd4) | ((offset == 3'd4) & (rel_x0[2:0] != 3'd0));
    end
  endgenerate

  // The release is held on the free-running clock, so a pending release opens the gate one edge ahead of row 0.
  always @(posedge free_clk) begin
    if (rst)
      next_valid_q <= 1'b0;
    else if (release_take)
      next_valid_q <= 1'b1;
    else if (issue && !current_valid_q)
      next_valid_q <= 1'b0;
  end

  always @(posedge free_clk) begin
    if (release_take) begin
      next_x0_q <= rel_x0[5:0];
      next_y0_q <= rel_y0[6:0];
      next_used_q <= release_used;
      next_ways_q <= rel_ways;
      next_id_q <= rel_id;
      next_entry_q <= rel_entry;
      next_error_q <= rel_error;
    end
  end

  // ASSEMBLER GATE
  always @(posedge free_clk) begin
    if (rst)
      busy_q <= 1'b0;
    else
      busy_q <= release_take | next_valid_q | current_valid_q | a_valid_q | b_valid_q | p_valid_q | r_valid_q | !fifo_empty | output_valid_q | (|fill_wr_req);
  end

  assign asm_busy = busy_q;

  // ROW SOURCE
  // Row 0 issues straight from the release register, so windows follow each other with no gap.
  assign from_current = current_valid_q;
  assign source_valid = current_valid_q | next_valid_q;
  assign source_row = from_current ? current_row_q : 5'd0;
  assign source_y = from_current ? current_y_q : next_y0_q;
  assign source_tile_row = from_current ? current_tile_row_q : 3'd0;
  assign source_x0 = from_current ? current_x0_q : next_x0_q;
  assign source_used = from_current ? current_used_q : next_used_q;
  assign source_ways = from_current ? current_ways_q : next_ways_q;
  assign source_last = source_row == 5'd31;
  assign source_tag = from_current ? {current_error_q, source_last, source_row, current_id_q} : {next_error_q, 1'b0, 5'd0, next_id_q};
  assign source_row_ways = row_ways_of(source_ways, source_tile_row);

  // Credits: every row in flight or queued holds one of the six queue places.
  assign occupancy = {3'd0, a_valid_q} + {3'd0, b_valid_q} + {3'd0, p_valid_q} + {3'd0, r_valid_q} + {1'b0, fifo_count_q} + {3'd0, skid_valid_q} + {3'd0, output_valid_q};
  assign credit = occupancy < 4'd6;
  assign issue = source_valid & credit;

  // SRAM ACCESS
  // The functions are called from continuous assignments only, because a function's variables
  // are static and a call from two always blocks would give them two drivers.
  generate
    for (g = 0; g < 8; g = g + 1) begin : read_column
      localparam [2:0] COLUMN = g;
      assign read_address[8*g +: 8] = {source_y[6:3], tile_way(source_row_ways, COLUMN - source_x0[5:3]), source_y[2:1]};
    end
  endgenerate

  // A row that waits for a credit keeps its SRAMs from the fill path.
  generate
    for (g = 0; g < 16; g = g + 1) begin : read_sram
      localparam integer PARITY = g % 2;
      assign read_candidate[g] = source_valid & source_used[g/2] & (source_y[0] == PARITY[0]);
    end
  endgenerate

  assign read = read_candidate & {16{credit}};
  assign grant = fill_wr_req & ~read_candidate & {16{busy_q}};
  assign fill_wr_grant = grant;

  always @(posedge clk) begin
    if (rst) begin
      chip_enable_q <= 16'd0;
      write_enable_q <= 16'd0;
    end else begin
      chip_enable_q <= read | grant;
      write_enable_q <= grant;
    end
  end

  always @(posedge clk) begin
    for (s = 0; s < 16; s = s + 1) begin
      if (read[s])
        address_q[s] <= read_address[8*(s/2) +: 8];
      else if (grant[s])
        address_q[s] <= fill_wr_addr[8*s +: 8];
      if (grant[s])
        write_data_q[s] <= fill_wr_data[64*s +: 64];
    end
  end

  generate
    for (g = 0; g < 16; g = g + 1) begin : sram_pins
      assign sram_address[8*g +: 8] = address_q[g];
      assign sram_write_data[64*g +: 64] = write_data_q[g];
    end
  endgenerate

  assign sram_chip_enable = chip_enable_q;
  assign sram_write_enable = write_enable_q;

  // SEQUENCER
  always @(posedge clk) begin
    if (rst)
      current_valid_q <= 1'b0;
    else if (issue)
      current_valid_q <= !source_last;
  end

  always @(posedge clk) begin
    if (issue) begin
      current_row_q <= source_row + 5'd1;
      current_y_q <= source_y + 7'd1;
      current_tile_row_q <= source_tile_row + {2'd0, source_y[2:0] == 3'd7};
    end
    if (issue && !from_current) begin
      current_x0_q <= next_x0_q;
      current_used_q <= next_used_q;
      current_ways_q <= next_ways_q;
      current_id_q <= next_id_q;
      current_entry_q <= next_entry_q;
      current_error_q <= next_error_q;
    end
  end

  // ROW PIPELINE
  always @(posedge clk) begin
    if (rst) begin
      a_valid_q <= 1'b0;
      b_valid_q <= 1'b0;
      p_valid_q <= 1'b0;
      r_valid_q <= 1'b0;
    end else begin
      a_valid_q <= issue;
      b_valid_q <= a_valid_q;
      p_valid_q <= b_valid_q;
      r_valid_q <= p_valid_q;
    end
  end

  always @(posedge clk) begin
    if (issue) begin
      a_parity_q <= source_y[0];
      a_x0_q <= source_x0;
      a_tag_q <= source_tag;
      a_ty_q <= source_y[6:3];
      a_tile_row_q <= source_tile_row;
      a_tile_end_q <= (source_y[2:0] == 3'd7) | source_last;
    end
  end

  always @(posedge clk) begin
    if (a_valid_q) begin
      b_parity_q <= a_parity_q;
      b_x0_q <= a_x0_q;
      b_tag_q <= a_tag_q;
    end
  end

  // Parity select, registered next to the SRAM read data
  generate
    for (g = 0; g < 8; g = g + 1) begin : parity_select
      assign ring_select[64*g +: 64] = b_parity_q ? sram_read_data[128*g + 64 +: 64] : sram_read_data[128*g +: 64];
    end
  endgenerate

  always @(posedge clk) begin
    if (b_valid_q) begin
      ring_q <= ring_select;
      p_x0_q <= b_x0_q;
      p_tag_q <= b_tag_q;
    end
  end

  // Rotate right by x0 modulo 64 pixels, one mux level per shift bit
  assign shift_stage[0] = ring_q;

  generate
    for (g = 0; g < 6; g = g + 1) begin : rotate
      assign shift_stage[g + 1] = p_x0_q[g] ? {shift_stage[g][8*(1 << g) - 1:0], shift_stage[g][511:8*(1 << g)]} : shift_stage[g];
    end
  endgenerate

  always @(posedge clk) begin
    if (p_valid_q) begin
      rotated_q <= shift_stage[6][255:0];
      r_tag_q <= p_tag_q;
    end
  end

  // RETIRE AND DONE
  // The window of the row in the SRAM input flops is still the current one for one more cycle.
  assign retire_row_ways = row_ways_of(current_ways_q, a_tile_row_q);

  generate
    for (g = 0; g < 5; g = g + 1) begin : retire_column
      localparam [2:0] OFFSET = g;
      assign retire_line[9*g +: 9] = {a_ty_q, current_x0_q[5:3] + OFFSET, tile_way(retire_row_ways, OFFSET)};
    end
  endgenerate

  always @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 5'd0;
      done_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= {5{a_valid_q & a_tile_end_q}} & {current_x0_q[2:0] != 3'd0, 4'b1111};
      done_valid_q <= a_valid_q & a_tag_q[13];
    end
  end

  always @(posedge clk) begin
    if (a_valid_q && a_tile_end_q)
      ret_line_q <= retire_line;
    if (a_valid_q && a_tag_q[13])
      done_entry_q <= current_entry_q;
  end

  assign ret_valid = ret_valid_q;
  assign ret_line = ret_line_q;
  assign asm_done_valid = done_valid_q;
  assign asm_done_entry = done_entry_q;

  // OUTPUT QUEUE
  // A row from the rotate flop goes straight to the port when nothing is queued ahead of it.
  assign fifo_empty = fifo_count_q == 3'd0;
  assign offer_valid = !fifo_empty | r_valid_q;
  assign offer_data = fifo_empty ? rotated_q : fifo_data_q[fifo_read_q];
  assign offer_tag = fifo_empty ? r_tag_q : fifo_tag_q[fifo_read_q];
  assign offer_take = offer_valid & !skid_valid_q;
  assign fifo_pop = !fifo_empty & !skid_valid_q;
  assign fifo_push = r_valid_q & (!fifo_empty | skid_valid_q);

  always @(posedge clk) begin
    if (fifo_push) begin
      fifo_data_q[fifo_write_q] <= rotated_q;
      fifo_tag_q[fifo_write_q] <= r_tag_q;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      fifo_write_q <= 2'd0;
      fifo_read_q <= 2'd0;
      fifo_count_q <= 3'd0;
    end else begin
      if (fifo_push)
        fifo_write_q <= fifo_write_q + 2'd1;
      if (fifo_pop)
        fifo_read_q <= fifo_read_q + 2'd1;
      fifo_count_q <= fifo_count_q + {2'd0, fifo_push} - {2'd0, fifo_pop};
    end
  end

  // WINDOW PORT
  // win_ready is used only as the load enable of the port register and to empty the skid slot.
  assign output_load = win_ready | !output_valid_q;
  assign output_fill = skid_valid_q | offer_take;

  always @(posedge clk) begin
    if (rst | port_rst) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (output_load)
        output_valid_q <= output_fill;
      skid_valid_q <= !output_load & output_fill;
    end
  end

  always @(posedge clk) begin
    if (output_load && skid_valid_q) begin
      output_data_q <= skid_data_q;
      output_tag_q <= skid_tag_q;
    end else if (output_load && offer_take) begin
      output_data_q <= offer_data;
      output_tag_q <= offer_tag;
    end
  end

  always @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_data_q <= offer_data;
      skid_tag_q <= offer_tag;
    end
  end

  assign win_valid = output_valid_q;
  assign win_data = output_data_q;
  assign win_tag = {1'b0, output_tag_q};

  // Window sent, found from the state after the edge so that win_ready drives nothing else
  always @(posedge clk) begin
    if (rst) begin
      watch_last_q <= 1'b0;
      watch_refill_q <= 1'b0;
    end else begin
      watch_last_q <= output_valid_q & output_tag_q[13];
      watch_refill_q <= output_fill;
    end
  end

  assign ev_window_sent = watch_last_q & (watch_refill_q ? !skid_valid_q : !output_valid_q);

endmodule
