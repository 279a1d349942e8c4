// One lane of a slice, with 2,048 flow entries in eight banks and the pipeline that updates them.
// Every second cycle (slot) the lane issues one ager slot, probe or descriptor, reads
// its entry and writes it back 23 cycles after the read, so each bank alternates reads
// and writes. Entries still in flight are forwarded from the pipeline at fixed stages,
// and the pipeline never stalls. Stage offsets count cycles from issue, the cycle at
// whose end the SRAM reads; the choice is made in offset -1.
module fre_lane
  import fre_pkg::*;
  import fre_lane_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [1:0]           slice_id,
  input  logic                 scan_en,

  // Issue slot: high in the cycle in which this lane picks its next slot
  input  logic                 slot,
  input  logic [STAMP_W-1:0]   time_stamp,

  // FIFO head
  input  logic                 head_valid,
  input  logic [2:0]           head_bank,
  input  logic [7:0]           head_row,
  input  logic [FTAG_W-1:0]    head_ftag,
  input  logic [LEN_W-1:0]     head_length,
  input  logic [TAG_W-1:0]     head_tag,
  input  logic [STAMP_W-1:0]   head_stamp,
  input  params_t              head_params,
  output logic                 head_pop,

  // Flow read
  input  logic                 probe_valid,
  input  logic [2:0]           probe_bank,
  input  logic [7:0]           probe_row,
  output logic                 probe_taken,
  output logic                 probe_rvalid,
  output logic [63:0]          probe_rdata,

  // Decision
  output logic                 dec_valid,
  output logic                 dec_drop,
  output logic [TAG_W-1:0]     dec_tag,

  // Histogram update
  output logic                 hist_valid,
  output logic                 hist_bank,
  output logic [4:0]           hist_bin,
  output logic [COUNT_INC_W-1:0] hist_count_inc,
  output logic [22:0]          hist_sum_inc,

  // Status
  output logic                 init_done
);

  // Slot choice
  logic ager_forced;
  logic [2:0] ager_bank;
  logic [7:0] ager_row;
  logic ager_taken;
  slot_t issued;
  logic [FTAG_W-1:0] issue_ftag;
  logic [STAMP_W-1:0] issue_stamp;
  carry_t issue_carry;

  fre_ager u_ager (
    .clk       (clk),
    .rst_n     (rst_n),
    .init_done (init_done),
    .slot      (slot),
    .taken     (ager_taken),
    .forced    (ager_forced),
    .bank      (ager_bank),
    .row       (ager_row)
  );

  fre_lane_issue u_issue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .slot        (slot),
    .init_done   (init_done),
    .time_stamp  (time_stamp),
    .head_valid  (head_valid),
    .head_bank   (head_bank),
    .head_row    (head_row),
    .head_ftag   (head_ftag),
    .head_length (head_length),
    .head_tag    (head_tag),
    .head_stamp  (head_stamp),
    .head_params (head_params),
    .head_pop    (head_pop),
    .probe_valid (probe_valid),
    .probe_bank  (probe_bank),
    .probe_row   (probe_row),
    .probe_taken (probe_taken),
    .ager_forced (ager_forced),
    .ager_bank   (ager_bank),
    .ager_row    (ager_row),
    .ager_taken  (ager_taken),
    .issued      (issued),
    .issue_ftag  (issue_ftag),
    .issue_stamp (issue_stamp),
    .issue_carry (issue_carry)
  );

  // In-flight table
  slot_t [DEPTH:0] entry;
  logic [DEPTH:1] match;

  fre_inflight u_inflight (
    .clk    (clk),
    .rst_n  (rst_n),
    .slot   (slot),
    .issued (issued),
    .entry  (entry),
    .match  (match)
  );

  // Slot kinds by offset; entry j holds offset 2j while slot is low and 2j + 1 while it is high
  localparam int OFFSETS = 2 * DEPTH + 2;

  logic [OFFSETS-1:0] live;
  logic [OFFSETS-1:0] descriptor;
  logic [OFFSETS-1:0] ager;
  logic [OFFSETS-1:0] probe;

  always_comb begin
    for (int n = 0; n < OFFSETS; n++) begin
      descriptor[n] = entry[n / 2].descriptor && (slot == n[0]);
      ager[n] = entry[n / 2].ager && (slot == n[0]);
      probe[n] = entry[n / 2].probe && (slot == n[0]);
      live[n] = descriptor[n] || ager[n] || probe[n];
    end
  end

  // SRAM channel
  entry_t read_entry;
  entry_t written_entry;
  entry_t write_entry;
  logic write_valid;

  assign write_valid = descriptor[2 * DEPTH] || ager[2 * DEPTH];

  fre_sram_channel u_channel (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_valid    (issued.descriptor || issued.ager || issued.probe),
    .read_bank     (issued.bank),
    .read_row      (issued.row),
    .write_valid   (write_valid),
    .write_bank    (entry[DEPTH].bank),
    .write_row     (entry[DEPTH].row),
    .write_entry   (write_entry),
    .read_entry    (read_entry),
    .written_entry (written_entry),
    .init_done     (init_done)
  );

  // Descriptor fields from issue, at the odd offsets 1 to 19
  logic [FTAG_W-1:0] ftag_1;
  logic [STAMP_W-1:0] stamp_1;
  carry_t [4:0] carry;
  late_t [4:0] late;

  fre_lane_stage #(
    .WIDTH (FTAG_W + STAMP_W + CARRY_W)
  ) u_carry_1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[1]),
    .d       ({issue_ftag, issue_stamp, issue_carry}),
    .q       ({ftag_1, stamp_1, carry[0]})
  );

  for (genvar s = 1; s < 5; s++) begin : g_carry
    fre_lane_stage #(
      .WIDTH (CARRY_W)
    ) u_carry (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (descriptor[1 + 2 * s]),
      .d       (carry[s - 1]),
      .q       (carry[s])
    );
  end

  fre_lane_stage #(
    .WIDTH (LATE_W)
  ) u_late_11 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[11]),
    .d       ({carry[4].length, carry[4].tag, carry[4].params.fair_rate, carry[4].params.drop_enable}),
    .q       (late[0])
  );

  for (genvar s = 1; s < 5; s++) begin : g_late
    fre_lane_stage #(
      .WIDTH (LATE_W)
    ) u_late (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (descriptor[11 + 2 * s]),
      .d       (late[s - 1]),
      .q       (late[s])
    );
  end

  // Forwarding in offset 2: header of every distance, rate of distances 6 to 11
  header_t [DEPTH-1:1] header;
  header_t header_aged;
  logic [4:0][RATE_W-1:0] history;
  header_t header_in;
  logic [RATE_W-1:0] rate_in;
  logic [3:0] distance_in;

  always_comb begin
    header_in = '0;
    rate_in = '0;
    distance_in = '0;
    if (match == '0) begin
      header_in = {read_entry.valid, read_entry.ftag, read_entry.stamp};
    end
    if (match[DEPTH:6] == '0) begin
      rate_in = read_entry.rate;
    end
    if (match[1]) begin
      header_in = header_in | header_aged;
      distance_in = 4'd1;
    end
    for (int d = 2; d < DEPTH; d++) begin
      if (match[d]) begin
        header_in = header_in | header[d];
        distance_in = 4'(d);
      end
    end
    if (match[DEPTH]) begin
      header_in = header_in | {written_entry.valid, written_entry.ftag, written_entry.stamp};
      distance_in = 4'(DEPTH);
    end
    for (int d = 6; d < DEPTH; d++) begin
      if (match[d]) begin
        rate_in = rate_in | history[d - 6];
      end
    end
    if (match[DEPTH]) begin
      rate_in = rate_in | written_entry.rate;
    end
  end

  // New flow, elapsed time and the header this slot will write
  logic [STAMP_W-1:0] elapsed_in;
  logic new_flow;
  header_t header_next;

  assign elapsed_in = stamp_1 - header_in.stamp;
  assign new_flow = !header_in.valid || header_in.ftag != ftag_1;
  assign header_next = descriptor[2] ? {1'b1, ftag_1, stamp_1} : header_in;

  fre_lane_stage #(
    .WIDTH (HEADER_W)
  ) u_header_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[2]),
    .d       (header_next),
    .q       (header[1])
  );

  // A new flow starts from rate 0, drop count 0 and elapsed time 0, and forwards nothing
  logic is_new;
  logic [STAMP_W-1:0] elapsed_2;
  logic [4:0][RATE_W-1:0] rate_early;
  logic [DEPTH-1:1][DROPS_W-1:0] drops;
  logic [DEPTH-1:1][3:0] distance;

  assign is_new = descriptor[2] && new_flow;

  fre_lane_stage #(
    .WIDTH (STAMP_W + RATE_W)
  ) u_young_2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[2]),
    .d       ({is_new ? '0 : elapsed_in, is_new ? '0 : rate_in}),
    .q       ({elapsed_2, rate_early[0]})
  );

  // Age test in offset 3. The cleared valid bit reaches distance 1 through header_aged and the rest through the chain.
  logic aged;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aged <= 1'b0;
    end else if (live[3]) begin
      aged <= ager[3] && elapsed_2[STAMP_W-1];
    end
  end

  assign header_aged = {header[1].valid && !aged, header[1].ftag, header[1].stamp};

  fre_lane_stage #(
    .WIDTH (HEADER_W)
  ) u_header_4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[4]),
    .d       (header_aged),
    .q       (header[2])
  );

  for (genvar s = 3; s < DEPTH; s++) begin : g_header
    fre_lane_stage #(
      .WIDTH (HEADER_W)
    ) u_header (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (live[2 * s]),
      .d       (header[s - 1]),
      .q       (header[s])
    );
  end

  for (genvar s = 1; s < 5; s++) begin : g_rate_early
    fre_lane_stage #(
      .WIDTH (RATE_W)
    ) u_rate_early (
      .clk     (clk),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .enable  (live[2 + 2 * s]),
      .d       (rate_early[s - 1]),
      .q       (rate_early[s])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops <= '0;
      distance <= '0;
    end else begin
      if (live[2]) begin
        drops[1] <= is_new ? '0 : read_entry.drops;
        distance[1] <= is_new ? '0 : distance_in;
      end
      for (int s = 2; s < DEPTH; s++) begin
        if (live[2 * s]) begin
          drops[s] <= drops[s - 1];
          distance[s] <= distance[s - 1];
        end
      end
    end
  end

  // Elapsed time on to the window factor in offset 7
  logic [STAMP_W-1:0] elapsed_4;
  logic [STAMP_W-1:0] elapsed_6;

  fre_lane_stage #(
    .WIDTH (STAMP_W)
  ) u_elapsed_4 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[4]),
    .d       (elapsed_2),
    .q       (elapsed_4)
  );

  fre_lane_stage #(
    .WIDTH (STAMP_W)
  ) u_elapsed_6 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (descriptor[6]),
    .d       (elapsed_4),
    .q       (elapsed_6)
  );

  // First reciprocal in offset 3, second in offset 14
  logic [20:0] window_elapsed;
  logic [17:0] recip;
  logic [4:0] recip_shift;

  assign window_elapsed = 21'(elapsed_2) + (21'd1 << carry[0].params.window_shift);

  fre_recip u_recip (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .valid   (descriptor[3] || descriptor[14]),
    .x       (descriptor[3] ? 24'(window_elapsed) : history[0]),
    .recip   (recip),
    .shift   (recip_shift)
  );

  // Rate update, offsets 7 to 13
  fre_rate_update u_rate_update (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .live            (live[13:7]),
    .history_live    ({live[21], live[19], live[17], live[15]}),
    .descriptor_9    (descriptor[9]),
    .descriptor_11   (descriptor[11]),
    .recip           (recip),
    .recip_shift     (recip_shift),
    .elapsed_7       (elapsed_6),
    .length_10       (carry[4].length),
    .window_shift_11 (carry[4].params.window_shift),
    .rate_11         (rate_early[4]),
    .distance_11     (distance[5]),
    .history         (history)
  );

  // Rate against the fair rate, and histogram bin, in offset 14
  logic above;
  logic [4:0] bin;
  logic [2:0][5:0] rank;

  assign above = history[0] > late[1].fair_rate;

  always_comb begin
    bin = '0;
    for (int b = 8; b < RATE_W; b++) begin
      if (history[0][b]) begin
        bin = 5'(2 * (b - 8)) + {4'b0, history[0][b - 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank <= '0;
    end else begin
      if (descriptor[14]) begin
        rank[0] <= {above, bin};
      end
      for (int s = 1; s < 3; s++) begin
        if (descriptor[14 + 2 * s]) begin
          rank[s] <= rank[s - 1];
        end
      end
    end
  end

  // Drop test and histogram weight, offsets 18 to 20
  logic dropped;

  fre_drop_test #(
    .LANE (LANE)
  ) u_drop_test (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .slice_id       (slice_id),
    .descriptor     (descriptor[20:18]),
    .recip          (recip),
    .recip_shift    (recip_shift),
    .fair_rate_18   (late[3].fair_rate),
    .length_18      (late[3].length),
    .drop_enable_20 (late[4].drop_enable),
    .above_20       (rank[2][5]),
    .bin_20         (rank[2][4:0]),
    .epoch_bank_20  (header[9].stamp[10]),
    .tag_20         (late[4].tag),
    .length_20      (late[4].length),
    .dec_valid      (dec_valid),
    .dec_drop       (dec_drop),
    .dec_tag        (dec_tag),
    .hist_valid     (hist_valid),
    .hist_bank      (hist_bank),
    .hist_bin       (hist_bin),
    .hist_count_inc (hist_count_inc),
    .hist_sum_inc   (hist_sum_inc),
    .dropped        (dropped)
  );

  // Drop counts as written, kept until the younger slots that need them reach offset 22
  logic [DEPTH:2][DROPS_W-1:0] drops_written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drops_written <= '0;
    end else if (!slot) begin
      drops_written <= {drops_written[DEPTH-1:2], written_entry.drops};
    end
  end

  // Drop count forwarding and write-back entry in offset 22
  logic [DROPS_W-1:0] drops_in;
  logic [DROPS_W-1:0] drops_next;

  always_comb begin
    drops_in = distance[DEPTH-1] == 4'd1 ? written_entry.drops : drops[DEPTH-1];
    for (int d = 2; d <= DEPTH; d++) begin
      if (distance[DEPTH-1] == 4'(d)) begin
        drops_in = drops_written[d];
      end
    end
  end

  assign drops_next = descriptor[2 * DEPTH] && dropped && drops_in != '1 ? drops_in + 1'b1 : drops_in;

  assign write_entry = {header[DEPTH-1].valid, drops_next, header[DEPTH-1].ftag,
                        header[DEPTH-1].stamp, history[4]};

  // Flow read result
  fre_lane_stage #(
    .WIDTH (64)
  ) u_probe_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (probe[2 * DEPTH]),
    .d       (write_entry),
    .q       (probe_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_rvalid <= 1'b0;
    end else begin
      probe_rvalid <= probe[2 * DEPTH];
    end
  end

  // Offsets rely on strict alternation of slot once the lane runs
  slot_alternates: assert property (@(posedge clk) disable iff (!rst_n) init_done |-> slot != $past(slot));

endmodule
