// AHB-Lite master for single and back-to-back transfers, with checks on the slave's responses
`timescale 1ns / 1ps
module fre_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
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

  // The master drops an open transfer when hresetn falls. The slave answers OKAY with hreadyout
  // high from the first hclk edge after the fall, its registers clear at the second, and it takes
  // its first transfer at the fourth edge with hresetn high.
  localparam int RESET_RUNNING_EDGES = 1;
  localparam int RESET_IGNORED_EDGES = 3;

  bit reset_fell = 0;
  int unsigned reset_edges_left = 0;
  int unsigned edges_out_of_reset = 0;

  always @(negedge hresetn) begin
    reset_fell = 1;
    reset_edges_left = RESET_RUNNING_EDGES;
  end

  // The count is updated non-blocking, so that a task woken by the same edge reads the count
  // from before it
  always @(posedge hclk) begin
    if (reset_edges_left != 0)
      reset_edges_left--;
    edges_out_of_reset <= !hresetn ? 0
                        : (edges_out_of_reset < RESET_IGNORED_EDGES) ? edges_out_of_reset + 1 : RESET_IGNORED_EDGES;
  end

  // With no data phase open the slave must be ready and answer OKAY, except between the fall of
  // hresetn and the first edge after it. This is sampled on the falling edge to stay clear of
  // the tasks, which close a data phase on the rising one.
  always @(negedge hclk)
    if (checking && !in_transfer && reset_edges_left == 0 && (!hreadyout || hresp))
      protocol_error($sformatf("hreadyout %0d, hresp %0d outside a data phase", hreadyout, hresp));

  // A CONTROL write that no other rule refuses gets one wait state, before its OKAY or its ERROR
  // response. Every other transfer, and every transfer that the slave ignores, gets none.
  function automatic int expected_waits(ahb_transfer_t transfer);
    bit taken;
    taken = transfer.select && transfer.trans[1] && hresetn && edges_out_of_reset >= RESET_IGNORED_EDGES;
    return (taken && transfer.write && transfer.address == REG_CONTROL && transfer.size == HSIZE_WORD) ? 1 : 0;
  endfunction

  function automatic string describe(ahb_transfer_t transfer);
    return $sformatf("%s of 0x%03h", transfer.write ? "write" : "read", transfer.address);
  endfunction

  task automatic drive_address(ahb_transfer_t transfer);
    hsel <= transfer.select;
    haddr <= transfer.address;
    htrans <= transfer.trans;
    hwrite <= transfer.write;
    hsize <= transfer.size;
  endtask

  task automatic drive_idle();
    hsel <= 0;
    htrans <= HTRANS_IDLE;
    hwrite <= 0;
  endtask

  // Back-to-back transfers. The next address phase goes out with the current data phase and is
  // held while hready is low, and hwdata is held until the write's data phase ends. The task
  // starts just after a rising edge and returns right after the edge that ends the last data
  // phase. When hresetn falls, the open transfers are dropped with their checks.
  task automatic pipelined(input ahb_transfer_list_t transfers, output ahb_response_list_t responses);
    int next = 0;
    int current = -1;
    int waits_due = 0;
    bit error_cycle = 0;
    bit hung = 0;

    responses = {};
    foreach (transfers[position])
      responses.push_back('{'0, 0, 0, 0});
    reset_fell = 0;

    // Drive 100 ps after the edge. Driving in the edge's own time step raced the
    // slave's registers in the simulator: hwrite was read after it had changed.
    #0.1;
    drive_address(transfers[0]);

    while (next < transfers.size() || current >= 0) begin
      @(posedge hclk);

      // Reset: drop what is open, no response is due
      if (reset_fell) begin
        for (int position = (current >= 0) ? current : next; position < transfers.size(); position++)
          responses[position].dropped = 1;
        in_transfer = 0;
        #0.1;
        drive_idle();
        return;
      end

      // Data phase
      if (current >= 0) begin
        if (error_cycle) begin
          if (!hreadyout || !hresp) begin
            protocol_error($sformatf("0x%03h: ERROR response's second cycle has hreadyout %0d, hresp %0d",
                                     transfers[current].address, hreadyout, hresp));
            hung = 1;
          end
          responses[current].error = 1;
        end else if (hreadyout) begin
          responses[current].read_data = hrdata;
          responses[current].error = hresp;
          if (hresp)
            protocol_error($sformatf("0x%03h: ERROR without its first cycle", transfers[current].address));
        end else if (hresp)
          error_cycle = 1;
        else begin
          responses[current].waits++;
          if (responses[current].waits > MAX_WAITS) begin
            protocol_error($sformatf("0x%03h: no response after %0d wait states", transfers[current].address,
                                     responses[current].waits));
            responses[current].error = 1;
            hung = 1;
          end
        end

        if (hung) begin
          for (int position = current; position < transfers.size(); position++)
            responses[position].error = 1;
          in_transfer = 0;
          #0.1;
          drive_idle();
          return;
        end

        if (hreadyout) begin
          if (responses[current].waits != waits_due)
            protocol_error($sformatf("%s took %0d wait states, expected %0d", describe(transfers[current]),
                                     responses[current].waits, waits_due));
          current = -1;
          error_cycle = 0;
        end
      end

      // Address phase, taken at an edge with hready high
      if (hreadyout && next < transfers.size()) begin
        current = next;
        next++;
        waits_due = expected_waits(transfers[current]);
        in_transfer = 1;
        #0.1;
        if (next < transfers.size())
          drive_address(transfers[next]);
        else
          drive_idle();
        if (transfers[current].write)
          hwdata <= transfers[current].data;
      end else if (current < 0)
        in_transfer = 0;
    end
  endtask

  // One transfer
  task automatic transfer(input bit select, input logic [1:0] trans, input bit write, input logic [11:0] address,
                          input logic [2:0] size, input logic [31:0] write_data,
                          output logic [31:0] read_data, output bit error, output int waits);
    ahb_transfer_list_t transfers;
    ahb_response_list_t responses;
    transfers.push_back('{select, trans, write, address, size, write_data, 1'b0});
    pipelined(transfers, responses);
    read_data = responses[0].read_data;
    error = responses[0].error;
    waits = responses[0].waits;
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    int waits;
    transfer(1, HTRANS_NONSEQ, 0, address, HSIZE_WORD, '0, data, error, waits);
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    int waits;
    transfer(1, HTRANS_NONSEQ, 1, address, HSIZE_WORD, data, unused, error, waits);
  endtask

endmodule
