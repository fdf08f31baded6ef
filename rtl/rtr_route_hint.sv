module rtr_route_hint (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [6:0] hint_valid,
  input  logic [6:0][6:0] hint_best,
  output logic [6:0] route_hint
);

  logic [6:0][3:0] hold_count;
  logic [6:0] hint_now;

  // outputs named by any input this cycle
  always_comb begin
    hint_now = '0;
    for (int input_port = 0; input_port < 7; input_port++) begin
      if (hint_valid[input_port]) begin
        hint_now = hint_now | hint_best[input_port];
      end
    end
  end

  // hold each request sixteen cycles, until the route decision takes over
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_count <= '0;
    end else begin
      for (int output_port = 0; output_port < 7; output_port++) begin
        if (hint_now[output_port]) begin
          hold_count[output_port] <= 4'd15;
        end else if (hold_count[output_port] != 4'd0) begin
          hold_count[output_port] <= hold_count[output_port] - 4'd1;
        end
      end
    end
  end

  always_comb begin
    for (int output_port = 0; output_port < 7; output_port++) begin
      route_hint[output_port] = hold_count[output_port] != 4'd0;
    end
  end

endmodule
