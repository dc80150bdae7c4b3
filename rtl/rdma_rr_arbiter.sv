module rdma_rr_arbiter #(
  parameter int WIDTH = 64
) (
  input  logic [WIDTH-1:0]         request,
  input  logic [$clog2(WIDTH)-1:0] last,
  output logic                     any,
  output logic [$clog2(WIDTH)-1:0] index
);

  localparam int BITS = $clog2(WIDTH);
  localparam int GROUPS = (2 ** BITS) / 8;

  function automatic logic [2:0] first(input logic [7:0] bits);
    logic [2:0] pick;
    pick = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        pick = 3'(i);
      end
    end
    return pick;
  endfunction

  // Round robin in two levels of eight: the rest of the last grant's group
  // first, then the next group with a request after it, wrapping around.
  logic [8*GROUPS-1:0] padded;
  logic [7:0]          group_any;
  logic [BITS-4:0]     last_group;
  logic [7:0]          own;
  logic [7:0]          later;
  logic [BITS-4:0]     next_group;
  logic [7:0]          next;

  assign padded = (8 * GROUPS)'(request);
  assign last_group = last[BITS-1:3];

  always_comb begin
    group_any = '0;
    later = '0;
    own = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[8*g +: 8];
      later[g] = group_any[g] && g > int'(last_group);
      own = own | ({8{g == int'(last_group)}} & padded[8*g +: 8]);
    end
    own = own & (8'hFE << last[2:0]);
  end

  assign next_group = (BITS-3)'(|later ? first(later) : first(group_any));

  always_comb begin
    next = '0;
    for (int g = 0; g < GROUPS; g++) begin
      next = next | ({8{g == int'(next_group)}} & padded[8*g +: 8]);
    end
  end

  assign any = |group_any;
  assign index = |own ? {last_group, first(own)} : {next_group, first(next)};

endmodule
