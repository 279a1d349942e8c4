// Reciprocal of a 24-bit value: 2^40 / x is about recip x 2^(shift - 40).
// The input is normalized, its top seven fraction bits pick one of 128 chords,
// and the next nine bits interpolate along it. The pipeline is four registers
// deep (input, normalize, chord, subtract), so the result of an input presented
// in cycle n is seen in cycle n + 4. It carries no state between inputs.
module fre_recip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [23:0] x,
  output logic [17:0] recip,
  output logic [4:0]  shift
);

  // Chord table
  function automatic logic [17:0] chord(input int j);
    return 18'((32'd1 << 24) / (128 + j));
  endfunction

  function automatic logic [127:0][17:0] chord_table();
    for (int j = 0; j < 128; j++) begin
      chord_table[j] = chord(j);
    end
  endfunction

  function automatic logic [127:0][9:0] slope_table();
    for (int j = 0; j < 128; j++) begin
      slope_table[j] = 10'(chord(j) - chord(j + 1));
    end
  endfunction

  localparam logic [127:0][17:0] CHORD = chord_table();
  localparam logic [127:0][9:0] SLOPE = slope_table();

  // Stage valid bits
  logic [2:0] live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else begin
      live <= {live[1:0], valid};
    end
  end

  // Input
  logic [23:0] value;

  fre_lane_stage #(
    .WIDTH (24)
  ) u_input (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (valid),
    .d       (x),
    .q       (value)
  );

  // Normalize; zero is taken as one
  logic [23:0] nonzero;
  logic [4:0] zeros;
  logic [15:0] fraction;
  logic [6:0] chord_index;
  logic [8:0] offset;
  logic [4:0] zeros_q;

  assign nonzero = {value[23:1], value[0] | ~|value};

  always_comb begin
    zeros = '0;
    for (int b = 0; b < 24; b++) begin
      if (nonzero[b]) begin
        zeros = 5'(23 - b);
      end
    end
  end

  // The leading one is dropped
  assign fraction = 16'((nonzero << zeros) >> 7);

  fre_lane_stage #(
    .WIDTH (21)
  ) u_normal (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[0]),
    .d       ({fraction, zeros}),
    .q       ({chord_index, offset, zeros_q})
  );

  // Chord and slope step, the step as two partial products
  logic [14:0] step_high;
  logic [13:0] step_low;
  logic [17:0] base;
  logic [14:0] step_high_q;
  logic [13:0] step_low_q;
  logic [4:0] zeros_qq;
  logic [9:0] step;

  assign step_high = 15'(SLOPE[chord_index]) * 15'(offset[8:4]);
  assign step_low = 14'(SLOPE[chord_index]) * 14'(offset[3:0]);

  fre_lane_stage #(
    .WIDTH (18 + 15 + 14 + 5)
  ) u_chord (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[1]),
    .d       ({CHORD[chord_index], step_high, step_low, zeros_q}),
    .q       ({base, step_high_q, step_low_q, zeros_qq})
  );

  // Interpolate
  assign step = 10'(({step_high_q, 4'b0} + 19'(step_low_q)) >> 9);

  fre_lane_stage #(
    .WIDTH (23)
  ) u_result (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (live[2]),
    .d       ({base - 18'(step), zeros_qq}),
    .q       ({recip, shift})
  );

endmodule
