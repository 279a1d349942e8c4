// Two-bank histogram of flow count and rate sum, with its stream and clear
//
// An update from a lane passes three stages: it is registered, its bin is read
// (or taken from the update one stage ahead when both hit the same bin), and
// the saturating sums are written back through the bin's clock gate. A request
// streams one bank as 32 beats, bin 0 first, and clears each bin as it is read.
// Updates for the streamed bank that would read it while the stream runs are
// dropped, because their write-back would undo a clear.
module fre_hist
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               update_valid,
  input  logic               update_bank,
  input  logic [4:0]         update_bin,
  input  logic [COUNT_INC_W-1:0] update_count_inc,
  input  logic [22:0]        update_sum_inc,

  input  logic               stream_req,
  input  logic               stream_req_bank,

  output logic               hist_valid,
  output logic [COUNT_W-1:0] hist_count,
  output logic [SUM_W-1:0]   hist_sum
);

  localparam int BANK_COUNT = 2;

  logic [COUNT_W-1:0] bin_count [BANK_COUNT][BINS];
  logic [SUM_W-1:0]   bin_sum [BANK_COUNT][BINS];
  logic [COUNT_W-1:0] bank_count [BANK_COUNT];
  logic [SUM_W-1:0]   bank_sum [BANK_COUNT];

  // Stream state
  logic       stream_active;
  logic       stream_bank;
  logic [4:0] stream_bin;
  logic       stream_start;
  logic       stream_active_next;
  logic       stream_bank_next;
  logic [4:0] stream_bin_next;

  assign stream_start = stream_req && !stream_active;

  always_comb begin
    stream_active_next = stream_active;
    stream_bank_next = stream_bank;
    stream_bin_next = stream_bin;
    if (stream_start) begin
      stream_active_next = 1'b1;
      stream_bank_next = stream_req_bank;
      stream_bin_next = '0;
    end else if (stream_active) begin
      stream_active_next = (stream_bin != 5'(BINS - 1));
      stream_bin_next = stream_bin + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_bank <= 1'b0;
      stream_bin <= '0;
    end else begin
      stream_active <= stream_active_next;
      stream_bank <= stream_bank_next;
      stream_bin <= stream_bin_next;
    end
  end

  // Update register
  logic        take_valid;
  logic        take_bank;
  logic [4:0]  take_bin;
  logic [COUNT_INC_W-1:0] take_count_inc;
  logic [22:0] take_sum_inc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_valid <= 1'b0;
      take_bank <= 1'b0;
      take_bin <= '0;
      take_count_inc <= '0;
      take_sum_inc <= '0;
    end else begin
      take_valid <= update_valid;
      take_bank <= update_bank;
      take_bin <= update_bin;
      take_count_inc <= update_count_inc;
      take_sum_inc <= update_sum_inc;
    end
  end

  // Bin read, shared with the stream on the streamed bank. The one-hot select
  // of each bank is registered a cycle ahead, because a select decoded in the
  // read cycle itself had to drive over 300 mux inputs and left no slack.
  logic [BINS-1:0] read_select [BANK_COUNT];

  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_read
    logic [BINS-1:0] select_next;

    always_comb begin
      select_next = '0;
      if (stream_active_next && stream_bank_next == bank) begin
        select_next[stream_bin_next] = 1'b1;
      end else begin
        select_next[update_bin] = 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select[bank] <= '0;
      end else begin
        read_select[bank] <= select_next;
      end
    end

    always_comb begin
      bank_count[bank] = '0;
      bank_sum[bank] = '0;
      for (int bin = 0; bin < BINS; bin++) begin
        bank_count[bank] = bank_count[bank] | (bin_count[bank][bin] & {COUNT_W{read_select[bank][bin]}});
        bank_sum[bank] = bank_sum[bank] | (bin_sum[bank][bin] & {SUM_W{read_select[bank][bin]}});
      end
    end
  end

  // Read stage
  logic               add_valid;
  logic               add_bank;
  logic [4:0]         add_bin;
  logic [COUNT_W-1:0] add_count;
  logic [SUM_W-1:0]   add_sum;
  logic [COUNT_INC_W-1:0] add_count_inc;
  logic [22:0]        add_sum_inc;
  logic [COUNT_W-1:0] count_result;
  logic [SUM_W-1:0]   sum_result;
  logic               stream_busy;
  logic               busy_bank;
  logic               forward;

  assign stream_busy = stream_active || stream_req;
  assign busy_bank = stream_active ? stream_bank : stream_req_bank;
  assign forward = add_valid && add_bank == take_bank && add_bin == take_bin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_bank <= 1'b0;
      add_bin <= '0;
      add_count <= '0;
      add_sum <= '0;
      add_count_inc <= '0;
      add_sum_inc <= '0;
    end else begin
      add_valid <= take_valid && !(stream_busy && busy_bank == take_bank);
      add_bank <= take_bank;
      add_bin <= take_bin;
      if (forward) begin
        add_count <= count_result;
        add_sum <= sum_result;
      end else begin
        add_count <= bank_count[take_bank];
        add_sum <= bank_sum[take_bank];
      end
      add_count_inc <= take_count_inc;
      add_sum_inc <= take_sum_inc;
    end
  end

  // Saturating add
  logic               count_carry;
  logic [COUNT_W-1:0] count_total;
  logic               sum_carry;
  logic [SUM_W-1:0]   sum_total;

  assign {count_carry, count_total} = add_count + COUNT_W'(add_count_inc);
  assign {sum_carry, sum_total} = add_sum + SUM_W'(add_sum_inc);
  assign count_result = count_carry ? '1 : count_total;
  assign sum_result = sum_carry ? '1 : sum_total;

  // Banks
  for (genvar bank = 0; bank < BANK_COUNT; bank++) begin : g_bank
    logic               clear;
    logic [COUNT_W-1:0] load_count;
    logic [SUM_W-1:0]   load_sum;

    assign clear = stream_active && stream_bank == bank;
    assign load_count = clear ? '0 : count_result;
    assign load_sum = clear ? '0 : sum_result;

    for (genvar bin = 0; bin < BINS; bin++) begin : g_bin
      logic write;
      logic read_out;

      assign write = add_valid && add_bank == bank && add_bin == bin;
      assign read_out = clear && read_select[bank][bin];

      fre_hist_bin u_bin (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .load       (write || read_out),
        .load_count (load_count),
        .load_sum   (load_sum),
        .count      (bin_count[bank][bin]),
        .sum        (bin_sum[bank][bin])
      );
    end
  end

  // Stream output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
      hist_count <= '0;
      hist_sum <= '0;
    end else begin
      hist_valid <= stream_active;
      hist_count <= bank_count[stream_bank];
      hist_sum <= bank_sum[stream_bank];
    end
  end

  // A write-back never meets a clear of its own bank
  assert property (@(posedge clk) disable iff (!rst_n) !(add_valid && stream_active && add_bank == stream_bank));

endmodule
