// Stand-in register block for the top-core test: one configuration, one read
module fre_ahb
  import fre_pkg::*;
(
  input  logic                   hclk,
  input  logic                   hresetn,
  input  logic                   hsel,
  input  logic [11:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [31:0]            hwdata,
  input  logic                   hready,
  output logic [31:0]            hrdata,
  output logic                   hreadyout,
  output logic                   hresp,
  input  logic                   clk,
  input  logic                   core_rst_n,
  input  logic                   rst_n_raw,
  input  logic                   core_ready,
  output logic                   cfg_valid,
  output logic                   cfg_drop_enable,
  output logic [KSHIFT_W-1:0]    cfg_window_shift,
  output logic [CAP_W-1:0]       cfg_capacity,
  output logic                   probe_req_valid,
  output logic [1:0]             probe_req_port,
  output logic [INDEX_W-1:0]     probe_req_index,
  input  logic                   probe_res_valid,
  input  logic [63:0]            probe_res_data,
  input  logic [31:0]            desc_count_0,
  input  logic [31:0]            desc_count_1,
  input  logic [31:0]            desc_count_2,
  input  logic [31:0]            desc_count_3,
  input  logic [31:0]            drop_count_0,
  input  logic [31:0]            drop_count_1,
  input  logic [31:0]            drop_count_2,
  input  logic [31:0]            drop_count_3,
  input  logic [RATE_W-1:0]      fair_rate,
  input  logic [9:0]             epoch,
  input  logic [9:0]             config_epoch,
  input  logic                   scan_en,
  input  logic                   test_mode
);

  int ready_cycles = 0;
  int result_count = 0;
  logic [63:0] result_data;

  assign hrdata = '0;
  assign hreadyout = 1'b1;
  assign hresp = 1'b0;
  assign cfg_drop_enable = 1'b1;
  assign cfg_window_shift = 5'd12;
  assign cfg_capacity = 25'(64 << 16);
  assign probe_req_port = 2'd2;
  assign probe_req_index = 12'h123;

  // The configuration arrives a few cycles after the core is ready, and the
  // read request is sent before it is, so the top must hold it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      ready_cycles <= 0;
      cfg_valid <= 1'b0;
      probe_req_valid <= 1'b0;
    end else begin
      ready_cycles <= ready_cycles + 1;
      cfg_valid <= ready_cycles == 300;
      probe_req_valid <= ready_cycles == 100;
      if (probe_res_valid) begin
        result_count <= result_count + 1;
        result_data <= probe_res_data;
      end
    end
  end

endmodule
