// Unit testbench of ram_ctrl against the PDK's SRAM models

`timescale 1ns / 1ps

module ram_ctrl_tb;

  logic        clk;
  logic        rst_n;
  logic        scan_mode;
  logic        sweep_done;
  logic        req_valid;
  logic        req_ready;
  logic        req_write;
  logic [10:0] req_block;
  logic [63:0] req_wdata;
  logic        rd_valid;
  logic [63:0] rd_data;
  logic        ecc_error;

  ram_ctrl dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .sweep_done (sweep_done),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_write  (req_write),
    .req_block  (req_block),
    .req_wdata  (req_wdata),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .ecc_error  (ecc_error)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // Reference code and memory
  logic [7:0]  columns [64];
  logic [63:0] model_data [2048];
  logic [7:0]  model_check [2048];

  function automatic logic [7:0] encode(logic [63:0] value);
    logic [7:0] check;
    check = '0;
    for (int j = 0; j < 64; j++) begin
      if (value[j]) begin
        check = check ^ columns[j];
      end
    end
    return check;
  endfunction

  task automatic clear_model();
    for (int b = 0; b < 2048; b++) begin
      model_data[b]  = '0;
      model_check[b] = '0;
    end
  endtask

  // Direct access to the macro contents
  function automatic logic [63:0] peek_data(logic [10:0] block);
    logic [8:0] row;
    row = block[10:2];
    case (block[1:0])
      0: return {dut.u_bank0_hi.u_macro.mem[row], dut.u_bank0_lo.u_macro.mem[row]};
      1: return {dut.u_bank1_hi.u_macro.mem[row], dut.u_bank1_lo.u_macro.mem[row]};
      2: return {dut.u_bank2_hi.u_macro.mem[row], dut.u_bank2_lo.u_macro.mem[row]};
      default: return {dut.u_bank3_hi.u_macro.mem[row], dut.u_bank3_lo.u_macro.mem[row]};
    endcase
  endfunction

  function automatic logic [7:0] peek_check(logic [10:0] block);
    logic [9:0] address;
    address = {block[0], block[10:2]};
    if (!block[1]) begin
      return dut.u_check01.u_macro.mem[address];
    end
    return dut.u_check23.u_macro.mem[address];
  endfunction

  task automatic poke_data(logic [10:0] block, logic [63:0] value);
    logic [8:0] row;
    row = block[10:2];
    case (block[1:0])
      0: begin
        dut.u_bank0_lo.u_macro.mem[row] = value[31:0];
        dut.u_bank0_hi.u_macro.mem[row] = value[63:32];
      end
      1: begin
        dut.u_bank1_lo.u_macro.mem[row] = value[31:0];
        dut.u_bank1_hi.u_macro.mem[row] = value[63:32];
      end
      2: begin
        dut.u_bank2_lo.u_macro.mem[row] = value[31:0];
        dut.u_bank2_hi.u_macro.mem[row] = value[63:32];
      end
      default: begin
        dut.u_bank3_lo.u_macro.mem[row] = value[31:0];
        dut.u_bank3_hi.u_macro.mem[row] = value[63:32];
      end
    endcase
  endtask

  task automatic poke_check(logic [10:0] block, logic [7:0] value);
    logic [9:0] address;
    address = {block[0], block[10:2]};
    if (!block[1]) begin
      dut.u_check01.u_macro.mem[address] = value;
    end else begin
      dut.u_check23.u_macro.mem[address] = value;
    end
  endtask

  // Monitor
  // Outputs are checked 9 ns after each rising edge, after the macros have
  // driven their read data. The request seen at that point is the one the
  // next edge takes.
  int   cycle;
  int   release_cycle;
  logic expect_read;
  logic [63:0] expect_data;
  logic expect_error;
  logic issued_read;
  logic [63:0] issued_data;
  logic issued_error;
  int   reads;
  int   writes;
  int   errors_seen;
  int   bank_reads [4];

  task automatic reset_monitor();
    expect_read  = 1'b0;
    expect_error = 1'b0;
    issued_read  = 1'b0;
    issued_error = 1'b0;
  endtask

  initial begin
    cycle = 0;
    release_cycle = 0;
    reads = 0;
    writes = 0;
    errors_seen = 0;
    for (int b = 0; b < 4; b++) begin
      bank_reads[b] = 0;
    end
    reset_monitor();
    forever begin
      @(posedge clk);
      cycle++;
      #9;
      if (rst_n) begin
        if (sweep_done !== (cycle - release_cycle >= 1024)) begin
          $error("sweep_done is %b %0d cycles after reset", sweep_done, cycle - release_cycle);
        end
        if (req_ready !== sweep_done) begin
          $error("req_ready differs from sweep_done");
        end
        if (rd_valid !== expect_read) begin
          $error("rd_valid is %b, expected %b", rd_valid, expect_read);
        end
        if (expect_read && rd_data !== expect_data) begin
          $error("read data %h, expected %h", rd_data, expect_data);
        end
        if (ecc_error !== (expect_read && expect_error)) begin
          $error("ecc_error is %b, expected %b", ecc_error, expect_read && expect_error);
        end
        if (ecc_error) begin
          errors_seen++;
        end
        // A read leaves the controller two cycles after its request, with its
        // syndrome result beside it.
        expect_read  = issued_read;
        expect_data  = issued_data;
        expect_error = issued_error;
        issued_read  = 1'b0;
        if (req_valid && req_ready && !req_write && !scan_mode) begin
          issued_read  = 1'b1;
          issued_data  = model_data[req_block];
          issued_error = encode(model_data[req_block]) != model_check[req_block];
          reads++;
          bank_reads[req_block[1:0]]++;
        end
        if (req_valid && req_ready && req_write && !scan_mode) begin
          model_data[req_block]  = req_wdata;
          model_check[req_block] = encode(req_wdata);
          writes++;
        end
      end
    end
  end

  // Stimulus
  task automatic drive_idle();
    @(posedge clk);
    #1;
    req_valid = 1'b0;
  endtask

  task automatic drive(logic write, logic [10:0] block, logic [63:0] data);
    @(posedge clk);
    #1;
    req_valid = 1'b1;
    req_write = write;
    req_block = block;
    req_wdata = data;
  endtask

  task automatic wait_sweep();
    while (!sweep_done) begin
      drive_idle();
    end
  endtask

  // Reset asserted at an arbitrary point in a cycle, released just after an edge
  task automatic apply_reset(int length);
    // verilator lint_off ZERODLY
    #($urandom_range(1, 9));
    // verilator lint_on ZERODLY
    rst_n = 1'b0;
    reset_monitor();
    repeat (length) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;
    clear_model();
  endtask

  function automatic logic [10:0] pick_block(int hot_base);
    if ($urandom_range(0, 1) == 0) begin
      return 11'(hot_base + $urandom_range(0, 15));
    end
    return 11'($urandom_range(0, 2047));
  endfunction

  task automatic random_traffic(int length, int hot_base);
    for (int i = 0; i < length; i++) begin
      if ($urandom_range(0, 9) < 7) begin
        drive($urandom_range(0, 9) < 4, pick_block(hot_base), {$urandom, $urandom});
      end else begin
        drive_idle();
      end
    end
  endtask

  // Flip one or two stored bits of a block between accesses
  task automatic inject(logic [10:0] block, int flips);
    logic [63:0] data;
    logic [7:0]  check;
    int          position;
    data  = peek_data(block);
    check = peek_check(block);
    for (int f = 0; f < flips; f++) begin
      position = $urandom_range(0, 71);
      if (position < 64) begin
        data[position] = ~data[position];
      end else begin
        check[position - 64] = ~check[position - 64];
      end
    end
    poke_data(block, data);
    poke_check(block, check);
    model_data[block]  = data;
    model_check[block] = check;
  endtask

  // The models write at the falling edge after they take a request
  task automatic compare_contents();
    @(negedge clk);
    #1;
    for (int b = 0; b < 2048; b++) begin
      if (peek_data(11'(b)) !== model_data[b] || peek_check(11'(b)) !== model_check[b]) begin
        $error("block %0d holds %h/%h, expected %h/%h", b, peek_data(11'(b)), peek_check(11'(b)), model_data[b], model_check[b]);
      end
    end
  endtask

  string columns_file;
  int    errors_before;

  initial begin
    if (!$value$plusargs("columns=%s", columns_file)) begin
      columns_file = "tests/cases/hsiao_columns.hex";
    end
    $readmemh(columns_file, columns);
    for (int j = 0; j < 64; j++) begin
      if ($isunknown(columns[j]) || $countones(columns[j]) % 2 == 0) begin
        $fatal(1, "bad Hsiao column %0d in %s", j, columns_file);
      end
    end

    rst_n     = 1'b0;
    scan_mode = 1'b0;
    req_valid = 1'b0;
    req_write = 1'b0;
    req_block = '0;
    req_wdata = '0;
    clear_model();
    repeat (16) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;

    // Sweep over the random power-up contents
    wait_sweep();
    compare_contents();

    // Access in the first cycle after the sweep, then every block once
    for (int b = 0; b < 2048; b++) begin
      drive(1'b0, 11'(b), '0);
    end
    drive(1'b1, 5, 64'h0123_4567_89ab_cdef);
    drive(1'b0, 5, '0);
    drive(1'b1, 6, 64'hfedc_ba98_7654_3210);
    drive(1'b0, 6, '0);
    drive(1'b0, 5, '0);
    drive_idle();

    // Random traffic
    random_traffic(20000, 0);
    drive_idle();
    drive_idle();
    compare_contents();

    // Error injection, single and double flips
    errors_before = errors_seen;
    for (int i = 0; i < 200; i++) begin
      drive_idle();
      drive_idle();
      inject(11'($urandom_range(0, 15)), (i % 4 == 3) ? 2 : 1);
      random_traffic(40, 0);
    end
    drive_idle();
    drive_idle();
    drive_idle();
    if (errors_seen == errors_before) begin
      $error("no syndrome error seen after injection");
    end

    // Macros stay disabled in scan mode
    drive(1'b1, 9, 64'h1111_2222_3333_4444);
    drive_idle();
    scan_mode = 1'b1;
    drive(1'b1, 9, 64'h5555_6666_7777_8888);
    drive_idle();
    scan_mode = 1'b0;
    drive(1'b0, 9, '0);
    drive_idle();
    drive_idle();
    if (peek_data(9) !== 64'h1111_2222_3333_4444) begin
      $error("write went through in scan mode");
    end

    // Reset in mid-traffic, then again right after release
    for (int r = 0; r < 3; r++) begin
      fork
        random_traffic(200, 100);
        begin
          repeat (50 + r) @(posedge clk);
          apply_reset(16);
        end
      join
      req_valid = 1'b0;
      wait_sweep();
      compare_contents();
      random_traffic(500, 100);
    end
    drive_idle();
    drive_idle();
    compare_contents();

    for (int b = 0; b < 4; b++) begin
      if (bank_reads[b] == 0) begin
        $error("no read of bank %0d", b);
      end
    end
    $display("ram_ctrl_tb PASS: %0d reads, %0d writes, %0d syndrome errors", reads, writes, errors_seen);
    $finish;
  end

endmodule
