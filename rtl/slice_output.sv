module slice_output (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [2:0]   slice_number,

  input  logic         head_valid,
  input  logic [127:0] head_word,
  input  logic [4:0]   head_row,
  input  logic [3:0]   head_column,
  output logic         send,

  input  logic         out_credit,
  output logic         out_valid,
  output logic [139:0] out_data
);

  logic         credit_return;
  logic [2:0]   credits;
  logic         credit_left;
  logic         is_pair;
  logic [5:0]   tile_x;
  logic [5:0]   tile_y;
  logic         data_clock;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= out_credit;
    end
  end

  // credits for the east stage
  assign credit_left = credits != 3'd0;
  assign send = head_valid & credit_left;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credits <= 3'(kfb_pkg::EAST_CREDITS);
    end else begin
      credits <= credits - 3'(send) + 3'(credit_return);
    end
  end

  // global tile of a pair, zero for a window record
  assign is_pair = head_word[127:126] == kfb_pkg::KIND_PAIR;
  assign tile_x = is_pair ? {head_column, slice_number[1:0]} : 6'd0;
  assign tile_y = is_pair ? {head_row, slice_number[2]} : 6'd0;

  clock_gate u_data_gate (
    .clk         (core_clk),
    .enable      (send | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= send;
    end
  end

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      out_data <= '0;
    end else begin
      out_data <= {tile_y, tile_x, head_word};
    end
  end

endmodule
