module window_control #(
  parameter int WINDOW_DEPTH = kfb_pkg::WINDOW_DEPTH
) (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            record_insert,
  input  logic            record_close,
  input  logic            record_flush,

  input  logic            free_valid,
  input  logic            free_window,
  input  logic            finish_valid,
  input  logic            finish_window,

  output logic            insert_valid,
  output logic            insert_window,
  output logic [5:0]      insert_entry,

  output logic [1:0]      drain_ready,
  output logic [1:0]      clear_window,
  output logic [1:0][15:0] state_number,
  output logic            window_free
);

  logic        fill_window;
  logic [5:0]  fill_count;
  logic        fill_nonempty;
  logic        fill_almost_full;
  logic [15:0] state_count;
  logic        free_pulse;
  logic        free_target;
  logic [1:0]  closed_mask;

  logic        insert;
  logic        close_before;
  logic        target_window;
  logic        close_full;
  logic        close_flush;
  logic        close_after;
  logic        first_insert;
  logic [6:0]  count_after;
  logic [15:0] state_next;
  logic [1:0]  close_now;

  // close, insert, then close on full or flush
  assign insert = record_insert;
  assign close_before = record_close & fill_nonempty;
  assign target_window = fill_window ^ close_before;
  assign close_full = insert & ~close_before & fill_almost_full;
  assign close_flush = record_flush & (insert | (~close_before & fill_nonempty));
  assign close_after = close_full | close_flush;
  assign first_insert = insert & (close_before | ~fill_nonempty);
  assign count_after = (close_before ? 7'd0 : {1'b0, fill_count}) + 7'(insert);
  assign state_next = state_count + 16'(record_close);

  always_comb begin
    close_now = '0;
    close_now[fill_window] = close_before;
    close_now[target_window] = close_now[target_window] | close_after;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      fill_window <= 1'b0;
      fill_count <= '0;
      fill_nonempty <= 1'b0;
      fill_almost_full <= 1'b0;
      state_count <= '0;
    end else begin
      fill_window <= target_window ^ close_after;
      fill_count <= close_after ? 6'd0 : count_after[5:0];
      fill_nonempty <= ~close_after & (insert | (~close_before & fill_nonempty));
      fill_almost_full <= ~close_after & (count_after == 7'(WINDOW_DEPTH - 1));
      state_count <= state_next;
    end
  end

  // insertion command for the next cycle
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
      insert_window <= 1'b0;
      insert_entry <= '0;
      closed_mask <= '0;
    end else begin
      insert_valid <= insert;
      insert_window <= target_window;
      insert_entry <= close_before ? 6'd0 : fill_count;
      closed_mask <= close_now;
    end
  end

  // window state numbers, loaded at the first insertion
  for (genvar window = 0; window < 2; window++) begin : g_window
    logic        number_load;
    logic        number_clock;
    logic [15:0] number;

    assign number_load = first_insert & (target_window == 1'(window));

    clock_gate u_number_gate (
      .clk         (core_clk),
      .enable      (number_load | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (number_clock)
    );

    always_ff @(posedge number_clock) begin
      if (!rst_n) begin
        number <= '0;
      end else begin
        number <= state_next;
      end
    end

    assign state_number[window] = number;
  end

  // A closed window may drain once its last insertion is written. window_free is
  // loaded with the pick of the last pair, so it is high while that pair's payload
  // read is presented. free_pulse is its twin inside the slice for the clears.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      drain_ready <= '0;
      free_pulse <= 1'b0;
      free_target <= 1'b0;
      window_free <= 1'b0;
    end else begin
      drain_ready <= (drain_ready | closed_mask) & ~({finish_window, ~finish_window} & {2{finish_valid}});
      free_pulse <= free_valid;
      free_target <= free_window;
      window_free <= free_valid;
    end
  end

  assign clear_window = {free_pulse & free_target, free_pulse & ~free_target};

endmodule
