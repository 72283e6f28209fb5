module kingfisher_bin (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         prim_valid,
  input  logic [127:0] prim_data,
  output logic         prim_credit,
  output logic         rast0_valid,
  output logic [139:0] rast0_data,
  input  logic         rast0_ready,
  output logic         rast1_valid,
  output logic [139:0] rast1_data,
  input  logic         rast1_ready,
  output logic         rast2_valid,
  output logic [139:0] rast2_data,
  input  logic         rast2_ready,
  output logic         rast3_valid,
  output logic [139:0] rast3_data,
  input  logic         rast3_ready,
  output logic         rast4_valid,
  output logic [139:0] rast4_data,
  input  logic         rast4_ready,
  output logic         rast5_valid,
  output logic [139:0] rast5_data,
  input  logic         rast5_ready,
  output logic         rast6_valid,
  output logic [139:0] rast6_data,
  input  logic         rast6_ready,
  output logic         rast7_valid,
  output logic [139:0] rast7_data,
  input  logic         rast7_ready,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic         hresp,
  output logic [31:0]  hrdata,

  input  logic         scan_en,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  logic                core_reset;
  logic [7:0]          slice_rst_n;
  logic                slices_ready;

  logic                head_valid;
  logic [127:0]        head_data;
  logic                head_pop;
  logic                accept_event;

  logic                box_valid;
  logic [127:0]        box_prim;
  logic [23:0]         box_tiles;
  logic                box_insert;
  logic                box_close;
  logic                box_flush;
  logic                issue_ready;

  logic [3:0]          bcast_valid;
  logic [3:0][127:0]   bcast_prim;
  logic [3:0][23:0]    bcast_box;
  logic [3:0][2:0]     bcast_flags;
  logic [7:0]          window_free;
  logic                issued;
  logic [7:0]          close_full_event;
  logic [7:0]          close_flush_event;
  logic [7:0]          close_state_event;
  logic                stall_event;

  logic [7:0]          slice_out_valid;
  logic [7:0][139:0]   slice_out_data;
  logic [7:0]          slice_out_credit;
  logic [7:0]          port_valid;
  logic [7:0][139:0]   port_data;
  logic [7:0]          port_ready;
  logic [7:0]          pair_event;

  logic                snapshot_request;
  logic                snapshot_with_clear;
  logic                clear_request;
  logic                snapshot_acknowledge;
  logic                clear_acknowledge;
  logic [12:0][31:0]   snapshot_counts;

  // resets
  reset_control u_reset (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset   (core_reset),
    .slice_rst_n  (slice_rst_n),
    .slices_ready (slices_ready)
  );

  // west column
  west_intake u_intake (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .core_reset   (core_reset),
    .scan_en      (scan_en),
    .slices_ready (slices_ready),
    .prim_valid   (prim_valid),
    .prim_data    (prim_data),
    .prim_credit  (prim_credit),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_pop     (head_pop),
    .issued       (issued),
    .accept_event (accept_event)
  );

  box_unit u_box (
    .core_clk    (core_clk),
    .core_reset  (core_reset),
    .scan_en     (scan_en),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_pop    (head_pop),
    .issue_ready (issue_ready),
    .box_valid   (box_valid),
    .box_prim    (box_prim),
    .box_tiles   (box_tiles),
    .box_insert  (box_insert),
    .box_close   (box_close),
    .box_flush   (box_flush)
  );

  issue_broadcast u_issue (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .core_reset        (core_reset),
    .scan_en           (scan_en),
    .box_valid         (box_valid),
    .box_prim          (box_prim),
    .box_tiles         (box_tiles),
    .box_insert        (box_insert),
    .box_close         (box_close),
    .box_flush         (box_flush),
    .issue_ready       (issue_ready),
    .window_free       (window_free),
    .bcast_valid       (bcast_valid),
    .bcast_prim        (bcast_prim),
    .bcast_box         (bcast_box),
    .bcast_flags       (bcast_flags),
    .issued            (issued),
    .close_full_event  (close_full_event),
    .close_flush_event (close_flush_event),
    .close_state_event (close_state_event),
    .stall_event       (stall_event)
  );

  // slices
  bin_slice u_slice0 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[0]),
    .slice_id    (3'd0),
    .bcast_valid (bcast_valid[0]),
    .bcast_prim  (bcast_prim[0]),
    .bcast_box   (bcast_box[0]),
    .bcast_flags (bcast_flags[0]),
    .window_free (window_free[0]),
    .out_valid   (slice_out_valid[0]),
    .out_data    (slice_out_data[0]),
    .out_credit  (slice_out_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  bin_slice u_slice1 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[1]),
    .slice_id    (3'd1),
    .bcast_valid (bcast_valid[1]),
    .bcast_prim  (bcast_prim[1]),
    .bcast_box   (bcast_box[1]),
    .bcast_flags (bcast_flags[1]),
    .window_free (window_free[1]),
    .out_valid   (slice_out_valid[1]),
    .out_data    (slice_out_data[1]),
    .out_credit  (slice_out_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  bin_slice u_slice2 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[2]),
    .slice_id    (3'd2),
    .bcast_valid (bcast_valid[2]),
    .bcast_prim  (bcast_prim[2]),
    .bcast_box   (bcast_box[2]),
    .bcast_flags (bcast_flags[2]),
    .window_free (window_free[2]),
    .out_valid   (slice_out_valid[2]),
    .out_data    (slice_out_data[2]),
    .out_credit  (slice_out_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  bin_slice u_slice3 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[3]),
    .slice_id    (3'd3),
    .bcast_valid (bcast_valid[3]),
    .bcast_prim  (bcast_prim[3]),
    .bcast_box   (bcast_box[3]),
    .bcast_flags (bcast_flags[3]),
    .window_free (window_free[3]),
    .out_valid   (slice_out_valid[3]),
    .out_data    (slice_out_data[3]),
    .out_credit  (slice_out_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  bin_slice u_slice4 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[4]),
    .slice_id    (3'd4),
    .bcast_valid (bcast_valid[0]),
    .bcast_prim  (bcast_prim[0]),
    .bcast_box   (bcast_box[0]),
    .bcast_flags (bcast_flags[0]),
    .window_free (window_free[4]),
    .out_valid   (slice_out_valid[4]),
    .out_data    (slice_out_data[4]),
    .out_credit  (slice_out_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  bin_slice u_slice5 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[5]),
    .slice_id    (3'd5),
    .bcast_valid (bcast_valid[1]),
    .bcast_prim  (bcast_prim[1]),
    .bcast_box   (bcast_box[1]),
    .bcast_flags (bcast_flags[1]),
    .window_free (window_free[5]),
    .out_valid   (slice_out_valid[5]),
    .out_data    (slice_out_data[5]),
    .out_credit  (slice_out_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  bin_slice u_slice6 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[6]),
    .slice_id    (3'd6),
    .bcast_valid (bcast_valid[2]),
    .bcast_prim  (bcast_prim[2]),
    .bcast_box   (bcast_box[2]),
    .bcast_flags (bcast_flags[2]),
    .window_free (window_free[6]),
    .out_valid   (slice_out_valid[6]),
    .out_data    (slice_out_data[6]),
    .out_credit  (slice_out_credit[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  bin_slice u_slice7 (
    .core_clk    (core_clk),
    .rst_n       (slice_rst_n[7]),
    .slice_id    (3'd7),
    .bcast_valid (bcast_valid[3]),
    .bcast_prim  (bcast_prim[3]),
    .bcast_box   (bcast_box[3]),
    .bcast_flags (bcast_flags[3]),
    .window_free (window_free[7]),
    .out_valid   (slice_out_valid[7]),
    .out_data    (slice_out_data[7]),
    .out_credit  (slice_out_credit[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // east column
  for (genvar n = 0; n < 8; n++) begin : g_east
    east_stage u_east (
      .core_clk     (core_clk),
      .core_rst_n   (core_rst_n),
      .core_reset   (core_reset),
      .scan_en      (scan_en),
      .slice_valid  (slice_out_valid[n]),
      .slice_data   (slice_out_data[n]),
      .slice_credit (slice_out_credit[n]),
      .port_valid   (port_valid[n]),
      .port_data    (port_data[n]),
      .port_ready   (port_ready[n]),
      .pair_event   (pair_event[n])
    );
  end

  assign rast0_valid = port_valid[0];
  assign rast0_data = port_data[0];
  assign port_ready[0] = rast0_ready;

  assign rast1_valid = port_valid[1];
  assign rast1_data = port_data[1];
  assign port_ready[1] = rast1_ready;

  assign rast2_valid = port_valid[2];
  assign rast2_data = port_data[2];
  assign port_ready[2] = rast2_ready;

  assign rast3_valid = port_valid[3];
  assign rast3_data = port_data[3];
  assign port_ready[3] = rast3_ready;

  assign rast4_valid = port_valid[4];
  assign rast4_data = port_data[4];
  assign port_ready[4] = rast4_ready;

  assign rast5_valid = port_valid[5];
  assign rast5_data = port_data[5];
  assign port_ready[5] = rast5_ready;

  assign rast6_valid = port_valid[6];
  assign rast6_data = port_data[6];
  assign port_ready[6] = rast6_ready;

  assign rast7_valid = port_valid[7];
  assign rast7_data = port_data[7];
  assign port_ready[7] = rast7_ready;

  // register file and counters
  event_counters u_counters (
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .scan_en              (scan_en),
    .accept_event         (accept_event),
    .pair_event           (pair_event),
    .close_full_event     (close_full_event),
    .close_flush_event    (close_flush_event),
    .close_state_event    (close_state_event),
    .stall_event          (stall_event),
    .snapshot_request     (snapshot_request),
    .snapshot_with_clear  (snapshot_with_clear),
    .clear_request        (clear_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_counts      (snapshot_counts)
  );

  ahb_regfile u_regfile (
    .hclk                 (hclk),
    .hresetn              (hresetn),
    .scan_en              (scan_en),
    .hsel                 (hsel),
    .haddr                (haddr),
    .htrans               (htrans),
    .hwrite               (hwrite),
    .hwdata               (hwdata),
    .hready               (hready),
    .hreadyout            (hreadyout),
    .hresp                (hresp),
    .hrdata               (hrdata),
    .snapshot_request     (snapshot_request),
    .snapshot_with_clear  (snapshot_with_clear),
    .clear_request        (clear_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .clear_acknowledge    (clear_acknowledge),
    .snapshot_counts      (snapshot_counts),
    .core_reset           (core_reset)
  );

  // top chains are not stitched yet
  assign scan_out[35:32] = '0;

endmodule
