// AHB-Lite master for single transfers, with checks on the slave's responses
`timescale 1ns / 1ps
module fre_ahb_master (
  input  logic        hclk,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import fre_tb_pkg::*;

  // Longest data phase we wait for before calling the slave hung
  localparam int MAX_WAITS = 64;

  // The only slave on the bus, so its own ready closes every data phase
  assign hready = hreadyout;

  int unsigned protocol_errors = 0;
  string first_protocol_error = "";
  bit in_transfer = 0;

  // Set by the testbench once reset has reached the slave's flops
  bit checking = 0;

  initial begin
    hsel = 0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 0;
    hsize = HSIZE_WORD;
    hwdata = '0;
  end

  function automatic void protocol_error(string text);
    protocol_errors++;
    if (first_protocol_error == "")
      first_protocol_error = text;
    if (protocol_errors <= 20)
      $display("[%0t] AHB: %s", $time, text);
  endfunction

  // With no data phase open the slave must be ready and answer OKAY. This is sampled on the falling
  // edge to stay clear of the task, which closes a data phase on the rising one.
  always @(negedge hclk)
    if (checking && !in_transfer && (!hreadyout || hresp))
      protocol_error($sformatf("hreadyout %0d, hresp %0d outside a data phase", hreadyout, hresp));

  // One transfer. The address phase goes out just after the current time (the slave samples it on
  // the next rising edge), and the task returns right after the edge that ends the data phase.
  task automatic transfer(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output int waits);
    bit finished;

    read_data = '0;
    error = 0;
    waits = 0;

    // Drive 100 ps after the edge. Driving in the edge's own time step raced the
    // slave's registers in the simulator: hwrite was read after it had changed.
    #0.1;
    hsel <= select;
    haddr <= address;
    htrans <= trans;
    hwrite <= write;
    hsize <= size;
    @(posedge hclk);
    in_transfer = 1;

    #0.1;
    hsel <= 0;
    htrans <= HTRANS_IDLE;
    hwrite <= 0;
    if (write)
      hwdata <= write_data;

    finished = 0;
    while (!finished) begin
      @(posedge hclk);
      if (hreadyout) begin
        read_data = hrdata;
        error = hresp;
        if (hresp)
          protocol_error($sformatf("0x%03h: ERROR without its first cycle", address));
        finished = 1;
      end else if (hresp) begin
        @(posedge hclk);
        if (!hreadyout || !hresp)
          protocol_error($sformatf("0x%03h: ERROR response's second cycle has hreadyout %0d, hresp %0d",
                                   address, hreadyout, hresp));
        error = 1;
        finished = 1;
      end else begin
        waits++;
        if (waits > MAX_WAITS) begin
          protocol_error($sformatf("0x%03h: no response after %0d wait states", address, waits));
          error = 1;
          finished = 1;
        end
      end
    end
    in_transfer = 0;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    transfer(1, HTRANS_NONSEQ, 0, address, HSIZE_WORD, '0, data, error, waits);
    if (waits != 0)
      protocol_error($sformatf("read of 0x%03h took %0d wait states", address, waits));
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    transfer(1, HTRANS_NONSEQ, 1, address, HSIZE_WORD, data, unused, error, waits);
    if (waits != 0)
      protocol_error($sformatf("write of 0x%03h took %0d wait states", address, waits));
  endtask

endmodule
