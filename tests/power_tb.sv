`timescale 1ns/1ps

module kingfisher_bin_power_tb;

  localparam int PORTS = 8;
  localparam int CREDIT_POOL = 12;
  localparam int MAX_ITEMS = 32768;
  localparam int COUNTERS = 12;
  localparam int RESET_CYCLES = 24;
  localparam longint DRAIN_CYCLES = 10000;
  localparam longint STALL_CYCLES = 300;
  localparam longint SCAN_CYCLES = 16;
  localparam int POLL_LIMIT = 40;
  localparam int SNAPSHOT_BOUND = 13;
  localparam int RESET_WRITE_BOUND = 18;
  localparam int LEAD_CYCLES = 8;
  localparam int PROBE_EDGES = 32;
  localparam int RESET_OFFSETS = 8;
  localparam longint WATCHDOG_CYCLES = 200000;
  localparam realtime HOLD_NS = 0.1;

  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] STATUS_ADDRESS = 12'h004;
  localparam logic [11:0] CONTROL_ADDRESS = 12'h008;
  localparam logic [11:0] COUNTER_BASE = 12'h010;
  localparam logic [11:0] ACCEPTED_ADDRESS = 12'h010;
  localparam logic [11:0] PAIRS0_ADDRESS = 12'h014;
  localparam logic [11:0] REVISION_ADDRESS = 12'h050;
  localparam logic [31:0] ID_VALUE = 32'h4B46_4231;
  localparam logic [31:0] BASE_REVISION = 32'h0014_0000;
  localparam logic [31:0] DROP_REVISION = 32'h0014_0001;

  // the word on either side of REVISION, and each word that differs from it in one address bit
  localparam int EMPTY_WORDS = 9;
  localparam logic [11:0] EMPTY_ADDRESSES [EMPTY_WORDS] = '{12'h04C, 12'h054, 12'h058, 12'h070, 12'h0D0, 12'h150,
                                                            12'h250, 12'h450, 12'h850};

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] BYTE = 3'b000;
  localparam logic [2:0] HALFWORD = 3'b001;
  localparam logic [2:0] WORD = 3'b010;

  // clocks and resets
  real period_ns;
  logic core_clk;
  logic hclk;
  logic core_rst_n;
  logic hresetn;

  // west port
  logic prim_valid;
  logic [127:0] prim_data;
  wire prim_credit;

  // east ports
  wire [PORTS-1:0] rast_valid;
  wire [PORTS-1:0][139:0] rast_data;
  logic [PORTS-1:0] rast_ready;

  // ahb-lite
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

  // scan
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  kingfisher_bin dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .prim_valid  (prim_valid),
    .prim_data   (prim_data),
    .prim_credit (prim_credit),
    .rast0_valid (rast_valid[0]),
    .rast0_data  (rast_data[0]),
    .rast0_ready (rast_ready[0]),
    .rast1_valid (rast_valid[1]),
    .rast1_data  (rast_data[1]),
    .rast1_ready (rast_ready[1]),
    .rast2_valid (rast_valid[2]),
    .rast2_data  (rast_data[2]),
    .rast2_ready (rast_ready[2]),
    .rast3_valid (rast_valid[3]),
    .rast3_data  (rast_data[3]),
    .rast3_ready (rast_ready[3]),
    .rast4_valid (rast_valid[4]),
    .rast4_data  (rast_data[4]),
    .rast4_ready (rast_ready[4]),
    .rast5_valid (rast_valid[5]),
    .rast5_data  (rast_data[5]),
    .rast5_ready (rast_ready[5]),
    .rast6_valid (rast_valid[6]),
    .rast6_data  (rast_data[6]),
    .rast6_ready (rast_ready[6]),
    .rast7_valid (rast_valid[7]),
    .rast7_data  (rast_data[7]),
    .rast7_ready (rast_ready[7]),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Every register file is checked by its own register_file_check, bound to the macro's model so that it
  // finds the macro in the design as written and in a flattened copy alike. The flattened copy keeps no
  // name of the wrapper's rst_n, so the unit's reset is modelled here: core_rst_n passes the two-flop
  // synchronizer, the slice's reset register in the top and the unit's copy in the slice, and the unit
  // is in reset at the fourth edge after the edge that samples core_rst_n low.
  localparam int FILES = 4 * PORTS;

  bind fakeregfile_128x64 register_file_check u_power_check (
    .rclk      (rclk),
    .wclk      (wclk),
    .ren_in    (ren_in),
    .wen_in    (wen_in),
    .rdata_out (rdata_out)
  );

  logic [3:0] core_rst_n_history;
  logic unit_rst_n;
  int files_bound = 0;
  int files_reported = 0;
  bit report_now = 0;

  // run settings
  int seed;
  bit drop;
  string revision;
  string case_folder;
  string case_name;
  string step;
  bit failed;
  logic [31:0] revision_value;

  // case data, element 0 holds the count
  logic [127:0] prim_memory [0:MAX_ITEMS];
  logic [139:0] load_memory [0:MAX_ITEMS];
  logic [139:0] expected_memory [PORTS][0:MAX_ITEMS];
  logic [31:0] counter_memory [0:COUNTERS];
  int prim_count;
  int expected_count [PORTS];

  // core side
  longint cycle;
  longint last_progress;
  int edges_in_reset;
  bit outputs_judged;
  int credits;
  bit sender_enabled;
  int idle_percent;
  int next_prim;
  int ready_percent [PORTS];
  int stall_left [PORTS];
  int stall_port;
  bit hold_ready_low;
  bit scan_request;
  int received [PORTS];
  bit held [PORTS];
  logic [139:0] held_data [PORTS];
  longint records_total;

  // bus side: the address phase driven last, judged in its data phase
  logic hresetn_next;
  logic core_rst_n_next;
  bit pending_read;
  bit pending_hidden;
  bit pending_write;
  logic [31:0] pending_value;
  logic [31:0] pending_write_data;
  logic [11:0] pending_address;
  string pending_what;
  logic [31:0] bus_data;
  int revision_reads;
  int revision_reads_in_hreset;
  int revision_reads_in_core_reset;
  int revision_reads_in_both;
  int revision_reads_in_scan;
  int id_reads;
  int hidden_phases;

  // the live counts hold every primitive sent after next_prim had the value of clear_mark, and none sent
  // before it had the value of count_origin
  int clear_mark;
  int count_origin;

  // random streams, one per consumer so both simulators draw alike
  localparam int SENDER_STREAM = PORTS;
  localparam int BUS_STREAM = PORTS + 1;
  logic [31:0] random_state [PORTS+2];

  function automatic logic [31:0] next_random(int stream);
    logic [31:0] value;
    value = random_state[stream];
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    random_state[stream] = value;
    return value;
  endfunction

  function automatic int random_below(int stream, int limit);
    return int'(next_random(stream) % limit);
  endfunction

  // verdict
  task automatic fail(string reason);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL %s (%s, case %s, core cycle %0d, %0t)", reason, revision, case_name, cycle, $realtime);
      $error("%s", reason);
    end
    $finish;
  endtask

  // clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.176;
    end
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // hclk starts at an offset that is no multiple of either period
  initial begin
    hclk = 1'b0;
    #0.413;
    forever #1.25 hclk = ~hclk;
  end

  // raster engines
  function automatic string record_text(logic [139:0] data);
    return $sformatf("%035h (kind %0d tx %0d ty %0d)", data, data[127:126], data[133:128], data[139:134]);
  endfunction

  task automatic watch_port(int port);
    logic valid;
    logic [139:0] data;
    logic ready;
    int index;
    valid = rast_valid[port];
    data = rast_data[port];
    ready = rast_ready[port];
    if (!outputs_judged) begin
      return;
    end
    if ($isunknown(valid)) begin
      fail($sformatf("rast%0d_valid is unknown after reset", port));
    end
    if (core_rst_n === 1'b1 && held[port] && (valid !== 1'b1 || data !== held_data[port])) begin
      fail($sformatf("rast%0d dropped or changed a record before its transfer: held %s", port,
                     record_text(held_data[port])));
    end
    if (valid && ready) begin
      index = received[port] + 1;
      if (received[port] >= expected_count[port]) begin
        fail($sformatf("rast%0d sent record %0d beyond the %0d of case %s: %s", port, index, expected_count[port],
                       case_name, record_text(data)));
      end else if (data !== expected_memory[port][index]) begin
        fail($sformatf("rast%0d record %0d of case %s: expected %s, seen %s", port, index, case_name,
                       record_text(expected_memory[port][index]), record_text(data)));
      end
      received[port]++;
      records_total++;
      last_progress = cycle;
    end
    held[port] = core_rst_n === 1'b1 && valid && !ready;
    held_data[port] = data;
  endtask

  task automatic drive_ready(int port);
    logic value;
    if (hold_ready_low) begin
      value = 1'b0;
    end else if (stall_left[port] > 0) begin
      value = 1'b0;
      stall_left[port]--;
    end else begin
      if (port == stall_port && random_below(port, 10000) < 10) begin
        stall_left[port] = 50 + random_below(port, 351);
      end
      value = random_below(port, 100) < ready_percent[port];
    end
    rast_ready[port] <= value;
  endtask

  // setup unit
  task automatic step_setup_unit();
    logic [127:0] noise;
    noise = {next_random(SENDER_STREAM), next_random(SENDER_STREAM), next_random(SENDER_STREAM),
             next_random(SENDER_STREAM)};
    if (core_rst_n !== 1'b1) begin
      credits = 0;
      prim_valid <= 1'b0;
      prim_data <= noise;
      return;
    end
    if (prim_valid) begin
      last_progress = cycle;
    end
    if (outputs_judged && $isunknown(prim_credit)) begin
      fail("prim_credit is unknown after reset");
    end
    if (prim_credit === 1'b1) begin
      credits++;
      if (credits > CREDIT_POOL) begin
        fail($sformatf("prim_credit returned more than the pool of %0d credits", CREDIT_POOL));
      end
    end
    if (sender_enabled && credits > 0 && next_prim < prim_count && random_below(SENDER_STREAM, 100) >= idle_percent)
    begin
      next_prim++;
      credits--;
      prim_valid <= 1'b1;
      prim_data <= prim_memory[next_prim];
    end else begin
      prim_valid <= 1'b0;
      prim_data <= noise;
    end
  endtask

  // unit reset model and scan_en, both changed between edges
  always @(negedge core_clk) begin
    unit_rst_n = core_rst_n_history[3];
    scan_en = scan_request;
  end

  always @(posedge core_clk) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) begin
      fail($sformatf("watchdog: the run passed %0d core cycles", WATCHDOG_CYCLES));
    end
    edges_in_reset = core_rst_n !== 1'b1 ? edges_in_reset + 1 : 0;
    if (edges_in_reset == 6) begin
      outputs_judged = 1;
    end
    core_rst_n_history = {core_rst_n_history[2:0], core_rst_n};
    for (int port = 0; port < PORTS; port++) begin
      watch_port(port);
    end
    step_setup_unit();
    for (int port = 0; port < PORTS; port++) begin
      drive_ready(port);
    end
  end

  // case files
  task automatic read_count(string path, output int count);
    int file;
    int items;
    string comment;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read case file %s", path));
    end
    items = $fgets(comment, file);
    items = $fscanf(file, "%h", value);
    $fclose(file);
    if (items != 1 || $isunknown(value) || value > MAX_ITEMS) begin
      fail($sformatf("case file %s has no usable element count", path));
    end
    count = int'(value);
  endtask

  task automatic load_case(string name);
    string stem;
    int count;
    stem = {case_folder, "/", name};
    case_name = name;
    read_count({stem, ".prim.hex"}, prim_count);
    $readmemh({stem, ".prim.hex"}, prim_memory, 0, prim_count);
    for (int port = 0; port < PORTS; port++) begin
      read_count($sformatf("%s.port%0d.hex", stem, port), count);
      $readmemh($sformatf("%s.port%0d.hex", stem, port), load_memory, 0, count);
      for (int index = 0; index <= count; index++) begin
        expected_memory[port][index] = load_memory[index];
      end
      expected_count[port] = count;
      received[port] = 0;
    end
    read_count({stem, ".counters.hex"}, count);
    if (count != COUNTERS) begin
      fail($sformatf("%s.counters.hex holds %0d counters, expected %0d", stem, count, COUNTERS));
    end
    $readmemh({stem, ".counters.hex"}, counter_memory, 0, COUNTERS);
    next_prim = 0;
    last_progress = cycle;
  endtask

  function automatic bit case_done();
    if (next_prim < prim_count) begin
      return 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      if (received[port] < expected_count[port]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic string progress_text();
    string text;
    text = $sformatf("sent %0d of %0d primitives, credits %0d; records", next_prim, prim_count, credits);
    for (int port = 0; port < PORTS; port++) begin
      text = {text, $sformatf(" %0d/%0d", received[port], expected_count[port])};
    end
    return text;
  endfunction

  // ahb-lite master, one address phase per hclk cycle. Both resets change only just after an hclk edge, with
  // the address phase of that cycle, so the edge that takes the phase also samples the new hresetn.
  task automatic bus_edge();
    @(posedge hclk);
    #(HOLD_NS);
    if (hresetn !== hresetn_next) begin
      hresetn = hresetn_next;
    end
    if (core_rst_n !== core_rst_n_next) begin
      core_rst_n = core_rst_n_next;
    end
  endtask

  task automatic judge_data_phase();
    if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
      fail($sformatf("%s: hreadyout %b hresp %b, expected 1 and 0", pending_what, hreadyout, hresp));
    end
    bus_data = hrdata;
    if (pending_read) begin
      if ($isunknown(hrdata)) begin
        fail($sformatf("%s: read of 0x%03h returned %h", pending_what, pending_address, hrdata));
      end
      if (hrdata !== pending_value) begin
        fail($sformatf("%s: read of 0x%03h returned %h, expected %h", pending_what, pending_address, hrdata,
                       pending_value));
      end
    end
    if (pending_hidden && hrdata === pending_value) begin
      fail($sformatf("%s: the data phase of an untaken read or a write of 0x%03h shows the value %h", pending_what,
                     pending_address, hrdata));
    end
  endtask

  // Value is what a taken read returns with hresetn high. The data phase of an untaken read or of a write must
  // not show it, which is stricter than AHB-Lite asks, so that a decode that ignores hsel, htrans, hready or
  // hwrite is seen.
  task automatic bus_phase(bit select, logic [1:0] trans, bit ready, logic [11:0] address, bit write,
                           logic [2:0] size, logic [31:0] write_data, logic [31:0] value, string what);
    bit taken;
    hwdata = pending_write ? pending_write_data : next_random(BUS_STREAM);
    hsel = select;
    htrans = trans;
    hready = ready;
    haddr = address;
    hwrite = write;
    hsize = size;
    @(negedge hclk);
    judge_data_phase();

    taken = select && trans[1] && ready;
    pending_read = taken && !write;
    pending_write = taken && write;
    pending_hidden = (!taken || write) && value != 0;
    pending_write_data = write_data;
    pending_address = address;
    pending_what = $sformatf("%s, %s", step, what);
    pending_value = pending_read && hresetn !== 1'b1 ? 32'd0 : value;
    if (pending_read && address[11:2] == REVISION_ADDRESS[11:2]) begin
      revision_reads++;
      if (hresetn !== 1'b1 && core_rst_n !== 1'b1) begin
        revision_reads_in_both++;
      end else if (hresetn !== 1'b1) begin
        revision_reads_in_hreset++;
      end else if (core_rst_n !== 1'b1) begin
        revision_reads_in_core_reset++;
      end
      if (scan_en === 1'b1) begin
        revision_reads_in_scan++;
      end
    end
    if (pending_read && address[11:2] == ID_ADDRESS[11:2]) begin
      id_reads++;
    end
    if (pending_hidden) begin
      hidden_phases++;
    end
  endtask

  task automatic read_sized(logic [11:0] address, logic [2:0] size, logic [31:0] value, string what);
    bus_edge();
    bus_phase(1'b1, NONSEQ, 1'b1, address, 1'b0, size, '0, value, what);
  endtask

  task automatic read(logic [11:0] address, logic [31:0] value, string what);
    read_sized(address, WORD, value, what);
  endtask

  task automatic read_revision(string what);
    read(REVISION_ADDRESS, revision_value, what);
  endtask

  task automatic read_id(string what);
    read(ID_ADDRESS, ID_VALUE, what);
  endtask

  task automatic write(logic [11:0] address, logic [31:0] data, string what);
    bus_edge();
    bus_phase(1'b1, NONSEQ, 1'b1, address, 1'b1, WORD, data, address == REVISION_ADDRESS ? revision_value : 32'd0,
              what);
  endtask

  task automatic idle();
    bus_edge();
    bus_phase(1'b0, IDLE, 1'b1, 12'(next_random(BUS_STREAM)), 1'b0, WORD, '0, '0, "idle");
  endtask

  // a REVISION read that must not be taken
  task automatic untaken(bit select, logic [1:0] trans, bit ready, string what);
    bus_edge();
    bus_phase(select, trans, ready, REVISION_ADDRESS, 1'b0, WORD, '0, revision_value, what);
  endtask

  // a transfer to another slave on the same bus
  task automatic other_slave();
    bus_edge();
    bus_phase(1'b0, NONSEQ, 1'b1, 12'(next_random(BUS_STREAM)), 1'b0, WORD, '0, '0, "transfer to another slave");
  endtask

  // an unchecked read, whose data is in bus_data after the next phase
  task automatic probe(logic [11:0] address);
    bus_edge();
    bus_phase(1'b1, NONSEQ, 1'b1, address, 1'b0, WORD, '0, '0, "poll");
    pending_read = 0;
  endtask

  task automatic fetch(logic [11:0] address, output logic [31:0] data);
    probe(address);
    idle();
    data = bus_data;
  endtask

  // an incrementing burst of three words across REVISION, the last two as SEQ
  task automatic burst();
    read(REVISION_ADDRESS - 12'd4, 32'd0, "burst, NONSEQ at 0x04C");
    bus_edge();
    bus_phase(1'b1, SEQ, 1'b1, REVISION_ADDRESS, 1'b0, WORD, '0, revision_value, "burst, SEQ at 0x050");
    bus_edge();
    bus_phase(1'b1, SEQ, 1'b1, REVISION_ADDRESS + 12'd4, 1'b0, WORD, '0, 32'd0, "burst, SEQ at 0x054");
  endtask

  // patterns
  task automatic back_to_back();
    read_revision("back to back, first");
    read_id("back to back, second");
    read_revision("back to back, third");
  endtask

  task automatic untaken_between(int kind);
    case (kind)
      0: begin
        read_revision("before hsel low");
        untaken(1'b0, NONSEQ, 1'b1, "hsel low");
        read_id("after hsel low");
      end
      1: begin
        read_revision("before htrans IDLE");
        untaken(1'b1, IDLE, 1'b1, "htrans IDLE");
        read_id("after htrans IDLE");
      end
      2: begin
        read_revision("before htrans BUSY");
        untaken(1'b1, BUSY, 1'b1, "htrans BUSY");
        read_id("after htrans BUSY");
      end
      default: begin
        other_slave();
        untaken(1'b1, NONSEQ, 1'b0, "hready low");
        read_revision("address held until hready is high");
        read_id("after hready low");
      end
    endcase
  endtask

  task automatic narrow_read(int offset, logic [2:0] size);
    read_sized(REVISION_ADDRESS + 12'(offset), size, revision_value,
               $sformatf("%s read at offset %0d", size == BYTE ? "byte" : "halfword", offset));
  endtask

  task automatic random_pattern();
    int offset;
    case (random_below(BUS_STREAM, 9))
      0: read_revision("single read");
      1: read_id("single read");
      2: back_to_back();
      3: repeat (1 + random_below(BUS_STREAM, 6)) idle();
      4: burst();
      5: untaken_between(random_below(BUS_STREAM, 4));
      6: begin
        offset = random_below(BUS_STREAM, 4);
        narrow_read(offset, random_below(BUS_STREAM, 2) == 0 ? BYTE : HALFWORD);
      end
      7: begin
        read_revision("before an empty word");
        offset = random_below(BUS_STREAM, EMPTY_WORDS);
        read(EMPTY_ADDRESSES[offset], 32'd0, "empty word");
        read_revision("after an empty word");
      end
      default: begin
        write(REVISION_ADDRESS, next_random(BUS_STREAM), "write");
        read_revision("in the data phase of a write");
      end
    endcase
  endtask

  // REVISION and ID in every cycle, starting with REVISION
  task automatic alternate(int phases, string what);
    for (int index = 0; index < phases; index++) begin
      if (index % 2 == 0) begin
        read_revision(what);
      end else begin
        read_id(what);
      end
    end
  endtask

  task automatic patterns_until_sent(int count);
    while (next_prim < count) begin
      random_pattern();
      if (cycle - last_progress > DRAIN_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %s", DRAIN_CYCLES, progress_text()));
      end
    end
  endtask

  // steps
  task automatic start_up();
    step = "start-up, both resets low";
    repeat (2) idle();
    alternate(4, "hresetn and core_rst_n low");

    // hresetn rises with a REVISION address phase in the same cycle, the core still in reset
    step = "start-up, core reset alone";
    hresetn_next = 1'b1;
    read_revision("first cycle after hresetn rises");
    read_id("second cycle after hresetn rises");
    while (edges_in_reset < RESET_CYCLES) begin
      alternate(2, "core_rst_n low");
    end
    core_rst_n_next = 1'b1;
    read_revision("first cycle after core_rst_n rises");
    alternate(8, "after core_rst_n rises");
  endtask

  task automatic register_checks();
    logic [31:0] data;
    step = "register checks";
    back_to_back();
    idle();

    write(REVISION_ADDRESS, 32'hFFFF_FFFF, "write of ones");
    read_revision("in the data phase of the write of ones");
    write(REVISION_ADDRESS, 32'h0000_0000, "write of zeros");
    idle();
    read_revision("after the write of zeros");
    write(REVISION_ADDRESS, ~revision_value, "write of the inverse");
    read(STATUS_ADDRESS, 32'd0, "STATUS after writes to REVISION");
    read(CONTROL_ADDRESS, 32'd0, "CONTROL after writes to REVISION");
    read_id("after writes to REVISION");
    read_revision("after writes to REVISION");

    for (int offset = 0; offset < 4; offset++) begin
      narrow_read(offset, BYTE);
    end
    narrow_read(0, HALFWORD);
    narrow_read(2, HALFWORD);
    idle();

    for (int index = 0; index < EMPTY_WORDS; index++) begin
      read(EMPTY_ADDRESSES[index], 32'd0, "empty word");
      read_revision("between empty words");
    end
    idle();

    burst();
    idle();
    for (int kind = 0; kind < 4; kind++) begin
      untaken_between(kind);
      if (kind == 3) begin
        other_slave();
      end else begin
        idle();
      end
      untaken(kind != 0, kind == 1 ? IDLE : kind == 2 ? BUSY : NONSEQ, kind != 3, "untaken after no transfer");
      idle();
    end

    // no request was started
    fetch(STATUS_ADDRESS, data);
    if (data !== 32'd0) begin
      fail($sformatf("STATUS reads %h after the register checks, expected 0", data));
    end
  endtask

  task automatic traffic();
    longint stall_start;
    step = "traffic";
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 30 + random_below(BUS_STREAM, 71);
    end
    stall_port = random_below(BUS_STREAM, PORTS);
    idle_percent = 10;
    load_case(case_name);
    sender_enabled = 1;
    patterns_until_sent(prim_count / 4);

    // A release fifo writes its register files only while the output behind it stalls, so every port is
    // held low long enough for each slice to queue records.
    step = "every port stalled";
    hold_ready_low = 1;
    stall_start = cycle;
    while (cycle - stall_start < STALL_CYCLES) begin
      random_pattern();
    end
    hold_ready_low = 0;

    step = "traffic";
    patterns_until_sent(prim_count / 2);

    // the register file reset alone, with traffic running
    step = "hresetn in traffic";
    alternate(2, "before hresetn falls");
    hresetn_next = 1'b0;
    alternate(5, "hresetn low");
    hresetn_next = 1'b1;
    read_revision("first cycle after hresetn rises");
    alternate(4, "after hresetn rises");
    if (next_prim >= prim_count) begin
      fail("the case was sent whole before hresetn fell");
    end

    step = "traffic";
    while (!case_done()) begin
      random_pattern();
      if (cycle - last_progress > DRAIN_CYCLES) begin
        fail($sformatf("no progress for %0d cycles: %s", DRAIN_CYCLES, progress_text()));
      end
    end
    sender_enabled = 0;
  endtask

  task automatic check_counters();
    logic [31:0] status;
    step = "counters";
    repeat (100) idle();
    write(CONTROL_ADDRESS, 32'd1, "snapshot request");
    status = '1;
    for (int poll = 0; poll < POLL_LIMIT && status[1:0] != 2'b00; poll++) begin
      fetch(STATUS_ADDRESS, status);
    end
    if (status[1:0] != 2'b00) begin
      fail($sformatf("snapshot still busy after %0d STATUS reads", POLL_LIMIT));
    end
    for (int index = 0; index < COUNTERS; index++) begin
      read(COUNTER_BASE + 12'(4 * index), counter_memory[index + 1], $sformatf("counter %0d", index));
      read_revision("between counters");
    end
  endtask

  // Scan_en opens every clock gate of the design, so the counter registers and the held snapshot load
  // while it is high. It is raised only once the counters have been read, and a core reset follows.
  task automatic scan_enable();
    longint scan_start;
    step = "scan_en high";
    alternate(2, "before scan_en rises");
    scan_request = 1;
    scan_start = cycle;
    while (cycle - scan_start < SCAN_CYCLES) begin
      alternate(2, "scan_en high");
    end
    scan_request = 0;
    alternate(4, "after scan_en falls");
  endtask

  task automatic core_reset();
    int waited;
    step = "core reset alone";
    alternate(2, "before core_rst_n falls");
    core_rst_n_next = 1'b0;
    while (edges_in_reset < RESET_CYCLES) begin
      alternate(2, "core_rst_n low");
    end
    core_rst_n_next = 1'b1;
    read_revision("first cycle after core_rst_n rises");
    alternate(8, "after core_rst_n rises");

    // the core grants its pool again
    waited = 0;
    while (credits != CREDIT_POOL) begin
      if (waited++ > 100) begin
        fail($sformatf("setup unit holds %0d credits after the core reset, not the pool of %0d", credits,
                       CREDIT_POOL));
      end
      read_revision("while credits return");
    end
    idle();
  endtask

  // The case starts again from the core reset, so ACCEPTED counts the primitives sent since then. Each
  // figure below rests on two delays: a primitive is counted at the third core edge after it is sent, and
  // a request acts on the counts at the third core edge after the hclk edge that follows its write, or
  // later. The sender runs only where a step says so.
  task automatic restart_traffic();
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
    end
    stall_port = -1;
    idle_percent = 50;
    load_case(case_name);
    clear_mark = 0;
    count_origin = 0;
    sender_enabled = 0;
  endtask

  task automatic check_traffic_left();
    if (next_prim >= prim_count) begin
      fail($sformatf("%s: the case was sent whole, so later counts would not change", step));
    end
  endtask

  // a snapshot with STATUS read in every cycle, the sender paused
  task automatic snapshot(string what, output logic [31:0] accepted);
    logic [31:0] status;
    int at;
    write(CONTROL_ADDRESS, 32'd1, what);
    probe(STATUS_ADDRESS);
    status = '1;
    at = 1;
    while (status[0]) begin
      probe(STATUS_ADDRESS);
      status = bus_data;
      if (status[0] && at >= SNAPSHOT_BOUND) begin
        fail($sformatf("%s, %s: snapshot busy at edge %0d after the write, beyond the bound of %0d", step, what, at,
                       SNAPSHOT_BOUND));
      end
      at++;
    end
    fetch(ACCEPTED_ADDRESS, accepted);
  endtask

  // Counter registers and STATUS in alternate cycles from the edge after a snapshot request, the counters at
  // odd edges in the first pass and at even edges in the second. Edges are counted from the write's.
  task automatic counters_during_snapshot();
    logic [31:0] previous [2];
    logic [31:0] current [2];
    logic [11:0] address [PROBE_EDGES];
    logic [31:0] value [PROBE_EDGES];
    int sent;
    int index;
    int last;
    int first_status;
    int last_busy;
    int first_idle;
    int kept;
    int renewed;
    string what;
    step = "counters during a snapshot";
    restart_traffic();
    for (int pass = 0; pass < 2; pass++) begin
      what = pass == 0 ? "counters at odd edges" : "counters at even edges";
      first_status = pass == 0 ? 2 : 1;
      sender_enabled = 1;
      repeat (LEAD_CYCLES) idle();
      fetch(ACCEPTED_ADDRESS, previous[0]);
      fetch(PAIRS0_ADDRESS, previous[1]);
      sent = next_prim;
      sender_enabled = 0;
      write(CONTROL_ADDRESS, 32'd1, what);

      last_busy = 0;
      first_idle = 0;
      last = PROBE_EDGES - 1;
      for (int at = 1; at < PROBE_EDGES; at++) begin
        if (at % 2 == 1 - pass) begin
          address[at] = (at / 2) % 2 == 0 ? ACCEPTED_ADDRESS : PAIRS0_ADDRESS;
        end else begin
          address[at] = STATUS_ADDRESS;
        end
        probe(address[at]);
        if (at > 1) begin
          value[at - 1] = bus_data;
          if (address[at - 1] == STATUS_ADDRESS && bus_data[0]) begin
            last_busy = at - 1;
          end else if (address[at - 1] == STATUS_ADDRESS && first_idle == 0) begin
            first_idle = at - 1;
          end
        end
        if (first_idle != 0 && at >= first_idle + 4) begin
          last = at;
          break;
        end
      end
      idle();
      value[last] = bus_data;
      fetch(ACCEPTED_ADDRESS, current[0]);
      fetch(PAIRS0_ADDRESS, current[1]);

      if (!value[first_status][0]) begin
        fail($sformatf("%s, %s: STATUS reads %h at edge %0d, the first read after the write, expected snapshot busy",
                       step, what, value[first_status], first_status));
      end
      if (first_idle == 0) begin
        fail($sformatf("%s, %s: snapshot still busy %0d edges after the write", step, what, last));
      end
      if (last_busy > first_idle) begin
        fail($sformatf("%s, %s: STATUS reads busy at edge %0d after idle at edge %0d", step, what, last_busy,
                       first_idle));
      end
      if (last_busy >= SNAPSHOT_BOUND) begin
        fail($sformatf("%s, %s: snapshot busy at edge %0d after the write, beyond the bound of %0d", step, what,
                       last_busy, SNAPSHOT_BOUND));
      end

      // a read between the last busy STATUS and the first idle one may return either snapshot
      kept = 0;
      renewed = 0;
      for (int at = 1; at <= last; at++) begin
        if (address[at] != STATUS_ADDRESS) begin
          index = address[at] == ACCEPTED_ADDRESS ? 0 : 1;
          if (at < last_busy) begin
            if (value[at] !== previous[index]) begin
              fail($sformatf("%s, %s: read of 0x%03h at edge %0d returned %h while busy, expected the previous snapshot %h (STATUS busy at edge %0d)",
                             step, what, address[at], at, value[at], previous[index], last_busy));
            end
            kept++;
          end else if (at > first_idle) begin
            if (value[at] !== current[index]) begin
              fail($sformatf("%s, %s: read of 0x%03h at edge %0d returned %h after idle, expected the new snapshot %h (STATUS idle at edge %0d)",
                             step, what, address[at], at, value[at], current[index], first_idle));
            end
            renewed++;
          end
        end
      end
      if (kept == 0 || renewed == 0) begin
        fail($sformatf("%s, %s: %0d counter reads fell while busy and %0d after idle, so one side went unchecked",
                       step, what, kept, renewed));
      end
      if (current[0] != sent) begin
        fail($sformatf("%s, %s: ACCEPTED of the new snapshot is %0d, expected the %0d primitives sent before the write",
                       step, what, current[0], sent));
      end
      if (current[0] == previous[0]) begin
        fail($sformatf("%s, %s: ACCEPTED reads %0d in both snapshots, so the counts did not change", step, what,
                       current[0]));
      end
      $display("%s, %s: busy from edge 1 to %0d, idle from edge %0d, %0d counter reads of the previous snapshot and %0d of the new one, ACCEPTED %0d then %0d",
               step, what, last_busy, first_idle, kept, renewed, previous[0], current[0]);
    end
    check_traffic_left();
  endtask

  // A CONTROL write of FIRST, hresetn low at the one edge R that follows it by 1 to RESET_OFFSETS edges,
  // STATUS read at R + 1 and a write of SECOND at R + 2, which must be taken whenever that read found its
  // operation idle. The acknowledge of the abandoned request may still be high at R + 2. The sender runs
  // from the first write to the second, so that primitives are sent between R and the second request.
  task automatic write_after_hresetn(logic [1:0] first, logic [1:0] second);
    logic [31:0] status;
    logic [31:0] reset_status;
    logic [31:0] write_status;
    logic [31:0] accepted;
    int sent;
    int last_busy;
    int taken;
    int skipped;
    int longest;
    int snapshots;
    int clears_seen;
    string what;
    step = "write after hresetn";
    taken = 0;
    skipped = 0;
    longest = 0;
    snapshots = 0;
    clears_seen = 0;
    for (int offset = 1; offset <= RESET_OFFSETS; offset++) begin
      what = $sformatf("CONTROL = %0d written %0d edges before R, then %0d", first, offset, second);
      sender_enabled = 1;
      write(CONTROL_ADDRESS, 32'(first), what);
      for (int at = 1; at < offset; at++) begin
        probe(STATUS_ADDRESS);
        if (at == 2 && (bus_data[1:0] & first) != first) begin
          fail($sformatf("%s, %s: STATUS reads %h after the first write", step, what, bus_data));
        end
      end
      hresetn_next = 1'b0;
      read(STATUS_ADDRESS, 32'd0, "hresetn low");
      if (offset == 2 && (bus_data[1:0] & first) != first) begin
        fail($sformatf("%s, %s: STATUS reads %h after the first write", step, what, bus_data));
      end

      // an abandoned clear acts three core edges after R at the latest, if at all
      hresetn_next = 1'b1;
      bus_edge();
      if (first[1]) begin
        clear_mark = next_prim;
      end
      bus_phase(1'b1, NONSEQ, 1'b1, STATUS_ADDRESS, 1'b0, WORD, '0, '0, "poll");
      pending_read = 0;
      write(CONTROL_ADDRESS, 32'(second), what);
      reset_status = bus_data;
      probe(STATUS_ADDRESS);
      sent = next_prim;
      sender_enabled = 0;
      probe(STATUS_ADDRESS);
      write_status = bus_data;
      status = write_status;
      last_busy = status[1:0] != 0 ? 1 : 0;
      for (int at = 3; status[1:0] != 0 && at <= POLL_LIMIT; at++) begin
        probe(STATUS_ADDRESS);
        status = bus_data;
        if (status[1:0] != 0) begin
          last_busy = at - 1;
        end
      end
      if (status[1:0] != 0) begin
        fail($sformatf("%s, %s: STATUS still reads %h %0d edges after the second write", step, what, status,
                       POLL_LIMIT));
      end

      // a write that meets STATUS busy may be ignored
      if ((reset_status[1:0] & second) != 0) begin
        skipped++;
        continue;
      end
      taken++;
      if ((write_status[1:0] & second) != second) begin
        fail($sformatf("%s, %s: the write at R + 2 was not taken, STATUS reads %h at R + 1 and %h at R + 3", step,
                       what, reset_status, write_status));
      end
      if (last_busy >= RESET_WRITE_BOUND) begin
        fail($sformatf("%s, %s: busy at edge %0d after the write at R + 2, beyond the bound of %0d", step, what,
                       last_busy, RESET_WRITE_BOUND));
      end
      longest = last_busy + 1 > longest ? last_busy + 1 : longest;

      // the two marks differ only after an abandoned clear
      if (second[0]) begin
        fetch(ACCEPTED_ADDRESS, accepted);
        if (accepted < sent - clear_mark || accepted > sent - count_origin) begin
          fail($sformatf("%s, %s: ACCEPTED of the snapshot is %0d, expected %0d to %0d from the primitives sent before the write",
                         step, what, accepted, sent - clear_mark, sent - count_origin));
        end
        snapshots++;
      end

      // an ignored clear would leave ACCEPTED at sent - clear_mark or above
      if (second[1]) begin
        snapshot($sformatf("%s, snapshot after the clear", what), accepted);
        if (accepted != 0) begin
          fail($sformatf("%s, %s: the snapshot after the clear holds ACCEPTED %0d, expected 0 with the sender paused since the clear was written",
                         step, what, accepted));
        end
        if (sent > clear_mark) begin
          clears_seen++;
        end
        clear_mark = sent;
        count_origin = sent;
        snapshots++;
      end
    end
    if (taken == 0) begin
      fail($sformatf("%s, CONTROL = %0d then %0d: STATUS read busy before every second write", step, first, second));
    end
    if (second[1] && clears_seen == 0) begin
      fail($sformatf("%s, CONTROL = %0d then %0d: no primitive was sent between R and a clear, so no ignored clear could show",
                     step, first, second));
    end
    check_traffic_left();
    $display("%s, CONTROL = %0d then %0d: offsets 1 to %0d, %0d second writes taken after STATUS read idle and %0d after busy, busy at most %0d edges after the write, %0d snapshots, %0d clears with primitives sent after R, %0d primitives sent",
             step, first, second, RESET_OFFSETS, taken, skipped, longest, snapshots, clears_seen, next_prim);
  endtask

  // each register file prints its counts and fails the run when one of them is zero
  task automatic report_files();
    if (files_bound != FILES) begin
      fail($sformatf("%0d register files were checked, not %0d", files_bound, FILES));
    end
    report_now = 1;
    #(HOLD_NS);
    if (files_reported != FILES) begin
      fail($sformatf("%0d register files reported their counts, not %0d", files_reported, FILES));
    end
    if (revision_reads_in_hreset == 0 || revision_reads_in_core_reset == 0 || revision_reads_in_both == 0
        || revision_reads_in_scan == 0) begin
      fail("REVISION was not read in each reset alone, in both and with scan_en high");
    end
  endtask

  // main sequence
  initial begin
    failed = 0;
    cycle = 0;
    last_progress = 0;
    edges_in_reset = 0;
    outputs_judged = 0;
    credits = 0;
    sender_enabled = 0;
    idle_percent = 0;
    prim_count = 0;
    next_prim = 0;
    stall_port = -1;
    hold_ready_low = 0;
    scan_request = 0;
    records_total = 0;
    pending_read = 0;
    pending_hidden = 0;
    pending_write = 0;
    pending_value = '0;
    pending_write_data = '0;
    pending_address = '0;
    pending_what = "none";
    revision_reads = 0;
    revision_reads_in_hreset = 0;
    revision_reads_in_core_reset = 0;
    revision_reads_in_both = 0;
    revision_reads_in_scan = 0;
    id_reads = 0;
    hidden_phases = 0;
    clear_mark = 0;
    count_origin = 0;
    step = "none";
    case_name = "none";
    for (int port = 0; port < PORTS; port++) begin
      ready_percent[port] = 100;
      stall_left[port] = 0;
      expected_count[port] = 0;
      received[port] = 0;
      held[port] = 0;
      held_data[port] = '0;
    end
    core_rst_n_history = '1;
    unit_rst_n = 1'b1;

    core_rst_n = 1'b0;
    core_rst_n_next = 1'b0;
    hresetn = 1'b0;
    hresetn_next = 1'b0;
    prim_valid = 1'b0;
    prim_data = '0;
    rast_ready = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hwdata = '0;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;

    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "base";
    end
    if (revision == "base") begin
      drop = 0;
      revision_value = BASE_REVISION;
    end else if (revision == "drop") begin
      drop = 1;
      revision_value = DROP_REVISION;
    end else begin
      fail($sformatf("+revision=%s is neither base nor drop", revision));
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cases=%s", case_folder)) begin
      case_folder = drop ? "tests/cases/drop" : "tests/cases";
    end
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "edges";
    end
    for (int stream = 0; stream < PORTS + 2; stream++) begin
      random_state[stream] = 32'h9E37_79B9 ^ (32'(seed) * 32'h85EB_CA6B) ^ (32'(stream + 1) * 32'hC2B2_AE35);
      if (random_state[stream] == 0) begin
        random_state[stream] = 32'h1;
      end
    end

    start_up();
    register_checks();
    traffic();
    check_counters();
    scan_enable();
    core_reset();
    counters_during_snapshot();
    write_after_hresetn(2'd1, 2'd1);
    write_after_hresetn(2'd3, 2'd1);
    write_after_hresetn(2'd2, 2'd2);
    report_files();

    $display("REVISION reads %0d (%0d with hresetn low alone, %0d with core_rst_n low alone, %0d with both, %0d with scan_en high), ID reads %0d, untaken or write phases %0d",
             revision_reads, revision_reads_in_hreset, revision_reads_in_core_reset, revision_reads_in_both,
             revision_reads_in_scan, id_reads, hidden_phases);
    $display("records %0d, core cycles %0d", records_total, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
