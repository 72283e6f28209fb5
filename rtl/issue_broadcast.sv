module issue_broadcast
  import kfb_pkg::*;
(
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              box_valid,
  input  logic [127:0]      box_prim,
  input  logic [23:0]       box_tiles,
  input  logic              box_insert,
  input  logic              box_close,
  input  logic              box_flush,
  output logic              issue_ready,

  input  logic [7:0]        window_free,

  output logic [3:0]        bcast_valid,
  output logic [3:0][127:0] bcast_prim,
  output logic [3:0][23:0]  bcast_box,
  output logic [3:0][2:0]   bcast_flags,

  output logic              issued,
  output logic [7:0]        close_full_event,
  output logic [7:0]        close_flush_event,
  output logic [7:0]        close_state_event,
  output logic              stall_event
);

  logic                  issue_valid;
  logic [127:0]          issue_prim;
  logic [23:0]           issue_tiles;
  logic                  issue_insert;
  logic                  issue_close;
  logic                  issue_flush;
  logic                  issue_clock;

  logic [5:0]            tile_x0;
  logic [5:0]            tile_x1;
  logic [5:0]            tile_y0;
  logic [5:0]            tile_y1;
  logic                  same_group;
  logic                  next_group;
  logic [3:0]            column_from_low;
  logic [3:0]            column_to_high;
  logic [3:0]            column_touch;
  logic [1:0]            row_touch;
  logic [7:0]            touch;

  logic [7:0]            free;
  logic [ENTRY_BITS-1:0] open_count [8];
  logic [1:0]            closed_count [8];
  logic [7:0]            open_empty;
  logic [7:0]            open_last;
  logic [7:0]            has_open;
  logic [7:0]            open_after_close;
  logic [7:0]            slice_ok;
  logic                  can_issue;
  logic                  whole;
  logic                  split;
  logic                  close_act;
  logic                  flush_act;
  logic [7:0]            insert_act;
  logic [7:0]            state_close;
  logic [7:0]            full_close;
  logic [7:0]            flush_close;

  logic                  bcast_next_valid;
  logic [2:0]            bcast_next_flags;
  logic [3:0]            bcast_clock;

  // issue register
  assign issue_ready = ~issue_valid | whole;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_valid <= 1'b0;
    end else if (issue_ready) begin
      issue_valid <= box_valid;
    end
  end

  // gated rather than enabled, to keep the issue decision off every flop
  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      ((issue_ready & box_valid) | core_reset),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_prim <= box_prim;
    issue_tiles <= box_tiles;
  end

  always_ff @(posedge issue_clock) begin
    if (core_reset) begin
      issue_insert <= 1'b0;
      issue_flush <= 1'b0;
    end else begin
      issue_insert <= box_insert;
      issue_flush <= box_flush;
    end
  end

  // a split sends the close ahead and keeps the insert and flush here
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issue_close <= 1'b0;
    end else if (issue_ready) begin
      issue_close <= box_close;
    end else if (split) begin
      issue_close <= 1'b0;
    end
  end

  // slices touched
  assign tile_x0 = issue_tiles[5:0];
  assign tile_x1 = issue_tiles[11:6];
  assign tile_y0 = issue_tiles[17:12];
  assign tile_y1 = issue_tiles[23:18];

  assign same_group = tile_x1[5:2] == tile_x0[5:2];
  assign next_group = tile_x1[5:2] == tile_x0[5:2] + 4'd1;

  // columns from tx0 up and from tx1 down, within a group of four tiles
  assign column_from_low = 4'b1111 << tile_x0[1:0];
  assign column_to_high = 4'b1111 >> (2'd3 - tile_x1[1:0]);
  assign column_touch = same_group ? column_from_low & column_to_high
                      : next_group ? column_from_low | column_to_high
                      : 4'b1111;

  assign row_touch[0] = (tile_y0 != tile_y1) | ~tile_y0[0];
  assign row_touch[1] = (tile_y0 != tile_y1) | tile_y0[0];

  for (genvar s = 0; s < 8; s++) begin : g_touch
    assign touch[s] = issue_insert & column_touch[s % 4] & row_touch[s / 4];
  end

  // window model state
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      free <= '0;
    end else begin
      free <= window_free;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_state
    assign open_empty[s] = open_count[s] == '0;
    assign open_last[s] = open_count[s] == ENTRY_BITS'(WINDOW_DEPTH - 1);
    assign has_open[s] = closed_count[s] != 2'd2;
    assign open_after_close[s] = (closed_count[s] == 2'd0) | ((closed_count[s] == 2'd1) & open_empty[s]);
    assign slice_ok[s] = ~touch[s] | (issue_close ? open_after_close[s] : has_open[s]);
  end

  // issue or split
  assign can_issue = &slice_ok;
  assign whole = issue_valid & can_issue;
  assign split = issue_valid & issue_close & ~can_issue;
  assign close_act = issue_valid & issue_close;
  assign flush_act = whole & issue_flush;
  assign insert_act = touch & {8{whole}};

  // the model follows the slice rules: close, then insert, then flush
  for (genvar s = 0; s < 8; s++) begin : g_model
    assign state_close[s] = close_act & ~open_empty[s];
    assign full_close[s] = insert_act[s] & open_last[s] & ~state_close[s];
    assign flush_close[s] = flush_act & (insert_act[s] ? ~full_close[s] : ~open_empty[s] & ~state_close[s]);

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        open_count[s] <= '0;
      end else if (full_close[s] | flush_close[s]) begin
        open_count[s] <= '0;
      end else if (state_close[s]) begin
        open_count[s] <= ENTRY_BITS'(insert_act[s]);
      end else if (insert_act[s]) begin
        open_count[s] <= open_count[s] + ENTRY_BITS'(1);
      end
    end

    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        closed_count[s] <= '0;
      end else begin
        closed_count[s] <= closed_count[s]
                         + 2'(state_close[s])
                         + 2'(full_close[s])
                         + 2'(flush_close[s])
                         - 2'(free[s]);
      end
    end

    // model bounds, checked only with core_rst_n high and core_reset low, because
    // core_reset comes from a synchronizer that can start low before any reset has acted
    free_without_closed: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset)
      !(free[s] && closed_count[s] == 2'd0));

    closed_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset)
      closed_count[s] != 2'd3);
  end

  // broadcast
  assign bcast_next_valid = (whole & (issue_insert | issue_close | issue_flush)) | split;
  assign bcast_next_flags[BFLAG_INSERT] = issue_insert & can_issue;
  assign bcast_next_flags[BFLAG_CLOSE] = issue_close;
  assign bcast_next_flags[BFLAG_FLUSH] = issue_flush & can_issue;

  // one copy for each column of slices, north and south of the spine
  for (genvar c = 0; c < 4; c++) begin : g_copy
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bcast_valid[c] <= 1'b0;
      end else begin
        bcast_valid[c] <= bcast_next_valid;
      end
    end

    clock_gate u_copy_gate (
      .clk         (core_clk),
      .enable      (issue_valid | core_reset),
      .test_enable (scan_en),
      .gated_clk   (bcast_clock[c])
    );

    logic [127:0] copy_prim;
    logic [23:0]  copy_box;
    logic [2:0]   copy_flags;

    always_ff @(posedge bcast_clock[c]) begin
      copy_prim <= issue_prim;
      copy_box <= issue_tiles;
    end

    always_ff @(posedge bcast_clock[c]) begin
      if (core_reset) begin
        copy_flags <= '0;
      end else begin
        copy_flags <= bcast_next_flags;
      end
    end

    assign bcast_prim[c] = copy_prim;
    assign bcast_box[c] = copy_box;
    assign bcast_flags[c] = copy_flags;
  end

  // credit and counter strobes
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      issued <= 1'b0;
      close_full_event <= '0;
      close_flush_event <= '0;
      close_state_event <= '0;
      stall_event <= 1'b0;
    end else begin
      issued <= whole;
      close_full_event <= full_close;
      close_flush_event <= flush_close;
      close_state_event <= state_close;
      stall_event <= issue_valid & ~can_issue;
    end
  end

endmodule
