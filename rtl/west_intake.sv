module west_intake
  import kfb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic         slices_ready,

  input  logic         prim_valid,
  input  logic [127:0] prim_data,
  output logic         prim_credit,

  output logic         head_valid,
  output logic [127:0] head_data,
  input  logic         head_pop,

  input  logic         issued,
  output logic         accept_event
);

  localparam int QUEUE_DEPTH = CREDIT_POOL;

  logic                   port_valid;
  logic [127:0]           port_data;
  logic                   port_clock;
  logic [QUEUE_DEPTH-1:0] write_select;
  logic [QUEUE_DEPTH-1:0] read_select;
  logic [3:0]             queue_count;
  logic                   count_above_one;
  logic [QUEUE_DEPTH-1:0] entry_clock;
  logic [QUEUE_DEPTH-1:0] [127:0] queue_entry;
  logic [2:0]             return_delay;
  logic [3:0]             grant_left;
  logic                   grant;
  logic                   credit_pulse;
  logic                   output_enable;

  // west port register
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= prim_valid;
    end
  end

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (prim_valid | core_reset),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    port_data <= prim_data;
  end

  assign accept_event = port_valid;

  // queue storage
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((port_valid & write_select[i]) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [127:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= port_data;
    end

    assign queue_entry[i] = entry;
  end

  // queue pointers, one-hot rings
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_select <= QUEUE_DEPTH'(1);
    end else if (port_valid) begin
      write_select <= {write_select[QUEUE_DEPTH-2:0], write_select[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_select <= QUEUE_DEPTH'(1);
    end else if (head_pop) begin
      read_select <= {read_select[QUEUE_DEPTH-2:0], read_select[QUEUE_DEPTH-1]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 4'(port_valid) - 4'(head_pop);
    end
  end

  assign count_above_one = queue_count > 4'd1;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= port_valid | count_above_one | (head_valid & ~head_pop);
    end
  end

  // head read
  always_comb begin
    head_data = '0;
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      head_data = head_data | (queue_entry[i] & {128{read_select[i]}});
    end
  end

  // credit return, five cycles after issue
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      return_delay <= '0;
    end else begin
      return_delay <= {return_delay[1:0], issued};
    end
  end

  // pool grant after reset, which gives way to a return due in the same cycle
  assign grant = slices_ready & (grant_left != 4'd0) & ~return_delay[2];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      grant_left <= 4'(CREDIT_POOL);
    end else if (grant) begin
      grant_left <= grant_left - 4'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= return_delay[2] | grant;
    end
  end

  // low from the second edge of a core reset
  sync_cell u_output_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (output_enable)
  );

  assign prim_credit = credit_pulse & output_enable;

  // setup unit keeps to its credits, checked only with core_rst_n high and core_reset low,
  // because core_reset comes from a synchronizer that can start low before any reset has acted
  queue_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset)
    !(port_valid && !head_pop && queue_count == 4'(QUEUE_DEPTH)));

endmodule
