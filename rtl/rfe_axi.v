// AXI4 read address master that turns tile requests into two-beat reads.
module rfe_axi (
  input          clk,              // fill unit clock, gated
  input          free_clk,
  input          rst,
  input          port_rst,         // clears the port register at the first edge of a reset

  // geometry and bases
  input  [13:0]  frame_width,
  input  [159:0] ref_base,

  // tile requests
  input          ar_req_valid,
  output         ar_req_ready,
  input  [5:0]   ar_req_entry,
  input  [1:0]   ar_req_ref,
  input  [9:0]   ar_req_tx,
  input  [9:0]   ar_req_ty,

  // AXI4 read address channel
  output         axi_arvalid,
  input          axi_arready,
  output [5:0]   axi_arid,
  output [39:0]  axi_araddr,
  output [7:0]   axi_arlen,
  output [2:0]   axi_arsize,
  output [1:0]   axi_arburst,
  output [3:0]   axi_arcache,
  output [2:0]   axi_arprot,

  output         axi_busy          // opens the fill gate
);

  // PIPELINE REGISTERS
  reg         request_valid_q;
  reg  [5:0]  request_entry_q;
  reg  [1:0]  request_ref_q;
  reg  [9:0]  request_tx_q;
  reg  [9:0]  request_ty_q;

  reg         product_valid_q;
  reg  [5:0]  product_entry_q;
  reg  [1:0]  product_ref_q;
  reg  [9:0]  product_tx_q;
  reg  [11:0] product_q [0:4];     // ty bit pair times tiles per row, at most 3 x 1024

  reg         pair_valid_q;
  reg  [5:0]  pair_entry_q;
  reg  [1:0]  pair_ref_q;
  reg  [13:0] pair_low_q;           // ty bits 3:0
  reg  [13:0] pair_middle_q;        // ty bits 7:4
  reg  [19:0] pair_high_q;          // ty bits 9:8, plus tx

  reg         sum_valid_q;
  reg  [5:0]  sum_entry_q;
  reg  [1:0]  sum_ref_q;
  reg  [17:0] low_sum_q;
  reg  [19:0] high_sum_q;

  reg         index_valid_q;
  reg  [5:0]  index_entry_q;
  reg  [33:0] index_base_q;        // base of the reference, bits 39:6
  reg  [19:0] index_q;             // tile index within the frame

  reg         address_valid_q;
  reg  [5:0]  address_entry_q;
  reg  [33:0] address_q;           // byte address bits 39:6

  // PORT REGISTER AND SKID SLOT
  reg         output_valid_q;
  reg  [5:0]  output_entry_q;
  reg  [33:0] output_address_q;
  reg         skid_valid_q;
  reg  [5:0]  skid_entry_q;
  reg  [33:0] skid_address_q;

  reg         busy_q;

  wire        advance;
  wire        request_take;
  wire [10:0] width_tiles;
  wire [33:0] base;
  wire        offer_take;
  wire        output_load;
  integer     k;

  // The whole pipeline stalls on the skid slot, a flop, so no ready path runs back through it.
  assign advance = !skid_valid_q;

  assign ar_req_ready = advance & busy_q;

  assign request_take = ar_req_valid & ar_req_ready;

  assign width_tiles = frame_width[13:3];

  // Bases are 64-byte aligned
  assign base = ref_base[40*sum_ref_q + 6 +: 34];

  // FILL GATE
  always @(posedge free_clk) begin
    if (rst)
      busy_q <= 1'b0;
    else
      busy_q <= ar_req_valid | request_valid_q | product_valid_q | pair_valid_q | sum_valid_q | index_valid_q | address_valid_q | skid_valid_q | output_valid_q;
  end

  // STAGE VALIDS
  always @(posedge clk) begin
    if (rst) begin
      request_valid_q <= 1'b0;
      product_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      sum_valid_q <= 1'b0;
      index_valid_q <= 1'b0;
      address_valid_q <= 1'b0;
    end else if (advance) begin
      request_valid_q <= request_take;
      product_valid_q <= request_valid_q;
      pair_valid_q <= product_valid_q;
      sum_valid_q <= pair_valid_q;
      index_valid_q <= sum_valid_q;
      address_valid_q <= index_valid_q;
    end
  end

  // Request capture
  always @(posedge clk) begin
    if (request_take) begin
      request_entry_q <= ar_req_entry;
      request_ref_q <= ar_req_ref;
      request_tx_q <= ar_req_tx;
      request_ty_q <= ar_req_ty;
    end
  end

  // Partial products
  always @(posedge clk) begin
    if (advance && request_valid_q) begin
      product_entry_q <= request_entry_q;
      product_ref_q <= request_ref_q;
      product_tx_q <= request_tx_q;
      for (k = 0; k < 5; k = k + 1)
        product_q[k] <= request_ty_q[2*k +: 2] * width_tiles;
    end
  end

  // Adder tree of two-input adds, one level a stage
  always @(posedge clk) begin
    if (advance && product_valid_q) begin
      pair_entry_q <= product_entry_q;
      pair_ref_q <= product_ref_q;
      pair_low_q <= {2'd0, product_q[0]} + {product_q[1], 2'd0};
      pair_middle_q <= {2'd0, product_q[2]} + {product_q[3], 2'd0};
      pair_high_q <= {product_q[4], 8'd0} + {10'd0, product_tx_q};
    end
  end

  always @(posedge clk) begin
    if (advance && pair_valid_q) begin
      sum_entry_q <= pair_entry_q;
      sum_ref_q <= pair_ref_q;
      low_sum_q <= {4'd0, pair_low_q} + {pair_middle_q, 4'd0};
      high_sum_q <= pair_high_q;
    end
  end

  // Tile index and base
  always @(posedge clk) begin
    if (advance && sum_valid_q) begin
      index_entry_q <= sum_entry_q;
      index_base_q <= base;
      index_q <= {2'd0, low_sum_q} + high_sum_q;
    end
  end

  // Byte address
  always @(posedge clk) begin
    if (advance && index_valid_q) begin
      address_entry_q <= index_entry_q;
      address_q <= index_base_q + {14'd0, index_q};
    end
  end

  // AR PORT
  assign offer_take = address_valid_q & advance;

  // axi_arready is used only as the load enable of the port register and to empty the skid slot.
  assign output_load = axi_arready | !output_valid_q;

  always @(posedge clk) begin
    if (rst | port_rst) begin
      output_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      if (output_load)
        output_valid_q <= skid_valid_q | offer_take;
      skid_valid_q <= !output_load & (skid_valid_q | offer_take);
    end
  end

  always @(posedge clk) begin
    if (output_load && skid_valid_q) begin
      output_entry_q <= skid_entry_q;
      output_address_q <= skid_address_q;
    end else if (output_load && offer_take) begin
      output_entry_q <= address_entry_q;
      output_address_q <= address_q;
    end
  end

  always @(posedge clk) begin
    if (!skid_valid_q) begin
      skid_entry_q <= address_entry_q;
      skid_address_q <= address_q;
    end
  end

  assign axi_arvalid = output_valid_q;
  assign axi_arid = output_entry_q;
  assign axi_araddr = {output_address_q, 6'd0};

  // Two beats of 32 bytes, incrementing, normal non-cacheable bufferable
  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'b101;
  assign axi_arburst = 2'b01;
  assign axi_arcache = 4'b0011;
  assign axi_arprot = 3'b000;

  assign axi_busy = busy_q;

endmodule
