module event_counters (
  input  logic              core_clk,
  input  logic              core_reset,
  input  logic              scan_en,

  input  logic              accept_event,
  input  logic [7:0]        pair_event,
  input  logic [7:0]        close_full_event,
  input  logic [7:0]        close_flush_event,
  input  logic [7:0]        close_state_event,
  input  logic              stall_event,

  input  logic              snapshot_request,
  input  logic              snapshot_with_clear,
  input  logic              clear_request,
  output logic              snapshot_acknowledge,
  output logic              clear_acknowledge,
  output logic [12:0][31:0] snapshot_counts
);

  logic              accept_seen;
  logic [7:0]        pair_seen;
  logic              stall_seen;
  logic [3:0]        close_full_sum;
  logic [3:0]        close_flush_sum;
  logic [3:0]        close_state_sum;
  logic [12:0][3:0]  increment;
  logic [12:0][31:0] counts;

  logic              snapshot_sync;
  logic              snapshot_seen;
  logic              snapshot_take;
  logic              snapshot_clear;
  logic              clear_sync;
  logic              clear_seen;
  logic              clear_take;
  logic              clear_now;
  logic              snapshot_clock;

  function automatic logic [3:0] ones(input logic [7:0] bits);
    logic [3:0] total;
    total = '0;
    for (int i = 0; i < 8; i++) begin
      total = total + 4'(bits[i]);
    end
    return total;
  endfunction

  // strobes cross the die and are registered on arrival
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      accept_seen <= 1'b0;
      pair_seen <= '0;
      stall_seen <= 1'b0;
      close_full_sum <= '0;
      close_flush_sum <= '0;
      close_state_sum <= '0;
    end else begin
      accept_seen <= accept_event;
      pair_seen <= pair_event;
      stall_seen <= stall_event;
      close_full_sum <= ones(close_full_event);
      close_flush_sum <= ones(close_flush_event);
      close_state_sum <= ones(close_state_event);
    end
  end

  // counter order follows the register map
  always_comb begin
    increment[0] = 4'(accept_seen);
    for (int n = 0; n < 8; n++) begin
      increment[1 + n] = 4'(pair_seen[n]);
    end
    increment[9] = close_full_sum;
    increment[10] = close_flush_sum;
    increment[11] = close_state_sum;
    increment[12] = 4'(stall_seen);
  end

  always_ff @(posedge core_clk) begin
    if (core_reset | clear_now) begin
      counts <= '0;
    end else begin
      for (int i = 0; i < 13; i++) begin
        counts[i] <= counts[i] + 32'(increment[i]);
      end
    end
  end

  // request edges, without reset so that they follow the requests through a core reset
  sync_cell u_snapshot_sync (
    .clk (core_clk),
    .d   (snapshot_request),
    .q   (snapshot_sync)
  );

  sync_cell u_clear_sync (
    .clk (core_clk),
    .d   (clear_request),
    .q   (clear_sync)
  );

  always_ff @(posedge core_clk) begin
    snapshot_seen <= snapshot_sync;
    snapshot_take <= snapshot_sync & ~snapshot_seen;
    snapshot_acknowledge <= snapshot_seen;
    clear_seen <= clear_sync;
    clear_take <= clear_sync & ~clear_seen;
    clear_acknowledge <= clear_seen;
  end

  // the clear flag is taken into one flop before use. A flag that changes under
  // an hresetn then clears every counter or none.
  always_ff @(posedge core_clk) begin
    if (snapshot_sync & ~snapshot_seen) begin
      snapshot_clear <= snapshot_with_clear;
    end
  end

  assign clear_now = clear_take | (snapshot_take & snapshot_clear);

  // held snapshot, whose gate leaves out the reset because a core reset must not change it
  clock_gate u_snapshot_gate (
    .clk         (core_clk),
    .enable      (snapshot_take),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always_ff @(posedge snapshot_clock) begin
    snapshot_counts <= counts;
  end

endmodule
