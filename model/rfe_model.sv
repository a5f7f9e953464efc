package rfe_model;

  // GEOMETRY AND BASES IN FORCE

  typedef struct packed {
    logic [3:0][39:0] base;
    logic [3:0][31:0] staged;           // REF_BASE_LO written, waiting for its REF_BASE_HI
    logic [13:0]      width;
    logic [13:0]      height;
  } frame_t;

  // CANDIDATE WORD FIELDS

  typedef struct packed {
    logic [7:0]         id;
    logic [1:0]         ref_index;
    logic [1:0]         kind;
    logic [8:0]         block_x;
    logic [8:0]         block_y;
    logic signed [13:0] mv_x;
    logic signed [13:0] mv_y;
  } candidate_t;

  // CLAMPED WINDOW AND ITS FOOTPRINT

  typedef struct packed {
    logic [12:0] x0;
    logic [12:0] y0;
    logic [9:0]  tx0;
    logic [9:0]  tx1;
    logic [9:0]  ty0;
    logic [9:0]  ty1;
  } window_t;

  localparam logic [31:0] ID_VALUE = 32'h52464501;

  // Pending-miss table: four sub-tables, one for each tag bank
  localparam int PMT_DEPTH = 36;
  localparam int PMT_BANK_ENTRIES = PMT_DEPTH / 4;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  // REGISTER ADDRESSES

  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h04;
  localparam logic [7:0] REG_STATUS = 8'h08;
  localparam logic [7:0] REG_GEOMETRY = 8'h0C;
  localparam logic [7:0] REG_BASE_LO0 = 8'h10;
  localparam logic [7:0] REG_CANDIDATES = 8'h30;
  localparam logic [7:0] REG_WINDOWS = 8'h34;
  localparam logic [7:0] REG_TILE_HITS = 8'h38;
  localparam logic [7:0] REG_TILE_MISSES = 8'h3C;
  localparam logic [7:0] REG_TILE_MERGES = 8'h40;
  localparam logic [7:0] REG_AXI_ERRORS = 8'h44;
  localparam logic [7:0] REG_STRAY_BEATS = 8'h48;
  localparam logic [7:0] REG_PARKS = 8'h4C;

  function automatic frame_t reset_frame();
    /* verilator no_inline_task */
    frame_t frame;
    frame.base = '0;
    frame.staged = '0;
    frame.width = 14'd1920;
    frame.height = 14'd1080;
    return frame;
  endfunction

  function automatic logic [7:0] base_lo_address(int k);
    /* verilator no_inline_task */
    return 8'(8'h10 + 8 * k);
  endfunction

  function automatic logic [7:0] base_hi_address(int k);
    /* verilator no_inline_task */
    return 8'(8'h14 + 8 * k);
  endfunction

  // Sizes from 32 to 8192 in steps of 8 are applied, anything else is refused
  function automatic bit size_legal(logic [13:0] size);
    /* verilator no_inline_task */
    return size >= 14'd32 && size <= 14'd8192 && size[2:0] == 3'd0;
  endfunction

  function automatic bit geometry_legal(logic [31:0] value);
    /* verilator no_inline_task */
    return size_legal(value[13:0]) && size_legal(value[29:16]);
  endfunction

  // Frame after a register write; registers that do not move the frame leave it as it was
  // A low base half is only staged; the high half's write applies both halves at once
  function automatic frame_t frame_after_write(frame_t frame, logic [7:0] address, logic [31:0] value);
    /* verilator no_inline_task */
    frame_t next = frame;
    logic [7:0] word = {address[7:2], 2'b00};
    if (word == REG_GEOMETRY && geometry_legal(value)) begin
      next.width = value[13:0];
      next.height = value[29:16];
    end
    for (int k = 0; k < 4; k++) begin
      if (word == base_lo_address(k))
        next.staged[k] = {value[31:6], 6'd0};
      if (word == base_hi_address(k))
        next.base[k] = {value[7:0], next.staged[k]};
    end
    return next;
  endfunction

  // Drain writes wait for an empty engine and clear every tag; a low base half is acknowledged at once
  function automatic bit is_drain_write(logic [7:0] address, logic [31:0] value);
    /* verilator no_inline_task */
    logic [7:0] word = {address[7:2], 2'b00};
    if (word == REG_CONTROL)
      return value[0];
    if (word == REG_GEOMETRY)
      return geometry_legal(value);
    for (int k = 0; k < 4; k++)
      if (word == base_hi_address(k))
        return 1;
    return 0;
  endfunction

  function automatic logic [31:0] register_readback(frame_t frame, logic [7:0] address);
    /* verilator no_inline_task */
    logic [7:0] word = {address[7:2], 2'b00};
    if (word == REG_ID)
      return ID_VALUE;
    if (word == REG_GEOMETRY)
      return {2'b00, frame.height, 2'b00, frame.width};
    // The base in force, never a staged low half
    for (int k = 0; k < 4; k++) begin
      if (word == base_lo_address(k))
        return {frame.base[k][31:6], 6'd0};
      if (word == base_hi_address(k))
        return {24'd0, frame.base[k][39:32]};
    end
    return 32'd0;
  endfunction

  // CANDIDATES

  function automatic candidate_t decode(logic [63:0] word);
    /* verilator no_inline_task */
    candidate_t c;
    c.id = word[7:0];
    c.ref_index = word[9:8];
    c.kind = word[11:10];
    c.block_x = word[20:12];
    c.block_y = word[29:21];
    c.mv_x = word[43:30];
    c.mv_y = word[57:44];
    return c;
  endfunction

  function automatic logic [63:0] encode(logic [7:0] id, logic [1:0] ref_index, logic [1:0] kind,
                                         logic [8:0] block_x, logic [8:0] block_y,
                                         logic signed [13:0] mv_x, logic signed [13:0] mv_y,
                                         logic [5:0] reserved);
    /* verilator no_inline_task */
    return {reserved, mv_y, mv_x, block_y, block_x, kind, ref_index, id};
  endfunction

  function automatic logic [12:0] clamp_origin(int position, int size);
    /* verilator no_inline_task */
    int limit = size - 32;
    if (position > limit)
      position = limit;
    if (position < 0)
      position = 0;
    return 13'(position);
  endfunction

  function automatic window_t window_of(frame_t frame, logic [63:0] word);
    /* verilator no_inline_task */
    candidate_t c = decode(word);
    window_t w;
    int x = 16 * int'(c.block_x) + int'(c.mv_x) - 8;
    int y = 16 * int'(c.block_y) + int'(c.mv_y) - 8;
    w.x0 = clamp_origin(x, int'(frame.width));
    w.y0 = clamp_origin(y, int'(frame.height));
    w.tx0 = 10'(w.x0 >> 3);
    w.tx1 = 10'((w.x0 + 13'd31) >> 3);
    w.ty0 = 10'(w.y0 >> 3);
    w.ty1 = 10'((w.y0 + 13'd31) >> 3);
    return w;
  endfunction

  function automatic int footprint_tiles(window_t w);
    /* verilator no_inline_task */
    return (int'(w.tx1) - int'(w.tx0) + 1) * (int'(w.ty1) - int'(w.ty0) + 1);
  endfunction

  // ADDRESSES AND CACHE INDEX

  function automatic logic [39:0] tile_address(frame_t frame, logic [1:0] ref_index, logic [9:0] tx, logic [9:0] ty);
    /* verilator no_inline_task */
    logic [39:0] index = 40'(ty) * 40'(frame.width >> 3) + 40'(tx);
    return frame.base[ref_index] + (index << 6);
  endfunction

  function automatic logic [39:0] pixel_address(frame_t frame, logic [1:0] ref_index, logic [12:0] x, logic [12:0] y);
    /* verilator no_inline_task */
    return tile_address(frame, ref_index, 10'(x >> 3), 10'(y >> 3)) + 40'({y[2:0], x[2:0]});
  endfunction

  function automatic logic [6:0] tag_set(logic [9:0] tx, logic [9:0] ty);
    /* verilator no_inline_task */
    return {ty[3:0], tx[2:0]};
  endfunction

  function automatic logic [1:0] tag_bank(logic [6:0] set);
    /* verilator no_inline_task */
    return {set[3], set[0]};
  endfunction

  // Read IDs of bank b are b * PMT_BANK_ENTRIES up to the next bank's first
  function automatic bit read_id_in_bank(logic [5:0] id, logic [1:0] bank);
    /* verilator no_inline_task */
    return int'(id) / PMT_BANK_ENTRIES == int'(bank);
  endfunction

  // FRAME CONTENT

  // Every byte address carries a fixed hash of itself, so a wrong tile, row or base shows
  function automatic logic [7:0] pixel_hash(logic [39:0] address);
    /* verilator no_inline_task */
    logic [63:0] h = {24'd0, address} ^ 64'h2545F4914F6CDD1D;
    h = h * 64'h9E3779B97F4A7C15;
    h = h ^ (h >> 31);
    return h[55:48] ^ h[23:16];
  endfunction

  // Error tiles are a fixed hash subset, one in every density; 0 turns errors off
  function automatic logic [1:0] tile_error_beats(logic [39:0] tile, int density);
    /* verilator no_inline_task */
    logic [63:0] h = {24'd0, tile[39:6]} * 64'hD6E8FEB86659FD93;
    if (density <= 0)
      return 2'b00;
    if (int'(h[47:32] % 16'(density)) != 0)
      return 2'b00;
    case (h[21:20])
      2'd0: return 2'b01;
      2'd1: return 2'b10;
      default: return 2'b11;
    endcase
  endfunction

  function automatic logic [1:0] beat_response(logic [39:0] tile, int beat, int density);
    /* verilator no_inline_task */
    logic [1:0] errors = tile_error_beats(tile, density);
    if (!errors[beat])
      return RESP_OKAY;
    return tile[6] ? RESP_DECERR : RESP_SLVERR;
  endfunction

  // An error beat carries different bytes, which the window must show as they came
  function automatic logic [7:0] pixel_value(logic [39:0] address, int density);
    /* verilator no_inline_task */
    logic [1:0] errors = tile_error_beats({address[39:6], 6'd0}, density);
    logic [7:0] value = pixel_hash(address);
    if (errors[address[5]])
      value = value ^ 8'hA5;
    return value;
  endfunction

  function automatic logic [255:0] beat_data(logic [39:0] tile, int beat, int density);
    /* verilator no_inline_task */
    logic [255:0] data;
    for (int i = 0; i < 32; i++)
      data[8*i +: 8] = pixel_value(tile + 40'(32 * beat + i), density);
    return data;
  endfunction

  // EXPECTED WINDOW

  function automatic logic [255:0] window_row(frame_t frame, logic [63:0] word, int row, int density);
    /* verilator no_inline_task */
    window_t w = window_of(frame, word);
    candidate_t c = decode(word);
    logic [255:0] data;
    for (int k = 0; k < 32; k++)
      data[8*k +: 8] = pixel_value(pixel_address(frame, c.ref_index, w.x0 + 13'(k), w.y0 + 13'(row)), density);
    return data;
  endfunction

  function automatic bit window_error(frame_t frame, logic [63:0] word, int density);
    /* verilator no_inline_task */
    window_t w = window_of(frame, word);
    candidate_t c = decode(word);
    bit error = 0;
    for (int ty = int'(w.ty0); ty <= int'(w.ty1); ty++)
      for (int tx = int'(w.tx0); tx <= int'(w.tx1); tx++)
        if (tile_error_beats(tile_address(frame, c.ref_index, 10'(tx), 10'(ty)), density) != 2'b00)
          error = 1;
    return error;
  endfunction

  function automatic logic [15:0] window_tag(frame_t frame, logic [63:0] word, int row, int density);
    /* verilator no_inline_task */
    return {1'b0, window_error(frame, word, density), row == 31, 5'(row), word[7:0]};
  endfunction

  // The part of a frame that one candidate sees; equal keys give equal windows
  function automatic logic [79:0] view_key(frame_t frame, logic [63:0] word);
    /* verilator no_inline_task */
    window_t w = window_of(frame, word);
    candidate_t c = decode(word);
    return {frame.base[c.ref_index], frame.width, w.x0, w.y0};
  endfunction

  // BENCH RANDOM NUMBERS

  function automatic logic [31:0] next_random(inout logic [63:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state[63:32] ^ state[31:0];
  endfunction

endpackage
