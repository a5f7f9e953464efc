// Register map, event counters and the drain sequence of configuration writes.
module rfe_regs (
  input          clk,
  input          rst,

  // access from the bridge
  input          access_valid,
  input          access_we,
  input  [7:2]   access_addr,
  input  [31:0]  access_wdata,
  output         access_done,
  output [31:0]  access_rdata,

  // configuration
  output [13:0]  frame_width,
  output [13:0]  frame_height,
  output [159:0] ref_base,

  // drain
  output         drain_req,
  input          engine_drained,
  output         tag_clear_start,
  input          tag_clear_busy,

  // status and events
  input          engine_busy,
  input          ev_cand_accept,
  input          ev_window_sent,
  input  [2:0]   ev_hits,
  input  [2:0]   ev_misses,
  input  [2:0]   ev_merges,
  input          ev_axi_error,
  input          ev_stray_beat,
  input          ev_park
);

  // WORD ADDRESSES
  localparam [7:2] ADDR_ID = 6'h00;
  localparam [7:2] ADDR_CONTROL = 6'h01;
  localparam [7:2] ADDR_STATUS = 6'h02;
  localparam [7:2] ADDR_GEOMETRY = 6'h03;
  localparam [7:2] ADDR_BASE_FIRST = 6'h04;
  localparam [7:2] ADDR_BASE_LAST = 6'h0B;
  localparam [7:2] ADDR_CANDIDATES = 6'h0C;
  localparam [7:2] ADDR_WINDOWS = 6'h0D;
  localparam [7:2] ADDR_TILE_HITS = 6'h0E;
  localparam [7:2] ADDR_TILE_MISSES = 6'h0F;
  localparam [7:2] ADDR_TILE_MERGES = 6'h10;
  localparam [7:2] ADDR_AXI_ERRORS = 6'h11;
  localparam [7:2] ADDR_STRAY_BEATS = 6'h12;
  localparam [7:2] ADDR_PARKS = 6'h13;

  localparam [31:0] BLOCK_ID = 32'h52464501;
  localparam [13:0] RESET_WIDTH = 14'd1920;
  localparam [13:0] RESET_HEIGHT = 14'd1080;

  // registers
  reg [13:0] width_q;
  reg [13:0] height_q;
  reg        geometry_refused_q;
  reg        axi_error_seen_q;
  reg        engine_busy_q;
  reg [31:0] read_data_q;
  reg        done_q;

  // drain sequence
  reg        drain_q;           // drain write accepted, not yet acknowledged
  reg        clear_start_q;
  reg        clear_started_q;   // write applied, tag clear requested
  reg        clear_seen_q;      // tag clear seen running

  // events
  reg        cand_accept_q;
  reg        window_sent_q;
  reg [2:0]  hits_q;
  reg [2:0]  misses_q;
  reg [2:0]  merges_q;
  reg        axi_error_q;
  reg        stray_beat_q;
  reg        park_q;

  // counters
  reg [31:0] candidates_q;
  reg [31:0] windows_q;
  reg [31:0] tile_hits_q;
  reg [31:0] tile_misses_q;
  reg [31:0] tile_merges_q;
  reg [31:0] axi_errors_q;
  reg [31:0] stray_beats_q;
  reg [31:0] parks_q;

  // ACCESS DECODE
  wire [13:0] new_width = access_wdata[13:0];
  wire [13:0] new_height = access_wdata[29:16];

  wire width_ok = (new_width >= 14'd32) & (new_width <= 14'd8192) & (new_width[2:0] == 3'd0);
  wire height_ok = (new_height >= 14'd32) & (new_height <= 14'd8192) & (new_height[2:0] == 3'd0);
  wire geometry_ok = width_ok & height_ok;

  wire select_status = access_addr == ADDR_STATUS;
  wire select_geometry = access_addr == ADDR_GEOMETRY;
  wire select_base = (access_addr >= ADDR_BASE_FIRST) & (access_addr <= ADDR_BASE_LAST);
  wire select_base_high = select_base & access_addr[2];
  wire invalidate = (access_addr == ADDR_CONTROL) & access_wdata[0];

  // A REF_BASE_LO write is only staged, so it is acknowledged at once. The REF_BASE_HI write
  // drains and applies both halves together, so no candidate sees a base of two halves.
  wire drain_write = access_we & (invalidate | (select_geometry & geometry_ok) | select_base_high);
  wire stage_write = access_valid & access_we & select_base & ~access_addr[2];
  wire status_write = access_valid & access_we & select_status;
  wire geometry_refused = access_valid & access_we & select_geometry & ~geometry_ok;

  // DRAIN SEQUENCE
  // Apply once the lookup side is empty and no tag clear runs, then clear every tag and
  // acknowledge when the clear is over. Every drain write clears the tags, so no tile of the old
  // frame or geometry can hit afterwards.
  wire apply = drain_q & ~clear_started_q & engine_drained & ~tag_clear_busy;
  wire clear_finish = clear_seen_q & ~tag_clear_busy;

  always @(posedge clk) begin
    if (rst) begin
      drain_q <= 1'b0;
      clear_start_q <= 1'b0;
      clear_started_q <= 1'b0;
      clear_seen_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      drain_q <= (access_valid & drain_write) | (drain_q & ~clear_finish);
      clear_start_q <= apply;
      clear_started_q <= apply | (clear_started_q & ~clear_finish);
      clear_seen_q <= clear_started_q & ~clear_finish & (clear_seen_q | tag_clear_busy);
      done_q <= (access_valid & ~drain_write) | clear_finish;
    end
  end

  // DRAIN WRITE FIELDS
  // The access fields are read only while access_valid is high. A drain write keeps its target and value here
  // until it applies, since the port may load the host's next fields once the access has reached the core.
  reg        drain_geometry_q;
  reg [3:0]  drain_base_high_q;      // REF_BASE_HI of reference k at bit k
  reg [29:0] drain_wdata_q;

  always @(posedge clk) begin
    if (access_valid & drain_write) begin
      drain_geometry_q <= select_geometry;
      drain_base_high_q <= {access_addr == ADDR_BASE_FIRST + 6'd7, access_addr == ADDR_BASE_FIRST + 6'd5,
                            access_addr == ADDR_BASE_FIRST + 6'd3, access_addr == ADDR_BASE_FIRST + 6'd1};
      drain_wdata_q <= access_wdata[29:0];
    end
  end

  // CONFIGURATION REGISTERS
  // The reset goes through the load enable of these registers and of the counters, so that synthesis can gate
  // their clock. A reset with priority over the enable would keep their clock running in idle.
  wire geometry_load = rst | (apply & drain_geometry_q);

  always @(posedge clk) begin
    if (geometry_load) begin
      width_q <= rst ? RESET_WIDTH : drain_wdata_q[13:0];
      height_q <= rst ? RESET_HEIGHT : drain_wdata_q[29:16];
    end
  end

  wire [127:0] base_low_read;
  wire [127:0] base_high_read;

  genvar k;
  generate
    for (k = 0; k < 4; k = k + 1) begin : reference
      reg [39:6] base_q;
      reg [31:6] staged_low_q;       // REF_BASE_LO written, not yet in effect

      wire staged_load = rst | (stage_write & (access_addr == ADDR_BASE_FIRST + 2 * k));
      wire base_load = rst | (apply & drain_base_high_q[k]);

      always @(posedge clk) begin
        if (staged_load)
          staged_low_q <= rst ? 26'd0 : access_wdata[31:6];
      end

      always @(posedge clk) begin
        if (base_load)
          base_q <= rst ? 34'd0 : {drain_wdata_q[7:0], staged_low_q};
      end

      assign ref_base[40*k+39:40*k] = {base_q, 6'd0};
      assign base_low_read[32*k+31:32*k] = {base_q[31:6], 6'd0};
      assign base_high_read[32*k+31:32*k] = {24'd0, base_q[39:32]};
    end
  endgenerate

  // STATUS
  always @(posedge clk) begin
    if (rst) begin
      geometry_refused_q <= 1'b0;
      axi_error_seen_q <= 1'b0;
      engine_busy_q <= 1'b0;
    end else begin
      geometry_refused_q <= geometry_refused | (geometry_refused_q & ~(status_write & access_wdata[0]));
      axi_error_seen_q <= axi_error_q | (axi_error_seen_q & ~(status_write & access_wdata[2]));
      engine_busy_q <= engine_busy;
    end
  end

  // EVENT COUNTERS
  always @(posedge clk) begin
    if (rst) begin
      cand_accept_q <= 1'b0;
      window_sent_q <= 1'b0;
      hits_q <= 3'd0;
      misses_q <= 3'd0;
      merges_q <= 3'd0;
      axi_error_q <= 1'b0;
      stray_beat_q <= 1'b0;
      park_q <= 1'b0;
    end else begin
      cand_accept_q <= ev_cand_accept;
      window_sent_q <= ev_window_sent;
      hits_q <= ev_hits;
      misses_q <= ev_misses;
      merges_q <= ev_merges;
      axi_error_q <= ev_axi_error;
      stray_beat_q <= ev_stray_beat;
      park_q <= ev_park;
    end
  end

  always @(posedge clk) begin
    if (rst | cand_accept_q)
      candidates_q <= rst ? 32'd0 : candidates_q + {31'd0, cand_accept_q};
  end

  always @(posedge clk) begin
    if (rst | window_sent_q)
      windows_q <= rst ? 32'd0 : windows_q + {31'd0, window_sent_q};
  end

  always @(posedge clk) begin
    if (rst | (hits_q != 3'd0))
      tile_hits_q <= rst ? 32'd0 : tile_hits_q + {29'd0, hits_q};
  end

  always @(posedge clk) begin
    if (rst | (misses_q != 3'd0))
      tile_misses_q <= rst ? 32'd0 : tile_misses_q + {29'd0, misses_q};
  end

  always @(posedge clk) begin
    if (rst | (merges_q != 3'd0))
      tile_merges_q <= rst ? 32'd0 : tile_merges_q + {29'd0, merges_q};
  end

  always @(posedge clk) begin
    if (rst | axi_error_q)
      axi_errors_q <= rst ? 32'd0 : axi_errors_q + {31'd0, axi_error_q};
  end

  always @(posedge clk) begin
    if (rst | stray_beat_q)
      stray_beats_q <= rst ? 32'd0 : stray_beats_q + {31'd0, stray_beat_q};
  end

  always @(posedge clk) begin
    if (rst | park_q)
      parks_q <= rst ? 32'd0 : parks_q + {31'd0, park_q};
  end

  // READ DATA
  reg [31:0] read_value;

  always @(*) begin
    case (access_addr)
      ADDR_ID:          read_value = BLOCK_ID;
      ADDR_STATUS:      read_value = {29'd0, axi_error_seen_q, engine_busy_q, geometry_refused_q};
      ADDR_GEOMETRY:    read_value = {2'd0, height_q, 2'd0, width_q};
      6'h04:            read_value = base_low_read[31:0];
      6'h05:            read_value = base_high_read[31:0];
      6'h06:            read_value = base_low_read[63:32];
      6'h07:            read_value = base_high_read[63:32];
      6'h08:            read_value = base_low_read[95:64];
      6'h09:            read_value = base_high_read[95:64];
      6'h0A:            read_value = base_low_read[127:96];
      6'h0B:            read_value = base_high_read[127:96];
      ADDR_CANDIDATES:  read_value = candidates_q;
      ADDR_WINDOWS:     read_value = windows_q;
      ADDR_TILE_HITS:   read_value = tile_hits_q;
      ADDR_TILE_MISSES: read_value = tile_misses_q;
      ADDR_TILE_MERGES: read_value = tile_merges_q;
      ADDR_AXI_ERRORS:  read_value = axi_errors_q;
      ADDR_STRAY_BEATS: read_value = stray_beats_q;
      ADDR_PARKS:       read_value = parks_q;
      default:          read_value = 32'd0;
    endcase
  end

  // Writes return zero data, and the value is held until the next access for the bridge to pick up.
  always @(posedge clk) begin
    if (access_valid)
      read_data_q <= read_value & {32{~access_we}};
  end

  assign access_done = done_q;
  assign access_rdata = read_data_q;
  assign frame_width = width_q;
  assign frame_height = height_q;
  assign drain_req = drain_q;
  assign tag_clear_start = clear_start_q;

endmodule
