module sram_2p_128x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data
);

  logic read_clock;
  logic write_clock;

  // Each port's clock runs only in cycles that read or write, since the
  // register file spends its clock pins' energy on every edge, enabled or
  // not. Read data holds between reads, so nothing changes at the outputs.
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (rd_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (wr_en | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  // write mask tied on
  fakeregfile_128x64 u_macro (
    .rclk      (read_clock),
    .wclk      (write_clock),
    .ren_in    (rd_en),
    .raddr_in  (rd_addr),
    .rdata_out (rd_data),
    .wen_in    (wr_en),
    .waddr_in  (wr_addr),
    .wdata_in  (wr_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
