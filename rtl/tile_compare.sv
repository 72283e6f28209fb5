module tile_compare #(
  parameter int WINDOW_DEPTH = kfb_pkg::WINDOW_DEPTH,
  parameter int COPIES = 4,
  parameter int SELECT_GROUP = 4
) (
  input  logic                               core_clk,
  input  logic                               rst_n,

  input  logic                               tile_valid,
  input  logic                               tile_header,
  input  logic                               tile_window_last,
  input  logic                               tile_window,
  input  logic [4:0]                         tile_row,
  input  logic [3:0]                         tile_column,
  output logic                               tile_pop,

  input  logic [1:0][WINDOW_DEPTH-1:0]       entry_valid,
  input  logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_first,
  input  logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_last,
  input  logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_first,
  input  logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last,

  input  logic                               next_take,
  output logic                               next_valid,
  output logic [WINDOW_DEPTH-1:0]            next_hit,
  output logic                               next_header,
  output logic                               next_window_last,
  output logic                               next_window,
  output logic [4:0]                         next_row,
  output logic [3:0]                         next_column
);

  logic                          compare_valid;
  logic                          compare_header;
  logic                          compare_window_last;
  logic [COPIES-1:0][4:0]        compare_row;
  logic [COPIES-1:0][3:0]        compare_column;

  localparam int SELECT_COPIES = (WINDOW_DEPTH + SELECT_GROUP - 1) / SELECT_GROUP;

  logic [SELECT_COPIES-1:0]      compare_select;
  logic                          next_free;
  logic                          compare_free;
  logic [WINDOW_DEPTH-1:0]       hit;

  assign next_free = ~next_valid | next_take;
  assign compare_free = ~compare_valid | next_free;
  assign tile_pop = tile_valid & compare_free;

  // tile under compare, copied to split its fanout. The window select drives
  // every range bit of an entry, so it has a copy for every few entries.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_header <= 1'b0;
      compare_window_last <= 1'b0;
      compare_select <= '0;
      compare_row <= '0;
      compare_column <= '0;
    end else if (compare_free) begin
      compare_valid <= tile_valid;
      compare_header <= tile_header;
      compare_window_last <= tile_window_last;
      compare_select <= {SELECT_COPIES{tile_window}};
      compare_row <= {COPIES{tile_row}};
      compare_column <= {COPIES{tile_column}};
    end
  end

  // range compare per entry
  always_comb begin
    for (int entry = 0; entry < WINDOW_DEPTH; entry++) begin
      int copy;
      logic window;
      logic [4:0] row;
      logic [3:0] column;
      copy = (entry * COPIES) / WINDOW_DEPTH;
      window = compare_select[entry / SELECT_GROUP];
      row = compare_row[copy];
      column = compare_column[copy];
      hit[entry] = entry_valid[window][entry]
                 & (column_first[window][entry] <= column)
                 & (column <= column_last[window][entry])
                 & (row_first[window][entry] <= row)
                 & (row <= row_last[window][entry]);
    end
  end

  // hit vector one tile ahead of the picker
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_hit <= '0;
      next_header <= 1'b0;
      next_window_last <= 1'b0;
      next_window <= 1'b0;
      next_row <= '0;
      next_column <= '0;
    end else if (next_free) begin
      next_valid <= compare_valid;
      next_hit <= compare_header ? WINDOW_DEPTH'(1) : hit;
      next_header <= compare_header;
      next_window_last <= compare_window_last;
      next_window <= compare_select[0];
      next_row <= compare_row[0];
      next_column <= compare_column[0];
    end
  end

endmodule
