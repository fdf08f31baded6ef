module rtr_bank #(
  parameter int SLOTS = 4,
  parameter int SLOT_ROWS = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             write_enable,
  input  logic [7:0]       write_address,
  input  logic [31:0]      write_data,
  input  logic             issue_enable,
  input  logic [7:0]       issue_address,
  input  logic [2:0]       issue_output,
  input  logic             issue_vc,
  input  logic [5:0]       issue_index,
  input  logic             issue_last,
  input  logic             issue_bad,
  input  logic             issue_nofar,
  input  logic             issue_fault,
  input  logic [SLOTS-1:0] fresh_read,
  input  logic [2:0]       fresh_output,
  output logic             access_valid,
  output logic [2:0]       access_output,
  output logic             access_vc,
  output logic [5:0]       access_index,
  output logic             access_last,
  output logic             access_bad,
  output logic             access_nofar,
  output logic             access_fault,
  output logic [31:0]      read_data
);

  logic             write_enable_q;
  logic [7:0]       write_address_q;
  logic [31:0]      write_data_q;
  logic             read_enable_q;
  logic [7:0]       read_address_q;
  logic [2:0]       output_q;
  logic             vc_q;
  logic [5:0]       index_q;
  logic             last_q;
  logic             bad_q;
  logic             nofar_q;
  logic             fault_q;
  logic             fresh_any;
  logic [7:0]       fresh_row;
  logic             sram_read;
  logic [7:0]       sram_address;
  logic [31:0]      sram_data;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      output_q <= '0;
      vc_q <= 1'b0;
      index_q <= '0;
      last_q <= 1'b0;
      bad_q <= 1'b0;
      nofar_q <= 1'b0;
      fault_q <= 1'b0;
    end else begin
      write_enable_q <= write_enable;
      write_address_q <= write_address;
      write_data_q <= write_data;
      read_enable_q <= issue_enable;
      read_address_q <= issue_address;
      output_q <= issue_output;
      vc_q <= issue_vc;
      index_q <= issue_index;
      last_q <= issue_last;
      bad_q <= issue_bad;
      nofar_q <= issue_nofar;
      fault_q <= issue_fault;
    end
  end

  // Word 0 of a fresh grant comes as a registered slot bit from the slot table, one cycle
  // after the grant, and is merged here behind the registers. It reads the slot's first row
  // and is never the last word, because a waiting slot that has ended holds at least 8 words.
  always_comb begin
    fresh_row = '0;
    for (int k = 0; k < SLOTS; k++) begin
      fresh_row = fresh_row | (8'(SLOT_ROWS * k) & {8{fresh_read[k]}});
    end
  end

  assign fresh_any = |fresh_read;
  assign sram_read = read_enable_q | fresh_any;
  assign sram_address = fresh_any ? fresh_row : read_address_q;

  rtr_sram_2p_256x32 memory (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_enable(sram_read),
    .read_address(sram_address),
    .read_data(sram_data)
  );

  // the macro output gets a cycle of its own, so nothing else sits between it and this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_output <= '0;
      access_vc <= 1'b0;
      access_index <= '0;
      access_last <= 1'b0;
      access_bad <= 1'b0;
      access_nofar <= 1'b0;
      access_fault <= 1'b0;
      read_data <= '0;
    end else begin
      access_valid <= sram_read;
      access_output <= fresh_any ? fresh_output : output_q;
      access_vc <= vc_q;
      access_index <= fresh_any ? 6'd0 : index_q;
      access_last <= ~fresh_any & last_q;
      access_bad <= ~fresh_any & bad_q;
      access_nofar <= nofar_q;
      access_fault <= fault_q;
      read_data <= sram_data;
    end
  end

endmodule
