// Register map, hash helpers and descriptor sources of the top-level testbench
`timescale 1ns / 1ps
package fre_tb_pkg;

  // Register offsets
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_CAPACITY = 12'h008;
  localparam logic [11:0] REG_STATUS = 12'h00C;
  localparam logic [11:0] REG_FAIR_RATE = 12'h010;
  localparam logic [11:0] REG_EPOCH = 12'h014;
  localparam logic [11:0] REG_DESC_COUNT0 = 12'h020;
  localparam logic [11:0] REG_DROP_COUNT0 = 12'h024;
  localparam logic [11:0] REG_PROBE_INDEX = 12'h040;
  localparam logic [11:0] REG_PROBE_DATA_LO = 12'h048;
  localparam logic [11:0] REG_PROBE_DATA_HI = 12'h04C;

  localparam logic [31:0] ID_VALUE = 32'h4652_4531;

  // Status bits
  localparam int STATUS_CORE_READY = 0;
  localparam int STATUS_PROBE_PENDING = 1;
  localparam int STATUS_PROBE_DONE = 2;
  localparam int STATUS_PROBE_ABORTED = 3;

  // Transfer types and sizes
  localparam logic [1:0] HTRANS_IDLE = 2'b00;
  localparam logic [1:0] HTRANS_BUSY = 2'b01;
  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [2:0] HSIZE_WORD = 3'b010;

  localparam longint unsigned EPOCH_CYCLES = 1024;

  // One transfer of a back-to-back sequence, with the response that the test expects. A read
  // that gets OKAY must return 'data'.
  typedef struct {
    bit select;
    logic [1:0] trans;
    bit write;
    logic [11:0] address;
    logic [2:0] size;
    logic [31:0] data;
    bit error;
  } ahb_transfer_t;

  typedef struct {
    logic [31:0] read_data;
    bit error;
    int waits;
    bit dropped;
  } ahb_response_t;

  typedef ahb_transfer_t ahb_transfer_list_t[$];
  typedef ahb_response_t ahb_response_list_t[$];

  function automatic ahb_transfer_t write_transfer(logic [11:0] address, logic [31:0] data, bit error = 0,
                                                   logic [2:0] size = HSIZE_WORD);
    return '{1'b1, HTRANS_NONSEQ, 1'b1, address, size, data, error};
  endfunction

  function automatic ahb_transfer_t read_transfer(logic [11:0] address, logic [31:0] data, bit error = 0);
    return '{1'b1, HTRANS_NONSEQ, 1'b0, address, HSIZE_WORD, data, error};
  endfunction

  // Hash with a chosen index and flow tag; the top bits are free
  function automatic logic [31:0] make_hash(logic [11:0] index, logic [10:0] ftag, logic [8:0] upper);
    return {upper, ftag, index ^ {3'b000, upper}};
  endfunction

  function automatic logic [11:0] index_of(logic [31:0] hash);
    return hash[11:0] ^ {3'b000, hash[31:23]};
  endfunction

  function automatic logic [63:0] make_desc(logic [31:0] hash, logic [16:0] length, logic [14:0] tag);
    return {tag, length, hash};
  endfunction

  function automatic logic [31:0] control_word(bit drop_enable, int unsigned window_shift);
    return (32'(window_shift) << 8) | 32'(drop_enable);
  endfunction

  // One port's descriptor stream. A test picks the mode and its settings, and the bench asks
  // once a cycle for the next descriptor whenever the last one has been taken.
  typedef enum {SOURCE_OFF, SOURCE_RANDOM, SOURCE_POOL, SOURCE_SCRIPT} source_mode_t;

  typedef struct {
    longint unsigned at;
    logic [31:0] hash;
    logic [16:0] length;
  } scripted_desc_t;

  class fre_desc_source;

    source_mode_t mode = SOURCE_OFF;
    int unsigned offer_percent = 100;
    int unsigned min_length = 64;
    int unsigned max_length = 1518;
    int unsigned jumbo_percent = 0;

    // Random hashes of one lane only (index[0]), or of both when negative
    int lane_only = -1;

    // Flow pool; the first 'heavy' flows take 'heavy_percent' of the descriptors
    logic [31:0] pool[$];
    int unsigned heavy = 0;
    int unsigned heavy_percent = 0;

    // Indices kept out of the stream while a flow read of them is open
    bit excluded[logic [11:0]];

    scripted_desc_t script[$];

    function void clear_script();
      script.delete();
    endfunction

    function void schedule(longint unsigned at, logic [31:0] hash, logic [16:0] length);
      scripted_desc_t entry;
      entry.at = at;
      entry.hash = hash;
      entry.length = length;
      script.push_back(entry);
    endfunction

    function void fill_pool(int unsigned flows, int unsigned heavy_flows, int unsigned heavy_share);
      pool.delete();
      for (int unsigned flow = 0; flow < flows; flow++)
        pool.push_back($urandom());
      heavy = heavy_flows;
      heavy_percent = heavy_share;
    endfunction

    function logic [16:0] pick_length();
      if (jumbo_percent != 0 && $urandom_range(99) < jumbo_percent)
        return 17'($urandom_range(131071, 9000));
      return 17'($urandom_range(max_length, min_length));
    endfunction

    function bit index_allowed(logic [31:0] hash);
      return !excluded.exists(index_of(hash));
    endfunction

    // Next descriptor to offer at stamp time 'now'; 0 when the port stays idle this cycle
    function bit next(longint unsigned now, output logic [31:0] hash, output logic [16:0] length);
      hash = '0;
      length = '0;
      case (mode)
        SOURCE_OFF:
          return 0;

        SOURCE_RANDOM: begin
          if ($urandom_range(99) >= offer_percent)
            return 0;
          for (int attempt = 0; attempt < 8; attempt++) begin
            hash = $urandom();
            if (lane_only >= 0)
              hash[0] = hash[23] ^ lane_only[0];
            if (index_allowed(hash)) begin
              length = pick_length();
              return 1;
            end
          end
          return 0;
        end

        SOURCE_POOL: begin
          if (pool.size() == 0 || $urandom_range(99) >= offer_percent)
            return 0;
          for (int attempt = 0; attempt < 8; attempt++) begin
            if (heavy != 0 && $urandom_range(99) < heavy_percent)
              hash = pool[$urandom_range(heavy - 1)];
            else
              hash = pool[$urandom_range(pool.size() - 1)];
            if (index_allowed(hash)) begin
              length = pick_length();
              return 1;
            end
          end
          return 0;
        end

        SOURCE_SCRIPT: begin
          if (script.size() == 0 || script[0].at > now)
            return 0;
          hash = script[0].hash;
          length = script[0].length;
          void'(script.pop_front());
          return 1;
        end

        default:
          return 0;
      endcase
    endfunction

  endclass

endpackage
