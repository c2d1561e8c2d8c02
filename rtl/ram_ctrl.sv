// Encrypted RAM of eight ciphertext macros in four 64-bit banks, with the
// Hsiao check bytes in two more macros. After every reset the zero codeword
// is written to every row before requests are taken. Requests drive the macro
// pins directly. The selected bank's read data and check byte are registered
// once, and the block leaves from that register two cycles after its request
// while the syndrome of the same register raises ecc_error beside it.

module ram_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  output logic        sweep_done,
  input  logic        req_valid,
  output logic        req_ready,
  input  logic        req_write,
  input  logic [10:0] req_block,
  input  logic [63:0] req_wdata,
  output logic        rd_valid,
  output logic [63:0] rd_data,
  output logic        ecc_error
);

  // Start-up sweep
  logic [9:0] sweep_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= '0;
      sweep_done  <= 1'b0;
    end else if (!sweep_done) begin
      sweep_count <= sweep_count + 10'd1;
      if (sweep_count == 10'd1023) begin
        sweep_done <= 1'b1;
      end
    end
  end

  // Request decode
  logic       access;
  logic [1:0] bank;
  logic [8:0] row;

  assign req_ready = sweep_done;
  assign access    = req_valid && sweep_done;
  assign bank      = req_block[1:0];
  assign row       = req_block[10:2];

  // Macro controls
  // The sweep writes one half of each check-byte macro per cycle, banks 0
  // and 2 on even cycles and banks 1 and 3 on odd ones. The data macros are
  // written on even cycles only, because one data row serves both.
  logic        macro_write;
  logic [3:0]  bank_enable;
  logic [1:0]  check_enable;
  logic [8:0]  data_addr;
  logic [9:0]  check_addr;
  logic [63:0] write_data;
  logic [7:0]  write_check;
  logic [7:0]  encoded_check;

  hsiao_encode u_encode (
    .data  (req_wdata),
    .check (encoded_check)
  );

  always_comb begin
    if (!sweep_done) begin
      macro_write  = 1'b1;
      bank_enable  = {4{~sweep_count[0]}};
      check_enable = 2'b11;
      data_addr    = sweep_count[9:1];
      check_addr   = {sweep_count[0], sweep_count[9:1]};
      write_data   = '0;
      write_check  = '0;
    end else begin
      macro_write  = req_write;
      bank_enable  = {4{access}} & (4'b0001 << bank);
      check_enable = {2{access}} & (2'b01 << bank[1]);
      data_addr    = row;
      check_addr   = {bank[0], row};
      write_data   = req_wdata;
      write_check  = encoded_check;
    end
  end

  // Ciphertext macros
  logic [3:0][63:0] bank_rdata;

  sram_data u_bank0_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[0]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[31:0]),
    .rdata     (bank_rdata[0][31:0])
  );

  sram_data u_bank0_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[0]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[63:32]),
    .rdata     (bank_rdata[0][63:32])
  );

  sram_data u_bank1_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[1]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[31:0]),
    .rdata     (bank_rdata[1][31:0])
  );

  sram_data u_bank1_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[1]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[63:32]),
    .rdata     (bank_rdata[1][63:32])
  );

  sram_data u_bank2_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[2]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[31:0]),
    .rdata     (bank_rdata[2][31:0])
  );

  sram_data u_bank2_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[2]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[63:32]),
    .rdata     (bank_rdata[2][63:32])
  );

  sram_data u_bank3_lo (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[3]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[31:0]),
    .rdata     (bank_rdata[3][31:0])
  );

  sram_data u_bank3_hi (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (bank_enable[3]),
    .write     (macro_write),
    .addr      (data_addr),
    .wdata     (write_data[63:32]),
    .rdata     (bank_rdata[3][63:32])
  );

  // Check-byte macros
  logic [1:0][7:0] check_rdata;

  sram_check u_check01 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (check_enable[0]),
    .write     (macro_write),
    .addr      (check_addr),
    .wdata     (write_check),
    .rdata     (check_rdata[0])
  );

  sram_check u_check23 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .enable    (check_enable[1]),
    .write     (macro_write),
    .addr      (check_addr),
    .wdata     (write_check),
    .rdata     (check_rdata[1])
  );

  // Read return
  // The macros give read data after the falling edge, and the lower row lies
  // across the upper row from the RAM engine, so half a cycle did not reach
  // the engine's entry register (-1.14 ns after the clock tree). The data is
  // registered here first, which spends the spare cycle of the read latency.
  logic       read_valid;
  logic [1:0] read_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_bank  <= '0;
    end else begin
      read_valid <= access && !req_write;
      if (access && !req_write) begin
        read_bank <= bank;
      end
    end
  end

  // Read register and syndrome check
  logic [63:0] held_data;
  logic [7:0]  held_check;
  logic [7:0]  syndrome;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid   <= 1'b0;
      held_data  <= '0;
      held_check <= '0;
    end else begin
      rd_valid <= read_valid;
      if (read_valid) begin
        held_data  <= bank_rdata[read_bank];
        held_check <= check_rdata[read_bank[1]];
      end
    end
  end

  assign rd_data = held_data;

  hsiao_check u_check (
    .data     (held_data),
    .check    (held_check),
    .syndrome (syndrome)
  );

  assign ecc_error = rd_valid && (syndrome != 8'h00);

endmodule
