// Smoke bench of the bus ports and the scheduler at the top level
`timescale 1ns / 1ps

module top_smoke_tb;

  parameter int U = 3;
  localparam int LATENCY_LIMIT = 28;
  localparam real BLOCK_CYCLES = 12.0 / U + 0.2;

  logic clk = 1'b0;
  logic clk_ring = 1'b0;
  logic rst_n = 1'b0;
  logic rst_ring_n = 1'b0;

  always #5 clk = !clk;
  always #20 clk_ring = !clk_ring;

  // Bus signals, index 0 is the RAM window and 1 the NVM window
  logic        hsel [2];
  logic [31:0] haddr [2];
  logic [1:0]  htrans [2];
  logic        hwrite [2];
  logic [2:0]  hsize [2];
  logic [2:0]  hburst [2];
  logic [63:0] hwdata [2];
  logic        hreadyout [2];
  logic        hresp [2];
  logic [63:0] hrdata [2];

  logic        nvm_req_valid;
  logic        nvm_req_ready;
  logic [31:0] nvm_req_addr;
  logic        nvm_req_write;
  logic [63:0] nvm_req_wdata;
  logic        nvm_rsp_valid;
  logic        nvm_rsp_ready;
  logic [63:0] nvm_rsp_rdata;
  logic        nvm_rsp_error;

  logic        key_valid;
  logic [31:0] key_data;
  logic        key_channel;
  logic [2:0]  key_index;
  logic        key_ready;
  logic        ent_valid;
  logic [31:0] ent_data;
  logic        ent_ready;
  logic        alarm_fault;
  logic [3:0]  alarm_cause;
  logic [7:0]  ring_dout;
  logic        ring_sof_out;
  logic [15:0] scan_out;

  linosa_mee #(
    .U(U)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .ahb_ram_hsel(hsel[0]),
    .ahb_ram_haddr(haddr[0]),
    .ahb_ram_htrans(htrans[0]),
    .ahb_ram_hwrite(hwrite[0]),
    .ahb_ram_hsize(hsize[0]),
    .ahb_ram_hburst(hburst[0]),
    .ahb_ram_hprot(4'b0011),
    .ahb_ram_hmastlock(1'b0),
    .ahb_ram_hready(hreadyout[0]),
    .ahb_ram_hwdata(hwdata[0]),
    .ahb_ram_hreadyout(hreadyout[0]),
    .ahb_ram_hresp(hresp[0]),
    .ahb_ram_hrdata(hrdata[0]),
    .ahb_nvm_hsel(hsel[1]),
    .ahb_nvm_haddr(haddr[1]),
    .ahb_nvm_htrans(htrans[1]),
    .ahb_nvm_hwrite(hwrite[1]),
    .ahb_nvm_hsize(hsize[1]),
    .ahb_nvm_hburst(hburst[1]),
    .ahb_nvm_hprot(4'b0011),
    .ahb_nvm_hmastlock(1'b0),
    .ahb_nvm_hready(hreadyout[1]),
    .ahb_nvm_hwdata(hwdata[1]),
    .ahb_nvm_hreadyout(hreadyout[1]),
    .ahb_nvm_hresp(hresp[1]),
    .ahb_nvm_hrdata(hrdata[1]),
    .nvm_req_valid(nvm_req_valid),
    .nvm_req_ready(nvm_req_ready),
    .nvm_req_addr(nvm_req_addr),
    .nvm_req_write(nvm_req_write),
    .nvm_req_wdata(nvm_req_wdata),
    .nvm_rsp_valid(nvm_rsp_valid),
    .nvm_rsp_ready(nvm_rsp_ready),
    .nvm_rsp_rdata(nvm_rsp_rdata),
    .nvm_rsp_error(nvm_rsp_error),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_channel(key_channel),
    .key_index(key_index),
    .key_ready(key_ready),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_ready(ent_ready),
    .alarm_fault(alarm_fault),
    .alarm_cause(alarm_cause),
    .ring_din(8'h00),
    .ring_sof_in(1'b0),
    .ring_dout(ring_dout),
    .ring_sof_out(ring_sof_out),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(16'h0000),
    .scan_out(scan_out)
  );

  int passed = 0;
  int failed = 0;
  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", what);
    end
  endtask

  // Entropy source
  always @(posedge clk) begin
    ent_data <= $urandom;
  end
  assign ent_valid = 1'b1;

  // NVM controller: in-order responses after a few cycles, with one address
  // that reports errors
  localparam logic [31:0] NVM_BAD_ADDR = 32'h0000_7F00;

  logic [63:0] nvm_mem [logic [28:0]];
  logic [65:0] nvm_pipe [$];
  int          nvm_delay [$];

  assign nvm_req_ready = 1'b1;

  // The model samples handshakes and request fields before the edge and
  // updates after it.
  always @(negedge clk) begin
    bit          request_moves;
    bit          response_moves;
    logic [31:0] request_addr;
    logic        request_write;
    logic [63:0] request_wdata;
    request_moves = nvm_req_valid && nvm_req_ready;
    response_moves = nvm_rsp_valid && nvm_rsp_ready;
    request_addr = nvm_req_addr;
    request_write = nvm_req_write;
    request_wdata = nvm_req_wdata;
    @(posedge clk);
    #1;
    if (!rst_n) begin
      nvm_pipe.delete();
      nvm_delay.delete();
      nvm_rsp_valid = 1'b0;
    end else begin
      if (response_moves) begin
        nvm_rsp_valid = 1'b0;
      end
      if (request_moves) begin
        logic [63:0] data;
        logic        error;
        error = request_addr == NVM_BAD_ADDR;
        data = nvm_mem.exists(request_addr[31:3]) ? nvm_mem[request_addr[31:3]] : 64'd0;
        if (request_write && !error) begin
          nvm_mem[request_addr[31:3]] = request_wdata;
        end
        nvm_pipe.push_back({request_write, error, data});
        nvm_delay.push_back(int'($time / 10) + 4);
      end
      if (!nvm_rsp_valid && nvm_pipe.size() != 0 && nvm_delay[0] <= int'($time / 10)) begin
        logic [65:0] head;
        head = nvm_pipe.pop_front();
        void'(nvm_delay.pop_front());
        nvm_rsp_valid = 1'b1;
        nvm_rsp_error = head[64];
        nvm_rsp_rdata = head[63:0];
      end
    end
  end

  // Key loader
  task automatic load_key(input bit channel, input logic [255:0] key);
    bit taken;
    @(negedge clk);
    for (int beat = 0; beat < 8; beat++) begin
      key_valid = 1'b1;
      key_channel = channel;
      key_index = 3'(beat);
      key_data = key[32*beat +: 32];
      do begin
        #1;
        taken = key_ready;
        @(negedge clk);
      end while (!taken);
    end
    key_valid = 1'b0;
  endtask

  // AHB master, one transfer or burst at a time on window w
  function automatic logic [31:0] beat_address(input logic [31:0] start, input int beat, input logic [2:0] size, input logic [2:0] burst, input int beats);
    int bytes;
    logic [31:0] span;
    logic [31:0] offset;
    bytes = 1 << size;
    offset = 32'(beat * bytes);
    if (burst == 3'd2 || burst == 3'd4 || burst == 3'd6) begin
      span = 32'(beats * bytes);
      return (start & ~(span - 1)) | ((start + offset) & (span - 1));
    end
    return start + offset;
  endfunction

  task automatic transfer(input int w, input bit write, input logic [31:0] start, input logic [2:0] size, input logic [2:0] burst, input int beats, ref logic [31:0] data [16], output bit error, output longint first_edge, output longint first_done, output longint last_done);
    int address_beat;
    int data_beat;
    bit ready;
    bit response;
    logic [63:0] rdata;
    @(negedge clk);
    error = 1'b0;
    first_done = -1;
    first_edge = -1;
    last_done = -1;
    address_beat = 0;
    data_beat = -1;
    hsel[w] = 1'b1;
    htrans[w] = 2'b10;
    hwrite[w] = write;
    hsize[w] = size;
    hburst[w] = burst;
    haddr[w] = start;
    // Inputs change at the falling edge and outputs are sampled just after.
    while (1) begin
      longint now;
      #1;
      ready = hreadyout[w];
      response = hresp[w];
      rdata = hrdata[w];
      @(posedge clk);
      now = $time / 10;
      @(negedge clk);
      if (ready) begin
        if (data_beat >= 0) begin
          if (!write) begin
            data[data_beat] = rdata[31:0] ^ rdata[63:32];
          end
          if (response) begin
            error = 1'b1;
          end
          if (first_done < 0) begin
            first_done = now;
          end
          last_done = now;
        end
        if (address_beat < beats) begin
          if (first_edge < 0) begin
            first_edge = now;
          end
          data_beat = address_beat;
          address_beat++;
        end else begin
          data_beat = -1;
        end
        if (write && data_beat >= 0) begin
          logic [31:0] mask;
          mask = $urandom;
          hwdata[w] = {mask, data[data_beat] ^ mask};
        end
        if (address_beat < beats) begin
          htrans[w] = 2'b11;
          haddr[w] = beat_address(start, address_beat, size, burst, beats);
        end else begin
          htrans[w] = 2'b00;
          hsel[w] = 1'b0;
        end
        if (data_beat < 0) begin
          break;
        end
      end else if (response) begin
        // First ERROR cycle: drop the rest of the burst.
        error = 1'b1;
        htrans[w] = 2'b00;
        hsel[w] = 1'b0;
        address_beat = beats;
      end
    end
  endtask

  task automatic single(input int w, input bit write, input logic [31:0] address, input logic [2:0] size, inout logic [31:0] value, output bit error, output int latency);
    logic [31:0] data [16];
    longint first_edge;
    longint first_done;
    longint last_done;
    data[0] = value;
    transfer(w, write, address, size, 3'd0, 1, data, error, first_edge, first_done, last_done);
    value = data[0];
    latency = int'(first_done - first_edge);
  endtask

  // A write and a read of window w in back-to-back transfers
  task automatic write_then_read(input int w, input logic [31:0] write_address, input logic [2:0] size, input logic [31:0] write_value, input logic [31:0] read_address, output logic [31:0] read_value, output int latency);
    longint now;
    longint read_edge;
    logic [31:0] mask;
    @(negedge clk);
    hsel[w] = 1'b1;
    htrans[w] = 2'b10;
    hwrite[w] = 1'b1;
    hsize[w] = size;
    hburst[w] = 3'd0;
    haddr[w] = write_address;
    do begin
      #1;
      @(posedge clk);
      @(negedge clk);
    end while (!hreadyout[w]);
    mask = $urandom;
    hwdata[w] = {mask, write_value ^ mask};
    hwrite[w] = 1'b0;
    hsize[w] = 3'd2;
    haddr[w] = read_address;
    #1;
    while (!hreadyout[w]) begin
      @(negedge clk);
      #1;
    end
    @(posedge clk);
    read_edge = $time / 10;
    @(negedge clk);
    htrans[w] = 2'b00;
    hsel[w] = 1'b0;
    #1;
    while (!hreadyout[w]) begin
      @(negedge clk);
      #1;
    end
    read_value = hrdata[w][31:0] ^ hrdata[w][63:32];
    @(posedge clk);
    now = $time / 10;
    latency = int'(now - read_edge);
  endtask

  // Scenarios
  logic [31:0] value;
  logic [31:0] expected;
  bit          error;
  int          latency;
  logic [31:0] burst_data [2][16];
  logic [31:0] read_data [2][16];
  longint      edges [2][3];
  bit          burst_error [2];

  initial begin
    for (int w = 0; w < 2; w++) begin
      hsel[w] = 1'b0;
      haddr[w] = 32'd0;
      htrans[w] = 2'b00;
      hwrite[w] = 1'b0;
      hsize[w] = 3'd2;
      hburst[w] = 3'd0;
      hwdata[w] = 64'd0;
    end
    key_valid = 1'b0;
    key_data = 32'd0;
    key_channel = 1'b0;
    key_index = 3'd0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    rst_ring_n <= 1'b1;

    // Window without a key answers ERROR
    single(0, 1'b0, 32'h0000_0100, 3'd2, value, error, latency);
    check(error, "read before the key is loaded gets ERROR");

    load_key(1'b0, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    load_key(1'b1, {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});

    // Whole block written as two words, then read back
    for (int w = 0; w < 2; w++) begin
      logic [31:0] block [16];
      logic [31:0] base;
      base = (w == 0) ? 32'h0000_0100 : 32'h0001_0100;
      block[0] = 32'hA5A5_0001 + 32'(w);
      block[1] = 32'h5A5A_0002 + 32'(w);
      transfer(w, 1'b1, base, 3'd2, 3'd3, 2, block, error, edges[w][0], edges[w][1], edges[w][2]);
      check(!error, $sformatf("window %0d block write completes", w));
      value = 32'd0;
      single(w, 1'b0, base, 3'd2, value, error, latency);
      check(!error && value == 32'hA5A5_0001 + 32'(w), $sformatf("window %0d word 0 read back %h", w, value));
      $display("window %0d store then load latency %0d", w, latency);
      check(latency <= LATENCY_LIMIT, $sformatf("window %0d store then load within %0d cycles", w, LATENCY_LIMIT));
      single(w, 1'b0, base + 32'd4, 3'd2, value, error, latency);
      check(!error && value == 32'h5A5A_0002 + 32'(w), $sformatf("window %0d word 1 read back %h", w, value));
    end

    // Single byte write merged into the block, read at once
    for (int w = 0; w < 2; w++) begin
      logic [31:0] base;
      base = (w == 0) ? 32'h0000_0100 : 32'h0001_0100;
      value = 32'h0000_C300;
      single(w, 1'b1, base + 32'd1, 3'd0, value, error, latency);
      check(!error, $sformatf("window %0d byte write completes", w));
      single(w, 1'b0, base, 3'd2, value, error, latency);
      expected = 32'hA5A5_C301 + 32'(w);
      check(!error && value == expected, $sformatf("window %0d merged word %h, expected %h", w, value, expected));
      $display("window %0d partial store then load latency %0d", w, latency);
      if (w == 0) begin
        check(latency <= LATENCY_LIMIT, "partial store then load within the limit");
      end
    end

    // Uncontended RAM read from the macros
    repeat (60) @(posedge clk);
    single(0, 1'b0, 32'h0000_0104, 3'd2, value, error, latency);
    check(!error && value == 32'h5A5A_0002, $sformatf("RAM read from memory %h", value));
    $display("RAM read latency %0d cycles", latency);
    check(latency <= LATENCY_LIMIT, "RAM read latency within the limit");

    // Byte write that reads the block from memory, then a read of that block
    for (int w = 0; w < 2; w++) begin
      logic [31:0] base;
      base = (w == 0) ? 32'h0000_0100 : 32'h0001_0100;
      value = 32'h0077_0000;
      single(w, 1'b1, base + 32'd6, 3'd0, value, error, latency);
      check(!error, $sformatf("window %0d byte write to a stored block completes", w));
      single(w, 1'b0, base + 32'd4, 3'd2, value, error, latency);
      expected = 32'h5A77_0002 + 32'(w);
      check(!error && value == expected, $sformatf("window %0d merged word from memory %h, expected %h", w, value, expected));
      $display("window %0d read-modify-write then load latency %0d", w, latency);
      if (w == 0) begin
        check(latency <= LATENCY_LIMIT, "read-modify-write then load within the limit");
      end
    end

    // Byte write to a block in memory and a read of it in the next transfer
    repeat (60) @(posedge clk);
    write_then_read(0, 32'h0000_0100, 3'd0, 32'h0000_0011, 32'h0000_0100, value, latency);
    check(value == 32'hA5A5_C311, $sformatf("back-to-back merged word %h", value));
    $display("RAM read-modify-write and load back to back: latency %0d", latency);
    check(latency <= LATENCY_LIMIT, "back-to-back read-modify-write then load within the limit");

    // Bursts of 16 words on both windows at once
    for (int w = 0; w < 2; w++) begin
      for (int i = 0; i < 16; i++) begin
        burst_data[w][i] = $urandom;
      end
    end
    fork
      begin
        logic [31:0] block [16];
        block = burst_data[0];
        transfer(0, 1'b1, 32'h0000_0400, 3'd2, 3'd7, 16, block, burst_error[0], edges[0][0], edges[0][1], edges[0][2]);
      end
      begin
        logic [31:0] block [16];
        block = burst_data[1];
        transfer(1, 1'b1, 32'h0002_0400, 3'd2, 3'd7, 16, block, burst_error[1], edges[1][0], edges[1][1], edges[1][2]);
      end
    join
    for (int w = 0; w < 2; w++) begin
      real per_block;
      per_block = real'(edges[w][2] - edges[w][0]) / 8.0;
      $display("window %0d burst write: %0d cycles for 8 blocks, %0.2f cycles per block", w, edges[w][2] - edges[w][0], per_block);
      check(!burst_error[w], $sformatf("window %0d burst write completes", w));
      check(per_block <= BLOCK_CYCLES, $sformatf("window %0d burst write rate", w));
    end

    fork
      begin
        logic [31:0] block [16];
        transfer(0, 1'b0, 32'h0000_0400, 3'd2, 3'd7, 16, block, burst_error[0], edges[0][0], edges[0][1], edges[0][2]);
        read_data[0] = block;
      end
      begin
        logic [31:0] block [16];
        transfer(1, 1'b0, 32'h0002_0400, 3'd2, 3'd7, 16, block, burst_error[1], edges[1][0], edges[1][1], edges[1][2]);
        read_data[1] = block;
      end
    join
    for (int w = 0; w < 2; w++) begin
      real per_block;
      bit same;
      same = 1'b1;
      for (int i = 0; i < 16; i++) begin
        same &= read_data[w][i] == burst_data[w][i];
      end
      per_block = real'(edges[w][2] - edges[w][1]) * 2.0 / 15.0;
      $display("window %0d burst read: first word after %0d cycles, then %0.2f cycles per block", w, edges[w][1] - edges[w][0], per_block);
      check(!burst_error[w] && same, $sformatf("window %0d burst read data", w));
      check(per_block <= BLOCK_CYCLES, $sformatf("window %0d burst read rate", w));
    end

    // Same bursts again once the writes have reached memory
    repeat (80) @(posedge clk);
    fork
      begin
        logic [31:0] block [16];
        transfer(0, 1'b0, 32'h0000_0400, 3'd2, 3'd7, 16, block, burst_error[0], edges[0][0], edges[0][1], edges[0][2]);
        read_data[0] = block;
      end
      begin
        logic [31:0] block [16];
        transfer(1, 1'b0, 32'h0002_0400, 3'd2, 3'd7, 16, block, burst_error[1], edges[1][0], edges[1][1], edges[1][2]);
        read_data[1] = block;
      end
    join
    for (int w = 0; w < 2; w++) begin
      real per_block;
      bit same;
      same = 1'b1;
      for (int i = 0; i < 16; i++) begin
        same &= read_data[w][i] == burst_data[w][i];
      end
      per_block = real'(edges[w][2] - edges[w][1]) * 2.0 / 15.0;
      $display("window %0d burst read from memory: first word after %0d cycles, then %0.2f cycles per block", w, edges[w][1] - edges[w][0], per_block);
      check(!burst_error[w] && same, $sformatf("window %0d burst read data from memory", w));
      check(per_block <= BLOCK_CYCLES, $sformatf("window %0d burst read rate from memory", w));
    end

    // Four write bursts in a row on the RAM window
    begin
      longint start_edge;
      longint total;
      start_edge = -1;
      for (int n = 0; n < 4; n++) begin
        logic [31:0] block [16];
        block = burst_data[0];
        transfer(0, 1'b1, 32'h0000_0800 + 32'(64 * n), 3'd2, 3'd7, 16, block, burst_error[0], edges[0][0], edges[0][1], edges[0][2]);
        if (start_edge < 0) begin
          start_edge = edges[0][0];
        end
        check(!burst_error[0], $sformatf("write burst %0d completes", n));
      end
      total = edges[0][2] - start_edge;
      $display("32 blocks in four write bursts: %0d cycles including the idle cycles between bursts", total);
      check(real'(total - 8) / 32.0 <= BLOCK_CYCLES, "sustained write rate over four bursts");
    end

    // Those blocks once written back from the short write-back queue
    repeat (150) @(posedge clk);
    for (int n = 0; n < 4; n++) begin
      for (int i = 0; i < 16; i += 5) begin
        single(0, 1'b0, 32'h0000_0800 + 32'(64 * n + 4 * i), 3'd2, value, error, latency);
        check(!error && value == burst_data[0][i], $sformatf("burst %0d word %0d from memory %h, expected %h", n, i, value, burst_data[0][i]));
      end
    end

    // ERROR cases
    single(0, 1'b0, 32'h0000_4000, 3'd2, value, error, latency);
    check(error, "RAM read above 16 KB gets ERROR");
    single(0, 1'b1, 32'h0000_0102, 3'd2, value, error, latency);
    check(error, "misaligned word write gets ERROR");
    single(1, 1'b0, NVM_BAD_ADDR, 3'd2, value, error, latency);
    check(error, "NVM read error gets ERROR");
    single(0, 1'b0, 32'h0000_0100, 3'd2, value, error, latency);
    check(!error && value == 32'hA5A5_C311, "RAM block unchanged after the ERROR cases");

    repeat (100) @(posedge clk);
    check(alarm_cause == 4'd0 && !alarm_fault, "no alarm");

    // A partial write whose NVM read fails is dropped and raises cause bit 1
    value = 32'h0000_00EE;
    single(1, 1'b1, NVM_BAD_ADDR, 3'd0, value, error, latency);
    check(!error, "posted partial write to the failing NVM block completes");
    repeat (60) @(posedge clk);
    check(alarm_cause == 4'b0010 && alarm_fault, $sformatf("alarm cause %b after the failed read-modify-write", alarm_cause));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "top smoke bench failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "timeout");
  end

endmodule
