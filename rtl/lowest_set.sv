module lowest_set #(
  parameter int WIDTH = 64,
  parameter int INDEX_BITS = 6
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [WIDTH-1:0]      onehot,
  output logic [WIDTH-1:0]      remainder,
  output logic [INDEX_BITS-1:0] index,
  output logic                  at_most_one,
  output logic                  at_most_two
);

  localparam int SPAN = 1 << INDEX_BITS;

  logic [SPAN-1:0] padded;
  logic [SPAN-1:0] prefix;
  logic [WIDTH-1:0] below;
  logic [SPAN-1:0] any_set;
  logic [SPAN-1:0] two_set;
  logic [SPAN-1:0] three_set;
  logic [SPAN-1:0][INDEX_BITS-1:0] node_index;

  assign padded = SPAN'(bits);

  // prefix or in log depth
  always_comb begin
    prefix = padded;
    for (int step = 1; step < SPAN; step = step * 2) begin
      prefix = prefix | (prefix << step);
    end
  end

  assign below = {prefix[WIDTH-2:0], 1'b0};
  assign onehot = bits & ~below;
  assign remainder = bits & below;

  // index and saturating count tree
  always_comb begin
    any_set = padded;
    two_set = '0;
    three_set = '0;
    node_index = '0;
    for (int level = 0; level < INDEX_BITS; level++) begin
      for (int node = 0; node < (SPAN >> (level + 1)); node++) begin
        three_set[node] = three_set[2*node] | three_set[2*node+1]
                        | (two_set[2*node] & any_set[2*node+1])
                        | (any_set[2*node] & two_set[2*node+1]);
        two_set[node] = two_set[2*node] | two_set[2*node+1]
                      | (any_set[2*node] & any_set[2*node+1]);
        node_index[node] = any_set[2*node] ? node_index[2*node]
                         : (node_index[2*node+1] | (INDEX_BITS'(1) << level));
        any_set[node] = any_set[2*node] | any_set[2*node+1];
      end
    end
  end

  assign index = node_index[0];
  assign at_most_one = ~two_set[0];
  assign at_most_two = ~three_set[0];

endmodule
