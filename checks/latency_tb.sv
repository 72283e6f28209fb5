`timescale 1ns/1ps

module latency_tb;

  localparam int INSERT_BOUND = 9;
  localparam int RELEASE_BOUND = 10;
  localparam int BATCHES = 3;
  localparam int BATCH_SIZE = 60;
  localparam int TAGS = BATCHES * BATCH_SIZE + 1;
  localparam int STATE_EVERY = 8;

  // +revision=drop sends state changes inside each batch, so tile runs carry state tokens
  bit drop;
  string revision;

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

  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic hready = 1'b1;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;

  logic scan_en = 1'b0;
  logic [35:0] scan_in = '0;
  wire [35:0] scan_out;

  kingfisher_bin dut (.*);

  always #0.588 core_clk = ~core_clk;
  always #1.25 hclk = ~hclk;

  // probes into the design
  wire accept_valid = dut.u_intake.port_valid;
  wire [19:0] accept_tag = dut.u_intake.port_data[115:96];
  wire [7:0] insert_valid;
  wire [7:0][19:0] insert_tag;
  wire [7:0] pick_valid;
  wire [7:0] port_valid = {rast7_valid, rast6_valid, rast5_valid, rast4_valid,
                           rast3_valid, rast2_valid, rast1_valid, rast0_valid};
  wire [7:0] port_ready = {rast7_ready, rast6_ready, rast5_ready, rast4_ready,
                           rast3_ready, rast2_ready, rast1_ready, rast0_ready};
  wire [7:0][139:0] port_data = {rast7_data, rast6_data, rast5_data, rast4_data,
                                 rast3_data, rast2_data, rast1_data, rast0_data};

`define SLICE_PROBES(n) \
  assign insert_valid[n] = dut.u_slice``n``.u_ranges.write_valid; \
  assign insert_tag[n] = dut.u_slice``n``.insert_payload[115:96]; \
  assign pick_valid[n] = dut.u_slice``n``.u_picker.pick_valid;

  `SLICE_PROBES(0)
  `SLICE_PROBES(1)
  `SLICE_PROBES(2)
  `SLICE_PROBES(3)
  `SLICE_PROBES(4)
  `SLICE_PROBES(5)
  `SLICE_PROBES(6)
  `SLICE_PROBES(7)

  // expected slices of each tag, from its tile box
  logic [7:0] expected [TAGS];
  logic [7:0] inserted [TAGS];
  longint accepted_at [TAGS];

  function automatic logic [7:0] slices_of(logic [127:0] data);
    int x_first = 255;
    int x_last = 0;
    int y_first = 255;
    int y_last = 0;
    logic [7:0] mask = '0;
    for (int v = 0; v < 3; v++) begin
      int tx = data[32*v +: 16] >> 8;
      int ty = data[32*v+16 +: 16] >> 8;
      x_first = tx < x_first ? tx : x_first;
      x_last = tx > x_last ? tx : x_last;
      y_first = ty < y_first ? ty : y_first;
      y_last = ty > y_last ? ty : y_last;
    end
    for (int tx = x_first; tx <= x_last; tx++) begin
      for (int ty = y_first; ty <= y_last; ty++) begin
        mask[4 * (ty % 2) + tx % 4] = 1'b1;
      end
    end
    return mask;
  endfunction

  // tags from 1, each box up to four tiles on a side
  function automatic logic [127:0] make_primitive(int tag);
    logic [127:0] data = '0;
    int span = 1 + (tag % 4) * 256;
    int x = $urandom_range(0, 16383 - 4 * 256);
    int y = $urandom_range(0, 16383 - 4 * 256);
    for (int v = 0; v < 3; v++) begin
      data[32*v +: 16] = 16'(x + $urandom_range(0, span));
      data[32*v+16 +: 16] = 16'(y + $urandom_range(0, span));
    end
    data[115:96] = 20'(tag);
    data[kfb_pkg::FLAG_STATE_CHANGE] = drop && tag % STATE_EVERY == 0;
    expected[tag] = slices_of(data);
    return data;
  endfunction

  // setup unit, always offering against the granted credits
  int credits;
  int sent;
  int send_limit;
  bit flush_pending;

  // vertices left of and above the screen leave the box empty
  localparam logic [127:0] FLUSH_RECORD = (128'(1) << kfb_pkg::FLAG_FLUSH) | {3{32'hC000_C000}};

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      credits = 0;
      prim_valid <= 1'b0;
      prim_data <= '0;
    end else begin
      if (prim_credit) begin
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

  // measurement, sampled in the middle of each cycle
  longint cycle;
  int insert_max;
  int insert_count;
  int release_max;
  int release_count;
  int token_pair_max;
  int token_pair_count;
  longint pick_queue [8][$];
  bit presenting [8];
  logic [1:0] previous_kind [8];

  task automatic fail(string reason);
    $error("LATENCY FAIL: %s (cycle %0d)", reason, cycle);
    $finish;
  endtask

  always @(posedge core_clk) begin
    cycle++;
  end

  always @(negedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (accept_valid && accept_tag != 0) begin
        accepted_at[accept_tag] = cycle;
      end

      for (int s = 0; s < 8; s++) begin
        if (insert_valid[s]) begin
          automatic int tag = insert_tag[s];
          automatic int latency = cycle - accepted_at[tag];
          if (tag == 0 || tag >= TAGS || !expected[tag][s] || inserted[tag][s]) begin
            fail($sformatf("slice %0d inserted tag %0d, which it does not own or already holds", s, tag));
          end
          inserted[tag][s] = 1'b1;
          insert_count++;
          insert_max = latency > insert_max ? latency : insert_max;
          if (latency > INSERT_BOUND) begin
            fail($sformatf("slice %0d inserted tag %0d in cycle %0d after acceptance", s, tag, latency));
          end
        end

        if (pick_valid[s]) begin
          pick_queue[s].push_back(cycle);
        end

        // a token takes a pick of its own, so picks and records still match in order
        if (port_valid[s] && !presenting[s]) begin
          int latency;
          logic [1:0] kind;
          if (pick_queue[s].size() == 0) begin
            fail($sformatf("rast%0d_valid without a pick", s));
          end
          latency = cycle - pick_queue[s].pop_front();
          kind = port_data[s][127:126];
          release_count++;
          release_max = latency > release_max ? latency : release_max;
          if (kind == kfb_pkg::KIND_PAIR && previous_kind[s] == kfb_pkg::KIND_TOKEN) begin
            token_pair_count++;
            token_pair_max = latency > token_pair_max ? latency : token_pair_max;
            if (latency > RELEASE_BOUND) begin
              fail($sformatf("rast%0d pair behind a state token valid %0d cycles after its pick", s, latency));
            end
          end
          if (latency > RELEASE_BOUND) begin
            fail($sformatf("rast%0d record valid %0d cycles after its pick", s, latency));
          end
          previous_kind[s] = kind;
        end
        presenting[s] = port_valid[s] && !port_ready[s];
      end
    end
  end

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  initial begin
    void'($urandom(11));
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision != "base" && revision != "drop") begin
      fail($sformatf("unknown revision %s", revision));
    end
    drop = revision == "drop";
    for (int s = 0; s < 8; s++) begin
      previous_kind[s] = kfb_pkg::KIND_WINDOW;
    end
    {rast7_ready, rast6_ready, rast5_ready, rast4_ready, rast3_ready, rast2_ready, rast1_ready, rast0_ready} = '1;
    prim_valid = 1'b0;
    prim_data = '0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    core_cycles(8);
    #0.3;
    core_rst_n = 1'b1;
    hresetn = 1'b1;

    // each batch fits one window, and drains before the next
    for (int batch = 0; batch < BATCHES; batch++) begin
      send_limit += BATCH_SIZE;
      wait (sent == send_limit);
      flush_pending = 1;
      wait (!flush_pending);
      core_cycles(2000);
    end

    for (int tag = 1; tag <= sent; tag++) begin
      if (inserted[tag] != expected[tag]) begin
        fail($sformatf("tag %0d went to slices %b, not %b", tag, inserted[tag], expected[tag]));
      end
    end
    for (int s = 0; s < 8; s++) begin
      if (pick_queue[s].size() != 0) begin
        fail($sformatf("slice %0d picked %0d records that never left the east edge", s, pick_queue[s].size()));
      end
    end
    if (insert_count == 0 || release_count == 0) begin
      fail("nothing was measured");
    end
    if (drop && token_pair_count == 0) begin
      fail("no pair behind a state token was measured");
    end

    $display("FIGURE insert_cycles %0d (bound %0d, %0d insertions)", insert_max, INSERT_BOUND, insert_count);
    $display("FIGURE release_cycles %0d (bound %0d, %0d records)", release_max, RELEASE_BOUND, release_count);
    if (drop) begin
      $display("FIGURE token_release_cycles %0d (bound %0d, %0d pairs behind a token)", token_pair_max, RELEASE_BOUND,
               token_pair_count);
    end
    $display("LATENCY PASS");
    $finish;
  end

  initial begin
    #100000;
    $error("LATENCY FAIL: time-out");
    $finish;
  end

endmodule
