module release_fifo (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pick,
  output logic         pick_allowed,

  input  logic         word_valid,
  input  logic [127:0] word,

  input  logic         tile_push,
  input  logic [4:0]   tile_push_row,
  input  logic [3:0]   tile_push_column,

  input  logic         send,
  output logic         head_valid,
  output logic [127:0] head_word,
  output logic [4:0]   head_row,
  output logic [3:0]   head_column
);

  localparam int CAPACITY = 128;
  localparam int TILE_DEPTH = 8;

  logic         write_valid;
  logic [127:0] write_word;
  logic         write_clock;

  logic [7:0]   stored;
  logic [6:0]   write_pointer;
  logic [6:0]   read_pointer;
  logic         head_from_ram;
  logic [127:0] bypass_word;
  logic         bypass_clock;
  logic [63:0]  ram_low;
  logic [63:0]  ram_high;

  logic         head_open;
  logic         read_issue;
  logic         bypass;
  logic         write_issue;

  logic [7:0]   in_flight;
  logic [7:0]   in_flight_next;
  logic [3:0]   tiles;
  logic [3:0]   tiles_next;
  logic [2:0]   tile_write;
  logic [2:0]   tile_read;
  logic         tile_pop;
  logic [TILE_DEPTH-1:0][4:0] tile_row;
  logic [TILE_DEPTH-1:0][3:0] tile_column;

  // write stage
  clock_gate u_write_gate (
    .clk         (core_clk),
    .enable      (word_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= word_valid;
    end
  end

  always_ff @(posedge write_clock) begin
    if (!rst_n) begin
      write_word <= '0;
    end else begin
      write_word <= word;
    end
  end

  // the head takes from the ram while it holds words, else straight from the write stage
  assign head_open = ~head_valid | send;
  assign read_issue = head_open & (stored != 8'd0);
  assign bypass = head_open & (stored == 8'd0) & write_valid;
  assign write_issue = write_valid & ~bypass;

  sram_2p_128x64 u_low (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_issue),
    .wr_addr (write_pointer),
    .wr_data (write_word[63:0]),
    .rd_en   (read_issue),
    .rd_addr (read_pointer),
    .rd_data (ram_low)
  );

  sram_2p_128x64 u_high (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_issue),
    .wr_addr (write_pointer),
    .wr_data (write_word[127:64]),
    .rd_en   (read_issue),
    .rd_addr (read_pointer),
    .rd_data (ram_high)
  );

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stored <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
      head_valid <= 1'b0;
      head_from_ram <= 1'b0;
    end else begin
      stored <= stored + 8'(write_issue) - 8'(read_issue);
      write_pointer <= write_pointer + 7'(write_issue);
      read_pointer <= read_pointer + 7'(read_issue);
      if (head_open) begin
        head_valid <= read_issue | bypass;
        head_from_ram <= read_issue;
      end
    end
  end

  clock_gate u_bypass_gate (
    .clk         (core_clk),
    .enable      (bypass | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (bypass_clock)
  );

  always_ff @(posedge bypass_clock) begin
    if (!rst_n) begin
      bypass_word <= '0;
    end else begin
      bypass_word <= write_word;
    end
  end

  assign head_word = head_from_ram ? {ram_high, ram_low} : bypass_word;

  // tile coordinates, one entry per tile run
  assign tile_pop = send & (head_word[127:126] == kfb_pkg::KIND_PAIR) & head_word[125];

  for (genvar slot = 0; slot < TILE_DEPTH; slot++) begin : g_tile
    logic       slot_clock;
    logic [4:0] row;
    logic [3:0] column;

    clock_gate u_slot_gate (
      .clk         (core_clk),
      .enable      ((tile_push & (tile_write == 3'(slot))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (!rst_n) begin
        row <= '0;
        column <= '0;
      end else begin
        row <= tile_push_row;
        column <= tile_push_column;
      end
    end

    assign tile_row[slot] = row;
    assign tile_column[slot] = column;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      tile_write <= '0;
      tile_read <= '0;
    end else begin
      tile_write <= tile_write + 3'(tile_push);
      tile_read <= tile_read + 3'(tile_pop);
    end
  end

  assign head_row = tile_row[tile_read];
  assign head_column = tile_column[tile_read];

  // picks wait while the ram or the tile queue has no room left
  assign in_flight_next = in_flight + 8'(pick) - 8'(read_issue | bypass);
  assign tiles_next = tiles + 4'(tile_push) - 4'(tile_pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      in_flight <= '0;
      tiles <= '0;
      pick_allowed <= 1'b0;
    end else begin
      in_flight <= in_flight_next;
      tiles <= tiles_next;
      pick_allowed <= (in_flight_next < 8'(CAPACITY)) & (tiles_next < 4'(TILE_DEPTH));
    end
  end

endmodule
