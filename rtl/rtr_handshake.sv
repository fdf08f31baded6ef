module rtr_handshake #(
  parameter int REQUEST_WIDTH = 45,
  parameter int RESPONSE_WIDTH = 32
) (
  input  logic                      request_clk,
  input  logic                      request_rst_n,
  input  logic                      start,
  input  logic                      abort,
  input  logic [REQUEST_WIDTH-1:0]  request_data,
  output logic                      ready,
  output logic                      done,
  output logic [RESPONSE_WIDTH-1:0] response_data,
  output logic                      blocked,

  input  logic                      answer_clk,
  input  logic                      answer_rst_n,
  input  logic                      answer_clear,
  output logic                      access,
  output logic [REQUEST_WIDTH-1:0]  access_data,
  input  logic                      access_done,
  input  logic [RESPONSE_WIDTH-1:0] access_response
);

  // requesting side
  logic request;
  logic returning;
  logic answer_seen;
  logic answer;
  logic refusing;
  logic [RESPONSE_WIDTH-1:0] access_response_held;

  rtr_sync #(.WIDTH(2)) answer_sync (
    .clk(request_clk),
    .rst_n(request_rst_n),
    .d({refusing, answer}),
    .q({blocked, answer_seen})
  );

  assign ready = ~request & ~returning & ~answer_seen;

  always_ff @(posedge request_clk or negedge request_rst_n) begin
    if (!request_rst_n) begin
      request <= 1'b0;
      returning <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= request & answer_seen;
      if (start & ready) begin
        request <= 1'b1;
      end else if (request & (answer_seen | abort)) begin
        request <= 1'b0;
        returning <= 1'b1;
      end else if (returning & ~answer_seen) begin
        returning <= 1'b0;
      end
    end
  end

  // the response has been stable for two request clocks when answer_seen rises
  always_ff @(posedge request_clk) begin
    if (request & answer_seen) begin
      response_data <= access_response_held;
    end
  end

  // answering side
  logic                      request_seen;
  logic                      issued;
  logic                      start_access;

  rtr_sync #(.WIDTH(1)) request_sync (
    .clk(answer_clk),
    .rst_n(answer_rst_n),
    .d(request),
    .q(request_seen)
  );

  // After a reset the answering side refuses until it has seen the request
  // low, so a request raised before the reset is never performed late. The
  // synchronizer resets to low, so its output counts only once refilled.
  logic [1:0] settled;

  assign start_access = request_seen & ~refusing & ~answer & ~issued;

  always_ff @(posedge answer_clk or negedge answer_rst_n) begin
    if (!answer_rst_n) begin
      settled <= 2'b00;
      refusing <= 1'b1;
      answer <= 1'b0;
      access <= 1'b0;
      issued <= 1'b0;
    end else if (answer_clear) begin
      settled <= 2'b00;
      refusing <= 1'b1;
      answer <= 1'b0;
      access <= 1'b0;
      issued <= 1'b0;
    end else begin
      access <= start_access;
      settled <= {settled[0], 1'b1};
      if (settled[1] & ~request_seen) begin
        refusing <= 1'b0;
      end
      if (start_access) begin
        issued <= 1'b1;
      end else if (access_done) begin
        issued <= 1'b0;
      end
      if (!request_seen) begin
        answer <= 1'b0;
      end else if (issued & access_done) begin
        answer <= 1'b1;
      end
    end
  end

  // request data has been stable since the request rose
  always_ff @(posedge answer_clk) begin
    if (start_access) begin
      access_data <= request_data;
    end
    if (issued & access_done) begin
      access_response_held <= access_response;
    end
  end

endmodule
