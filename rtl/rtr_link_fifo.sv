module rtr_link_fifo #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 8
) (
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_full,
  input  logic             read_clk,
  input  logic             read_rst_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int ABITS = $clog2(DEPTH);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ABITS:0]   write_bin;
  logic [ABITS:0]   write_gray;
  logic [ABITS:0]   write_bin_next;
  logic [ABITS:0]   read_bin;
  logic [ABITS:0]   read_gray;
  logic [ABITS:0]   read_bin_next;
  logic [ABITS:0]   read_gray_sync;
  logic [ABITS:0]   write_gray_sync;
  logic             write_accept;
  logic             read_accept;

  // write side
  assign write_full = write_gray == {~read_gray_sync[ABITS:ABITS-1], read_gray_sync[ABITS-2:0]};
  assign write_accept = write_enable && !write_full;
  assign write_bin_next = write_bin + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_bin <= '0;
      write_gray <= '0;
    end else if (write_accept) begin
      write_bin <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_accept) begin
      storage[write_bin[ABITS-1:0]] <= write_data;
    end
  end

  rtr_sync #(.WIDTH(ABITS + 1)) read_pointer_sync (
    .clk   (write_clk),
    .rst_n (write_rst_n),
    .d     (read_gray),
    .q     (read_gray_sync)
  );

  // read side
  assign read_empty = read_gray == write_gray_sync;
  assign read_accept = read_enable && !read_empty;
  assign read_bin_next = read_bin + 1'b1;
  assign read_data = storage[read_bin[ABITS-1:0]];

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_bin <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_bin <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end
  end

  rtr_sync #(.WIDTH(ABITS + 1)) write_pointer_sync (
    .clk   (read_clk),
    .rst_n (read_rst_n),
    .d     (write_gray),
    .q     (write_gray_sync)
  );

endmodule
