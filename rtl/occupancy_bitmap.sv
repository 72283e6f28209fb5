module occupancy_bitmap (
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   set_valid,
  input  logic                   set_window,
  input  logic [3:0]             set_column_first,
  input  logic [3:0]             set_column_last,
  input  logic [4:0]             set_row_first,
  input  logic [4:0]             set_row_last,

  input  logic [1:0]             clear_window,

  input  logic                   fetch_valid,
  input  logic                   fetch_window,
  input  logic [31:0]            fetch_row_onehot,

  output logic [1:0][31:0][15:0] bitmap,
  output logic [1:0][31:0]       row_occupied
);

  logic [15:0] column_mask;
  logic [31:0] row_mask;

  // rectangle of the inserted box
  always_comb begin
    for (int column = 0; column < 16; column++) begin
      column_mask[column] = (set_column_first <= 4'(column)) & (4'(column) <= set_column_last);
    end
    for (int row = 0; row < 32; row++) begin
      row_mask[row] = (set_row_first <= 5'(row)) & (5'(row) <= set_row_last);
    end
  end

  for (genvar window = 0; window < 2; window++) begin : g_window
    for (genvar row = 0; row < 32; row++) begin : g_row
      logic        row_set;
      logic        row_fetch;
      logic        row_clock;
      logic [15:0] row_bits;
      logic        occupied;

      assign row_set = set_valid & (set_window == 1'(window)) & row_mask[row];
      assign row_fetch = fetch_valid & (fetch_window == 1'(window)) & fetch_row_onehot[row];

      // one gate per row, opened by an insertion, a window clear or reset
      clock_gate u_row_gate (
        .clk         (core_clk),
        .enable      (row_set | clear_window[window] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (row_clock)
      );

      always_ff @(posedge row_clock) begin
        if (!rst_n || clear_window[window]) begin
          row_bits <= '0;
        end else begin
          row_bits <= row_bits | column_mask;
        end
      end

      always_ff @(posedge core_clk) begin
        if (!rst_n) begin
          occupied <= 1'b0;
        end else if (row_set) begin
          occupied <= 1'b1;
        end else if (row_fetch) begin
          occupied <= 1'b0;
        end
      end

      assign bitmap[window][row] = row_bits;
      assign row_occupied[window][row] = occupied;
    end
  end

endmodule
