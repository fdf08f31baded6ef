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
  always_comb begin
    state_next = start ? 32'hFFFF_FFFF : state[select];
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      state_next = {1'b0, state_next[31:1]} ^ ({32{state_next[0] ^ data[bit_index]}} & 32'hEDB8_8320);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= {2{32'hFFFF_FFFF}};
    end else if (step) begin
      state[select] <= state_next;
    end
  end

endmodule
