// Epoch scheduler: histogram request, configuration latch and parameter launch.
// Offsets are read from the timestamp counter. The request at offset 128 and
// the launch at offset 384 are registered pulses, and both wait for the end of
// the first epoch after a core reset, which has no histogram to merge. The
// configuration is latched with the request and goes out with the next launch.
module fre_epoch
  import fre_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic [STAMP_W-1:0]  time_count,

  // Configuration from the register block
  input  logic                cfg_valid,
  input  logic                cfg_drop_enable,
  input  logic [KSHIFT_W-1:0] cfg_window_shift,
  input  logic [CAP_W-1:0]    cfg_capacity,

  // Water-filling
  input  logic [RATE_W-1:0]   fair_result,
  output logic                hist_req,
  output logic [CAP_W-1:0]    capacity,

  // Parameter set
  output logic                par_launch,
  output logic                drop_enable,
  output logic [KSHIFT_W-1:0] window_shift,

  // Status
  output logic [RATE_W-1:0]   fair_rate,
  output logic [9:0]          epoch,
  output logic [9:0]          config_epoch
);

  localparam logic [9:0] REQUEST_OFFSET = 10'd128;
  localparam logic [9:0] LAUNCH_OFFSET = 10'd384;

  logic [9:0] offset;
  logic       first_epoch_done;
  logic       config_pending;
  logic       config_latched;

  assign offset = time_count[9:0];
  assign epoch = time_count[STAMP_W-1:10];

  // Schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_epoch_done <= 1'b0;
      hist_req <= 1'b0;
      par_launch <= 1'b0;
    end else begin
      if (offset == 10'd1023) begin
        first_epoch_done <= 1'b1;
      end
      hist_req <= first_epoch_done && (offset == REQUEST_OFFSET - 10'd1);
      par_launch <= first_epoch_done && (offset == LAUNCH_OFFSET - 10'd1);
    end
  end

  // Configuration latch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capacity <= '0;
      drop_enable <= 1'b0;
      window_shift <= KSHIFT_W'(KSHIFT_RESET);
      config_pending <= 1'b0;
      config_latched <= 1'b0;
    end else begin
      if (hist_req) begin
        capacity <= cfg_capacity;
        drop_enable <= cfg_drop_enable;
        window_shift <= cfg_window_shift;
        config_pending <= 1'b0;
        config_latched <= config_pending || cfg_valid;
      end else begin
        config_pending <= config_pending || cfg_valid;
        if (par_launch) begin
          config_latched <= 1'b0;
        end
      end
    end
  end

  // Status of the latest set
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fair_rate <= '1;
      config_epoch <= '0;
    end else if (par_launch) begin
      fair_rate <= fair_result;
      if (config_latched) begin
        config_epoch <= epoch;
      end
    end
  end

endmodule
