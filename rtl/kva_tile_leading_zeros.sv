// Leading zero count
module kva_tile_leading_zeros #(
  parameter int LEVELS = 6
) (
  input  logic [(1 << LEVELS) - 1:0] value,
  output logic [LEVELS - 1:0]        count
);

  localparam int WIDTH = 1 << LEVELS;

  logic [LEVELS - 1:0] node_count [WIDTH];
  logic                node_found [WIDTH];

  // Merge pairs of spans as a tree
  // An all-zero input gives WIDTH - 1, so callers test for zero on their own.
  always_comb begin
    for (int index = 0; index < WIDTH; index++) begin
      node_found[index] = value[WIDTH - 1 - index];
      node_count[index] = '0;
    end
    for (int span = 1; span < WIDTH; span = span * 2) begin
      for (int node = 0; node < WIDTH; node = node + 2 * span) begin
        if (!node_found[node]) begin
          node_count[node] = LEVELS'(span) | node_count[node + span];
        end
        node_found[node] = node_found[node] || node_found[node + span];
      end
    end
  end

  assign count = node_count[0];

endmodule
