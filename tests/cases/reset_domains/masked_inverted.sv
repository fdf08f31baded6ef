// as masked.sv, but the mask is of the wrong polarity, so the source reaches q while the clear travels:
// the check fails
module reset_crossing (
  input  logic clk,
  input  logic rst_n,
  input  logic part_reset,
  input  logic d,
  output logic q
);

  logic       request_n;
  logic [1:0] stages;
  logic       part_rst_n;
  logic       source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_n <= 1'b0;
    end else begin
      request_n <= !part_reset;
    end
  end

  always_ff @(posedge clk or negedge request_n) begin
    if (!request_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  assign part_rst_n = stages[1];

  always_ff @(posedge clk or negedge part_rst_n) begin
    if (!part_rst_n) begin
      source <= 1'b0;
    end else begin
      source <= d;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      q <= 1'b0;
    end else begin
      q <= source && !request_n;
    end
  end

endmodule
