module bin_slice #(
  parameter int WINDOW_DEPTH = kfb_pkg::WINDOW_DEPTH
) (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,

  input  logic         bcast_valid,
  input  logic [127:0] bcast_prim,
  input  logic [23:0]  bcast_box,
  input  logic [2:0]   bcast_flags,
  output logic         window_free,

  output logic         out_valid,
  output logic [139:0] out_data,
  input  logic         out_credit,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  logic [9:0]                         unit_rst_n;
  logic [2:0]                         slice_number;

  logic                               record_insert;
  logic                               record_close;
  logic                               record_flush;
  logic [3:0]                         insert_column_first;
  logic [3:0]                         insert_column_last;
  logic [4:0]                         insert_row_first;
  logic [4:0]                         insert_row_last;
  logic [124:0]                       insert_payload;
  logic                               insert_valid;
  logic                               insert_window;
  logic [5:0]                         insert_entry;

  logic [1:0]                         drain_ready;
  logic [1:0]                         clear_window;
  logic [1:0][15:0]                   state_number;

  logic [1:0][WINDOW_DEPTH-1:0]       entry_valid;
  logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_first;
  logic [1:0][WINDOW_DEPTH-1:0][3:0]  column_last;
  logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_first;
  logic [1:0][WINDOW_DEPTH-1:0][4:0]  row_last;

  logic [1:0][31:0][15:0]             bitmap;
  logic [1:0][31:0]                   row_occupied;
  logic                               fetch_valid;
  logic                               fetch_window;
  logic [31:0]                        fetch_row_onehot;
  logic                               finish_valid;
  logic                               finish_window;

  logic                               tile_valid;
  logic                               tile_header;
  logic                               tile_window_last;
  logic                               tile_window;
  logic [4:0]                         tile_row;
  logic [3:0]                         tile_column;
  logic                               tile_pop;

  logic                               next_valid;
  logic [WINDOW_DEPTH-1:0]            next_hit;
  logic                               next_header;
  logic                               next_window_last;
  logic                               next_window;
  logic [4:0]                         next_row;
  logic [3:0]                         next_column;
  logic                               next_take;

  logic                               pick_allowed;
  logic                               pick;
  logic                               tile_push;
  logic [4:0]                         tile_push_row;
  logic [3:0]                         tile_push_column;
  logic                               free_valid;
  logic                               free_window;
  logic                               pick_valid;
  logic                               pick_header;
  logic                               pick_window;
  logic [5:0]                         pick_entry;
  logic                               pick_tile_end;

  logic                               word_valid;
  logic [127:0]                       word;
  logic                               send;
  logic                               head_valid;
  logic [127:0]                       head_word;
  logic [4:0]                         head_row;
  logic [3:0]                         head_column;

  // chains are stitched in layout
  assign scan_out = 4'b0000;

  // reset port register, one copy for each unit to keep its fanout local
  always_ff @(posedge core_clk) begin
    unit_rst_n <= {10{rst_n}};
  end

  intake_filter u_intake (
    .core_clk            (core_clk),
    .rst_n               (unit_rst_n[0]),
    .scan_en             (scan_en),
    .slice_id            (slice_id),
    .bcast_valid         (bcast_valid),
    .bcast_prim          (bcast_prim),
    .bcast_box           (bcast_box),
    .bcast_flags         (bcast_flags),
    .slice_number        (slice_number),
    .record_insert       (record_insert),
    .record_close        (record_close),
    .record_flush        (record_flush),
    .insert_column_first (insert_column_first),
    .insert_column_last  (insert_column_last),
    .insert_row_first    (insert_row_first),
    .insert_row_last     (insert_row_last),
    .insert_payload      (insert_payload)
  );

  window_control #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_window (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[1]),
    .scan_en       (scan_en),
    .record_insert (record_insert),
    .record_close  (record_close),
    .record_flush  (record_flush),
    .free_valid    (free_valid),
    .free_window   (free_window),
    .finish_valid  (finish_valid),
    .finish_window (finish_window),
    .insert_valid  (insert_valid),
    .insert_window (insert_window),
    .insert_entry  (insert_entry),
    .drain_ready   (drain_ready),
    .clear_window  (clear_window),
    .state_number  (state_number),
    .window_free   (window_free)
  );

  range_array #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_ranges (
    .core_clk           (core_clk),
    .rst_n              (unit_rst_n[2]),
    .scan_en            (scan_en),
    .write_valid        (insert_valid),
    .write_window       (insert_window),
    .write_entry        (insert_entry),
    .write_column_first (insert_column_first),
    .write_column_last  (insert_column_last),
    .write_row_first    (insert_row_first),
    .write_row_last     (insert_row_last),
    .clear_window       (clear_window),
    .entry_valid        (entry_valid),
    .column_first       (column_first),
    .column_last        (column_last),
    .row_first          (row_first),
    .row_last           (row_last)
  );

  occupancy_bitmap u_bitmap (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[3]),
    .scan_en          (scan_en),
    .set_valid        (insert_valid),
    .set_window       (insert_window),
    .set_column_first (insert_column_first),
    .set_column_last  (insert_column_last),
    .set_row_first    (insert_row_first),
    .set_row_last     (insert_row_last),
    .clear_window     (clear_window),
    .fetch_valid      (fetch_valid),
    .fetch_window     (fetch_window),
    .fetch_row_onehot (fetch_row_onehot),
    .bitmap           (bitmap),
    .row_occupied     (row_occupied)
  );

  tile_scanner u_scanner (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[4]),
    .bitmap           (bitmap),
    .row_occupied     (row_occupied),
    .drain_ready      (drain_ready),
    .fetch_valid      (fetch_valid),
    .fetch_window     (fetch_window),
    .fetch_row_onehot (fetch_row_onehot),
    .finish_valid     (finish_valid),
    .finish_window    (finish_window),
    .tile_pop         (tile_pop),
    .tile_valid       (tile_valid),
    .tile_header      (tile_header),
    .tile_window_last (tile_window_last),
    .tile_window      (tile_window),
    .tile_row         (tile_row),
    .tile_column      (tile_column)
  );

  tile_compare #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_compare (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[5]),
    .tile_valid       (tile_valid),
    .tile_header      (tile_header),
    .tile_window_last (tile_window_last),
    .tile_window      (tile_window),
    .tile_row         (tile_row),
    .tile_column      (tile_column),
    .tile_pop         (tile_pop),
    .entry_valid      (entry_valid),
    .column_first     (column_first),
    .column_last      (column_last),
    .row_first        (row_first),
    .row_last         (row_last),
    .next_take        (next_take),
    .next_valid       (next_valid),
    .next_hit         (next_hit),
    .next_header      (next_header),
    .next_window_last (next_window_last),
    .next_window      (next_window),
    .next_row         (next_row),
    .next_column      (next_column)
  );

  tile_picker #(
    .WINDOW_DEPTH (WINDOW_DEPTH)
  ) u_picker (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[6]),
    .next_valid       (next_valid),
    .next_hit         (next_hit),
    .next_header      (next_header),
    .next_window_last (next_window_last),
    .next_window      (next_window),
    .next_row         (next_row),
    .next_column      (next_column),
    .next_take        (next_take),
    .pick_allowed     (pick_allowed),
    .pick             (pick),
    .tile_push        (tile_push),
    .tile_push_row    (tile_push_row),
    .tile_push_column (tile_push_column),
    .free_valid       (free_valid),
    .free_window      (free_window),
    .pick_valid       (pick_valid),
    .pick_header      (pick_header),
    .pick_window      (pick_window),
    .pick_entry       (pick_entry),
    .pick_tile_end    (pick_tile_end)
  );

  payload_ram u_payload (
    .core_clk      (core_clk),
    .rst_n         (unit_rst_n[7]),
    .scan_en       (scan_en),
    .write_valid   (insert_valid),
    .write_window  (insert_window),
    .write_entry   (insert_entry),
    .write_payload (insert_payload),
    .read_valid    (pick_valid),
    .read_header   (pick_header),
    .read_window   (pick_window),
    .read_entry    (pick_entry),
    .read_tile_end (pick_tile_end),
    .state_number  (state_number),
    .word_valid    (word_valid),
    .word          (word)
  );

  release_fifo u_release (
    .core_clk         (core_clk),
    .rst_n            (unit_rst_n[8]),
    .scan_en          (scan_en),
    .pick             (pick),
    .pick_allowed     (pick_allowed),
    .word_valid       (word_valid),
    .word             (word),
    .tile_push        (tile_push),
    .tile_push_row    (tile_push_row),
    .tile_push_column (tile_push_column),
    .send             (send),
    .head_valid       (head_valid),
    .head_word        (head_word),
    .head_row         (head_row),
    .head_column      (head_column)
  );

  slice_output u_output (
    .core_clk     (core_clk),
    .rst_n        (unit_rst_n[9]),
    .scan_en      (scan_en),
    .slice_number (slice_number),
    .head_valid   (head_valid),
    .head_word    (head_word),
    .head_row     (head_row),
    .head_column  (head_column),
    .send         (send),
    .out_credit   (out_credit),
    .out_valid    (out_valid),
    .out_data     (out_data)
  );

endmodule
