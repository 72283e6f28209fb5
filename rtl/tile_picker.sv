module tile_picker #(
  parameter int WINDOW_DEPTH = kfb_pkg::WINDOW_DEPTH
) (
  input  logic                    core_clk,
  input  logic                    rst_n,

  input  logic                    next_valid,
  input  logic [WINDOW_DEPTH-1:0] next_hit,
  input  logic                    next_header,
  input  logic                    next_window_last,
  input  logic                    next_window,
  input  logic [4:0]              next_row,
  input  logic [3:0]              next_column,
  output logic                    next_take,

  input  logic                    pick_allowed,
  output logic                    pick,
  output logic                    tile_push,
  output logic [4:0]              tile_push_row,
  output logic [3:0]              tile_push_column,
  output logic                    free_valid,
  output logic                    free_window,

  output logic                    pick_valid,
  output logic                    pick_header,
  output logic                    pick_window,
  output logic [5:0]              pick_entry,
  output logic                    pick_tile_end
);

  logic                    current_valid;
  logic [WINDOW_DEPTH-1:0] current_hit;
  logic                    current_last;
  logic                    current_first;
  logic                    current_header;
  logic                    current_window_last;
  logic                    current_window;
  logic [4:0]              current_row;
  logic [3:0]              current_column;

  logic [WINDOW_DEPTH-1:0] current_rest;
  logic [5:0]              current_entry;
  logic                    current_at_most_two;
  logic                    next_single;

  // oldest hit of the current tile
  lowest_set #(
    .WIDTH      (WINDOW_DEPTH),
    .INDEX_BITS (6)
  ) u_current_find (
    .bits        (current_hit),
    .onehot      (),
    .remainder   (current_rest),
    .index       (current_entry),
    .at_most_one (),
    .at_most_two (current_at_most_two)
  );

  // single hit in the waiting tile
  lowest_set #(
    .WIDTH      (WINDOW_DEPTH),
    .INDEX_BITS (6)
  ) u_next_find (
    .bits        (next_hit),
    .onehot      (),
    .remainder   (),
    .index       (),
    .at_most_one (next_single),
    .at_most_two ()
  );

  assign pick = current_valid & pick_allowed;
  assign next_take = next_valid & (~current_valid | (pick & current_last));

  assign tile_push = pick & current_first & ~current_header;
  assign tile_push_row = current_row;
  assign tile_push_column = current_column;

  assign free_valid = pick & current_last & current_window_last;
  assign free_window = current_window;

  // current tile
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_hit <= '0;
      current_last <= 1'b0;
      current_first <= 1'b0;
      current_header <= 1'b0;
      current_window_last <= 1'b0;
      current_window <= 1'b0;
      current_row <= '0;
      current_column <= '0;
    end else if (next_take) begin
      current_valid <= 1'b1;
      current_hit <= next_hit;
      current_last <= next_single;
      current_first <= 1'b1;
      current_header <= next_header;
      current_window_last <= next_window_last;
      current_window <= next_window;
      current_row <= next_row;
      current_column <= next_column;
    end else if (pick) begin
      current_valid <= ~current_last;
      current_hit <= current_rest;
      current_last <= current_at_most_two;
      current_first <= 1'b0;
    end
  end

  // pick register
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      pick_header <= 1'b0;
      pick_window <= 1'b0;
      pick_entry <= '0;
      pick_tile_end <= 1'b0;
    end else begin
      pick_valid <= pick;
      pick_header <= current_header;
      pick_window <= current_window;
      pick_entry <= current_entry;
      pick_tile_end <= current_last;
    end
  end

endmodule
