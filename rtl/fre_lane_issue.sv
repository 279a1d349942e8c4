// Slot choice and issue register: forced ager, probe, descriptor, idle ager
module fre_lane_issue
  import fre_pkg::*;
  import fre_lane_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                slot,
  input  logic                init_done,
  input  logic [STAMP_W-1:0]  time_stamp,

  input  logic                head_valid,
  input  logic [2:0]          head_bank,
  input  logic [7:0]          head_row,
  input  logic [FTAG_W-1:0]   head_ftag,
  input  logic [LEN_W-1:0]    head_length,
  input  logic [TAG_W-1:0]    head_tag,
  input  logic [STAMP_W-1:0]  head_stamp,
  input  params_t             head_params,
  output logic                head_pop,

  input  logic                probe_valid,
  input  logic [2:0]          probe_bank,
  input  logic [7:0]          probe_row,
  output logic                probe_taken,

  input  logic                ager_forced,
  input  logic [2:0]          ager_bank,
  input  logic [7:0]          ager_row,
  output logic                ager_taken,

  output slot_t               issued,
  output logic [FTAG_W-1:0]   issue_ftag,
  output logic [STAMP_W-1:0]  issue_stamp,
  output carry_t              issue_carry
);

  // Priority
  logic open;

  assign open = slot && init_done;
  assign ager_taken = open && (ager_forced || (!probe_valid && !head_valid));
  assign probe_taken = open && !ager_forced && probe_valid;
  assign head_pop = open && !ager_forced && !probe_valid && head_valid;

  always_comb begin
    issued = '0;
    issued.descriptor = head_pop;
    issued.ager = ager_taken;
    issued.probe = probe_taken;
    if (ager_taken) begin
      {issued.bank, issued.row} = {ager_bank, ager_row};
    end else if (probe_taken) begin
      {issued.bank, issued.row} = {probe_bank, probe_row};
    end else begin
      {issued.bank, issued.row} = {head_bank, head_row};
    end
  end

  // Issue register
  logic [STAMP_W-1:0] stamp;
  carry_t carry;

  // An ager slot compares entry stamps with the running time of its own slot cycle
  assign stamp = ager_taken ? time_stamp : head_stamp;

  assign carry.length = head_length;
  assign carry.tag = head_tag;
  assign carry.params = head_params;

  fre_lane_stage #(
    .WIDTH (FTAG_W + STAMP_W + CARRY_W)
  ) u_issue (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (head_pop || ager_taken),
    .d       ({head_ftag, stamp, carry}),
    .q       ({issue_ftag, issue_stamp, issue_carry})
  );

endmodule
