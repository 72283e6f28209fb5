`timescale 1ns/1ps

module scan_tb;

  // chain table and flop probes, written from the chain map
  `include "chains.svh"

  localparam int IN_BIT = 0;
  localparam int OUT_BIT = 1;
  localparam int LENGTH = 2;
  localparam int OUT_INVERTED = 3;
  localparam int ERROR_LINES = 20;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [PORTS-1:0] scan_in = '0;
  wire [PORTS-1:0] scan_out;

  // functional inputs stay unknown, since shifting must not depend on them
  `DESIGN dut (
    .core_clk (clock),
`ifdef SECOND_CLOCK
    .`SECOND_CLOCK (clock),
`endif
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clock = ~clock;

  // bits shifted into each chain, oldest first
  bit shifted [CHAINS][$];
  int edges;
  int errors;
  longint outputs_checked;
  longint flops_checked;

  function automatic int longest();
    int length = 0;
    for (int c = 0; c < CHAINS; c++) begin
      length = CHAIN[c][LENGTH] > length ? CHAIN[c][LENGTH] : length;
    end
    return length;
  endfunction

  task automatic report(string message);
    errors++;
    if (errors <= ERROR_LINES) begin
      $display("SCAN ERROR %s", message);
    end
  endtask

  // a flop at position p holds the bit shifted in p edges before the last, and drives its complement
  task automatic check_flop(int chain, int position, bit inverted, logic qn, string name);
    logic expected;
    expected = ~(shifted[chain][edges - 1 - position] ^ inverted);
    flops_checked++;
    if (qn !== expected) begin
      report($sformatf("chain %0d position %0d %s: QN %b, expected %b after %0d edges", chain, position, name, qn,
                       expected, edges));
    end
  endtask

  task automatic check_outputs();
    for (int c = 0; c < CHAINS; c++) begin
      int length = CHAIN[c][LENGTH];
      logic expected;
      logic seen;
      if (edges >= length) begin
        expected = shifted[c][edges - length] ^ 1'(CHAIN[c][OUT_INVERTED]);
        seen = scan_out[CHAIN[c][OUT_BIT]];
        outputs_checked++;
        if (seen !== expected) begin
          report($sformatf("scan_out[%0d] of chain %0d is %b, expected %b after %0d edges", CHAIN[c][OUT_BIT], c,
                           seen, expected, edges));
        end
      end
    end
  endtask

  // edges before the first driven bit shift nothing that is checked
  always @(posedge clock) begin
    if (shifted[0].size() > 0) begin
      edges++;
    end
  end

  // outputs are checked and new bits driven in the middle of each low phase, and every flop each sixteenth
  // cycle once the chains hold only shifted bits
  task automatic shift(int count, bit walking);
    for (int k = 0; k < count; k++) begin
      @(negedge clock);
      check_outputs();
      if (k % 16 == 0 && edges >= longest()) begin
        check_flops();
      end
      for (int c = 0; c < CHAINS; c++) begin
        bit value = walking ? ((k + 5 * c) % 19 == 0) : 1'($urandom);
        shifted[c].push_back(value);
        scan_in[CHAIN[c][IN_BIT]] = value;
      end
    end
  endtask

  initial begin
    int span;
    void'($urandom(3));
    span = longest() + 40;
    shift(span, 1);
    shift(span, 0);
    @(negedge clock);
    check_outputs();
    check_flops();
    if (errors > 0) begin
      $error("SCAN FAIL: %0d wrong or unknown bits", errors);
      $finish;
    end
    $display("SCAN PASS: %0d chains, %0d flops, longest %0d, %0d output bits and %0d flop states checked", CHAINS,
             FLOPS, longest(), outputs_checked, flops_checked);
    $finish;
  end

endmodule
