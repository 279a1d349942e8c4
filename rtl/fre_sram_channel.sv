// Flow-table banks with their command and write-data registers, bank read mux and read register
module fre_sram_channel
  import fre_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         read_valid,
  input  logic [2:0]   read_bank,
  input  logic [7:0]   read_row,

  input  logic         write_valid,
  input  logic [2:0]   write_bank,
  input  logic [7:0]   write_row,
  input  entry_t       write_entry,

  output entry_t       read_entry,
  output entry_t       written_entry,
  output logic         init_done
);

  // Initialization sweep, all banks at once
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_row <= init_row + 8'd1;
      init_done <= &init_row;
    end
  end

  // Command register; every macro input comes from a flop
  logic [BANKS-1:0] enable;
  logic write;
  logic [7:0] row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= '0;
      write <= 1'b0;
      row <= '0;
    end else if (!init_done) begin
      enable <= '1;
      write <= 1'b1;
      row <= init_row;
    end else if (read_valid) begin
      enable <= BANKS'(1) << read_bank;
      write <= 1'b0;
      row <= read_row;
    end else if (write_valid) begin
      enable <= BANKS'(1) << write_bank;
      write <= 1'b1;
      row <= write_row;
    end else begin
      enable <= '0;
      write <= 1'b0;
    end
  end

  // Write data; it stays zero from reset through initialization
  fre_lane_stage #(
    .WIDTH (64)
  ) u_write_data (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (write_valid),
    .d       (write_entry),
    .q       (written_entry)
  );

  // Banks
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    fre_sram_256x64 u_bank (
      .clk   (clk),
      .ce    (enable[b]),
      .we    (write),
      .addr  (row),
      .wdata (written_entry),
      .rdata (bank_data[b])
    );
  end

  // Bank that was read at the last edge
  logic [BANKS-1:0] read_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select <= '0;
    end else begin
      read_select <= write ? '0 : enable;
    end
  end

  // Bank mux straight into the read register
  logic [63:0] read_mux;

  always_comb begin
    read_mux = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_mux = read_mux | (bank_data[b] & {64{read_select[b]}});
    end
  end

  fre_lane_stage #(
    .WIDTH (64)
  ) u_read (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (|read_select),
    .d       (read_mux),
    .q       (read_entry)
  );

endmodule
