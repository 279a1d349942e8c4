// Bit-exact transaction model of the rate estimator. It leaves out the ager, which clears nothing in bench runs far shorter than 2^19 cycles.
// We take each accepted descriptor to its decision at once, in acceptance order per port, and run
// the epoch events (configuration latch, water-filling and the new parameter set) in stamp-time
// order before it. A descriptor uses the parameter set in force at its own stamp, and a histogram
// bank is read 128 cycles after its epoch closes, so this order gives the same results as the RTL.
// The model is written for two lanes per slice.
package fre_model_pkg;

  typedef struct packed {
    logic valid;
    logic [7:0] drops;
    logic [10:0] ftag;
    logic [19:0] stamp;
    logic [23:0] rate;
  } flow_entry_t;

  typedef struct {
    logic [23:0] fair_rate;
    int unsigned window_shift;
    bit drop_enable;
    longint unsigned apply_time;
  } param_set_t;

  // Sizes and limits stay inside the class, so that a bench can import this package beside the RTL's
  class fre_model;

    localparam int PORTS = 4;
    localparam int LANES = 2;
    localparam int FLOWS = 4096;
    localparam int BINS = 32;

    localparam longint unsigned EPOCH_CYCLES = 1024;
    localparam longint unsigned LATCH_OFFSET = 128;
    localparam longint unsigned APPLY_OFFSET = 512;

    localparam longint unsigned RATE_MAX = 64'hFF_FFFF;
    localparam longint unsigned ONE = 64'h1_0000;
    localparam longint unsigned COUNT_MAX = (64'd1 << 29) - 1;
    localparam longint unsigned SUM_MAX = (64'd1 << 36) - 1;
    localparam longint unsigned COUNT_INC_MAX = (64'd1 << 27) - 1;
    localparam longint unsigned MERGED_SUM_MAX = (64'd1 << 25) - 1;
    localparam logic [15:0] LFSR_SEED = 16'hACE1;

    int unsigned desc_count[PORTS];
    int unsigned drop_count[PORTS];

    // Last descriptor, for the bench's messages
    logic [23:0] last_rate;
    int unsigned last_bin;

    // Histogram banks and the table merged at the last epoch event
    logic [28:0] hist_count[PORTS][2][BINS];
    logic [35:0] hist_sum[PORTS][2][BINS];
    logic [30:0] merged_count[BINS];
    logic [37:0] merged_sum[BINS];

    protected flow_entry_t entries[PORTS][FLOWS];
    protected logic [15:0] lfsr[PORTS][LANES];
    protected param_set_t sets[$];
    protected longint unsigned next_event;
    protected logic [23:0] latest_fair;
    protected int unsigned latest_config_epoch;

    // Configuration held by the core, and the one the last parameter set carried
    protected bit config_drop_enable;
    protected int unsigned config_window_shift;
    protected int unsigned config_capacity;
    // Every configuration image moves config_epoch, even one with the same values
    protected bit image_pending;

    function new();
      config_drop_enable = 0;
      config_window_shift = 16;
      config_capacity = 0;
      core_reset();
    endfunction

    // The AHB side sends its configuration again when the core becomes ready, long before the
    // first latch at offset 128 of epoch 1, so the configuration survives a core reset here.
    function void core_reset();
      param_set_t reset_set;

      for (int port = 0; port < PORTS; port++) begin
        desc_count[port] = 0;
        drop_count[port] = 0;
        for (int index = 0; index < FLOWS; index++)
          entries[port][index] = '0;
        for (int lane = 0; lane < LANES; lane++)
          lfsr[port][lane] = lfsr_seed(port, lane);
        for (int bank = 0; bank < 2; bank++)
          for (int bin = 0; bin < BINS; bin++) begin
            hist_count[port][bank][bin] = '0;
            hist_sum[port][bank][bin] = '0;
          end
      end
      for (int bin = 0; bin < BINS; bin++) begin
        merged_count[bin] = '0;
        merged_sum[bin] = '0;
      end

      reset_set.fair_rate = 24'(RATE_MAX);
      reset_set.window_shift = 16;
      reset_set.drop_enable = 0;
      reset_set.apply_time = 0;
      sets.delete();
      sets.push_back(reset_set);

      next_event = EPOCH_CYCLES + LATCH_OFFSET;
      latest_fair = 24'(RATE_MAX);
      latest_config_epoch = 0;
      image_pending = 1;
      last_rate = '0;
      last_bin = 0;
    endfunction

    function void set_config(bit drop_enable, int unsigned window_shift, int unsigned capacity);
      if (window_shift < 8 || window_shift > 18)
        $error("fre_model: window exponent %0d outside 8 to 18", window_shift);
      if (capacity >= (1 << 25))
        $error("fre_model: capacity 0x%0h wider than 25 bits", capacity);
      config_drop_enable = drop_enable;
      config_window_shift = window_shift;
      config_capacity = capacity;
      image_pending = 1;
    endfunction

    function void advance_to(longint unsigned now);
      while (next_event <= now) begin
        epoch_event(next_event / EPOCH_CYCLES);
        next_event += EPOCH_CYCLES;
      end
    endfunction

    // Latch, merge and water-filling at offset 128 of epoch 'epoch', on the bank of the epoch before
    protected function void epoch_event(longint unsigned epoch);
      int unsigned bank;
      param_set_t set;

      bank = int'((epoch - 1) % 2);
      for (int bin = 0; bin < BINS; bin++) begin
        merged_count[bin] = '0;
        merged_sum[bin] = '0;
        for (int port = 0; port < PORTS; port++) begin
          merged_count[bin] += 31'(hist_count[port][bank][bin]);
          merged_sum[bin] += 38'(hist_sum[port][bank][bin]);
          hist_count[port][bank][bin] = '0;
          hist_sum[port][bank][bin] = '0;
        end
      end

      set.fair_rate = waterfill(merged_count, merged_sum, 25'(config_capacity));
      set.window_shift = config_window_shift;
      set.drop_enable = config_drop_enable;
      set.apply_time = epoch * EPOCH_CYCLES + APPLY_OFFSET;
      sets.push_back(set);
      if (sets.size() > 4)
        void'(sets.pop_front());

      if (image_pending)
        latest_config_epoch = int'(epoch % 1024);
      image_pending = 0;
      latest_fair = set.fair_rate;
    endfunction

    function void params_at(longint unsigned now, output logic [23:0] fair, output int unsigned window_shift,
                            output bit drop_enable);
      for (int position = sets.size() - 1; position >= 0; position--)
        if (sets[position].apply_time <= now) begin
          fair = sets[position].fair_rate;
          window_shift = sets[position].window_shift;
          drop_enable = sets[position].drop_enable;
          return;
        end
      $error("fre_model: no parameter set kept for stamp time %0d", now);
      fair = 'x;
      window_shift = 16;
      drop_enable = 0;
    endfunction

    function void descriptor(int port, longint unsigned now, logic [63:0] data, output bit drop,
                             output logic [14:0] tag);
      logic [19:0] stamp;
      logic [31:0] hash;
      logic [16:0] length;
      logic [11:0] index;
      logic [10:0] ftag;
      int unsigned lane;
      logic [23:0] fair;
      int unsigned window_shift;
      bit drop_enable;
      flow_entry_t entry;
      logic [23:0] rate;
      logic [19:0] elapsed;
      logic [7:0] drops;
      logic [15:0] random;
      int unsigned bank;
      int unsigned bin;

      advance_to(now);
      drop = 0;
      tag = data[63:49];
      if (port < 0 || port >= PORTS) begin
        $error("fre_model: descriptor on port %0d", port);
        return;
      end
      if (now / EPOCH_CYCLES + 1 < next_event / EPOCH_CYCLES)
        $error("fre_model: descriptor at %0d comes after its epoch's histogram was read", now);

      // Fields and fold
      stamp = now[19:0];
      hash = data[31:0];
      length = data[48:32];
      index = fold_index(hash);
      ftag = fold_tag(hash);
      lane = lane_of(data);
      params_at(now, fair, window_shift, drop_enable);

      // Entry, with a new flow starting from nothing
      entry = entries[port][index];
      if (entry.valid && entry.ftag == ftag) begin
        rate = entry.rate;
        elapsed = stamp - entry.stamp;
        drops = entry.drops;
      end else begin
        rate = '0;
        elapsed = '0;
        drops = '0;
      end

      // Rate update and drop test
      rate = rate_update(rate, elapsed, length, window_shift);
      lfsr[port][lane] = lfsr_advance(lfsr[port][lane]);
      random = lfsr[port][lane];
      drop = drop_decision(drop_enable, rate, fair, random);
      if (drop && drops != 8'hFF)
        drops++;

      // Write-back
      entry.valid = 1;
      entry.drops = drops;
      entry.ftag = ftag;
      entry.stamp = stamp;
      entry.rate = rate;
      entries[port][index] = entry;

      // Histogram of the descriptor's own epoch
      bank = int'(stamp[10]);
      bin = bin_of(rate);
      hist_count[port][bank][bin] = 29'(saturate(64'(hist_count[port][bank][bin]) + 64'(count_increment(length, rate)),
                                                 COUNT_MAX));
      hist_sum[port][bank][bin] = 36'(saturate(64'(hist_sum[port][bank][bin]) + 64'(sum_increment(length)), SUM_MAX));

      desc_count[port]++;
      if (drop)
        drop_count[port]++;
      last_rate = rate;
      last_bin = bin;
    endfunction

    function logic [63:0] probe(int port, logic [11:0] index);
      return entries[port][index];
    endfunction

    function logic [23:0] fair_rate();
      return latest_fair;
    endfunction

    function int unsigned config_epoch();
      return latest_config_epoch;
    endfunction

    function int unsigned lane_of(logic [63:0] data);
      logic [11:0] index;
      index = fold_index(data[31:0]);
      return int'(index[0]);
    endfunction

    // Hash fold
    static function logic [11:0] fold_index(logic [31:0] hash);
      return hash[11:0] ^ {3'b000, hash[31:23]};
    endfunction

    static function logic [10:0] fold_tag(logic [31:0] hash);
      return hash[22:12];
    endfunction

    static function longint unsigned saturate(longint unsigned value, longint unsigned limit);
      return (value > limit) ? limit : value;
    endfunction

    static function int unsigned leading_zeros(logic [23:0] x);
      for (int bit_index = 23; bit_index >= 0; bit_index--)
        if (x[bit_index])
          return 23 - bit_index;
      return 24;
    endfunction

    // Chord end points of the reciprocal table
    static function longint unsigned chord_point(longint unsigned j);
      return (64'd1 << 24) / (128 + j);
    endfunction

    // Segment, offset and slope of the reciprocal's chord interpolation for a divisor
    static function void recip_chord(input logic [23:0] x, output logic [4:0] lz, output longint unsigned start,
                                     output longint unsigned step, output longint unsigned offset);
      longint unsigned value;
      longint unsigned mantissa;
      longint unsigned segment;

      value = (x == 0) ? 1 : 64'(x);
      lz = 5'(leading_zeros(24'(value)));
      mantissa = ((value << lz) >> 7) & 64'h1_FFFF;
      segment = (mantissa >> 9) & 64'h7F;
      offset = mantissa & 64'h1FF;
      start = chord_point(segment);
      step = start - chord_point(segment + 1);
    endfunction

    static function void recip(input logic [23:0] x, output logic [17:0] r, output logic [4:0] lz);
      longint unsigned start;
      longint unsigned step;
      longint unsigned offset;

      recip_chord(x, lz, start, step, offset);
      r = 18'(start - ((step * offset) >> 9));
    endfunction

    // What the reciprocal's truncation drops, in 512ths of its last bit: near 511 the
    // result is one truncation away from the next value
    static function int unsigned recip_dropped(logic [23:0] x);
      logic [4:0] lz;
      longint unsigned start;
      longint unsigned step;
      longint unsigned offset;

      recip_chord(x, lz, start, step, offset);
      return int'((step * offset) % 512);
    endfunction

    // Window factor q = W / (elapsed + W)
    // q = 1 - elapsed / d1, with 24 fraction bits
    static function logic [24:0] window_factor(logic [19:0] elapsed, int unsigned window_shift);
      logic [17:0] r;
      logic [4:0] lz;
      longint unsigned part;
      recip(24'(64'(elapsed) + (64'd1 << window_shift)), r, lz);
      part = (64'(elapsed) * 64'(r)) >> (16 - int'(lz));
      return 25'((64'd1 << 24) - part);
    endfunction

    // A new flow is passed with rate and elapsed time at 0.
    static function logic [23:0] rate_update(logic [23:0] rate, logic [19:0] elapsed, logic [16:0] length,
                                             int unsigned window_shift);
      longint unsigned q;
      longint unsigned share;
      q = 64'(window_factor(elapsed, window_shift));
      share = saturate(((64'(length) * q) + (64'd1 << (window_shift + 7))) >> (window_shift + 8), RATE_MAX);
      return 24'(saturate((((64'(rate) * q) + (64'd1 << 23)) >> 24) + share, RATE_MAX));
    endfunction

    static function logic [16:0] drop_threshold(logic [23:0] rate, logic [23:0] fair);
      logic [17:0] r;
      logic [4:0] lz;
      longint unsigned ratio;
      recip((rate == 0) ? 24'd1 : rate, r, lz);
      ratio = saturate((64'(fair) * 64'(r)) >> (24 - int'(lz)), ONE);
      return 17'(ONE - ratio);
    endfunction

    static function bit drop_decision(bit drop_enable, logic [23:0] rate, logic [23:0] fair, logic [15:0] random);
      return drop_enable && rate > fair && 17'(random) < drop_threshold(rate, fair);
    endfunction

    // Sixteen LFSR steps per descriptor
    static function logic [15:0] lfsr_advance(logic [15:0] state);
      logic [15:0] next;
      next = state;
      for (int step = 0; step < 16; step++)
        next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
      return next;
    endfunction

    static function logic [15:0] lfsr_seed(int port, int lane);
      return LFSR_SEED ^ {2'(port), 1'(lane), 13'b0};
    endfunction

    // Histogram bins and increments
    static function int unsigned bin_of(logic [23:0] rate);
      int unsigned position;
      if (rate < 24'd256)
        return 0;
      position = 23 - leading_zeros(rate);
      return 2 * (position - 8) + int'(rate[position - 1]);
    endfunction

    static function logic [23:0] bin_low(int unsigned bin);
      int unsigned position;
      if (bin == 0)
        return '0;
      position = 8 + bin / 2;
      return 24'((64'd1 << position) + 64'(bin % 2) * (64'd1 << (position - 1)));
    endfunction

    static function logic [23:0] bin_high(int unsigned bin);
      if (bin == 0)
        return 24'd384;
      if (bin == BINS - 1)
        return 24'(RATE_MAX);
      return bin_low(bin + 1);
    endfunction

    static function logic [22:0] sum_increment(logic [16:0] length);
      return {length, 6'b0};
    endfunction

    static function logic [26:0] count_increment(logic [16:0] length, logic [23:0] rate);
      logic [17:0] r;
      logic [4:0] lz;
      recip((rate == 0) ? 24'd1 : rate, r, lz);
      return 27'(saturate(((64'(length) * 64'(r)) << lz) >> 18, COUNT_INC_MAX));
    endfunction

    // Flows that a bin's sum needs at its upper edge: ceil(sum x 2^16 x m / (64 x 2^t)), where
    // 2^t x 64 / m is at most hi(bin), with m = 64 in the odd bins below 31, 43 in the even bins
    // and 33 in bin 31
    static function int unsigned edge_exponent(int unsigned bin);
      return (bin == BINS - 1) ? 23 : 8 + (bin + 1) / 2;
    endfunction

    static function int unsigned edge_factor(int unsigned bin);
      if (bin == BINS - 1)
        return 33;
      return (bin % 2 == 1) ? 64 : 43;
    endfunction

    static function logic [32:0] count_from_sum(logic [24:0] sum, int unsigned bin);
      int unsigned shift;
      shift = edge_exponent(bin) - 8;
      return 33'(((64'(sum) * 64'(edge_factor(bin)) * 4) + (64'd1 << shift) - 1) >> shift);
    endfunction

    // The merged table as the scan sees it: sums clamped at the capacity's width, and each
    // count raised to what its sum needs
    static function void merged_table(input logic [30:0] count[BINS], input logic [37:0] sum[BINS],
                                      output logic [32:0] flows[BINS], output logic [24:0] clamped[BINS]);
      logic [32:0] needed;
      for (int bin = 0; bin < BINS; bin++) begin
        clamped[bin] = 25'(saturate(64'(sum[bin]), MERGED_SUM_MAX));
        needed = count_from_sum(clamped[bin], bin);
        flows[bin] = (needed > 33'(count[bin])) ? needed : 33'(count[bin]);
      end
    endfunction

    // Water-filling on the merged table
    static function logic [23:0] waterfill(logic [30:0] count[BINS], logic [37:0] sum[BINS], logic [24:0] capacity);
      logic [32:0] flows[BINS];
      logic [24:0] clamped[BINS];
      logic [79:0] below;
      logic [79:0] at_or_above;
      logic [79:0] demand;
      logic [79:0] limit;
      logic [79:0] quotient;
      bit stopped;

      if (capacity == 0)
        return '0;

      merged_table(count, sum, flows, clamped);
      below = '0;
      at_or_above = '0;
      for (int bin = 0; bin < BINS; bin++)
        at_or_above += 80'(flows[bin]);
      limit = 80'(capacity) << 16;
      stopped = 0;
      // Bin 0 has no lower edge, so its flows weigh in its test by their sum
      for (int bin = 0; bin < BINS && !stopped; bin++) begin
        if (bin == 0)
          demand = (80'(clamped[0]) << 16) + (at_or_above - 80'(flows[0])) * 80'(bin_high(0));
        else
          demand = (below << 16) + at_or_above * 80'(bin_high(bin));
        if (demand >= limit)
          stopped = 1;
        else begin
          below += 80'(clamped[bin]);
          at_or_above -= 80'(flows[bin]);
        end
      end

      if (!stopped || at_or_above == 0)
        return 24'(RATE_MAX);
      if (below >= 80'(capacity))
        return '0;
      quotient = ((80'(capacity) - below) << 16) / at_or_above;
      return (quotient > 80'(RATE_MAX)) ? 24'(RATE_MAX) : quotient[23:0];
    endfunction

  endclass

  // One slice's current and next parameter set, cycle by cycle. The age test is registered, so a
  // set becomes current at the end of the cycle in which its age is 65. The transaction model
  // above picks the same set by stamp, because a descriptor chooses within 56 cycles of its stamp.
  class fre_params_model;

    localparam logic [19:0] PROMOTE_AGE = 20'd64;
    localparam logic [19:0] HALF_RANGE = 20'h8_0000;

    param_set_t current;
    param_set_t next;
    logic [19:0] next_stamp;
    bit next_held;
    bit next_due;

    function new();
      reset();
    endfunction

    function void reset();
      current.fair_rate = 24'hFF_FFFF;
      current.window_shift = 16;
      current.drop_enable = 0;
      current.apply_time = 0;
      next.fair_rate = '0;
      next.window_shift = 0;
      next.drop_enable = 0;
      next.apply_time = 0;
      next_stamp = '0;
      next_held = 0;
      next_due = 0;
    endfunction

    // One clock edge, given the inputs of the cycle that it ends
    function void advance(bit par_valid, param_set_t set, logic [19:0] par_stamp, logic [19:0] time_stamp);
      logic [19:0] age;
      bit promote;

      age = time_stamp - next_stamp;
      promote = next_due && next_held;
      next_due = !par_valid && age < HALF_RANGE && age >= PROMOTE_AGE;
      if (promote)
        current = next;
      if (par_valid) begin
        next = set;
        next_stamp = par_stamp;
        next_held = 1;
      end else if (promote) begin
        next_held = 0;
      end
    endfunction

    function param_set_t select(logic [19:0] desc_stamp);
      logic [19:0] offset;

      offset = desc_stamp - next_stamp;
      return (next_held && offset < HALF_RANGE) ? next : current;
    endfunction

  endclass

endpackage
