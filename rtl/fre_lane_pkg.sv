// Lane slot kinds, stage offsets and forwarding depth
package fre_lane_pkg;

  import fre_pkg::*;

  // Writers still in flight when a slot reads
  localparam int DEPTH = 11;

  // One slot of the in-flight table
  typedef struct packed {
    logic descriptor;
    logic ager;
    logic probe;
    logic [2:0] bank;
    logic [7:0] row;
  } slot_t;

  // Descriptor fields carried from issue
  typedef struct packed {
    logic [LEN_W-1:0] length;
    logic [TAG_W-1:0] tag;
    params_t params;
  } carry_t;

  localparam int CARRY_W = LEN_W + TAG_W + RATE_W + KSHIFT_W + 1;

  // Entry fields known right after forwarding
  typedef struct packed {
    logic valid;
    logic [FTAG_W-1:0] ftag;
    logic [STAMP_W-1:0] stamp;
  } header_t;

  localparam int HEADER_W = 1 + FTAG_W + STAMP_W;

  // Descriptor fields still needed after the window shift's last use
  typedef struct packed {
    logic [LEN_W-1:0] length;
    logic [TAG_W-1:0] tag;
    logic [RATE_W-1:0] fair_rate;
    logic drop_enable;
  } late_t;

  localparam int LATE_W = LEN_W + TAG_W + RATE_W + 1;

endpackage
