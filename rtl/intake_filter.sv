module intake_filter (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   slice_id,
  input  logic         bcast_valid,
  input  logic [127:0] bcast_prim,
  input  logic [23:0]  bcast_box,
  input  logic [2:0]   bcast_flags,

  output logic [2:0]   slice_number,

  output logic         record_insert,
  output logic         record_close,
  output logic         record_flush,

  output logic [3:0]   insert_column_first,
  output logic [3:0]   insert_column_last,
  output logic [4:0]   insert_row_first,
  output logic [4:0]   insert_row_last,
  output logic [124:0] insert_payload
);

  logic         intake_valid;
  logic [124:0] intake_payload;
  logic [23:0]  intake_box;
  logic [2:0]   intake_flags;
  logic         intake_clock;

  logic [5:0]   tile_x_first;
  logic [5:0]   tile_x_last;
  logic [5:0]   tile_y_first;
  logic [5:0]   tile_y_last;
  logic [5:0]   column_first;
  logic [5:0]   column_last;
  logic [5:0]   row_first;
  logic [5:0]   row_last;
  logic         owns_tile;

  logic [3:0]   record_column_first;
  logic [3:0]   record_column_last;
  logic [4:0]   record_row_first;
  logic [4:0]   record_row_last;
  logic [124:0] record_payload;
  logic         record_clock;
  logic         insert_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_number <= '0;
    end else begin
      slice_number <= slice_id;
    end
  end

  // slice input register
  clock_gate u_intake_gate (
    .clk         (core_clk),
    .enable      (bcast_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (intake_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= bcast_valid;
    end
  end

  always_ff @(posedge intake_clock) begin
    if (!rst_n) begin
      intake_payload <= '0;
      intake_box <= '0;
      intake_flags <= '0;
    end else begin
      intake_payload <= {bcast_prim[127:119], bcast_prim[115:0]};
      intake_box <= bcast_box;
      intake_flags <= bcast_flags;
    end
  end

  // slice-local box, empty when a last falls below its first
  assign tile_x_first = intake_box[5:0];
  assign tile_x_last = intake_box[11:6];
  assign tile_y_first = intake_box[17:12];
  assign tile_y_last = intake_box[23:18];

  assign column_first = {2'b00, tile_x_first[5:2]} + 6'(tile_x_first[1:0] > slice_number[1:0]);
  assign column_last = {2'b00, tile_x_last[5:2]} - 6'(tile_x_last[1:0] < slice_number[1:0]);
  assign row_first = {1'b0, tile_y_first[5:1]} + {5'd0, tile_y_first[0] & ~slice_number[2]};
  assign row_last = {1'b0, tile_y_last[5:1]} - {5'd0, ~tile_y_last[0] & slice_number[2]};

  assign owns_tile = ~column_last[5] & ~row_last[5]
                   & (column_first <= column_last)
                   & (row_first <= row_last);

  // filtered record
  clock_gate u_record_gate (
    .clk         (core_clk),
    .enable      ((intake_valid & intake_flags[kfb_pkg::BFLAG_INSERT]) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (record_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      record_insert <= 1'b0;
      record_close <= 1'b0;
      record_flush <= 1'b0;
    end else begin
      record_insert <= intake_valid & intake_flags[kfb_pkg::BFLAG_INSERT] & owns_tile;
      record_close <= intake_valid & intake_flags[kfb_pkg::BFLAG_CLOSE];
      record_flush <= intake_valid & intake_flags[kfb_pkg::BFLAG_FLUSH];
    end
  end

  always_ff @(posedge record_clock) begin
    if (!rst_n) begin
      record_column_first <= '0;
      record_column_last <= '0;
      record_row_first <= '0;
      record_row_last <= '0;
      record_payload <= '0;
    end else begin
      record_column_first <= column_first[3:0];
      record_column_last <= column_last[3:0];
      record_row_first <= row_first[4:0];
      record_row_last <= row_last[4:0];
      record_payload <= intake_payload;
    end
  end

  // insertion data, loaded for records that enter a window
  clock_gate u_insert_gate (
    .clk         (core_clk),
    .enable      (record_insert | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    if (!rst_n) begin
      insert_column_first <= '0;
      insert_column_last <= '0;
      insert_row_first <= '0;
      insert_row_last <= '0;
      insert_payload <= '0;
    end else begin
      insert_column_first <= record_column_first;
      insert_column_last <= record_column_last;
      insert_row_first <= record_row_first;
      insert_row_last <= record_row_last;
      insert_payload <= record_payload;
    end
  end

endmodule
