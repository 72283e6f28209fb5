module east_stage
  import kfb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         slice_valid,
  input  logic [139:0] slice_data,
  output logic         slice_credit,

  output logic         port_valid,
  output logic [139:0] port_data,
  input  logic         port_ready,

  output logic         pair_event
);

  localparam int BUFFER_DEPTH = EAST_CREDITS - 1;

  logic         output_enable;
  logic         held_valid;
  logic [139:0] held_data;
  logic [139:0] held_next;
  logic         held_clock;
  logic [BUFFER_DEPTH-1:0][139:0] buffer_entry;
  logic [BUFFER_DEPTH-1:0] entry_clock;
  logic [1:0]   write_index;
  logic [1:0]   read_index;
  logic [2:0]   buffer_count;
  logic         buffer_empty;
  logic         transfer;
  logic         load;
  logic         from_buffer;
  logic         bypass;
  logic         push;

  // each port has a synchronizer of its own to drop valid from the second edge
  // of a core reset, without a long wire from the reset unit
  sync_cell u_output_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (output_enable)
  );

  // output register, loaded whenever it is empty or being taken
  assign port_valid = held_valid & output_enable;
  assign port_data = held_data;
  assign transfer = port_valid & port_ready;
  assign load = ~held_valid | transfer;

  assign buffer_empty = buffer_count == 3'd0;
  assign from_buffer = load & ~buffer_empty;
  assign bypass = load & buffer_empty & slice_valid;
  assign push = slice_valid & ~bypass;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      held_valid <= 1'b0;
    end else if (load) begin
      held_valid <= ~buffer_empty | slice_valid;
    end
  end

  // the late ready only reaches this gate, and the data path does not wait for it
  assign held_next = buffer_empty ? slice_data : buffer_entry[read_index];

  clock_gate u_held_gate (
    .clk         (core_clk),
    .enable      (from_buffer | bypass | core_reset),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_data <= held_next;
  end

  // every arriving record is written at the tail, which advances only for a record that stays
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : g_entry
    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      ((slice_valid & (write_index == 2'(i))) | core_reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock[i])
    );

    logic [139:0] entry;

    always_ff @(posedge entry_clock[i]) begin
      entry <= slice_data;
    end

    assign buffer_entry[i] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_index <= '0;
      read_index <= '0;
      buffer_count <= '0;
    end else begin
      write_index <= write_index + 2'(push);
      read_index <= read_index + 2'(from_buffer);
      buffer_count <= buffer_count + 3'(push) - 3'(from_buffer);
    end
  end

  // slice credit and pair strobe
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      slice_credit <= 1'b0;
      pair_event <= 1'b0;
    end else begin
      slice_credit <= transfer;
      pair_event <= transfer & (held_data[127:126] == KIND_PAIR);
    end
  end

  // the slice keeps to its credits, checked only with core_rst_n high and core_reset low,
  // because core_reset comes from a synchronizer that can start low before any reset has acted
  buffer_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n || core_reset)
    !(push && buffer_count == 3'(BUFFER_DEPTH)));

endmodule
