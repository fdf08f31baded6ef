module rtr_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  // one-hot of the lowest set bit, prefix OR in log depth
  function automatic logic [N-1:0] lowest(logic [N-1:0] bits);
    logic [N-1:0] below;
    below = bits << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  // requests above the last grant, kept as a mask so that no index compare precedes the choice
  logic [N-1:0] above;
  logic [N-1:0] above_next;
  logic [N-1:0] upper;

  assign upper = request & above;

  // the enable gates only the result, so it stays off the path through the priority chain
  assign grant = ((|upper) ? lowest(upper) : lowest(request)) & {N{enable}};

  always_comb begin
    above_next = grant << 1;
    for (int span = 1; span < N; span = span * 2) begin
      above_next = above_next | (above_next << span);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above <= {{(N - 1){1'b1}}, 1'b0};
    end else if (enable && |request) begin
      above <= above_next;
    end
  end

endmodule
