module rdma_priority_encoder #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);
  localparam int SPAN = 2 ** BITS;

  // lowest request by a tree of pairs, each node passing on the index of its
  // lower half when that half has a request
  logic [SPAN-1:0] padded;
  logic [SPAN-1:0] node_any;
  logic [BITS-1:0] node_index [SPAN];

  assign padded = SPAN'(request);

  always_comb begin
    for (int i = 0; i < SPAN; i++) begin
      node_any[i] = padded[i];
      node_index[i] = BITS'(i);
    end
    for (int size = 2; size <= SPAN; size = size * 2) begin
      for (int i = 0; i < SPAN; i = i + size) begin
        node_index[i] = node_any[i] ? node_index[i] : node_index[i + size / 2];
        node_any[i] = node_any[i] | node_any[i + size / 2];
      end
    end
  end

  assign any = node_any[0];
  assign index = node_index[0];

endmodule
