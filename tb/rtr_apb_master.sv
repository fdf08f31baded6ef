`timescale 1ns/1ps

module rtr_apb_master #(
  parameter real DRIVE_NS = 2.0,
  parameter int TIMEOUT_CYCLES = 200
) (
  input logic pclk,
  input logic presetn,
  output logic [11:0] paddr,
  output logic psel,
  output logic penable,
  output logic pwrite,
  output logic [31:0] pwdata,
  input logic [31:0] prdata,
  input logic pready,
  input logic pslverr
);

  initial begin
    paddr = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    pwdata = '0;
  end

  // status: 0 done, 1 slave error, 2 abandoned by presetn, 3 no answer
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output int status, output int waits);
    bit done;
    rdata = '0;
    status = 0;
    waits = 0;
    done = 1'b0;

    @(posedge pclk);
    #(DRIVE_NS);
    paddr = address;
    pwrite = write;
    pwdata = wdata;
    psel = 1'b1;
    penable = 1'b0;

    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;

    while (!done) begin
      @(negedge pclk);
      if (!presetn) begin
        status = 2;
        done = 1'b1;
      end else if (pready) begin
        rdata = prdata;
        status = pslverr ? 1 : 0;
        done = 1'b1;
      end else if (waits >= TIMEOUT_CYCLES) begin
        status = 3;
        done = 1'b1;
      end else
        waits++;
      @(posedge pclk);
    end

    #(DRIVE_NS);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
  endtask

endmodule
