// Lane FIFO of the slice, with one clock gate per entry
//
// The entries form a ring addressed by one-hot write and read pointers, and the
// occupancy is kept as a thermometer code (fill[k] is set while more than k
// entries are held). The head is an AND-OR select of the entry under the read
// pointer, so the next head is presented in the cycle after a pop. The slice
// derives its registered ready from fill_next.
module fre_fifo
  import fre_pkg::*;
#(
  parameter int WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,

  output logic                  head_valid,
  output logic [WIDTH-1:0]      head_data,
  output logic [FIFO_DEPTH-1:0] fill_next
);

  logic [FIFO_DEPTH-1:0] fill;
  logic [FIFO_DEPTH-1:0] write_select;
  logic [FIFO_DEPTH-1:0] read_select;
  logic [WIDTH-1:0]      entry [FIFO_DEPTH];

  // Occupancy
  always_comb begin
    fill_next = fill;
    if (push && !pop) begin
      fill_next = {fill[FIFO_DEPTH-2:0], 1'b1};
    end else if (pop && !push) begin
      fill_next = {1'b0, fill[FIFO_DEPTH-1:1]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= '0;
      write_select <= FIFO_DEPTH'(1);
      read_select <= FIFO_DEPTH'(1);
    end else begin
      fill <= fill_next;
      if (push) begin
        write_select <= {write_select[FIFO_DEPTH-2:0], write_select[FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[FIFO_DEPTH-2:0], read_select[FIFO_DEPTH-1]};
      end
    end
  end

  assign head_valid = fill[0];

  // Storage
  for (genvar slot = 0; slot < FIFO_DEPTH; slot++) begin : g_entry
    logic             gclk;
    logic [WIDTH-1:0] value;

    // The gate opens during reset so that the synchronous clear reaches the entry
    fre_clock_gate u_gate (
      .clk     (clk),
      .enable  ((push && write_select[slot]) || !rst_n),
      .scan_en (scan_en),
      .gclk    (gclk)
    );

    always_ff @(posedge gclk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= push_data;
      end
    end

    assign entry[slot] = value;
  end

  // Head select
  always_comb begin
    head_data = '0;
    for (int slot = 0; slot < FIFO_DEPTH; slot++) begin
      head_data = head_data | (entry[slot] & {WIDTH{read_select[slot]}});
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (!rst_n) push |-> (!fill[FIFO_DEPTH-1] || pop));
  assert property (@(posedge clk) disable iff (!rst_n) pop |-> head_valid);

endmodule
