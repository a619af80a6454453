// Lowest set bit of a request vector.

module l1d_find_first #(
  parameter int WIDTH = 8,
  parameter int INDEX_WIDTH = 3
) (
  input  logic [WIDTH-1:0]       request,
  output logic                   found,
  output logic [WIDTH-1:0]       first,
  output logic [INDEX_WIDTH-1:0] index
);

  assign found = |request;
  assign first[0] = request[0];

  for (genvar i = 1; i < WIDTH; i++) begin : g_first
    assign first[i] = request[i] & ~|request[i-1:0];
  end

  // Each index bit is an OR over the positions that have it set.
  for (genvar b = 0; b < INDEX_WIDTH; b++) begin : g_index
    logic [WIDTH-1:0] taken;
    for (genvar i = 0; i < WIDTH; i++) begin : g_position
      assign taken[i] = ((i >> b) % 2 == 1) ? first[i] : 1'b0;
    end
    assign index[b] = |taken;
  end

endmodule
