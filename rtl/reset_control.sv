module reset_control (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       core_reset,
  output logic [7:0] slice_rst_n,
  output logic       slices_ready
);

  logic       core_active;
  logic [1:0] settle;

  sync_cell u_core_reset_sync (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_active)
  );

  // registered resets for the top and each slice
  always_ff @(posedge core_clk) begin
    core_reset <= ~core_active;
    slice_rst_n <= {8{core_active}};
  end

  // credits wait two more cycles, which covers a reset register inside the slice
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
    end
  end

  assign slices_ready = settle[1];

endmodule
