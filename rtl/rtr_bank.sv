module rtr_bank #(
  parameter int TAG_WIDTH = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 write_enable,
  input  logic [7:0]           write_address,
  input  logic [31:0]          write_data,
  input  logic                 read_enable,
  input  logic [7:0]           read_address,
  input  logic [TAG_WIDTH-1:0] read_tag_in,
  output logic                 access_valid,
  output logic [TAG_WIDTH-1:0] access_tag,
  output logic [31:0]          read_data,
  output logic [TAG_WIDTH-1:0] read_tag
);

  logic                 write_enable_q;
  logic [7:0]           write_address_q;
  logic [31:0]          write_data_q;
  logic                 read_enable_q;
  logic [7:0]           read_address_q;
  logic [31:0]          sram_data;
  logic [TAG_WIDTH-1:0] issue_tag;

  // macro input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable_q <= 1'b0;
      write_address_q <= '0;
      write_data_q <= '0;
      read_enable_q <= 1'b0;
      read_address_q <= '0;
      issue_tag <= '0;
    end else begin
      write_enable_q <= write_enable;
      write_address_q <= write_address;
      write_data_q <= write_data;
      read_enable_q <= read_enable;
      read_address_q <= read_address;
      issue_tag <= read_tag_in;
    end
  end

  rtr_sram_2p_256x32 memory (
    .clk(clk),
    .write_enable(write_enable_q),
    .write_address(write_address_q),
    .write_data(write_data_q),
    .read_enable(read_enable_q),
    .read_address(read_address_q),
    .read_data(sram_data)
  );

  // the macro output gets a cycle of its own, so nothing else sits between it and this register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
      access_tag <= '0;
      read_tag <= '0;
      read_data <= '0;
    end else begin
      access_valid <= read_enable_q;
      access_tag <= issue_tag;
      read_tag <= access_tag;
      read_data <= sram_data;
    end
  end

endmodule
