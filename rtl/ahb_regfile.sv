module ahb_regfile (
  input  logic              hclk,
  input  logic              hresetn,
  input  logic              scan_en,

  input  logic              hsel,
  input  logic [11:0]       haddr,
  input  logic [1:0]        htrans,
  input  logic              hwrite,
  input  logic [31:0]       hwdata,
  input  logic              hready,
  output logic              hreadyout,
  output logic              hresp,
  output logic [31:0]       hrdata,

  output logic              snapshot_request,
  output logic              snapshot_with_clear,
  output logic              clear_request,
  input  logic              snapshot_acknowledge,
  input  logic              clear_acknowledge,
  input  logic [12:0][31:0] snapshot_counts,
  input  logic              core_reset
);

  localparam logic [31:0] ID_VALUE = 32'h4B464231;
  localparam logic [9:0]  ID_WORD = 10'h000;
  localparam logic [9:0]  STATUS_WORD = 10'h001;
  localparam logic [9:0]  CONTROL_WORD = 10'h002;
  localparam logic [9:0]  COUNTER_WORD = 10'h004;
  localparam logic [9:0]  REVISION_WORD = 10'h014;

  logic              taken;
  logic [9:0]        word;
  logic              control_write;
  logic              read_id;
  logic              read_status;
  logic              read_control;
  logic [12:0]       read_counter;
  logic              read_revision;
  logic [31:0]       read_value;

  logic [2:0]        settle;
  logic              settled;
  logic              snapshot_pending;
  logic              clear_pending;
  logic              snapshot_closing;
  logic              clear_closing;
  logic              snapshot_ready;
  logic              clear_ready;
  logic              start_clear_alone;
  logic              snapshot_done;
  logic              clear_done;
  logic              snapshot_busy;
  logic              clear_channel_busy;
  logic              clear_busy;
  logic              start_snapshot;
  logic              start_clear;
  logic              core_in_reset;
  logic              copy;
  logic              copy_clock;
  logic [12:0][31:0] counter_value;

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // address phase
  assign taken = hsel & htrans[1] & hready;
  assign word = haddr[11:2];

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      control_write <= 1'b0;
      read_id <= 1'b0;
      read_status <= 1'b0;
      read_control <= 1'b0;
      read_counter <= '0;
      read_revision <= 1'b0;
    end else begin
      control_write <= taken & hwrite & (word == CONTROL_WORD);
      read_id <= taken & ~hwrite & (word == ID_WORD);
      read_status <= taken & ~hwrite & (word == STATUS_WORD);
      read_control <= taken & ~hwrite & (word == CONTROL_WORD);
      for (int i = 0; i < 13; i++) begin
        read_counter[i] <= taken & ~hwrite & (word == COUNTER_WORD + 10'(i));
      end
      read_revision <= taken & ~hwrite & (word == REVISION_WORD);
    end
  end

  // data phase read
  always_comb begin
    read_value = '0;
    for (int i = 0; i < 13; i++) begin
      read_value = read_value | (counter_value[i] & {32{read_counter[i]}});
    end
  end

  assign hrdata = (ID_VALUE & {32{read_id}})
                | ({29'd0, core_in_reset, clear_busy, snapshot_busy} & {32{read_status}})
                | ({30'd0, clear_busy, snapshot_busy} & {32{read_control}})
                | ({8'd0, kfb_pkg::LAYER_RELEASE, kfb_pkg::ECO_LEVEL, kfb_pkg::RTL_REVISION} & {32{read_revision}})
                | read_value;

  // acknowledge and core reset synchronizers
  sync_cell u_snapshot_ack_sync (
    .clk (hclk),
    .d   (snapshot_acknowledge),
    .q   (snapshot_done)
  );

  sync_cell u_clear_ack_sync (
    .clk (hclk),
    .d   (clear_acknowledge),
    .q   (clear_done)
  );

  sync_cell u_core_reset_sync (
    .clk (hclk),
    .d   (core_reset),
    .q   (core_in_reset)
  );

  // An operation is busy from the edge after its write until the edge after its acknowledge has fallen
  // through the synchronizer, which ends the four-phase handshake. An acknowledge that hresetn's abandoned
  // request left behind belongs to no operation of this side, so it never makes a write be ignored; a new
  // request waits for it to fall instead.
  assign snapshot_busy = snapshot_pending | snapshot_request | snapshot_closing;
  assign clear_channel_busy = clear_pending | clear_request | clear_closing;
  assign clear_busy = clear_channel_busy | (snapshot_busy & snapshot_with_clear);

  // one write asking for both sends the clear with the snapshot, to make both act at one core edge
  assign start_snapshot = control_write & hwdata[0] & ~snapshot_busy;
  assign start_clear = control_write & hwdata[1] & ~clear_busy;
  assign start_clear_alone = start_clear & ~start_snapshot;

  // Requests wait six cycles after hresetn, so that an acknowledge of an abandoned request that is still in
  // the synchronizer has shown in it by then and is not taken for a new one.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= '0;
    end else if (!settled) begin
      settle <= settle + 3'd1;
    end
  end

  assign settled = settle == 3'd6;

  // a request leaves at the edge after its write, or later when the wait is not over or the
  // acknowledge of an earlier request is still high
  assign snapshot_ready = settled & ~snapshot_done;
  assign clear_ready = settled & ~clear_done;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      snapshot_pending <= 1'b0;
      snapshot_with_clear <= 1'b0;
      snapshot_request <= 1'b0;
      snapshot_closing <= 1'b0;
    end else begin
      if (start_snapshot) begin
        snapshot_with_clear <= start_clear;
      end
      snapshot_pending <= (snapshot_pending | start_snapshot) & ~snapshot_ready;
      snapshot_request <= (snapshot_request & ~snapshot_done) | ((snapshot_pending | start_snapshot) & snapshot_ready);
      snapshot_closing <= (snapshot_closing | snapshot_request) & snapshot_done;
    end
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      clear_pending <= 1'b0;
      clear_request <= 1'b0;
      clear_closing <= 1'b0;
    end else begin
      clear_pending <= (clear_pending | start_clear_alone) & ~clear_ready;
      clear_request <= (clear_request & ~clear_done) | ((clear_pending | start_clear_alone) & clear_ready);
      clear_closing <= (clear_closing | clear_request) & clear_done;
    end
  end

  // The counter registers take the held snapshot at the edge at which busy falls. The core side loaded it
  // at the edge that raised the acknowledge, and has not loaded it since, because the request stays low.
  assign copy = snapshot_closing & ~snapshot_done;

  clock_gate u_copy_gate (
    .clk         (hclk),
    .enable      (copy | ~hresetn),
    .test_enable (scan_en),
    .gated_clk   (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    if (!hresetn) begin
      counter_value <= '0;
    end else begin
      counter_value <= snapshot_counts;
    end
  end

endmodule
