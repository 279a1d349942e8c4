// Current and next parameter set, and the choice for each descriptor
//
// A set sent with par_valid is held as the next set. It becomes the current set at the end of the
// cycle after the running time is found 64 to 2^19 cycles past its stamp, so at age 65. A descriptor
// takes the next set when one is held and its own stamp is at or after the set's stamp (modulo 2^20),
// and the current set otherwise.
module fre_params
  import fre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  input  logic               par_valid,
  input  params_t            par_set,
  input  logic [STAMP_W-1:0] par_stamp,

  input  logic [STAMP_W-1:0] time_stamp,

  input  logic [STAMP_W-1:0] desc_stamp,
  output params_t            desc_params
);

  localparam params_t RESET_SET = '{
    fair_rate:    '1,
    window_shift: KSHIFT_W'(KSHIFT_RESET),
    drop_enable:  1'b0
  };

  localparam int PROMOTE_AGE = 64;

  params_t            current_set;
  params_t            next_set;
  logic [STAMP_W-1:0] next_stamp;
  logic               next_held;
  logic [STAMP_W-1:0] next_age;
  logic [STAMP_W-1:0] desc_offset;
  logic               next_due;
  logic               promote;

  // Promotion. The age test is registered and the set moves one cycle later,
  // which no descriptor can see because each one chooses by its own stamp.
  // A new set clears the registered test, so it is never promoted on the age
  // of the set before it.
  assign next_age = time_stamp - next_stamp;
  assign promote = next_due && next_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_set <= RESET_SET;
      next_set <= '0;
      next_stamp <= '0;
      next_held <= 1'b0;
      next_due <= 1'b0;
    end else begin
      next_due <= !par_valid && !next_age[STAMP_W-1] && (next_age >= STAMP_W'(PROMOTE_AGE));
      if (promote) begin
        current_set <= next_set;
      end
      if (par_valid) begin
        next_set <= par_set;
        next_stamp <= par_stamp;
        next_held <= 1'b1;
      end else if (promote) begin
        next_held <= 1'b0;
      end
    end
  end

  // Selection
  assign desc_offset = desc_stamp - next_stamp;
  assign desc_params = (next_held && !desc_offset[STAMP_W-1]) ? next_set : current_set;

endmodule
