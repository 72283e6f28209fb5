module range_array #(
  parameter int WINDOW_DEPTH = kfb_pkg::WINDOW_DEPTH
) (
  input  logic                               core_clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               write_valid,
  input  logic                               write_window,
  input  logic [5:0]                         write_entry,
  input  logic [3:0]                         write_column_first,
  input  logic [3:0]                         write_column_last,
  input  logic [4:0]                         write_row_first,
  input  logic [4:0]                         write_row_last,

  input  logic [1:0]                         clear_window,

  output logic [1:0][WINDOW_DEPTH-1:0]       entry_valid,
  output logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_first,
  output logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_last,
  output logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_first,
  output logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last
);

  for (genvar window = 0; window < 2; window++) begin : g_window
    for (genvar entry = 0; entry < WINDOW_DEPTH; entry++) begin : g_entry
      logic       selected;
      logic       entry_clock;
      logic       valid;
      logic [3:0] first_column;
      logic [3:0] last_column;
      logic [4:0] first_row;
      logic [4:0] last_row;

      assign selected = write_valid & (write_window == 1'(window)) & (write_entry == 6'(entry));

      // the gate also opens on a window clear, which loads an invalid entry
      clock_gate u_entry_gate (
        .clk         (core_clk),
        .enable      (selected | clear_window[window] | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always_ff @(posedge entry_clock) begin
        if (!rst_n) begin
          valid <= 1'b0;
          first_column <= '0;
          last_column <= '0;
          first_row <= '0;
          last_row <= '0;
        end else begin
          valid <= selected;
          first_column <= write_column_first;
          last_column <= write_column_last;
          first_row <= write_row_first;
          last_row <= write_row_last;
        end
      end

      assign entry_valid[window][entry] = valid;
      assign column_first[window][entry] = first_column;
      assign column_last[window][entry] = last_column;
      assign row_first[window][entry] = first_row;
      assign row_last[window][entry] = last_row;
    end
  end

endmodule
