module payload_ram (
  input  logic            core_clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic            write_window,
  input  logic [5:0]      write_entry,
  input  logic [124:0]    write_payload,

  input  logic            read_valid,
  input  logic            read_header,
  input  logic            read_window,
  input  logic [5:0]      read_entry,
  input  logic            read_tile_end,

  input  logic [1:0][15:0] state_number,

  output logic            word_valid,
  output logic [127:0]    word
);

  logic         read_enable;
  logic [6:0]   read_address;
  logic [6:0]   write_address;
  logic [63:0]  read_low;
  logic [63:0]  read_high;

  logic         stage_valid;
  logic         stage_header;
  logic         stage_window;
  logic         stage_tile_end;

  assign write_address = {write_window, write_entry};
  assign read_enable = read_valid & ~read_header;
  assign read_address = {read_window, read_entry};

  sram_2p_128x64 u_low (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data (write_payload[63:0]),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_low)
  );

  sram_2p_128x64 u_high (
    .clk     (core_clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .wr_en   (write_valid),
    .wr_addr (write_address),
    .wr_data ({3'b000, write_payload[124:64]}),
    .rd_en   (read_enable),
    .rd_addr (read_address),
    .rd_data (read_high)
  );

  // read stage
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      stage_header <= 1'b0;
      stage_window <= 1'b0;
      stage_tile_end <= 1'b0;
    end else begin
      stage_valid <= read_valid;
      stage_header <= read_header;
      stage_window <= read_window;
      stage_tile_end <= read_tile_end;
    end
  end

  // pair word, or the window record
  assign word_valid = stage_valid;
  assign word = stage_header
              ? {kfb_pkg::KIND_WINDOW, 1'b0, 109'd0, state_number[stage_window]}
              : {kfb_pkg::KIND_PAIR, stage_tile_end, read_high[60:0], read_low};

endmodule
