module rtr_round_robin #(
  parameter int N = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         enable,
  input  logic [N-1:0] request,
  output logic [N-1:0] grant
);

  function automatic int index_width(int count);
    int width;
    width = 1;
    while ((1 << width) < count) begin
      width = width + 1;
    end
    return width;
  endfunction

  // one-hot of the lowest set bit, prefix OR in log depth
  function automatic logic [N-1:0] lowest(logic [N-1:0] bits);
    logic [N-1:0] below;
    below = bits << 1;
    for (int span = 1; span < N; span = span * 2) begin
      below = below | (below << span);
    end
    return bits & ~below;
  endfunction

  localparam int W = index_width(N);

  logic [W-1:0] last;
  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [W-1:0] grant_index;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      above[i] = W'(i) > last;
    end
  end

  assign upper = request & above;

  // the enable gates only the result, so it stays off the path through the priority chain
  assign grant = ((|upper) ? lowest(upper) : lowest(request)) & {N{enable}};

  always_comb begin
    grant_index = '0;
    for (int i = 0; i < N; i++) begin
      grant_index = grant_index | (W'(i) & {W{grant[i]}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
    end else if (enable && |request) begin
      last <= grant_index;
    end
  end

endmodule
