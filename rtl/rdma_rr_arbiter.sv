module rdma_rr_arbiter #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  input  logic                     rotate,
  output logic                     any,
  output logic [WIDTH-1:0]         grant,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);

  logic [WIDTH-1:0] after;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_below;
  logic [WIDTH-1:0] all_below;
  logic             upper_any;

  // requests above the last grant win; with rotate low the lowest request wins
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      after[i] = rotate && i > int'(last);
    end
  end

  assign upper = request & after;
  assign upper_any = |upper;
  assign any = |request;

  // prefix or, in log steps
  always_comb begin
    logic [WIDTH-1:0] u;
    logic [WIDTH-1:0] a;
    u = upper << 1;
    a = request << 1;
    for (int step = 1; step < WIDTH; step = step * 2) begin
      u = u | (u << step);
      a = a | (a << step);
    end
    upper_below = u;
    all_below = a;
  end

  assign grant = upper_any ? (upper & ~upper_below) : (request & ~all_below);

  always_comb begin
    index = '0;
    for (int b = 0; b < BITS; b++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (((i >> b) & 1) == 1) begin
          index[b] = index[b] | grant[i];
        end
      end
    end
  end

endmodule
