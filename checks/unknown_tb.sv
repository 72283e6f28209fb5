`timescale 1ns/1ps

module unknown_tb;

  localparam int PRIMITIVES = 24;

  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n;
  logic hresetn;

  logic prim_valid;
  logic [127:0] prim_data;
  wire prim_credit;
  wire rast0_valid, rast1_valid, rast2_valid, rast3_valid;
  wire rast4_valid, rast5_valid, rast6_valid, rast7_valid;
  wire [139:0] rast0_data, rast1_data, rast2_data, rast3_data;
  wire [139:0] rast4_data, rast5_data, rast6_data, rast7_data;
  logic rast0_ready, rast1_ready, rast2_ready, rast3_ready;
  logic rast4_ready, rast5_ready, rast6_ready, rast7_ready;

  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  logic hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  kingfisher_bin dut (.*);

  always #0.588 core_clk = ~core_clk;

  initial begin
    #0.413;
    forever #1.25 hclk = ~hclk;
  end

  // control outputs by domain
  wire [8:0] core_controls = {prim_credit, rast7_valid, rast6_valid, rast5_valid, rast4_valid,
                              rast3_valid, rast2_valid, rast1_valid, rast0_valid};
  wire [1:0] ahb_controls = {hresp, hreadyout};

  bit core_judged;
  bit ahb_judged;
  int core_edges_in_reset;
  int ahb_edges_in_reset;
  longint core_samples;
  longint ahb_samples;
  longint records;

  // judged from the fifth edge of the first reset on, through every later reset
  always @(posedge core_clk) begin
    core_edges_in_reset = core_rst_n === 1'b1 ? 0 : core_edges_in_reset + 1;
    if (core_edges_in_reset == 5) begin
      core_judged = 1;
    end
  end

  always @(posedge hclk) begin
    ahb_edges_in_reset = hresetn === 1'b1 ? 0 : ahb_edges_in_reset + 1;
    if (ahb_edges_in_reset == 1) begin
      ahb_judged = 1;
    end
  end

  always @(negedge core_clk) begin
    if (core_judged) begin
      core_samples++;
      if ($isunknown(core_controls)) begin
        $error("UNKNOWN FAIL: {prim_credit, rast7_valid .. rast0_valid} is %b at %0t", core_controls, $realtime);
        $finish;
      end
      records += $countones(core_controls[7:0]);
    end
  end

  always @(negedge hclk) begin
    if (ahb_judged) begin
      ahb_samples++;
      if ($isunknown(ahb_controls)) begin
        $error("UNKNOWN FAIL: {hresp, hreadyout} is %b at %0t", ahb_controls, $realtime);
        $finish;
      end
    end
  end

  // setup unit, against the credits that the binner grants
  int credits;
  int sent;
  int send_limit;
  bit flush_pending;

  // vertices left of and above the screen leave the box empty
  localparam logic [127:0] FLUSH_RECORD = (128'(1) << kfb_pkg::FLAG_FLUSH) | {3{32'hC000_C000}};

  function automatic logic [127:0] make_primitive(int number);
    logic [127:0] data;
    logic [15:0] x;
    logic [15:0] y;
    data = '0;
    x = 16'($urandom_range(0, 15000));
    y = 16'($urandom_range(0, 15000));
    for (int v = 0; v < 3; v++) begin
      data[32*v +: 16] = x + 16'($urandom_range(0, 1200));
      data[32*v+16 +: 16] = y + 16'($urandom_range(0, 1200));
    end
    data[115:96] = 20'(number);
    return data;
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      credits = 0;
      prim_valid <= 1'b0;
      prim_data <= '0;
    end else begin
      if (prim_credit === 1'b1) begin
        credits++;
      end
      prim_valid <= 1'b0;
      prim_data <= '0;
      if (credits > 0 && sent < send_limit) begin
        credits--;
        sent++;
        prim_valid <= 1'b1;
        prim_data <= make_primitive(sent);
      end else if (credits > 0 && flush_pending) begin
        credits--;
        flush_pending = 0;
        prim_valid <= 1'b1;
        prim_data <= FLUSH_RECORD;
      end
    end
  end

  // ahb-lite read of one word, driven after an hclk edge
  task automatic ahb_read(logic [11:0] address);
    @(posedge hclk);
    #0.1;
    hsel = 1'b1;
    htrans = 2'b10;
    haddr = address;
    hwrite = 1'b0;
    @(posedge hclk);
    #0.1;
    hsel = 1'b0;
    htrans = 2'b00;
    @(posedge hclk);
  endtask

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  // an empty primitive with the flush flag closes the window, so it drains
  task automatic traffic(int count);
    send_limit = sent + count;
    wait (sent == send_limit);
    flush_pending = 1;
    wait (!flush_pending);
    core_cycles(400);
  endtask

  initial begin
    void'($urandom(7));
    {rast7_ready, rast6_ready, rast5_ready, rast4_ready, rast3_ready, rast2_ready, rast1_ready, rast0_ready} = '1;
    prim_valid = 1'b0;
    prim_data = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    send_limit = 0;

    // both resets from the start, with every flop unknown
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    #0.3;
    core_rst_n = 1'b1;
    $display("after both resets: core {prim_credit, rast_valid} %b, ahb {hresp, hreadyout} %b", core_controls,
             ahb_controls);

    // traffic, then a core reset alone in mid-traffic
    traffic(PRIMITIVES);
    $display("after %0d primitives: core %b", sent, core_controls);
    send_limit = sent + PRIMITIVES;
    core_cycles(6);
    #0.3;
    core_rst_n = 1'b0;
    core_cycles(6);
    #0.3;
    core_rst_n = 1'b1;
    $display("after the core reset: core %b", core_controls);
    traffic(PRIMITIVES);

    // an ahb reset alone, with a read in the first cycle after it
    @(posedge hclk);
    #0.1;
    hresetn = 1'b0;
    repeat (3) @(posedge hclk);
    #0.1;
    hresetn = 1'b1;
    ahb_read(12'h000);
    $display("after the ahb reset: ahb %b, id %h", ahb_controls, hrdata);
    traffic(PRIMITIVES);

    if (records == 0) begin
      $error("UNKNOWN FAIL: no record left the east edge");
      $finish;
    end
    $display("UNKNOWN PASS: %0d core and %0d ahb samples, %0d primitives sent, %0d records out", core_samples,
             ahb_samples, sent, records);
    $finish;
  end

  initial begin
    #200000;
    $error("UNKNOWN FAIL: time-out");
    $finish;
  end

endmodule
