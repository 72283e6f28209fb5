module tile_scanner (
  input  logic                   core_clk,
  input  logic                   rst_n,

  input  logic [1:0][31:0][15:0] bitmap,
  input  logic [1:0][31:0]       row_occupied,
  input  logic [1:0]             drain_ready,

  output logic                   fetch_valid,
  output logic                   fetch_window,
  output logic [31:0]            fetch_row_onehot,
  output logic                   finish_valid,
  output logic                   finish_window,

  input  logic                   tile_pop,
  output logic                   tile_valid,
  output logic                   tile_header,
  output logic                   tile_window_last,
  output logic                   tile_window,
  output logic [4:0]             tile_row,
  output logic [3:0]             tile_column
);

  localparam int ROW_DEPTH = 3;
  localparam int QUEUE_DEPTH = 4;

  logic                        scan_window;
  logic                        scan_started;
  logic [31:0]                 rows_left;
  logic [4:0]                  fetch_row;
  logic                        fetch_last_row;

  logic                        select_valid;
  logic                        select_window;
  logic [1:0][31:0]            select_line;
  logic [4:0]                  select_row;
  logic                        select_first;
  logic                        select_last;
  logic [15:0]                 select_bits;

  logic [ROW_DEPTH-1:0]        row_window;
  logic [ROW_DEPTH-1:0][4:0]   row_index;
  logic [ROW_DEPTH-1:0][15:0]  row_bits;
  logic [ROW_DEPTH-1:0]        row_first;
  logic [ROW_DEPTH-1:0]        row_last;
  logic [1:0]                  row_write;
  logic [1:0]                  row_read;
  logic [1:0]                  row_count;
  logic [1:0]                  rows_held;
  logic                        row_pop;
  logic [15:0]                 head_bits;
  logic                        head_single;

  logic                        column_valid;
  logic                        column_window;
  logic [4:0]                  column_row;
  logic [15:0]                 column_bits;
  logic                        column_header;
  logic                        column_last_row;
  logic                        column_single;
  logic [15:0]                 column_rest;
  logic [3:0]                  column_index;
  logic                        column_at_most_two;
  logic                        column_take;
  logic                        emit;
  logic                        emit_tile;

  logic [QUEUE_DEPTH-1:0]      queue_header;
  logic [QUEUE_DEPTH-1:0]      queue_window_last;
  logic [QUEUE_DEPTH-1:0]      queue_window;
  logic [QUEUE_DEPTH-1:0][4:0] queue_row;
  logic [QUEUE_DEPTH-1:0][3:0] queue_column;
  logic [1:0]                  queue_write;
  logic [1:0]                  queue_read;
  logic [2:0]                  queue_count;
  logic                        queue_space;

  // lowest occupied row of the draining window
  assign rows_left = row_occupied[scan_window];

  lowest_set #(
    .WIDTH      (32),
    .INDEX_BITS (5)
  ) u_row_find (
    .bits        (rows_left),
    .onehot      (fetch_row_onehot),
    .remainder   (),
    .index       (fetch_row),
    .at_most_one (fetch_last_row),
    .at_most_two ()
  );

  // rows are fetched against a count of rows held, so no ready signal runs
  // back from the column walk into this cycle
  assign fetch_valid = drain_ready[scan_window] & (rows_held != 2'(ROW_DEPTH));
  assign fetch_window = scan_window;
  assign finish_valid = fetch_valid & fetch_last_row;
  assign finish_window = scan_window;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      scan_window <= 1'b0;
      scan_started <= 1'b0;
    end else if (fetch_valid) begin
      scan_window <= scan_window ^ fetch_last_row;
      scan_started <= ~fetch_last_row;
    end
  end

  // row select
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      select_window <= 1'b0;
      select_line <= '0;
      select_row <= '0;
      select_first <= 1'b0;
      select_last <= 1'b0;
    end else begin
      select_valid <= fetch_valid;
      select_window <= scan_window;
      select_line[0] <= fetch_row_onehot & {32{fetch_valid & ~scan_window}};
      select_line[1] <= fetch_row_onehot & {32{fetch_valid & scan_window}};
      select_row <= fetch_row;
      select_first <= ~scan_started;
      select_last <= fetch_last_row;
    end
  end

  always_comb begin
    select_bits = '0;
    for (int row = 0; row < 32; row++) begin
      select_bits = select_bits
                  | ({16{select_line[0][row]}} & bitmap[0][row])
                  | ({16{select_line[1][row]}} & bitmap[1][row]);
    end
  end

  // row queue
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_window <= '0;
      row_index <= '0;
      row_bits <= '0;
      row_first <= '0;
      row_last <= '0;
    end else if (select_valid) begin
      row_window[row_write] <= select_window;
      row_index[row_write] <= select_row;
      row_bits[row_write] <= select_bits;
      row_first[row_write] <= select_first;
      row_last[row_write] <= select_last;
    end
  end

  assign row_pop = column_take & (row_count != 2'd0);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
      rows_held <= '0;
    end else begin
      row_write <= (select_valid & (row_write == 2'(ROW_DEPTH - 1))) ? 2'd0 : row_write + 2'(select_valid);
      row_read <= (row_pop & (row_read == 2'(ROW_DEPTH - 1))) ? 2'd0 : row_read + 2'(row_pop);
      row_count <= row_count + 2'(select_valid) - 2'(row_pop);
      rows_held <= rows_held + 2'(fetch_valid) - 2'(row_pop);
    end
  end

  assign head_bits = row_bits[row_read];

  lowest_set #(
    .WIDTH      (16),
    .INDEX_BITS (4)
  ) u_head_count (
    .bits        (head_bits),
    .onehot      (),
    .remainder   (),
    .index       (),
    .at_most_one (head_single),
    .at_most_two ()
  );

  // column walk, after the header item of a new window
  assign queue_space = ~queue_count[2];
  assign emit = column_valid & queue_space;
  assign emit_tile = emit & ~column_header;
  assign column_take = ~column_valid | (emit_tile & column_single);

  lowest_set #(
    .WIDTH      (16),
    .INDEX_BITS (4)
  ) u_column_find (
    .bits        (column_bits),
    .onehot      (),
    .remainder   (column_rest),
    .index       (column_index),
    .at_most_one (),
    .at_most_two (column_at_most_two)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_window <= 1'b0;
      column_row <= '0;
      column_bits <= '0;
      column_header <= 1'b0;
      column_last_row <= 1'b0;
      column_single <= 1'b0;
    end else if (column_take) begin
      column_valid <= row_count != 2'd0;
      column_window <= row_window[row_read];
      column_row <= row_index[row_read];
      column_bits <= head_bits;
      column_header <= row_first[row_read];
      column_last_row <= row_last[row_read];
      column_single <= head_single;
    end else if (emit_tile) begin
      column_bits <= column_rest;
      column_single <= column_at_most_two;
    end else if (emit) begin
      column_header <= 1'b0;
    end
  end

  // tile queue towards the compare
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_header <= '0;
      queue_window_last <= '0;
      queue_window <= '0;
      queue_row <= '0;
      queue_column <= '0;
    end else if (emit) begin
      queue_header[queue_write] <= column_header;
      queue_window_last[queue_write] <= column_last_row & column_single & ~column_header;
      queue_window[queue_write] <= column_window;
      queue_row[queue_write] <= column_row;
      queue_column[queue_write] <= column_index;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      queue_write <= queue_write + 2'(emit);
      queue_read <= queue_read + 2'(tile_pop);
      queue_count <= queue_count + 3'(emit) - 3'(tile_pop);
    end
  end

  assign tile_valid = queue_count != 3'd0;
  assign tile_header = queue_header[queue_read];
  assign tile_window_last = queue_window_last[queue_read];
  assign tile_window = queue_window[queue_read];
  assign tile_row = queue_row[queue_read];
  assign tile_column = queue_column[queue_read];

endmodule
