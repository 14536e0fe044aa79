// Picks the lowest request inside a priority mask, or else the lowest request.
module lpm_lane_pick #(
  parameter int WIDTH      = 16,
  parameter int INDEX_BITS = 5
) (
  input  logic [WIDTH-1:0]      request,
  input  logic [WIDTH-1:0]      first,      // positions searched before the others
  output logic                  found,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index,
  output logic [WIDTH-1:0]      after       // positions above the grant
);

  // Prefix OR in log2(WIDTH) levels, so a wide request never becomes a ripple chain.
  function automatic logic [WIDTH-1:0] at_or_below(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] covered;
    covered = bits;
    for (int step = 1; step < WIDTH; step = step * 2)
      covered = covered | (covered << step);
    return covered;
  endfunction

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_grant;
  logic [WIDTH-1:0] wrap_grant;

  assign upper = request & first;
  assign upper_grant = upper & ~(at_or_below(upper) << 1);
  assign wrap_grant = request & ~(at_or_below(request) << 1);
  assign grant = (|upper) ? upper_grant : wrap_grant;
  assign found = |request;
  assign after = at_or_below(grant) << 1;

  // ENCODE
  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++)
      index = index | ({INDEX_BITS{grant[i]}} & INDEX_BITS'(i));
  end

endmodule
