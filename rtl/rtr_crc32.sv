module rtr_crc32 (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             step,
  input  logic             start,
  input  logic             select,
  input  logic [15:0]      data,
  output logic [1:0][31:0] state,
  output logic [31:0]      state_next
);

  // one 16-bit step shared by the two channels, because a port moves one flit a cycle
  // reflected 0x04C11DB7, two bytes per step, byte 0 first
  function automatic logic [31:0] advance(input logic [31:0] value, input logic [15:0] flit);
    logic [31:0] result;
    result = value;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      result = {1'b0, result[31:1]} ^ ({32{result[0] ^ flit[bit_index]}} & 32'hEDB8_8320);
    end
    return result;
  endfunction

  localparam logic [31:0] START_PART = advance(32'hFFFF_FFFF, 16'h0000);

  // the step is linear, so the state part and the flit part are formed apart and the start, which comes
  // late, only selects the state part in front of the last xor
  logic [31:0] state_part;
  logic [31:0] data_part;

  assign state_part = advance(state[select], 16'h0000);
  assign data_part = advance(32'h0000_0000, data);
  assign state_next = data_part ^ (start ? START_PART : state_part);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {2{32'hFFFF_FFFF}};
    end else if (step) begin
      state[select] <= state_next;
    end
  end

endmodule
