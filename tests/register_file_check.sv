`timescale 1ns/1ps

module register_file_check (
  input logic        rclk,
  input logic        wclk,
  input logic        ren_in,
  input logic        wen_in,
  input logic [63:0] rdata_out
);

  // bench signals
  wire core_clk = $root.kingfisher_bin_power_tb.core_clk;
  wire scan_en = $root.kingfisher_bin_power_tb.scan_en;
  wire unit_rst_n = $root.kingfisher_bin_power_tb.unit_rst_n;
  wire report_now = $root.kingfisher_bin_power_tb.report_now;

  string name;
  bit armed;
  int read_edges;
  int write_edges;
  bit read_due;
  bit write_due;
  logic sampled_read_enable;
  logic sampled_write_enable;
  logic sampled_rst_n;
  logic sampled_scan_en;
  logic [63:0] sampled_read_data;
  longint read_enabled_cycles;
  longint read_idle_cycles;
  longint write_enabled_cycles;
  longint write_idle_cycles;
  longint reset_cycles;
  longint scan_cycles;

  initial begin
    name = $sformatf("%m");
    armed = 0;
    read_edges = 0;
    write_edges = 0;
    read_due = 0;
    write_due = 0;
    sampled_read_enable = 1'b0;
    sampled_write_enable = 1'b0;
    sampled_rst_n = 1'b1;
    sampled_scan_en = 1'b0;
    sampled_read_data = '0;
    read_enabled_cycles = 0;
    read_idle_cycles = 0;
    write_enabled_cycles = 0;
    write_idle_cycles = 0;
    reset_cycles = 0;
    scan_cycles = 0;
    $root.kingfisher_bin_power_tb.files_bound++;
  end

  task automatic fail(string reason);
    $root.kingfisher_bin_power_tb.fail({name, ": ", reason});
  endtask

  function automatic string cause_text(logic enable, string enable_name);
    return $sformatf("%s %b, rst_n %b, scan_en %b", enable_name, enable, sampled_rst_n, sampled_scan_en);
  endfunction

  always @(posedge rclk) begin
    read_edges++;
  end

  always @(posedge wclk) begin
    write_edges++;
  end

  // Each edge samples the enables as the clock gate's latch holds them, before the edge's own updates. The
  // gated edges are counted apart and judged at the falling edge of core_clk, so that the order in which a
  // simulator wakes the gated clocks and this block within one time step does not matter.
  always @(posedge core_clk) begin
    if (armed) begin
      if ($isunknown({ren_in, wen_in})) begin
        fail($sformatf("ren_in %b, wen_in %b after reset", ren_in, wen_in));
      end
      if (rdata_out !== sampled_read_data && sampled_read_enable !== 1'b1) begin
        fail($sformatf("rdata_out changed from %h to %h at an edge with ren_in %b", sampled_read_data, rdata_out,
                       sampled_read_enable));
      end
    end

    // the port is judged once the core reset has reached its unit
    if (armed || unit_rst_n === 1'b0) begin
      armed = 1;
      read_due = ren_in | ~unit_rst_n | scan_en;
      write_due = wen_in | ~unit_rst_n | scan_en;
      if (!unit_rst_n) begin
        reset_cycles++;
      end else begin
        if (ren_in) begin
          read_enabled_cycles++;
        end else if (!scan_en) begin
          read_idle_cycles++;
        end
        if (wen_in) begin
          write_enabled_cycles++;
        end else if (!scan_en) begin
          write_idle_cycles++;
        end
        if (scan_en) begin
          scan_cycles++;
        end
      end
    end
    sampled_read_enable = ren_in;
    sampled_write_enable = wen_in;
    sampled_rst_n = unit_rst_n;
    sampled_scan_en = scan_en;
    sampled_read_data = rdata_out;
  end

  always @(negedge core_clk) begin
    if (armed) begin
      assert (read_edges == int'(read_due)) else begin
        fail($sformatf("rclk rose %0d times at the edge, expected %0d with %s", read_edges, int'(read_due),
                       cause_text(sampled_read_enable, "ren_in")));
      end
      assert (write_edges == int'(write_due)) else begin
        fail($sformatf("wclk rose %0d times at the edge, expected %0d with %s", write_edges, int'(write_due),
                       cause_text(sampled_write_enable, "wen_in")));
      end
    end
    read_edges = 0;
    write_edges = 0;
  end

  // counts at the end of the run; a port never seen both enabled and idle fails it
  always @(posedge report_now) begin
    $display("%s: read enabled %0d idle %0d, write enabled %0d idle %0d, reset %0d, scan_en %0d", name,
             read_enabled_cycles, read_idle_cycles, write_enabled_cycles, write_idle_cycles, reset_cycles,
             scan_cycles);
    if (read_enabled_cycles == 0 || read_idle_cycles == 0 || write_enabled_cycles == 0 || write_idle_cycles == 0
        || reset_cycles == 0 || scan_cycles == 0) begin
      fail("a port was never enabled, idle, in reset or with scan_en high");
    end
    $root.kingfisher_bin_power_tb.files_reported++;
  end

endmodule
