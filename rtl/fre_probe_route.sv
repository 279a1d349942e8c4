// Flow-read routing. A request from the register block is held until every
// slice reports init_done and no earlier read is outstanding, then goes to the
// slice of its port as a one-cycle probe. The answer of that slice is
// registered and passed back, so results return one per request, in order.
module fre_probe_route
  import fre_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   core_ready,

  // From the register block
  input  logic                   req_valid,
  input  logic [1:0]             req_port,
  input  logic [INDEX_W-1:0]     req_index,
  output logic                   res_valid,
  output logic [63:0]            res_data,

  // To the slices
  output logic [PORTS-1:0]       probe_valid,
  output logic [INDEX_W-1:0]     probe_index,
  input  logic [PORTS-1:0]       probe_rvalid,
  input  logic [PORTS-1:0][63:0] probe_rdata
);

  logic               held;
  logic [1:0]         held_port;
  logic [INDEX_W-1:0] held_index;
  logic               outstanding;
  logic [1:0]         outstanding_port;
  logic               issue;
  logic               answer;

  assign issue = held && core_ready && !outstanding;
  assign answer = outstanding && probe_rvalid[outstanding_port];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= 1'b0;
      held_port <= '0;
      held_index <= '0;
      outstanding <= 1'b0;
      outstanding_port <= '0;
      probe_valid <= '0;
      probe_index <= '0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      // Hold
      if (req_valid) begin
        held <= 1'b1;
        held_port <= req_port;
        held_index <= req_index;
      end else if (issue) begin
        held <= 1'b0;
      end

      // Issue
      probe_valid <= '0;
      if (issue) begin
        probe_valid[held_port] <= 1'b1;
        probe_index <= held_index;
        outstanding_port <= held_port;
      end

      // Answer
      res_valid <= answer;
      if (answer) begin
        res_data <= probe_rdata[outstanding_port];
      end
      if (issue) begin
        outstanding <= 1'b1;
      end else if (answer) begin
        outstanding <= 1'b0;
      end
    end
  end

endmodule
