module box_unit
  import kfb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         head_valid,
  input  logic [127:0] head_data,
  output logic         head_pop,

  input  logic         issue_ready,
  output logic         box_valid,
  output logic [127:0] box_prim,
  output logic [23:0]  box_tiles,
  output logic         box_insert,
  output logic         box_close,
  output logic         box_flush
);

  logic signed [15:0] head_x [3];
  logic signed [15:0] head_y [3];
  logic [2:0]         head_order_x;
  logic [2:0]         head_order_y;

  logic               stage_valid;
  logic [127:0]       stage_prim;
  logic [2:0]         order_x;
  logic [2:0]         order_y;
  logic               stage_load;
  logic               stage_clock;
  logic               scissor_clock;
  logic               stage_scissor;

  logic [15:0]        vertex_x [3];
  logic [15:0]        vertex_y [3];
  logic [13:0]        pixel_x [3];
  logic [13:0]        pixel_y [3];
  logic [13:0]        min_x;
  logic [13:0]        max_x;
  logic [13:0]        min_y;
  logic [13:0]        max_y;

  logic [11:0]        scissor_x0;
  logic [11:0]        scissor_x1;
  logic [11:0]        scissor_y0;
  logic [11:0]        scissor_y1;
  logic               scissor_empty;
  logic [11:0]        new_x0;
  logic [11:0]        new_x1;
  logic [11:0]        new_y0;
  logic [11:0]        new_y1;
  logic               new_empty;

  logic               x0_below;
  logic               x0_above;
  logic               x1_below;
  logic               x1_above;
  logic               y0_below;
  logic               y0_above;
  logic               y1_below;
  logic               y1_above;
  logic [5:0]         tile_x0;
  logic [5:0]         tile_x1;
  logic [5:0]         tile_y0;
  logic [5:0]         tile_y1;

  // vertex order, from the queue head
  for (genvar v = 0; v < 3; v++) begin : g_head_vertex
    assign head_x[v] = head_data[32*v +: 16];
    assign head_y[v] = head_data[32*v+16 +: 16];
  end

  // order bits, low first: v1 below v0, v2 below v0, v2 below v1
  assign head_order_x[0] = head_x[1] < head_x[0];
  assign head_order_x[1] = head_x[2] < head_x[0];
  assign head_order_x[2] = head_x[2] < head_x[1];
  assign head_order_y[0] = head_y[1] < head_y[0];
  assign head_order_y[1] = head_y[2] < head_y[0];
  assign head_order_y[2] = head_y[2] < head_y[1];

  // vertex register
  assign stage_load = ~stage_valid | issue_ready;
  assign head_pop = head_valid & stage_load;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= head_valid;
    end
  end

  // gated rather than enabled, to keep the late issue decision off every flop
  clock_gate u_stage_gate (
    .clk         (core_clk),
    .enable      (head_pop | core_reset),
    .test_enable (scan_en),
    .gated_clk   (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_prim <= head_data;
    order_x <= head_order_x;
    order_y <= head_order_y;
  end

  assign stage_scissor = stage_prim[FLAG_SCISSOR];

  // vertex min and max
  for (genvar v = 0; v < 3; v++) begin : g_vertex
    assign vertex_x[v] = stage_prim[32*v +: 16];
    assign vertex_y[v] = stage_prim[32*v+16 +: 16];
    assign pixel_x[v] = vertex_x[v][15:2];
    assign pixel_y[v] = vertex_y[v][15:2];
  end

  always_comb begin
    if (order_x[0]) begin
      min_x = order_x[2] ? pixel_x[2] : pixel_x[1];
      max_x = order_x[1] ? pixel_x[0] : pixel_x[2];
    end else begin
      min_x = order_x[1] ? pixel_x[2] : pixel_x[0];
      max_x = order_x[2] ? pixel_x[1] : pixel_x[2];
    end
    if (order_y[0]) begin
      min_y = order_y[2] ? pixel_y[2] : pixel_y[1];
      max_y = order_y[1] ? pixel_y[0] : pixel_y[2];
    end else begin
      min_y = order_y[1] ? pixel_y[2] : pixel_y[0];
      max_y = order_y[2] ? pixel_y[1] : pixel_y[2];
    end
  end

  // pixels are signed 14-bit: bit 13 set is left of or above the screen,
  // and bit 12 set with bit 13 clear is past pixel 4095
  assign x0_below = min_x[13] | (~min_x[12] & (min_x[11:0] < scissor_x0));
  assign x0_above = ~min_x[13] & (min_x[12] | (min_x[11:0] > scissor_x1));
  assign x1_below = max_x[13] | (~max_x[12] & (max_x[11:0] < scissor_x0));
  assign x1_above = ~max_x[13] & (max_x[12] | (max_x[11:0] > scissor_x1));
  assign y0_below = min_y[13] | (~min_y[12] & (min_y[11:0] < scissor_y0));
  assign y0_above = ~min_y[13] & (min_y[12] | (min_y[11:0] > scissor_y1));
  assign y1_below = max_y[13] | (~max_y[12] & (max_y[11:0] < scissor_y0));
  assign y1_above = ~max_y[13] & (max_y[12] | (max_y[11:0] > scissor_y1));

  // clamp and snap
  assign tile_x0 = x0_below ? scissor_x0[11:6] : min_x[11:6];
  assign tile_x1 = x1_above ? scissor_x1[11:6] : max_x[11:6];
  assign tile_y0 = y0_below ? scissor_y0[11:6] : min_y[11:6];
  assign tile_y1 = y1_above ? scissor_y1[11:6] : max_y[11:6];

  assign box_valid = stage_valid;
  assign box_prim = stage_prim;
  assign box_tiles = {tile_y1, tile_y0, tile_x1, tile_x0};
  assign box_insert = ~stage_scissor & ~scissor_empty & ~x0_above & ~x1_below & ~y0_above & ~y1_below;
  assign box_close = stage_prim[FLAG_STATE_CHANGE];
  assign box_flush = stage_prim[FLAG_FLUSH];

  // scissor record: vertex 0 holds the low corner and vertex 1 the high corner, in pixels
  assign new_x0 = vertex_x[0][15] ? 12'd0 : vertex_x[0][11:0];
  assign new_y0 = vertex_y[0][15] ? 12'd0 : vertex_y[0][11:0];
  assign new_x1 = (~vertex_x[1][15] & (|vertex_x[1][14:12])) ? 12'hfff : vertex_x[1][11:0];
  assign new_y1 = (~vertex_y[1][15] & (|vertex_y[1][14:12])) ? 12'hfff : vertex_y[1][11:0];
  assign new_empty = order_x[0]
                   | order_y[0]
                   | (~vertex_x[0][15] & (|vertex_x[0][14:12]))
                   | (~vertex_y[0][15] & (|vertex_y[0][14:12]))
                   | vertex_x[1][15]
                   | vertex_y[1][15];

  // the scissor changes as its record leaves, and the next record is the first to use it
  clock_gate u_scissor_gate (
    .clk         (core_clk),
    .enable      ((stage_valid & stage_scissor & issue_ready) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (scissor_clock)
  );

  always_ff @(posedge scissor_clock) begin
    if (core_reset) begin
      scissor_x0 <= 12'd0;
      scissor_x1 <= 12'hfff;
      scissor_y0 <= 12'd0;
      scissor_y1 <= 12'hfff;
      scissor_empty <= 1'b0;
    end else begin
      scissor_x0 <= new_x0;
      scissor_x1 <= new_x1;
      scissor_y0 <= new_y0;
      scissor_y1 <= new_y1;
      scissor_empty <= new_empty;
    end
  end

endmodule
