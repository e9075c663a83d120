// AHB-Lite master

module vsc_tb_ahb
  import vsc_tb_pkg::*;
(
  input  logic hclk,
  output logic hresetn,
  output logic ahb_sel,
  output logic [31:0] ahb_addr,
  output logic [1:0] ahb_trans,
  output logic ahb_write,
  output logic [2:0] ahb_size,
  output logic [2:0] ahb_burst,
  output logic [3:0] ahb_prot,
  output logic [31:0] ahb_wdata,
  output logic ahb_ready,
  input  logic ahb_readyout,
  input  logic ahb_resp,
  input  logic [31:0] ahb_rdata
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  initial begin
    hresetn = 1'b0;
    ahb_sel = 1'b0;
    ahb_addr = '0;
    ahb_trans = IDLE;
    ahb_write = 1'b0;
    ahb_size = 3'd2;
    ahb_burst = 3'd0;
    ahb_prot = 4'b0011;
    ahb_wdata = '0;
    ahb_ready = 1'b1;
  end

  // Drive the bus 100 ps after the rising edge, as a flop would, so that no simulator sees it at the edge itself.
  task automatic after_edge();
    @(posedge hclk);
    #0.1;
  endtask

  task automatic drive_address(input logic select, input logic [1:0] trans, input logic write,
                               input logic [31:0] address, input logic [2:0] size);
    ahb_sel = select;
    ahb_trans = trans;
    ahb_write = write;
    ahb_addr = address;
    ahb_size = size;
    ahb_ready = 1'b1;
  endtask

  task automatic drive_idle();
    ahb_sel = 1'b0;
    ahb_trans = IDLE;
    ahb_write = 1'b0;
    ahb_ready = 1'b1;
  endtask

  task automatic check_response(input string what);
    if (ahb_readyout !== 1'b1 || ahb_resp !== 1'b0)
      fail($sformatf("%s: HREADYOUT %b HRESP %b in the data phase", what, ahb_readyout, ahb_resp));
  endtask

  task automatic reset_assert();
    after_edge();
    hresetn = 1'b0;
    drive_idle();
  endtask

  task automatic reset_release();
    after_edge();
    hresetn = 1'b1;
  endtask

  // A transfer takes the address phase and the data phase. Read data is taken in the middle of the data phase.
  task automatic write(input logic [31:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2);
    after_edge();
    drive_address(1'b1, NONSEQ, 1'b1, address, size);
    after_edge();
    drive_idle();
    ahb_wdata = data;
    @(negedge hclk);
    check_response($sformatf("write %h", address));
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data);
    after_edge();
    drive_address(1'b1, NONSEQ, 1'b0, address, 3'd2);
    after_edge();
    drive_idle();
    @(negedge hclk);
    data = ahb_rdata;
    check_response($sformatf("read %h", address));
    if ($isunknown(data))
      fail($sformatf("read %h returns unknown bits %h", address, data));
  endtask

  task automatic expect_read(input logic [31:0] address, input logic [31:0] expected, input logic [31:0] mask = '1);
    logic [31:0] data;
    read(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", address, data, expected, mask));
  endtask

  // Offer one address phase that the slave must not take, with its data phase after it.
  task automatic ignored_write(input logic [31:0] address, input logic [31:0] data, input logic select,
                               input logic [1:0] trans, input logic ready);
    after_edge();
    drive_address(select, trans, 1'b1, address, 3'd2);
    ahb_ready = ready;
    after_edge();
    drive_idle();
    ahb_wdata = data;
  endtask

  // Release hresetn with a write then a read behind it, so that the first edge after the release takes the write.
  task automatic release_write_read(input logic [31:0] write_address, input logic [31:0] data,
                                    input logic [31:0] read_address, output logic [31:0] read_data);
    after_edge();
    hresetn = 1'b1;
    drive_address(1'b1, NONSEQ, 1'b1, write_address, 3'd2);
    after_edge();
    drive_address(1'b1, NONSEQ, 1'b0, read_address, 3'd2);
    ahb_wdata = data;
    @(negedge hclk);
    check_response("write after hresetn");
    after_edge();
    drive_idle();
    @(negedge hclk);
    read_data = ahb_rdata;
    check_response("read after hresetn");
  endtask

  // Release hresetn with a read behind it, so that the first edge after the release takes the read.
  task automatic release_read(input logic [31:0] address, output logic [31:0] data);
    after_edge();
    hresetn = 1'b1;
    drive_address(1'b1, NONSEQ, 1'b0, address, 3'd2);
    after_edge();
    drive_idle();
    @(negedge hclk);
    data = ahb_rdata;
    check_response("read after hresetn");
    if ($isunknown(data))
      fail($sformatf("read %h after hresetn returns unknown bits %h", address, data));
  endtask

  // Read with the address phase at the next edge. The caller must stand clear of an edge, with the bus idle.
  task automatic read_next_edge(input logic [31:0] address, output logic [31:0] data);
    drive_address(1'b1, NONSEQ, 1'b0, address, 3'd2);
    after_edge();
    drive_idle();
    @(negedge hclk);
    data = ahb_rdata;
    check_response($sformatf("read %h at the next edge", address));
    if ($isunknown(data))
      fail($sformatf("read %h at the next edge returns unknown bits %h", address, data));
  endtask

endmodule
