// Self-checking top-level testbench of linosa-mee

`timescale 1ns/1ps

module linosa_mee_tb;

  import qarma_pkg::*;

  localparam int RAM = 0;
  localparam int NVM = 1;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  localparam bit [2:0] SINGLE = 3'd0;
  localparam bit [2:0] INCR = 3'd1;
  localparam bit [2:0] WRAP4 = 3'd2;
  localparam bit [2:0] INCR4 = 3'd3;
  localparam bit [2:0] WRAP8 = 3'd4;
  localparam bit [2:0] INCR8 = 3'd5;
  localparam bit [2:0] WRAP16 = 3'd6;
  localparam bit [2:0] INCR16 = 3'd7;

  localparam bit [31:0] NVM_BASE = 32'h0800_0000;
  localparam int RING_NODE = 5;
  localparam bit [7:0] RING_ID = 8'h4D;
  localparam int READ_LATENCY_LIMIT = 28;
  localparam int SWEEP_CYCLES = 1024;

  // Ring register numbers
  localparam int REG_ID = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_CAUSE = 2;
  localparam int REG_CONFIG = 3;
  localparam int REG_PARAM = 4;

  // ------------------------------------------------------------------
  // Clocks, resets and design

  real period_ns = 10.0;
  real ring_period_ns = 40.0;
  real ring_phase_ns = 13.7;
  real drive_delay_ns = 1.0;

  bit clk = 1'b0;
  bit clk_ring = 1'b0;
  bit rst_n = 1'b0;
  bit rst_ring_n = 1'b0;

  logic        ahb_hsel [2];
  logic [31:0] ahb_haddr [2];
  logic [1:0]  ahb_htrans [2];
  logic        ahb_hwrite [2];
  logic [2:0]  ahb_hsize [2];
  logic [2:0]  ahb_hburst [2];
  logic [3:0]  ahb_hprot [2];
  logic        ahb_hmastlock [2];
  logic [63:0] ahb_hwdata [2];
  wire         ahb_hreadyout [2];
  wire         ahb_hresp [2];
  wire [63:0]  ahb_hrdata [2];

  wire         nvm_req_valid;
  wire  [31:0] nvm_req_addr;
  wire         nvm_req_write;
  wire  [63:0] nvm_req_wdata;
  logic        nvm_req_ready;
  logic        nvm_rsp_valid;
  logic [63:0] nvm_rsp_rdata;
  logic        nvm_rsp_error;
  wire         nvm_rsp_ready;

  logic        key_valid;
  logic [31:0] key_data;
  logic        key_channel;
  logic [2:0]  key_index;
  wire         key_ready;

  logic        ent_valid;
  logic [31:0] ent_data;
  wire         ent_ready;

  wire         alarm_fault;
  wire  [3:0]  alarm_cause;

  logic [7:0]  ring_din;
  logic        ring_sof_in;
  wire  [7:0]  ring_dout;
  wire         ring_sof_out;

  wire  [15:0] scan_out;

  // Sign-off builds the design as it stands. TB_UNROLL is set only by the make target that
  // measures the read rate at other unroll factors.
`ifdef TB_UNROLL
  linosa_mee #(.U(`TB_UNROLL)) dut (
`else
  linosa_mee dut (
`endif
    .clk               (clk),
    .rst_n             (rst_n),
    .clk_ring          (clk_ring),
    .rst_ring_n        (rst_ring_n),
    .ahb_ram_hsel      (ahb_hsel[RAM]),
    .ahb_ram_haddr     (ahb_haddr[RAM]),
    .ahb_ram_htrans    (ahb_htrans[RAM]),
    .ahb_ram_hwrite    (ahb_hwrite[RAM]),
    .ahb_ram_hsize     (ahb_hsize[RAM]),
    .ahb_ram_hburst    (ahb_hburst[RAM]),
    .ahb_ram_hprot     (ahb_hprot[RAM]),
    .ahb_ram_hmastlock (ahb_hmastlock[RAM]),
    .ahb_ram_hready    (ahb_hreadyout[RAM]),
    .ahb_ram_hwdata    (ahb_hwdata[RAM]),
    .ahb_ram_hreadyout (ahb_hreadyout[RAM]),
    .ahb_ram_hresp     (ahb_hresp[RAM]),
    .ahb_ram_hrdata    (ahb_hrdata[RAM]),
    .ahb_nvm_hsel      (ahb_hsel[NVM]),
    .ahb_nvm_haddr     (ahb_haddr[NVM]),
    .ahb_nvm_htrans    (ahb_htrans[NVM]),
    .ahb_nvm_hwrite    (ahb_hwrite[NVM]),
    .ahb_nvm_hsize     (ahb_hsize[NVM]),
    .ahb_nvm_hburst    (ahb_hburst[NVM]),
    .ahb_nvm_hprot     (ahb_hprot[NVM]),
    .ahb_nvm_hmastlock (ahb_hmastlock[NVM]),
    .ahb_nvm_hready    (ahb_hreadyout[NVM]),
    .ahb_nvm_hwdata    (ahb_hwdata[NVM]),
    .ahb_nvm_hreadyout (ahb_hreadyout[NVM]),
    .ahb_nvm_hresp     (ahb_hresp[NVM]),
    .ahb_nvm_hrdata    (ahb_hrdata[NVM]),
    .nvm_req_valid     (nvm_req_valid),
    .nvm_req_addr      (nvm_req_addr),
    .nvm_req_write     (nvm_req_write),
    .nvm_req_wdata     (nvm_req_wdata),
    .nvm_req_ready     (nvm_req_ready),
    .nvm_rsp_valid     (nvm_rsp_valid),
    .nvm_rsp_rdata     (nvm_rsp_rdata),
    .nvm_rsp_error     (nvm_rsp_error),
    .nvm_rsp_ready     (nvm_rsp_ready),
    .key_valid         (key_valid),
    .key_data          (key_data),
    .key_channel       (key_channel),
    .key_index         (key_index),
    .key_ready         (key_ready),
    .ent_valid         (ent_valid),
    .ent_data          (ent_data),
    .ent_ready         (ent_ready),
    .alarm_fault       (alarm_fault),
    .alarm_cause       (alarm_cause),
    .ring_din          (ring_din),
    .ring_sof_in       (ring_sof_in),
    .ring_dout         (ring_dout),
    .ring_sof_out      (ring_sof_out),
    .scan_en           (1'b0),
    .scan_mode         (1'b0),
    .scan_in           (16'h0000),
    .scan_out          (scan_out)
  );

  // ------------------------------------------------------------------
  // Verdict

  string test_name = "";
  int unsigned seed = 1;
  bit finished = 1'b0;
  bit trace = 1'b0;
  longint edge_count = 0;
  longint ring_edge_count = 0;

  function automatic void fail(string reason);
    if (finished) return;
    finished = 1'b1;
    $display("BENCH FAIL %s: %s (clk edge %0d, %0t)", test_name, reason, edge_count, $time);
    $finish;
  endfunction

  function automatic void pass();
    if (finished) return;
    finished = 1'b1;
    $display("BENCH PASS");
    $finish;
  endfunction

  function automatic void note(string text);
    $display("[%0d] %s", edge_count, text);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(posedge clk_ring);
  endtask

  function automatic int random_range(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ------------------------------------------------------------------
  // Keys and the scoreboard model of each window

  block_t key_w0 [2][$];
  block_t key_k0 [2][$];
  longint key_event_edge [2][$];
  int     key_event_epoch [2][$];

  // The key in force for a transfer taken at an edge, -1 when none is valid
  function automatic int epoch_at(int channel, longint at_edge);
    for (int i = key_event_edge[channel].size() - 1; i >= 0; i--)
      if (key_event_edge[channel][i] <= at_edge) return key_event_epoch[channel][i];
    return -1;
  endfunction

  function automatic int current_epoch(int channel);
    return epoch_at(channel, edge_count + 1);
  endfunction

  // A block as written: its plaintext, the key it was written under and the ciphertext stored
  typedef struct {
    block_t plain;
    int     epoch;
    block_t cipher;
  } version_t;

  class PendingList;
    version_t versions[$];
  endclass

  version_t   ram_image [int];
  block_t     nvm_store [bit [28:0]];
  PendingList nvm_pending [bit [28:0]];
  bit         nvm_no_write [bit [28:0]];
  bit         unknown_block [2][bit [28:0]];

  function automatic bit [28:0] block_of(int window, bit [31:0] address);
    return window == RAM ? 29'(address[13:3]) : address[31:3];
  endfunction

  function automatic block_t tweak_of(int window, bit [28:0] block);
    return {32'h0, block, 3'b000};
  endfunction

  function automatic block_t stored_cipher(bit [28:0] block);
    if (!nvm_store.exists(block)) nvm_store[block] = {$urandom, $urandom};
    return nvm_store[block];
  endfunction

  // Ciphertext a block holds once its pending writes have landed
  function automatic block_t cipher_of(int window, bit [28:0] block);
    if (window == RAM) return ram_image.exists(block) ? ram_image[block].cipher : 64'h0;
    if (nvm_pending.exists(block))
      if (nvm_pending[block].versions.size() > 0) return nvm_pending[block].versions[$].cipher;
    return stored_cipher(block);
  endfunction

  // What a block holds as seen under the key of one epoch. Stored data is never re-encrypted,
  // so under a later key a block reads as its ciphertext decrypted with that key.
  function automatic block_t view(int window, bit [28:0] block, int epoch);
    block_t tweak = tweak_of(window, block);
    if (window == RAM && ram_image.exists(block))
      if (ram_image[block].epoch == epoch) return ram_image[block].plain;
    if (window == NVM && nvm_pending.exists(block))
      if (nvm_pending[block].versions.size() > 0)
        if (nvm_pending[block].versions[$].epoch == epoch) return nvm_pending[block].versions[$].plain;
    return decrypt(cipher_of(window, block), tweak, key_w0[window][epoch], key_k0[window][epoch]);
  endfunction

  function automatic bit [7:0] lane_mask(bit [1:0] offset, bit [2:0] size);
    bit [3:0] lanes = size == 3'd0 ? 4'b0001 : size == 3'd1 ? 4'b0011 : 4'b1111;
    return 8'(lanes) << offset;
  endfunction

  function automatic bit [31:0] byte_mask(bit [3:0] lanes);
    bit [31:0] mask = '0;
    for (int i = 0; i < 4; i++) if (lanes[i]) mask[8 * i +: 8] = 8'hff;
    return mask;
  endfunction

  // ------------------------------------------------------------------
  // AHB-Lite masters

  class Xfer;
    int         window;
    bit         write;
    bit [31:0]  address;
    bit [2:0]   size;
    bit [2:0]   burst;
    bit [1:0]   trans;
    bit [31:0]  data;
    bit [31:0]  share0;
    bit [31:0]  share1;
    int         idle_before;
    bit         expect_error;
    bit         skip_check;
    bit         word_given;
    bit [31:0]  given_word;
    bit         hold;
    int         limit;
    bit         taken;
    bit         done;
    bit         aborted;
    bit         error;
    bit [31:0]  read_word;
    longint     taken_edge;
    longint     done_edge;
    int         waits;
  endclass

  Xfer    ahb_queue [2][$];
  Xfer    address_stage [2];
  Xfer    data_stage [2];
  bit     error_first [2] = '{1'b0, 1'b0};
  bit     ahb_pause [2] = '{1'b0, 1'b0};
  bit     ahb_end_on_error [2] = '{1'b0, 1'b0};
  int     default_limit = 600;
  longint xfer_count [2] = '{0, 0};
  longint held_across_commit = 0;
  longint read_checks [2] = '{0, 0};

  function automatic bit illegal(Xfer x);
    if (x.size > 3'd2) return 1'b1;
    if (x.size == 3'd1 && x.address[0]) return 1'b1;
    if (x.size == 3'd2 && x.address[1:0] != 2'b00) return 1'b1;
    if (x.window == RAM && x.address[31:14] != '0) return 1'b1;
    return 1'b0;
  endfunction

  function automatic Xfer new_xfer(int window, bit write, bit [31:0] address, bit [2:0] size,
                                   bit [31:0] data = 32'h0);
    Xfer x = new;
    bit [31:0] mask = byte_mask(4'(lane_mask(address[1:0], size)));
    x.window = window;
    x.write = write;
    x.address = address;
    x.size = size;
    x.burst = SINGLE;
    x.trans = NONSEQ;
    x.data = (data & mask) | ($urandom & ~mask);
    x.share0 = $urandom;
    x.share1 = x.data ^ x.share0;
    x.idle_before = 0;
    x.expect_error = 1'b0;
    x.skip_check = 1'b0;
    x.word_given = 1'b0;
    x.given_word = '0;
    x.hold = 1'b0;
    x.limit = default_limit;
    x.taken = 1'b0;
    x.done = 1'b0;
    x.aborted = 1'b0;
    x.error = 1'b0;
    x.read_word = '0;
    x.taken_edge = 0;
    x.done_edge = 0;
    x.waits = 0;
    return x;
  endfunction

  function automatic void enqueue(Xfer x);
    ahb_queue[x.window].push_back(x);
  endfunction

  task automatic wait_xfer(Xfer x);
    while (!x.done && !x.aborted) @(posedge clk);
  endtask

  function automatic bit window_idle(int window);
    return ahb_queue[window].size() == 0 && address_stage[window] == null && data_stage[window] == null;
  endfunction

  task automatic wait_window(int window);
    while (!window_idle(window)) @(posedge clk);
  endtask

  task automatic wait_windows();
    while (!window_idle(RAM) || !window_idle(NVM)) @(posedge clk);
  endtask

  function automatic string describe(Xfer x);
    string done = x.done ? $sformatf(", done at edge %0d", x.done_edge) : "";
    return $sformatf("%s %s 0x%08h size %0d burst %0d taken at edge %0d%s",
                     x.window == RAM ? "RAM" : "NVM", x.write ? "write" : "read", x.address,
                     x.size, x.burst, x.taken_edge, done);
  endfunction

  // Addresses of one burst, wrapping or incrementing
  function automatic void burst_addresses(bit [31:0] start, bit [2:0] size, int beats, bit wrap,
                                          ref bit [31:0] addresses[$]);
    int step = 1 << size;
    bit [31:0] span = 32'(beats * step);
    bit [31:0] base = start & ~(span - 1);
    addresses.delete();
    for (int i = 0; i < beats; i++) begin
      if (wrap) addresses.push_back(base + ((start - base + 32'(i * step)) % span));
      else addresses.push_back(start + 32'(i * step));
    end
  endfunction

  function automatic int beats_of(bit [2:0] burst);
    case (burst)
      WRAP4, INCR4: return 4;
      WRAP8, INCR8: return 8;
      WRAP16, INCR16: return 16;
      default: return 1;
    endcase
  endfunction

  // One burst with random write data
  function automatic void enqueue_burst(int window, bit write, bit [31:0] start, bit [2:0] size,
                                      bit [2:0] burst, int beats, int idle_before,
                                      ref Xfer beats_out[$]);
    bit [31:0] addresses[$];
    bit wrap = burst inside {WRAP4, WRAP8, WRAP16};
    if (burst != INCR && burst != SINGLE) beats = beats_of(burst);
    burst_addresses(start, size, beats, wrap, addresses);
    beats_out.delete();
    for (int i = 0; i < beats; i++) begin
      Xfer x = new_xfer(window, write, addresses[i], size, $urandom);
      x.burst = burst;
      x.trans = i == 0 ? NONSEQ : SEQ;
      x.idle_before = i == 0 ? idle_before : 0;
      enqueue(x);
      beats_out.push_back(x);
    end
  endfunction

  function automatic void abort_window(int window);
    foreach (ahb_queue[window][i]) ahb_queue[window][i].aborted = 1'b1;
    ahb_queue[window].delete();
    if (address_stage[window] != null) address_stage[window].aborted = 1'b1;
    if (data_stage[window] != null) data_stage[window].aborted = 1'b1;
    address_stage[window] = null;
    data_stage[window] = null;
    error_first[window] = 1'b0;
  endfunction

  // AHB-Lite lets the master cancel the rest of a burst in the first cycle of an ERROR
  // response, so the beat on the address bus is taken back and IDLE follows
  function automatic void end_burst(int window);
    if (address_stage[window] != null && address_stage[window].trans == SEQ) begin
      address_stage[window].aborted = 1'b1;
      address_stage[window] = null;
    end
    while (ahb_queue[window].size() > 0 && ahb_queue[window][0].trans == SEQ) begin
      Xfer x = ahb_queue[window].pop_front();
      x.aborted = 1'b1;
    end
  endfunction

  function automatic void ahb_idle(int window);
    ahb_hsel[window] = 1'b0;
    ahb_htrans[window] = IDLE;
    ahb_haddr[window] = $urandom;
    ahb_hwrite[window] = 1'b0;
    ahb_hsize[window] = 3'd2;
    ahb_hburst[window] = SINGLE;
    ahb_hprot[window] = 4'b0011;
    ahb_hmastlock[window] = 1'b0;
    ahb_hwdata[window] = {$urandom, $urandom};
  endfunction

  function automatic void ahb_drive(int window);
    Xfer next;
    bit busy = 1'b0;
    if (address_stage[window] == null && ahb_queue[window].size() > 0) begin
      next = ahb_queue[window][0];
      if (next.trans == SEQ && next.hold) begin
        busy = 1'b1;
      end else if (next.trans == SEQ) begin
        address_stage[window] = ahb_queue[window].pop_front();
      end else if (next.idle_before > 0) begin
        next.idle_before--;
      end else if (!ahb_pause[window]) begin
        address_stage[window] = ahb_queue[window].pop_front();
      end
    end

    if (address_stage[window] != null) begin
      Xfer x = address_stage[window];
      ahb_hsel[window] = 1'b1;
      ahb_htrans[window] = x.trans;
      ahb_haddr[window] = x.address;
      ahb_hwrite[window] = x.write;
      ahb_hsize[window] = x.size;
      ahb_hburst[window] = x.burst;
      ahb_hprot[window] = 4'b0011;
      ahb_hmastlock[window] = 1'b0;
    end else if (busy) begin
      ahb_hsel[window] = 1'b1;
      ahb_htrans[window] = BUSY;
      ahb_haddr[window] = next.address;
      ahb_hwrite[window] = next.write;
      ahb_hsize[window] = next.size;
      ahb_hburst[window] = next.burst;
    end else begin
      ahb_hsel[window] = chance(50);
      ahb_htrans[window] = IDLE;
      ahb_haddr[window] = $urandom;
      ahb_hwrite[window] = chance(50);
      ahb_hsize[window] = 3'd2;
      ahb_hburst[window] = SINGLE;
    end

    if (data_stage[window] != null && data_stage[window].write)
      ahb_hwdata[window] = {data_stage[window].share1, data_stage[window].share0};
    else
      ahb_hwdata[window] = {$urandom, $urandom};
  endfunction

  function automatic void apply_write(Xfer x, int epoch);
    bit [28:0] block = block_of(x.window, x.address);
    block_t plain = view(x.window, block, epoch);
    bit [7:0] lanes = lane_mask(x.address[1:0], x.size) << (x.address[2] ? 4 : 0);
    block_t data = {x.data, x.data};
    version_t next;
    for (int i = 0; i < 8; i++) if (lanes[i]) plain[8 * i +: 8] = data[8 * i +: 8];
    next.plain = plain;
    next.epoch = epoch;
    next.cipher = encrypt(plain, tweak_of(x.window, block), key_w0[x.window][epoch], key_k0[x.window][epoch]);
    if (x.window == RAM) begin
      ram_image[block] = next;
    end else begin
      if (!nvm_pending.exists(block)) nvm_pending[block] = new;
      nvm_pending[block].versions.push_back(next);
    end
  endfunction

  function automatic void check_read(Xfer x, int epoch);
    bit [28:0] block = block_of(x.window, x.address);
    block_t plain;
    bit [31:0] expected;
    bit [31:0] mask = byte_mask(4'(lane_mask(x.address[1:0], x.size)));
    if (unknown_block[x.window].exists(block)) return;
    plain = view(x.window, block, epoch);
    expected = x.address[2] ? plain[63:32] : plain[31:0];
    if (x.word_given) expected = x.given_word;
    read_checks[x.window]++;
    if (((x.read_word ^ expected) & mask) != 0) begin
      string hint = "";
      for (int other = 0; other < key_w0[x.window].size(); other++) begin
        block_t seen_plain = view(x.window, block, other);
        bit [31:0] seen_word = x.address[2] ? seen_plain[63:32] : seen_plain[31:0];
        if (other != epoch && ((x.read_word ^ seen_word) & mask) == 0)
          hint = $sformatf(", which is the data under key %0d while the transfer's key is %0d", other, epoch);
      end
      fail($sformatf("read data mismatch, %s: expected 0x%08h, seen 0x%08h (mask 0x%08h)%s",
                     describe(x), expected & mask, x.read_word & mask, mask, hint));
    end
  endfunction

  // A transfer whose data phase ends at the commit edge or later uses the new key
  function automatic void complete(Xfer x, bit error, bit [63:0] rdata);
    int epoch = epoch_at(x.window, edge_count + 1);
    bit expected_error = illegal(x) || epoch < 0 || x.expect_error;
    x.done = 1'b1;
    x.done_edge = edge_count + 1;
    x.error = error;
    x.read_word = rdata[31:0] ^ rdata[63:32];
    xfer_count[x.window]++;
    if (trace)
      note($sformatf("%s done, epoch %0d, %s data 0x%08h", describe(x), epoch, error ? "ERROR" : "OKAY",
                     x.write ? x.data : x.read_word));
    if (error != expected_error)
      fail($sformatf("%s response, expected %s: %s", error ? "ERROR" : "OKAY",
                     expected_error ? "ERROR" : "OKAY", describe(x)));
    if (error) return;
    if (epoch_at(x.window, x.taken_edge) != epoch) held_across_commit++;
    if (x.write) apply_write(x, epoch);
    else if (!x.skip_check) check_read(x, epoch);
  endfunction

  function automatic void ahb_sample(int window);
    bit ready = ahb_hreadyout[window];
    bit response = ahb_hresp[window];
    Xfer x = data_stage[window];
    if (x != null) begin
      if (!ready) begin
        if (response) begin
          if (error_first[window]) fail($sformatf("ERROR response held low past its first cycle: %s", describe(x)));
          error_first[window] = 1'b1;
          if (ahb_end_on_error[window]) end_burst(window);
        end else if (error_first[window]) begin
          fail($sformatf("ERROR response not completed in its second cycle: %s", describe(x)));
        end
        x.waits++;
        if (x.waits > x.limit)
          fail($sformatf("data phase not done after %0d cycles: %s", x.waits, describe(x)));
      end else begin
        if (response && !error_first[window]) fail($sformatf("ERROR response without its first cycle: %s", describe(x)));
        if (!response && error_first[window]) fail($sformatf("ERROR response ended with OKAY: %s", describe(x)));
        error_first[window] = 1'b0;
        complete(x, response, ahb_hrdata[window]);
      end
    end else if (!ready || response) begin
      fail($sformatf("%s window not ready or not OKAY without a data phase (hreadyout %0b hresp %0b)",
                     window == RAM ? "RAM" : "NVM", ready, response));
    end

    if (ready) begin
      data_stage[window] = address_stage[window];
      address_stage[window] = null;
      if (data_stage[window] != null) begin
        data_stage[window].taken = 1'b1;
        data_stage[window].taken_edge = edge_count + 1;
      end
    end
  endfunction

  // ------------------------------------------------------------------
  // NVM controller

  typedef struct {
    bit        write;
    bit [31:0] address;
    block_t    data;
    bit        error;
    longint    due;
    longint    requested;
    bit        stale;
    bit        scripted;
  } nvm_response_t;

  nvm_response_t nvm_responses[$];
  int     nvm_ready_percent = 100;
  int     nvm_response_percent = 100;
  int     nvm_latency_min = 4;
  int     nvm_latency_max = 8;
  int     nvm_answer_limit = 1000;
  int     nvm_outstanding = 0;
  bit     nvm_response_held = 1'b0;
  bit     nvm_request_waiting = 1'b0;
  bit [31:0] nvm_waiting_address = '0;
  bit        nvm_waiting_write = 1'b0;
  block_t    nvm_waiting_data = '0;
  bit        nvm_read_error_armed = 1'b0;
  bit [28:0] nvm_read_error_block = '0;
  bit        nvm_write_error_armed = 1'b0;
  bit [28:0] nvm_write_error_block = '0;
  longint    nvm_reads = 0;
  longint    nvm_writes = 0;
  int        nvm_peak_outstanding = 0;

  // Scripted answers to the next read requests, in order. The answer cycle counts from the
  // address phase of the anchor transfer as cycle 0, and an answer is never offered before the
  // cycle after its request.
  typedef struct {
    int at;
    bit error;
  } nvm_answer_t;

  nvm_answer_t nvm_script[$];
  Xfer         nvm_script_anchor;
  int          nvm_script_requests[$];

  // The controller does not see rst_n: it keeps its answers to earlier requests, which the
  // engine must take and drop while it starts up
  longint nvm_stale_responses = 0;

  function automatic void nvm_reset();
    foreach (nvm_responses[i]) begin
      if (!nvm_responses[i].stale) nvm_stale_responses++;
      nvm_responses[i].stale = 1'b1;
    end
    nvm_outstanding = 0;
    nvm_request_waiting = 1'b0;
  endfunction

  function automatic bit nvm_stale_due();
    foreach (nvm_responses[i]) if (nvm_responses[i].stale) return 1'b1;
    return 1'b0;
  endfunction

  // Responses in order, each offered within half the answer bound unless the engine holds an
  // earlier one
  function automatic void nvm_drive();
    nvm_req_ready = chance(nvm_ready_percent);
    if (!nvm_response_held) begin
      if (nvm_responses.size() > 0 && nvm_responses[0].due <= edge_count &&
          (nvm_responses[0].scripted || chance(nvm_response_percent) ||
           edge_count - nvm_responses[0].requested >= nvm_answer_limit / 2)) begin
        nvm_rsp_valid = 1'b1;
        nvm_rsp_rdata = nvm_responses[0].data;
        nvm_rsp_error = nvm_responses[0].error;
        nvm_response_held = 1'b1;
      end else begin
        nvm_rsp_valid = 1'b0;
        nvm_rsp_rdata = {$urandom, $urandom};
        nvm_rsp_error = chance(50);
      end
    end
  endfunction

  function automatic void nvm_write_request(bit [31:0] address, block_t cipher, ref bit error);
    bit [28:0] block = address[31:3];
    int match = -1;
    nvm_writes++;
    if (nvm_no_write.exists(block))
      fail($sformatf("NVM write to block 0x%08h, which must not be written back", address));
    if (nvm_pending.exists(block)) begin
      foreach (nvm_pending[block].versions[i]) begin
        version_t v = nvm_pending[block].versions[i];
        if (match < 0 && v.cipher == cipher) match = i;
      end
    end
    if (match < 0 && !unknown_block[NVM].exists(block)) begin
      if (nvm_pending.exists(block) && nvm_pending[block].versions.size() > 0) begin
        version_t v = nvm_pending[block].versions[$];
        fail($sformatf("NVM write to 0x%08h carries 0x%016h, expected 0x%016h (plaintext 0x%016h, key %0d) or an older pending version",
                       address, cipher, v.cipher, v.plain, v.epoch));
      end else begin
        fail($sformatf("NVM write to 0x%08h (0x%016h) with no bus write pending for that block", address, cipher));
      end
    end
    if (match >= 0) repeat (match + 1) void'(nvm_pending[block].versions.pop_front());
    error = nvm_write_error_armed && nvm_write_error_block == block;
    if (error) nvm_write_error_armed = 1'b0;
    else nvm_store[block] = cipher;
  endfunction

  function automatic void nvm_sample();
    nvm_response_t response;
    if (nvm_rsp_valid && nvm_rsp_ready) begin
      response = nvm_responses.pop_front();
      nvm_response_held = 1'b0;
      if (!response.stale) nvm_outstanding--;
    end

    if (nvm_request_waiting) begin
      if (!nvm_req_valid)
        fail("NVM request withdrawn before it moved");
      else if (nvm_req_addr != nvm_waiting_address || nvm_req_write != nvm_waiting_write ||
               (nvm_req_write && nvm_req_wdata != nvm_waiting_data))
        fail("NVM request changed before it moved");
    end
    nvm_request_waiting = 1'b0;

    if (nvm_req_valid && edge_count < release_edge + SWEEP_CYCLES - 2)
      fail("NVM request before start-up can have finished");

    if (nvm_req_valid && nvm_req_ready) begin
      bit error = 1'b0;
      bit [28:0] block = nvm_req_addr[31:3];
      if (nvm_req_addr[2:0] != 3'b000) fail($sformatf("NVM request address 0x%08h not block aligned", nvm_req_addr));
      if (nvm_stale_due())
        fail("NVM request sent while an answer to a request from before rst_n was still held");
      nvm_outstanding++;
      if (nvm_outstanding > nvm_peak_outstanding) nvm_peak_outstanding = nvm_outstanding;
      if (nvm_outstanding > 8) fail("more than eight NVM requests outstanding");
      response.write = nvm_req_write;
      response.address = nvm_req_addr;
      response.requested = edge_count + 1;
      response.due = response.requested + random_range(nvm_latency_min, nvm_latency_max);
      response.stale = 1'b0;
      response.scripted = 1'b0;
      if (nvm_req_write) begin
        nvm_write_request(nvm_req_addr, nvm_req_wdata, error);
        response.data = {$urandom, $urandom};
      end else begin
        nvm_reads++;
        error = nvm_read_error_armed && nvm_read_error_block == block;
        if (error) nvm_read_error_armed = 1'b0;
        if (nvm_script.size() > 0) begin
          nvm_answer_t answer = nvm_script.pop_front();
          longint origin = nvm_script_anchor.taken_edge;
          nvm_script_requests.push_back(int'(response.requested - origin));
          response.due = origin + longint'(answer.at) - 1;
          if (response.due < response.requested) response.due = response.requested;
          response.scripted = 1'b1;
          error |= answer.error;
        end
        response.data = error ? {$urandom, $urandom} : stored_cipher(block);
      end
      response.error = error;
      nvm_responses.push_back(response);
    end else if (nvm_req_valid) begin
      nvm_request_waiting = 1'b1;
      nvm_waiting_address = nvm_req_addr;
      nvm_waiting_write = nvm_req_write;
      nvm_waiting_data = nvm_req_wdata;
    end
  endfunction

  task automatic wait_nvm_quiet();
    while (nvm_outstanding > 0 || nvm_req_valid) @(posedge clk);
  endtask

  // ------------------------------------------------------------------
  // Key manager

  typedef struct {
    bit        channel;
    bit [2:0]  index;
    bit [31:0] data;
    int        gap;
    bit        quiet;
  } key_beat_t;

  key_beat_t key_beats[$];
  bit        key_presented = 1'b0;
  bit        load_active = 1'b0;
  bit        load_channel = 1'b0;
  int        load_next = 0;
  bit [31:0] load_data [8];
  longint    key_commits = 0;

  function automatic bit window_between_transfers(int window);
    return address_stage[window] == null && data_stage[window] == null &&
           (ahb_queue[window].size() == 0 || ahb_queue[window][0].trans == NONSEQ);
  endfunction

  // A quiet load holds its window between transfers from its first beat to the commit
  function automatic void key_drive();
    ahb_pause[RAM] = 1'b0;
    ahb_pause[NVM] = 1'b0;
    if (!key_presented && key_beats.size() > 0) begin
      bit channel = key_beats[0].channel;
      bit hold = key_beats[0].quiet && !window_between_transfers(channel);
      if (key_beats[0].gap > 0) key_beats[0].gap--;
      else if (!hold) key_presented = 1'b1;
    end
    if (key_beats.size() > 0 && key_beats[0].quiet) ahb_pause[key_beats[0].channel] = 1'b1;
    key_valid = key_presented;
    if (key_presented) begin
      key_data = key_beats[0].data;
      key_channel = key_beats[0].channel;
      key_index = key_beats[0].index;
    end else begin
      key_data = $urandom;
      key_channel = chance(50);
      key_index = 3'($urandom);
    end
  endfunction

  function automatic void key_commit(bit channel);
    block_t w0 = {load_data[1], load_data[0]} ^ {load_data[3], load_data[2]};
    block_t k0 = {load_data[5], load_data[4]} ^ {load_data[7], load_data[6]};
    key_w0[channel].push_back(w0);
    key_k0[channel].push_back(k0);
    key_event_edge[channel].push_back(edge_count + 1);
    key_event_epoch[channel].push_back(key_w0[channel].size() - 1);
    key_commits++;
  endfunction

  function automatic void key_sample();
    if (key_valid && key_ready) begin
      key_beat_t beat = key_beats.pop_front();
      key_presented = 1'b0;
      if (beat.index == 3'd0) begin
        load_active = 1'b1;
        load_channel = beat.channel;
        load_data[0] = beat.data;
        load_next = 1;
      end else if (load_active && beat.channel == load_channel && int'(beat.index) == load_next) begin
        load_data[beat.index] = beat.data;
        load_next++;
        if (beat.index == 3'd7) begin
          key_commit(beat.channel);
          if (trace) note($sformatf("key %0d of channel %0d committed", key_w0[beat.channel].size() - 1, beat.channel));
          load_active = 1'b0;
        end
      end else begin
        load_active = 1'b0;
      end
    end
  endfunction

  // Eight beats in index order, each 64-bit half split into two random shares
  function automatic void queue_key(bit channel, block_t w0, block_t k0, int max_gap = 2,
                                    bit quiet = 1'b0);
    block_t w0_share0 = {$urandom, $urandom};
    block_t k0_share0 = {$urandom, $urandom};
    block_t halves [4] = '{w0_share0, w0 ^ w0_share0, k0_share0, k0 ^ k0_share0};
    for (int i = 0; i < 8; i++) begin
      key_beat_t beat;
      beat.channel = channel;
      beat.index = 3'(i);
      beat.data = i[0] ? halves[i / 2][63:32] : halves[i / 2][31:0];
      beat.gap = random_range(0, max_gap);
      beat.quiet = quiet;
      key_beats.push_back(beat);
    end
  endfunction

  function automatic void queue_beat(bit channel, int index, bit [31:0] data, int gap = 0);
    key_beat_t beat;
    beat.channel = channel;
    beat.index = 3'(index);
    beat.data = data;
    beat.gap = gap;
    beat.quiet = 1'b0;
    key_beats.push_back(beat);
  endfunction

  task automatic wait_keys();
    int waited = 0;
    while (key_beats.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > 5000) fail("key beats not taken after 5000 cycles");
    end
    cycles(2);
  endtask

  task automatic load_key(bit channel);
    queue_key(channel, {$urandom, $urandom}, {$urandom, $urandom});
    wait_keys();
  endtask

  // ------------------------------------------------------------------
  // Entropy source

  longint ent_beats = 0;
  bit     ent_ready_fell = 1'b0;
  bit     ent_taken = 1'b0;

  function automatic void ent_drive();
    ent_valid = 1'b1;
    if (ent_taken) ent_data = $urandom;
    ent_taken = 1'b0;
  endfunction

  function automatic void ent_sample();
    if (ent_valid && ent_ready) begin
      ent_beats++;
      ent_taken = 1'b1;
      if (ent_ready_fell) fail("ent_ready rose again after the reseed");
    end else if (!ent_ready && !ent_ready_fell && edge_count > release_edge) begin
      ent_ready_fell = 1'b1;
    end
  endfunction

  // ------------------------------------------------------------------
  // Alarm

  bit [3:0] alarm_allowed = 4'b0000;
  bit [3:0] cause_clear_pending = 4'b0000;
  bit [3:0] last_cause = 4'b0000;

  // Changes of alarm_cause, for the age of what the ring reads
  realtime  cause_times[$];
  bit [3:0] cause_values[$];

  // Every value that alarm_cause held within the last span
  function automatic bit [15:0] causes_within(realtime span);
    bit [15:0] seen = '0;
    for (int i = cause_values.size() - 1; i >= 0; i--) begin
      seen[cause_values[i]] = 1'b1;
      if (cause_times[i] <= $realtime - span) break;
    end
    return seen;
  endfunction

  function automatic void alarm_sample();
    bit [3:0] rising;
    bit [3:0] falling;
    if (cause_values.size() == 0 || cause_values[$] != alarm_cause) begin
      cause_times.push_back($realtime);
      cause_values.push_back(alarm_cause);
    end
    if (alarm_fault !== |alarm_cause)
      fail($sformatf("alarm_fault %0b with alarm_cause %04b", alarm_fault, alarm_cause));
    if (alarm_cause[3]) fail("reserved alarm cause bit 3 set");
    rising = alarm_cause & ~last_cause;
    falling = last_cause & ~alarm_cause;
    if ((rising & ~alarm_allowed) != 0) fail($sformatf("unexpected alarm cause %04b", alarm_cause));
    if ((falling & ~cause_clear_pending) != 0) fail($sformatf("alarm cause %04b fell without a clear", falling));
    cause_clear_pending &= ~falling;
    last_cause = alarm_cause;
  endfunction

  task automatic wait_cause(int bit_index, int limit = 400);
    int waited = 0;
    while (!alarm_cause[bit_index]) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("alarm cause bit %0d not raised within %0d cycles", bit_index, limit));
    end
  endtask

  // ------------------------------------------------------------------
  // Core clock cycle, with inputs changed just after the rising edge and outputs read just before it

  bit     in_reset = 1'b1;
  bit     reset_seen = 1'b0;
  longint release_edge = 0;
  longint core_resets = 0;

  function automatic void core_reset_actions();
    if (in_reset) return;
    in_reset = 1'b1;
    core_resets++;
    abort_window(RAM);
    abort_window(NVM);
    ram_image.delete();
    nvm_pending.delete();
    nvm_reset();
    key_beats.delete();
    key_presented = 1'b0;
    load_active = 1'b0;
    for (int channel = 0; channel < 2; channel++) begin
      key_event_edge[channel].push_back(edge_count + 1);
      key_event_epoch[channel].push_back(-1);
    end
  endfunction

  function automatic void reset_outputs_check();
    for (int window = 0; window < 2; window++)
      if (ahb_hreadyout[window] !== 1'b1) fail("hreadyout not high during rst_n");
    if (key_ready !== 1'b0) fail("key_ready high during rst_n");
    if (ent_ready !== 1'b0) fail("ent_ready high during rst_n");
    if (nvm_req_valid !== 1'b0) fail("nvm_req_valid high during rst_n");
    if (nvm_rsp_ready !== 1'b0) fail("nvm_rsp_ready high during rst_n");
    if (alarm_cause !== 4'b0000 || alarm_fault !== 1'b0) fail("alarm set during rst_n");
  endfunction

  function automatic void core_drive();
    if (!rst_n) begin
      core_reset_actions();
      ahb_idle(RAM);
      ahb_idle(NVM);
      key_valid = 1'b0;
      nvm_drive();
      ent_valid = 1'b1;
      return;
    end
    if (in_reset) begin
      in_reset = 1'b0;
      release_edge = edge_count;
      last_cause = 4'b0000;
      cause_clear_pending = 4'b0000;
      ent_beats = 0;
      ent_ready_fell = 1'b0;
    end
    key_drive();
    ahb_drive(RAM);
    ahb_drive(NVM);
    nvm_drive();
    ent_drive();
  endfunction

  function automatic void core_sample();
    if (!rst_n) begin
      core_reset_actions();
      if (reset_seen) reset_outputs_check();
      reset_seen = 1'b1;
      return;
    end
    if (!reset_seen || in_reset) return;
    if (edge_count < release_edge + SWEEP_CYCLES - 2 && key_ready)
      fail("key_ready high before the RAM sweep can have finished");
    if (edge_count == release_edge && ent_ready) fail("ent_ready high in the first cycle after rst_n");
    if (edge_count == release_edge + 1 && !ent_ready) fail("ent_ready low in the second cycle after rst_n");
    key_sample();
    ahb_sample(RAM);
    ahb_sample(NVM);
    nvm_sample();
    ent_sample();
    alarm_sample();
  endfunction

  initial begin : core_clock
    real requested_period;
    if ($value$plusargs("period_ns=%f", requested_period)) period_ns = requested_period;
    drive_delay_ns = period_ns / 10.0;
    forever begin
      clk = 1'b0;
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
    end
  end

  initial begin : ring_clock
    #(ring_phase_ns);
    forever begin
      clk_ring = 1'b1;
      #(ring_period_ns / 2.0);
      clk_ring = 1'b0;
      #(ring_period_ns / 2.0);
    end
  end

  initial begin : core_cycle
    ahb_idle(RAM);
    ahb_idle(NVM);
    key_valid = 1'b0;
    key_data = '0;
    key_channel = 1'b0;
    key_index = '0;
    ent_valid = 1'b0;
    ent_data = $urandom;
    nvm_req_ready = 1'b0;
    nvm_rsp_valid = 1'b0;
    nvm_rsp_rdata = '0;
    nvm_rsp_error = 1'b0;
    forever begin
      @(posedge clk);
      edge_count++;
      #(drive_delay_ns);
      core_drive();
      #(period_ns - 2.0 * drive_delay_ns);
      core_sample();
    end
  end

  // Resets are asserted in the middle of a cycle and released just after a rising edge
  task automatic assert_core_reset();
    @(posedge clk);
    #(period_ns * (0.2 + 0.6 * ($urandom % 1000) / 1000.0));
    rst_n = 1'b0;
  endtask

  task automatic release_core_reset();
    @(posedge clk);
    #(drive_delay_ns / 2.0);
    rst_n = 1'b1;
    #(drive_delay_ns);
  endtask

  task automatic core_reset(int length);
    assert_core_reset();
    cycles(length - 1);
    release_core_reset();
  endtask

  task automatic assert_ring_reset();
    @(posedge clk_ring);
    #(ring_period_ns * (0.2 + 0.6 * ($urandom % 1000) / 1000.0));
    rst_ring_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    @(posedge clk_ring);
    #(drive_delay_ns / 2.0);
    rst_ring_n = 1'b1;
  endtask

  task automatic ring_reset(int length);
    assert_ring_reset();
    ring_cycles(length - 1);
    release_ring_reset();
  endtask

  // ------------------------------------------------------------------
  // Register ring

  typedef struct {
    bit       sof;
    bit [7:0] data;
    int       tag;
  } ring_byte_t;

  ring_byte_t ring_queue[$];
  ring_byte_t ring_current = '{sof: 1'b0, data: 8'h00, tag: 0};
  ring_byte_t ring_previous = '{sof: 1'b0, data: 8'h00, tag: 0};
  ring_byte_t ring_header = '{sof: 1'b0, data: 8'h00, tag: 0};
  bit         ring_header_valid = 1'b0;
  bit         ring_reset_at_edge = 1'b0;
  longint     ring_reset_events = 0;
  longint     ring_events_at_edge = 0;
  bit         ring_reset_seen = 1'b0;
  int         ring_tag = 0;
  int         ring_result_state [int];
  bit [7:0]   ring_result_value [int];
  bit [7:0]   ring_config = 8'h03;
  int         unroll = 0;
  longint     ring_frames = 0;

  always @(negedge rst_ring_n) ring_reset_events++;

  function automatic void ring_lose_frame();
    if (ring_header_valid && ring_header.tag != 0) ring_result_state[ring_header.tag] = 2;
    ring_header_valid = 1'b0;
  endfunction

  function automatic void ring_drive();
    if (rst_ring_n && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
    end else begin
      ring_current.sof = 1'b0;
      ring_current.data = 8'($urandom);
      ring_current.tag = 0;
    end
    ring_sof_in = ring_current.sof;
    ring_din = ring_current.data;
  endfunction

  function automatic void ring_register_write(int register, bit [7:0] value);
    if (register == REG_CONFIG) ring_config = value;
    if (register == REG_CAUSE) cause_clear_pending |= value[3:0] & last_cause;
  endfunction

  function automatic void ring_sample();
    ring_byte_t in_byte = ring_previous;
    bit captured = ring_reset_at_edge && ring_events_at_edge == ring_reset_events && rst_ring_n;
    ring_previous = ring_current;
    if (!rst_ring_n) begin
      if (ring_reset_seen && ring_sof_out !== 1'b0) fail("ring_sof_out high during rst_ring_n");
      ring_reset_seen = 1'b1;
      ring_config = 8'h03;
      ring_lose_frame();
      if (in_byte.tag != 0) ring_result_state[in_byte.tag] = 2;
      return;
    end
    if (!ring_reset_seen) return;
    if (!captured) begin
      ring_lose_frame();
      if (in_byte.tag != 0) ring_result_state[in_byte.tag] = 2;
      return;
    end

    if (in_byte.sof) begin
      ring_header = in_byte;
      ring_header_valid = 1'b1;
      if (ring_sof_out !== 1'b1 || ring_dout !== in_byte.data)
        fail($sformatf("ring header 0x%02h came out as sof %0b data 0x%02h", in_byte.data, ring_sof_out, ring_dout));
    end else if (ring_header_valid) begin
      bit write = ring_header.data[7];
      int node = int'(ring_header.data[6:4]);
      int register = int'(ring_header.data[3:0]);
      ring_header_valid = 1'b0;
      ring_frames++;
      if (ring_sof_out !== 1'b0) fail("ring_sof_out high on the second byte of a frame");
      if (node == RING_NODE && !write) begin
        if (in_byte.tag != 0) begin
          ring_result_value[in_byte.tag] = ring_dout;
          ring_result_state[in_byte.tag] = 1;
        end
      end else begin
        if (ring_dout !== in_byte.data)
          fail($sformatf("ring frame 0x%02h to node %0d: data 0x%02h came out as 0x%02h",
                         ring_header.data, node, in_byte.data, ring_dout));
        if (node == RING_NODE) ring_register_write(register, in_byte.data);
        if (in_byte.tag != 0) begin
          ring_result_value[in_byte.tag] = ring_dout;
          ring_result_state[in_byte.tag] = 1;
        end
      end
    end else begin
      if (ring_sof_out !== 1'b0 || ring_dout !== in_byte.data)
        fail($sformatf("ring filler byte 0x%02h came out as sof %0b data 0x%02h", in_byte.data, ring_sof_out, ring_dout));
    end
  endfunction

  initial begin : ring_cycle
    ring_din = 8'h00;
    ring_sof_in = 1'b0;
    forever begin
      @(posedge clk_ring);
      ring_edge_count++;
      ring_reset_at_edge = rst_ring_n;
      ring_events_at_edge = ring_reset_events;
      #(drive_delay_ns);
      ring_drive();
      #(ring_period_ns - 2.0 * drive_delay_ns);
      ring_sample();
    end
  end

  function automatic int ring_push(bit write, int node, int register, bit [7:0] data, int fillers);
    ring_tag++;
    ring_result_state[ring_tag] = 0;
    repeat (fillers) ring_queue.push_back('{sof: 1'b0, data: 8'($urandom), tag: 0});
    ring_queue.push_back('{sof: 1'b1, data: {write, 3'(node), 4'(register)}, tag: 0});
    ring_queue.push_back('{sof: 1'b0, data: data, tag: ring_tag});
    return ring_tag;
  endfunction

  task automatic ring_wait(int tag, output int state, output bit [7:0] value);
    int waited = 0;
    while (ring_result_state[tag] == 0) begin
      @(posedge clk_ring);
      waited++;
      if (waited > 200) fail("ring frame not seen at the ring output");
    end
    state = ring_result_state[tag];
    value = ring_result_value[tag];
    ring_result_state.delete(tag);
    ring_result_value.delete(tag);
  endtask

  // One frame with a few filler bytes ahead of it
  task automatic ring_frame(bit write, int node, int register, bit [7:0] data, output int state,
                            output bit [7:0] value);
    int tag = ring_push(write, node, register, data, random_range(0, 2));
    ring_wait(tag, state, value);
  endtask

  task automatic ring_read(int register, output bit [7:0] value, input int node = RING_NODE);
    int state = 2;
    int tries = 0;
    bit [7:0] placeholder;
    while (state != 1) begin
      placeholder = 8'($urandom);
      ring_frame(1'b0, node, register, placeholder, state, value);
      tries++;
      if (tries > 20) fail("ring read lost twenty times");
    end
    if (node == RING_NODE) begin
      if (register == REG_ID && value != RING_ID) fail($sformatf("ID reads 0x%02h", value));
      if (register == REG_CONFIG && value != ring_config)
        fail($sformatf("CONFIG reads 0x%02h, expected 0x%02h", value, ring_config));
      if (register == REG_PARAM) begin
        if (value[7:4] != 4'h0 || !(value[3:0] inside {4'd3, 4'd4, 4'd6}))
          fail($sformatf("PARAM reads 0x%02h", value));
        if (unroll == 0) begin
          unroll = int'(value[3:0]);
          $display("FIGURE unroll %0d", unroll);
        end else if (unroll != int'(value[3:0])) begin
          fail("PARAM changed");
        end
      end
      if (register > REG_PARAM && value != 8'h00) fail($sformatf("register %0d reads 0x%02h", register, value));
      if (register == REG_CAUSE && value[7:3] != '0) fail($sformatf("CAUSE reads 0x%02h", value));
      if (register == REG_STATUS && value[7:6] != '0) fail($sformatf("STATUS reads 0x%02h", value));
    end
  endtask

  task automatic ring_write(int register, bit [7:0] value, input int node = RING_NODE);
    int state = 2;
    bit [7:0] seen;
    int tries = 0;
    while (state != 1) begin
      ring_frame(1'b1, node, register, value, state, seen);
      tries++;
      if (tries > 20) fail("ring write lost twenty times");
    end
  endtask

  // Poll a register until the masked bits match, within the staleness the ring allows
  task automatic ring_expect(int register, bit [7:0] mask, bit [7:0] expected, string what, int reads = 8);
    bit [7:0] value;
    for (int i = 0; i < reads; i++) begin
      ring_read(register, value);
      if ((value & mask) == (expected & mask)) return;
    end
    fail($sformatf("%s: register %0d reads 0x%02h, expected 0x%02h under mask 0x%02h", what, register, value,
                   expected, mask));
  endtask

  task automatic clear_causes(bit [3:0] bits);
    int waited = 0;
    ring_write(REG_CAUSE, {4'h0, bits});
    while ((alarm_cause & bits) != 0) begin
      @(posedge clk);
      waited++;
      if (waited > 60) fail("alarm cause not cleared by the CAUSE write");
    end
  endtask

  // ------------------------------------------------------------------
  // Traffic

  function automatic bit [31:0] window_address(int window, int block, int offset = 0);
    bit [31:0] base = window == RAM ? 32'h0 : NVM_BASE;
    return base + 32'(block * 8 + offset);
  endfunction

  // A random transfer or burst somewhere in the first blocks of a window
  function automatic void random_burst(int window, int blocks, int idle_max, bit allow_illegal,
                                       ref Xfer beats[$]);
    int kind = random_range(0, 99);
    bit write = chance(50);
    int block = random_range(0, blocks - 1);
    bit [2:0] size = 3'd2;
    bit [2:0] burst = SINGLE;
    int count = 1;
    bit [31:0] start;
    if (kind < 15) begin
      size = 3'd0;
    end else if (kind < 25) begin
      size = 3'd1;
    end else if (kind < 40) begin
      size = 3'd2;
    end else if (kind < 85) begin
      burst = 3'($urandom_range(7, 1));
      count = burst == INCR ? random_range(2, 12) : beats_of(burst);
      size = chance(85) ? 3'd2 : 3'($urandom_range(1, 0));
    end else if (kind < 95 || !allow_illegal) begin
      burst = INCR;
      count = 2;
    end else begin
      Xfer x;
      start = window_address(window, block, random_range(0, 7));
      if (chance(40)) size = 3'd3;
      else if (chance(50)) start[1:0] = 2'b01;
      else begin
        size = 3'd1;
        start[0] = 1'b1;
      end
      if (window == RAM && chance(30)) start[20] = 1'b1;
      x = new_xfer(window, write, start, size, $urandom);
      x.idle_before = random_range(0, idle_max);
      enqueue(x);
      beats.delete();
      beats.push_back(x);
      return;
    end
    start = window_address(window, block, random_range(0, 7));
    start &= ~((32'd1 << size) - 1);
    // Keep incrementing bursts inside their 1 KB page
    if (burst == INCR || burst == INCR4 || burst == INCR8 || burst == INCR16) begin
      while ((start & 32'h3ff) + 32'(count << size) > 32'h400) start -= 32'(1 << size);
    end
    enqueue_burst(window, write, start, size, burst, count, random_range(0, idle_max), beats);
  endfunction

  task automatic random_traffic(int window, int bursts, int blocks, int idle_max, bit allow_illegal);
    Xfer beats[$];
    for (int i = 0; i < bursts; i++) begin
      random_burst(window, blocks, idle_max, allow_illegal, beats);
      while (ahb_queue[window].size() > 24) @(posedge clk);
    end
    wait_window(window);
  endtask

  // Two word writes to one block in consecutive transfers
  task automatic write_block(int window, int block, block_t value, bit wait_done = 1'b1);
    Xfer low = new_xfer(window, 1'b1, window_address(window, block, 0), 3'd2, value[31:0]);
    Xfer high = new_xfer(window, 1'b1, window_address(window, block, 4), 3'd2, value[63:32]);
    enqueue(low);
    enqueue(high);
    if (wait_done) wait_xfer(high);
  endtask

  task automatic read_word(int window, bit [31:0] address, output Xfer x);
    x = new_xfer(window, 1'b0, address, 3'd2);
    enqueue(x);
    wait_xfer(x);
  endtask

  // ------------------------------------------------------------------
  // Start-up

  task automatic start_up(bit with_keys = 1'b1);
    bit [7:0] value;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_cycles(3);
    release_ring_reset();
    ring_cycles(1);
    release_core_reset();
    ring_read(REG_ID, value);
    ring_read(REG_PARAM, value);
    if (with_keys) begin
      load_key(RAM);
      load_key(NVM);
    end
  endtask

  task automatic wait_ready();
    while (edge_count < release_edge + SWEEP_CYCLES) @(posedge clk);
    ring_expect(REG_STATUS, 8'h01, 8'h01, "READY after start-up", 30);
  endtask

  // ------------------------------------------------------------------
  // Workload: sustained bursts on both windows

  real read_block_cycles [2];
  real write_block_cycles [2];

  // The loop takes 2U blocks in every 24 cycles, but the gaps between them differ inside that
  // turn. A span of whole turns is therefore counted where the stream allows it, so that the
  // figure does not depend on where the span starts.
  function automatic int whole_turns(int blocks);
    return blocks / (2 * unroll) * (2 * unroll);
  endfunction

  // Cycles per block over whole block intervals, from the last beat of one block of a word
  // burst to the last beat of a later one
  function automatic real block_interval(Xfer first_beats[$], int first_block, Xfer last_beats[$],
                                         int last_block, int blocks);
    longint span = last_beats[2 * last_block + 1].done_edge - first_beats[2 * first_block + 1].done_edge;
    return real'(span) / real'(blocks);
  endfunction

  task automatic workload_window(int window);
    Xfer bursts [2][16][$];
    Xfer beats[$];
    real read_sum = 0.0;
    int write_blocks = whole_turns(64);
    for (int phase = 0; phase < 2; phase++) begin
      for (int b = 0; b < 16; b++) begin
        enqueue_burst(window, phase == 0, window_address(window, 16 * b), 3'd2, INCR16, 16, 0, beats);
        bursts[phase][b] = beats;
        while (ahb_queue[window].size() > 20) @(posedge clk);
      end
    end
    wait_xfer(bursts[1][15][15]);
    // Bursts 4 to 11 of each phase. The writes run on without a break from the end of burst 3.
    // A read burst starts with the latency of its first block, so each counts the six
    // intervals from its second block to its eighth.
    write_block_cycles[window] = block_interval(bursts[0][3], 7, bursts[0][(31 + write_blocks) / 8],
                                                (31 + write_blocks) % 8, write_blocks);
    for (int b = 4; b < 12; b++) read_sum += block_interval(bursts[1][b], 1, bursts[1][b], 7, 6);
    read_block_cycles[window] = read_sum / 8.0;
  endtask

  task automatic run_workload();
    start_up();
    wait_ready();
    nvm_latency_min = 6;
    nvm_latency_max = 6;
    fork
      workload_window(RAM);
      workload_window(NVM);
    join
    wait_nvm_quiet();
    for (int window = 0; window < 2; window++) begin
      string name = window == RAM ? "ram" : "nvm";
      real slower = read_block_cycles[window] > write_block_cycles[window] ? read_block_cycles[window]
                                                                           : write_block_cycles[window];
      $display("FIGURE %s_read_block_cycles %.3f", name, read_block_cycles[window]);
      $display("FIGURE %s_write_block_cycles %.3f", name, write_block_cycles[window]);
      $display("FIGURE %s_block_cycles %.3f", name, slower);
    end
    for (int window = 0; window < 2; window++) begin
      if (read_block_cycles[window] > 12.0 / real'(unroll))
        fail($sformatf("%s window reads take %.3f cycles per block, target 12/U = %.3f", window == RAM ? "RAM" : "NVM",
                       read_block_cycles[window], 12.0 / real'(unroll)));
      if (write_block_cycles[window] > 12.0 / real'(unroll))
        fail($sformatf("%s window writes take %.3f cycles per block, target 12/U = %.3f", window == RAM ? "RAM" : "NVM",
                       write_block_cycles[window], 12.0 / real'(unroll)));
    end
    note($sformatf("NVM peak outstanding requests %0d", nvm_peak_outstanding));
  endtask

  // ------------------------------------------------------------------
  // RAM read latency

  int worst_latency = 0;

  function automatic void record_latency(Xfer x, string what);
    int latency = int'(x.done_edge - x.taken_edge);
    note($sformatf("%s: %0d cycles", what, latency));
    if (latency > worst_latency) worst_latency = latency;
  endfunction

  task automatic run_latency();
    Xfer x;
    Xfer low;
    Xfer high;
    start_up();
    wait_ready();
    for (int block = 0; block < 8; block++) write_block(RAM, 4 * block, {$urandom, $urandom});
    cycles(60);
    for (int i = 0; i < 12; i++) begin
      read_word(RAM, window_address(RAM, 4 * random_range(0, 15), 4 * random_range(0, 1)), x);
      record_latency(x, "isolated read");
      cycles(40);
    end

    // Whole-block store then load of the same block
    for (int i = 0; i < 3; i++) begin
      int block = 100 + i;
      block_t value = {$urandom, $urandom};
      low = new_xfer(RAM, 1'b1, window_address(RAM, block, 0), 3'd2, value[31:0]);
      high = new_xfer(RAM, 1'b1, window_address(RAM, block, 4), 3'd2, value[63:32]);
      x = new_xfer(RAM, 1'b0, window_address(RAM, block, 4 * i[0]), 3'd2);
      enqueue(low);
      enqueue(high);
      enqueue(x);
      wait_xfer(x);
      record_latency(x, "read after whole-block store");
      cycles(40);
    end

    // Single-word store then load of the same block
    for (int i = 0; i < 3; i++) begin
      int block = 200 + i;
      low = new_xfer(RAM, 1'b1, window_address(RAM, block, 4 * i[0]), 3'd2, $urandom);
      x = new_xfer(RAM, 1'b0, window_address(RAM, block, 4 * (i + 1) % 8), 3'd2);
      enqueue(low);
      enqueue(x);
      wait_xfer(x);
      record_latency(x, "read after single-word store");
      cycles(40);
    end
    $display("FIGURE ram_read_latency %0d", worst_latency);
    if (worst_latency > READ_LATENCY_LIMIT)
      fail($sformatf("RAM read latency %0d cycles, limit %0d", worst_latency, READ_LATENCY_LIMIT));
  endtask

  // ------------------------------------------------------------------
  // Partial writes, forwarding, read-ahead and admission

  function automatic int admission_wait(int u);
    case (u)
      6: return 11;
      4: return 7;
      3: return 5;
      default: return 0;
    endcase
  endfunction

  task automatic subblock_window(int window);
    Xfer x;
    Xfer y;
    Xfer beats[$];
    int base = window == RAM ? 300 : 40;

    // Bytes and halfwords over whole blocks
    for (int i = 0; i < 4; i++) write_block(window, base + i, {$urandom, $urandom});
    for (int i = 0; i < 24; i++) begin
      bit [2:0] size = 3'($urandom_range(1, 0));
      int offset = random_range(0, 7) & ~((1 << size) - 1);
      x = new_xfer(window, chance(60), window_address(window, base + random_range(0, 3), offset), size, $urandom);
      x.idle_before = random_range(0, 3);
      enqueue(x);
    end
    wait_window(window);
    for (int i = 0; i < 8; i++) read_word(window, window_address(window, base + i / 2, 4 * (i % 2)), x);

    // Read-modify-write of one word, then both words read
    x = new_xfer(window, 1'b1, window_address(window, base + 1, 4), 3'd2, $urandom);
    enqueue(x);
    wait_xfer(x);
    cycles(30);
    read_word(window, window_address(window, base + 1, 0), x);
    read_word(window, window_address(window, base + 1, 4), x);

    // Two partial writes to one block back to back, then loads straight after stores
    x = new_xfer(window, 1'b1, window_address(window, base + 2, 1), 3'd0, $urandom);
    y = new_xfer(window, 1'b1, window_address(window, base + 2, 6), 3'd1, $urandom);
    enqueue(x);
    enqueue(y);
    enqueue(new_xfer(window, 1'b0, window_address(window, base + 2, 4), 3'd2));
    enqueue(new_xfer(window, 1'b0, window_address(window, base + 2, 0), 3'd2));
    wait_window(window);
    enqueue(new_xfer(window, 1'b1, window_address(window, base + 3, 2), 3'd1, $urandom));
    enqueue(new_xfer(window, 1'b0, window_address(window, base + 3, 0), 3'd2));
    enqueue(new_xfer(window, 1'b1, window_address(window, base + 3, 4), 3'd2, $urandom));
    enqueue(new_xfer(window, 1'b0, window_address(window, base + 3, 4), 3'd0));
    wait_window(window);

    // Partial writes to sixteen blocks back to back, each a read-modify-write of its own block
    for (int i = 0; i < 16; i++) write_block(window, base + 16 + i, {$urandom, $urandom});
    cycles(60);
    for (int i = 0; i < 16; i++) enqueue(new_xfer(window, 1'b1, window_address(window, base + 16 + i, 3), 3'd0, $urandom));
    wait_window(window);
    cycles(60);
    for (int i = 0; i < 32; i++) read_word(window, window_address(window, base + 16 + i / 2, 4 * (i % 2)), x);

    // Read-ahead cancelled by a write, after a short INCR read leaves blocks fetched ahead
    for (int i = 0; i < 8; i++) write_block(window, base + 8 + i, {$urandom, $urandom});
    cycles(40);
    enqueue_burst(window, 1'b0, window_address(window, base + 8), 3'd2, INCR, 4, 0, beats);
    enqueue(new_xfer(window, 1'b1, window_address(window, base + 11, 4), 3'd2, $urandom));
    enqueue_burst(window, 1'b0, window_address(window, base + 10), 3'd2, INCR, 8, 0, beats);
    wait_window(window);
    enqueue_burst(window, 1'b0, window_address(window, base + 8), 3'd2, INCR8, 8, 0, beats);
    write_block(window, base + 9, {$urandom, $urandom});
    enqueue_burst(window, 1'b0, window_address(window, base + 8), 3'd2, WRAP8, 8, 0, beats);
    enqueue_burst(window, 1'b0, window_address(window, base + 12, 4), 3'd2, WRAP16, 16, 0, beats);
    wait_window(window);
  endtask

  task automatic irregular_ram_reads();
    int bound = READ_LATENCY_LIMIT + admission_wait(unroll);
    int worst = 0;
    Xfer reads[$];
    for (int i = 0; i < 60; i++) begin
      int block = random_range(0, 63);
      if (chance(50)) begin
        block_t value = {$urandom, $urandom};
        Xfer low = new_xfer(RAM, 1'b1, window_address(RAM, block, 0), 3'd2, value[31:0]);
        Xfer high = new_xfer(RAM, 1'b1, window_address(RAM, block, 4), 3'd2, value[63:32]);
        low.idle_before = random_range(2, 6);
        enqueue(low);
        enqueue(high);
      end else begin
        Xfer x = new_xfer(RAM, 1'b0, window_address(RAM, random_range(0, 63), 4 * random_range(0, 1)), 3'd2);
        x.idle_before = random_range(2, 6);
        enqueue(x);
        reads.push_back(x);
      end
    end
    wait_window(RAM);
    foreach (reads[i]) begin
      int latency = int'(reads[i].done_edge - reads[i].taken_edge);
      if (latency > worst) worst = latency;
      if (latency > bound) fail($sformatf("RAM read took %0d cycles, bound %0d: %s", latency, bound, describe(reads[i])));
    end
    note($sformatf("worst RAM read under irregular arrivals %0d cycles (bound %0d)", worst, bound));
  endtask

  task automatic run_subblock();
    start_up();
    wait_ready();
    nvm_latency_min = 2;
    nvm_latency_max = 12;
    nvm_ready_percent = 70;
    fork
      subblock_window(RAM);
      subblock_window(NVM);
    join
    fork
      irregular_ram_reads();
      random_traffic(NVM, 40, 32, 4, 1'b0);
    join
  endtask

  // ------------------------------------------------------------------
  // Resets

  bit traffic_stop = 1'b0;

  task automatic background_traffic(int window, int blocks);
    Xfer beats[$];
    while (!traffic_stop) begin
      if (rst_n && ahb_queue[window].size() < 8) random_burst(window, blocks, 3, 1'b0, beats);
      @(posedge clk);
    end
  endtask

  // Check what rst_n leaves behind, with the first access in the cycle after it
  task automatic after_core_reset(bit first_access);
    Xfer ram_access;
    Xfer nvm_access;
    Xfer x;
    if (first_access) begin
      ram_access = new_xfer(RAM, 1'b0, window_address(RAM, 5), 3'd2);
      nvm_access = new_xfer(NVM, 1'b1, window_address(NVM, 5), 3'd2, $urandom);
      ram_access.limit = SWEEP_CYCLES + 1000;
      nvm_access.limit = SWEEP_CYCLES + 1000;
      enqueue(ram_access);
      enqueue(nvm_access);
    end
    release_core_reset();
    if (first_access) begin
      wait_xfer(ram_access);
      wait_xfer(nvm_access);
      if (ram_access.taken_edge != release_edge + 1 || nvm_access.taken_edge != release_edge + 1)
        fail("access in the first cycle after rst_n not taken at the first edge");
      if (ram_access.done_edge < release_edge + SWEEP_CYCLES - 2)
        fail($sformatf("data phase done %0d cycles after rst_n, before start-up can be done",
                       ram_access.done_edge - release_edge));
    end
    wait_ready();
    ring_expect(REG_STATUS, 8'h0e, 8'h00, "keys cleared by rst_n");
    ring_expect(REG_CAUSE, 8'h0f, 8'h00, "causes cleared by rst_n");
    x = new_xfer(RAM, 1'b1, window_address(RAM, 9), 3'd2, $urandom);
    enqueue(x);
    wait_xfer(x);
    load_key(RAM);
    load_key(NVM);
    ring_expect(REG_STATUS, 8'h07, 8'h07, "ready with both keys");
    for (int i = 0; i < 6; i++) read_word(RAM, window_address(RAM, random_range(0, 40), 4 * (i % 2)), x);
    for (int i = 0; i < 4; i++) read_word(NVM, window_address(NVM, random_range(0, 40), 4 * (i % 2)), x);
  endtask

  task automatic run_resets_core();
    bit [7:0] value;
    start_up();
    wait_ready();
    ring_write(REG_CONFIG, 8'h01);
    nvm_latency_min = 10;
    nvm_latency_max = 20;
    nvm_ready_percent = 60;
    traffic_stop = 1'b0;
    fork
      background_traffic(RAM, 40);
      background_traffic(NVM, 40);
      begin
        cycles(300);
        for (int i = 0; i < 2000; i++) begin
          if (nvm_outstanding > 0 && data_stage[RAM] != null && data_stage[NVM] != null) break;
          @(posedge clk);
        end
        note($sformatf("rst_n with %0d NVM requests outstanding", nvm_outstanding));
        traffic_stop = 1'b1;
        assert_core_reset();
      end
    join
    // The ring keeps working and CONFIG keeps its value while the core is in reset
    ring_read(REG_CONFIG, value);
    ring_read(REG_ID, value);
    cycles(20);
    after_core_reset(1'b1);
    ring_read(REG_CONFIG, value);
    random_traffic(RAM, 40, 40, 3, 1'b0);
    random_traffic(NVM, 20, 40, 3, 1'b0);
  endtask

  // A long rst_ring_n while the core raises an alarm. The word that was crossing when the reset
  // came is older than the read bound when it ends, so STATUS and CAUSE must read 0x00 until a
  // fresh word has crossed, and never the state from before the alarm.
  task automatic stale_word_after_ring_reset();
    Xfer x;
    int tags[$];
    // The read bound is 12 clk_ring cycles. One more is allowed for the node's output register.
    realtime bound = 13 * ring_period_ns;

    write_block(RAM, 50, {$urandom, $urandom});
    cycles(40);
    alarm_allowed = 4'b0001;
    assert_ring_reset();
    ring_cycles(4);
    tb_pkg::flip_check_bit = 6;
    read_word(RAM, window_address(RAM, 50, 4), x);
    wait_cause(0);
    ring_cycles(20);
    release_ring_reset();

    // Reads back to back from the second cycle after the release
    ring_queue.push_back('{sof: 1'b0, data: 8'($urandom), tag: 0});
    for (int i = 0; i < 8; i++)
      tags.push_back(ring_push(1'b0, RING_NODE, i < 6 ? REG_STATUS : REG_CAUSE, 8'($urandom), 0));
    foreach (tags[i]) begin
      int state;
      bit [7:0] value;
      bit [15:0] recent;
      ring_wait(tags[i], state, value);
      recent = causes_within(bound);
      if (state != 1 || value == 8'h00) continue;
      if (i < 6 && value[2:0] != 3'b111)
        fail($sformatf("STATUS reads 0x%02h after rst_ring_n, without READY and both keys", value));
      if (i < 6 && !(value[3] ? |recent[15:1] : recent[0]))
        fail($sformatf("STATUS reads 0x%02h after rst_ring_n, older than the read bound", value));
      if (i >= 6 && !recent[value[3:0]])
        fail($sformatf("CAUSE reads 0x%02h after rst_ring_n, older than the read bound", value));
    end

    ring_expect(REG_CAUSE, 8'h0f, 8'h01, "CAUSE after the alarm under rst_ring_n", 20);
    clear_causes(4'b0001);
    alarm_allowed = 4'b0000;
  endtask

  task automatic run_resets_ring();
    bit [7:0] value;
    start_up();
    wait_ready();
    ring_write(REG_CONFIG, 8'h02);
    traffic_stop = 1'b0;
    fork
      background_traffic(RAM, 40);
      background_traffic(NVM, 40);
      begin
        int state;
        int tag;
        ring_cycles(20);
        // A header alone, then the reset in the middle of its frame
        ring_queue.push_back('{sof: 1'b1, data: {1'b0, 3'(RING_NODE), 4'(REG_ID)}, tag: 0});
        while (ring_queue.size() > 0) @(posedge clk_ring);
        #(ring_period_ns * 0.4);
        rst_ring_n = 1'b0;
        ring_cycles(3);
        release_ring_reset();
        tag = ring_push(1'b0, RING_NODE, REG_CONFIG, 8'h5a, 0);
        ring_wait(tag, state, value);
        if (state != 1 || value != 8'h03) fail($sformatf("first ring read after rst_ring_n: state %0d value 0x%02h", state, value));
        ring_read(REG_ID, value);
        ring_cycles(30);
        ring_reset(2);
        ring_read(REG_STATUS, value);
        ring_cycles(40);
        traffic_stop = 1'b1;
      end
    join
    wait_windows();
    ring_expect(REG_STATUS, 8'h0f, 8'h07, "core state kept over rst_ring_n", 40);
    stale_word_after_ring_reset();
    random_traffic(RAM, 30, 40, 3, 1'b0);
    random_traffic(NVM, 20, 40, 3, 1'b0);
  endtask

  task automatic run_resets_min();
    bit [7:0] value;
    Xfer check_read_xfer;
    start_up();
    wait_ready();

    // From random traffic states: each reset alone, then both together
    for (int round = 0; round < 3; round++) begin
      traffic_stop = 1'b0;
      fork
        background_traffic(RAM, 32);
        background_traffic(NVM, 32);
        begin
          cycles(random_range(50, 250));
          traffic_stop = 1'b1;
        end
      join
      case (round)
        0: core_reset(16);
        1: ring_reset(2);
        default: fork
          core_reset(16);
          ring_reset(2);
        join
      endcase
      if (round != 1) begin
        wait_ready();
        load_key(RAM);
        load_key(NVM);
      end else begin
        wait_windows();
      end
      ring_read(REG_CONFIG, value);
      ring_read(REG_ID, value);
      random_traffic(RAM, 12, 32, 2, 1'b0);
      random_traffic(NVM, 8, 32, 2, 1'b0);
    end

    // Each ring cycle of a crossing, for both resets, on CAUSE and CONFIG writes and STATUS reads
    for (int which = 0; which < 2; which++) begin
      for (int offset = 0; offset < 12; offset++) begin
        bit [7:0] written = 8'($urandom_range(3, 0));
        bit [7:0] seen;
        fork
          case (offset % 3)
            0: ring_write(REG_CAUSE, 8'h0f);
            1: ring_write(REG_CONFIG, written);
            default: ring_read(REG_STATUS, seen);
          endcase
          begin
            while (ring_queue.size() > 0) @(posedge clk_ring);
            ring_cycles(offset + 1);
            if (which == 0) core_reset(16);
            else ring_reset(2);
          end
        join
        ring_read(REG_CONFIG, value);
        ring_read(REG_ID, value);
        if (which == 0) ring_expect(REG_STATUS, 8'h0e, 8'h00, "keys cleared after rst_n at a crossing");
        else ring_expect(REG_CAUSE, 8'h0f, 8'h00, "CAUSE after rst_ring_n at a crossing");
      end
    end
    wait_ready();
    load_key(RAM);
    load_key(NVM);
    write_block(RAM, 3, {$urandom, $urandom});
    cycles(40);
    alarm_allowed = 4'b0001;
    tb_pkg::flip_check_bit = 3;
    read_word(RAM, window_address(RAM, 3), check_read_xfer);
    wait_cause(0);
    ring_expect(REG_CAUSE, 8'h0f, 8'h01, "CAUSE after a check-bit error", 20);
    clear_causes(4'b0001);
    alarm_allowed = 4'b0000;
    ring_write(REG_CONFIG, 8'h03);
    random_traffic(RAM, 12, 32, 2, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Keys

  task automatic expect_access_error(int window);
    Xfer x = new_xfer(window, chance(50), window_address(window, random_range(0, 30)), 3'd2, $urandom);
    enqueue(x);
    wait_xfer(x);
    if (!x.error) fail("access without a valid key not refused");
  endtask

  task automatic run_keys();
    Xfer x;
    start_up(1'b0);
    wait_ready();

    // Access before any key, then a load broken by rst_n whose stale beats follow the reset
    expect_access_error(RAM);
    expect_access_error(NVM);
    for (int i = 0; i < 4; i++) queue_beat(RAM, i, $urandom, 0);
    while (key_beats.size() > 0) @(posedge clk);
    core_reset(16);
    for (int i = 4; i < 8; i++) queue_beat(RAM, i, $urandom, 0);
    wait_ready();
    wait_keys();
    expect_access_error(RAM);
    ring_expect(REG_STATUS, 8'h06, 8'h00, "no key after a broken load");

    // A beat out of order, then a channel switch in the middle of a load
    for (int i = 0; i < 8; i++) queue_beat(RAM, i == 3 ? 4 : i == 4 ? 3 : i, $urandom, 1);
    wait_keys();
    expect_access_error(RAM);
    for (int i = 0; i < 8; i++) queue_beat(i < 4 ? RAM : NVM, i, $urandom, 0);
    wait_keys();
    expect_access_error(RAM);
    expect_access_error(NVM);
    if (alarm_cause != 4'b0000) fail("alarm raised by refused accesses");

    // Proper loads, and a load started over by index 0
    for (int i = 0; i < 5; i++) queue_beat(NVM, i, $urandom, 0);
    load_key(NVM);
    load_key(RAM);
    ring_expect(REG_STATUS, 8'h07, 8'h07, "both keys valid");
    random_traffic(RAM, 16, 24, 2, 1'b0);
    random_traffic(NVM, 10, 24, 2, 1'b0);

    // Key changes between transfers of a busy window, then in the middle of its traffic
    for (int round = 0; round < 8; round++) begin
      traffic_stop = 1'b0;
      fork
        background_traffic(RAM, 24);
        background_traffic(NVM, 24);
        begin
          cycles(random_range(20, 80));
          queue_key(round % 2 ? NVM : RAM, {$urandom, $urandom}, {$urandom, $urandom}, 3, round < 6);
          wait_keys();
          cycles(random_range(20, 80));
          traffic_stop = 1'b1;
        end
      join
      wait_windows();
    end
    for (int block = 0; block < 24; block++) begin
      read_word(RAM, window_address(RAM, block, 0), x);
      read_word(NVM, window_address(NVM, block, 4), x);
    end
  endtask

  // ------------------------------------------------------------------
  // Start-up and the check-bit alarm

  // Columns of the parity-check matrix: weight 3 in ascending order, then the eight
  // smallest of weight 5
  function automatic bit [7:0] hsiao_column(int data_bit);
    int found = 0;
    int weight = data_bit < 56 ? 3 : 5;
    int wanted = data_bit < 56 ? data_bit : data_bit - 56;
    for (int value = 1; value < 256; value++) begin
      if ($countones(8'(value)) != weight) continue;
      if (found == wanted) return 8'(value);
      found++;
    end
    return 8'h00;
  endfunction

  function automatic bit [7:0] hsiao_check(block_t cipher);
    bit [7:0] check = '0;
    for (int j = 0; j < 64; j++) if (cipher[j]) check ^= hsiao_column(j);
    return check;
  endfunction

  function automatic int reseed_beats_per_engine(int u);
    case (u)
      6: return 52;
      4: return 36;
      3: return 28;
      default: return 0;
    endcase
  endfunction

  task automatic run_startup();
    Xfer first;
    Xfer x;
    bit [7:0] value;
    block_t cipher;
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    ring_cycles(3);
    release_ring_reset();
    ring_read(REG_PARAM, value);
    ring_expect(REG_STATUS, 8'h01, 8'h00, "READY during rst_n");
    first = new_xfer(RAM, 1'b0, window_address(RAM, 0), 3'd2);
    first.limit = SWEEP_CYCLES + 1000;
    enqueue(first);
    release_core_reset();
    wait_xfer(first);
    if (first.taken_edge != release_edge + 1) fail("first access not taken in the first cycle after rst_n");
    if (first.done_edge < release_edge + SWEEP_CYCLES - 2)
      fail($sformatf("first data phase done %0d cycles after rst_n", first.done_edge - release_edge));
    note($sformatf("first data phase done %0d cycles after rst_n, reseed took %0d entropy beats",
                   first.done_edge - release_edge, ent_beats));
    if (ent_beats != 2 * reseed_beats_per_engine(unroll))
      fail($sformatf("reseed took %0d entropy beats, expected %0d", ent_beats, 2 * reseed_beats_per_engine(unroll)));
    wait_ready();
    load_key(RAM);
    load_key(NVM);

    // A lone word store and its load straight after start-up, and never-written blocks
    x = new_xfer(RAM, 1'b1, window_address(RAM, 7, 4), 3'd2, $urandom);
    enqueue(x);
    enqueue(new_xfer(RAM, 1'b0, window_address(RAM, 7, 4), 3'd2));
    enqueue(new_xfer(RAM, 1'b0, window_address(RAM, 7, 0), 3'd2));
    enqueue(new_xfer(NVM, 1'b1, window_address(NVM, 7, 2), 3'd1, $urandom));
    enqueue(new_xfer(NVM, 1'b0, window_address(NVM, 7, 0), 3'd2));
    wait_windows();
    for (int i = 0; i < 6; i++) read_word(RAM, window_address(RAM, 1000 + 97 * i, 4 * (i % 2)), x);

    // A check bit and then a data bit flipped on their way out of the macros
    write_block(RAM, 20, {$urandom, $urandom});
    cycles(40);
    alarm_allowed = 4'b0001;
    tb_pkg::flip_check_bit = 5;
    read_word(RAM, window_address(RAM, 20, 4), x);
    wait_cause(0);
    if (!alarm_fault) fail("alarm_fault low with cause bit 0");
    ring_expect(REG_CAUSE, 8'h0f, 8'h01, "CAUSE after a check-bit error", 20);
    ring_expect(REG_STATUS, 8'h08, 8'h08, "STATUS alarm bit", 20);
    clear_causes(4'b0001);
    ring_expect(REG_CAUSE, 8'h0f, 8'h00, "CAUSE after the clear", 20);
    tb_pkg::flip_data_bit = 17;
    x = new_xfer(RAM, 1'b0, window_address(RAM, 20, 0), 3'd2);
    x.skip_check = 1'b1;
    enqueue(x);
    wait_xfer(x);
    wait_cause(0);
    clear_causes(4'b0001);

    // Every syndrome bit on its own through the check bits, then every data bit. The flip is
    // tied to the stored value so that it lands on this block's read and nowhere else.
    cipher = cipher_of(RAM, 20);
    tb_pkg::flip_check_matched = 1'b1;
    tb_pkg::flip_check_match = hsiao_check(cipher);
    for (int check_bit = 0; check_bit < 8; check_bit++) begin
      longint flips = tb_pkg::flips_done;
      tb_pkg::flip_check_bit = check_bit;
      read_word(RAM, window_address(RAM, 20, 4 * (check_bit % 2)), x);
      if (tb_pkg::flips_done == flips)
        fail($sformatf("no check macro read returned check byte 0x%02h of block 20", hsiao_check(cipher)));
      wait_cause(0);
      clear_causes(4'b0001);
    end
    tb_pkg::flip_check_matched = 1'b0;
    tb_pkg::flip_data_matched = 1'b1;
    for (int data_bit = 0; data_bit < 64; data_bit++) begin
      longint flips = tb_pkg::flips_done;
      block_t plain = decrypt(cipher ^ (64'h1 << data_bit), tweak_of(RAM, 20),
                              key_w0[RAM][current_epoch(RAM)], key_k0[RAM][current_epoch(RAM)]);
      tb_pkg::flip_data_match = data_bit < 32 ? cipher[31:0] : cipher[63:32];
      tb_pkg::flip_data_bit = data_bit % 32;
      x = new_xfer(RAM, 1'b0, window_address(RAM, 20, 4 * (data_bit % 2)), 3'd2);
      x.word_given = 1'b1;
      x.given_word = data_bit % 2 ? plain[63:32] : plain[31:0];
      enqueue(x);
      wait_xfer(x);
      if (tb_pkg::flips_done == flips)
        fail($sformatf("no data macro read returned word 0x%08h of block 20", tb_pkg::flip_data_match));
      wait_cause(0);
      clear_causes(4'b0001);
    end
    tb_pkg::flip_data_matched = 1'b0;
    alarm_allowed = 4'b0000;
    read_word(RAM, window_address(RAM, 20, 0), x);
    read_word(RAM, window_address(RAM, 20, 4), x);
  endtask

  // ------------------------------------------------------------------
  // NVM errors and back-pressure

  // An NVM key load after the channel has gone quiet. Every beat must be taken within the
  // bound, because nothing is left to drain.
  task automatic key_load_when_idle(int limit = 100);
    int waited = 0;
    bit [7:0] status;
    queue_key(NVM, {$urandom, $urandom}, {$urandom, $urandom}, 0);
    while (key_beats.size() > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        int beat = 8 - key_beats.size();
        ring_read(REG_STATUS, status);
        fail($sformatf("NVM key beat %0d not taken within %0d cycles, %0d NVM requests outstanding, STATUS 0x%02h",
                       beat, limit, nvm_outstanding, status));
      end
    end
    cycles(2);
  endtask

  // An INCR16 word read whose eight blocks are answered on a schedule, one of them with an
  // error. The master ends the burst at the ERROR, and a key load of the channel follows after
  // the given idle time.
  task automatic scripted_read_error(bit [31:0] address, int answer_at [8], int error_block, int idle);
    Xfer beats[$];
    nvm_ready_percent = 100;
    wait_nvm_quiet();
    nvm_script.delete();
    nvm_script_requests.delete();
    for (int i = 0; i < 8; i++) nvm_script.push_back('{at: answer_at[i], error: i == error_block});
    enqueue_burst(NVM, 1'b0, address, 3'd2, INCR16, 16, 0, beats);
    nvm_script_anchor = beats[0];
    beats[2 * error_block].expect_error = 1'b1;
    ahb_end_on_error[NVM] = 1'b1;
    wait_xfer(beats[2 * error_block]);
    wait_window(NVM);
    ahb_end_on_error[NVM] = 1'b0;
    if (beats[2 * error_block + 1].done) fail("NVM burst went on after the master ended it at the ERROR");
    wait_nvm_quiet();
    if (nvm_script.size() > 0) begin
      note($sformatf("%0d of 8 blocks requested", 8 - nvm_script.size()));
      nvm_script.delete();
    end
    cycles(idle);
    key_load_when_idle();
  endtask

  // The read error answered in the cycle that the first block leaves the cipher, then in each
  // cycle from 35 to 56 in random order, so that it also meets the blocks behind the first
  task automatic read_error_against_drain();
    int answer_at [8] = '{10, 14, 18, 22, 26, 34, 35, 38};
    int error_cycles[$];
    string requested = "";
    Xfer x;
    scripted_read_error(32'h1D00_8400, answer_at, 6, 200);
    foreach (nvm_script_requests[i]) requested = {requested, $sformatf(" %0d", nvm_script_requests[i])};
    note($sformatf("scripted burst: requests taken at cycles%s", requested));
    ring_expect(REG_STATUS, 8'h3f, 8'h07, "STATUS after the NVM key load");
    for (int i = 0; i < 16; i++) read_word(NVM, 32'h1D00_8400 + 32'(4 * i), x);

    for (int at = 35; at <= 56; at++) error_cycles.push_back(at);
    error_cycles.shuffle();
    foreach (error_cycles[round]) begin
      answer_at[6] = error_cycles[round];
      answer_at[7] = answer_at[6] + random_range(1, 4);
      scripted_read_error(32'h1D00_8400 + 32'(64 * (round + 1)), answer_at, 6, 20);
    end
    ring_expect(REG_STATUS, 8'h3f, 8'h07, "STATUS after the swept read errors");
    enqueue(new_xfer(NVM, 1'b1, 32'h1D00_8400, 3'd2, $urandom));
    enqueue(new_xfer(NVM, 1'b1, 32'h1D00_8404, 3'd2, $urandom));
    read_word(NVM, 32'h1D00_8404, x);
  endtask

  task automatic run_nvm();
    Xfer x;
    int block;
    start_up();
    wait_ready();

    nvm_ready_percent = 35;
    nvm_response_percent = 50;
    nvm_latency_min = 1;
    nvm_latency_max = 25;
    random_traffic(NVM, 80, 48, 3, 1'b0);
    wait_nvm_quiet();

    // The same back-pressure with clock gating off, which must change no function
    ring_write(REG_CONFIG, 8'h01);
    ring_cycles(14);
    random_traffic(NVM, 120, 512, 2, 1'b0);
    wait_nvm_quiet();
    ring_write(REG_CONFIG, 8'h03);
    ring_cycles(14);
    nvm_ready_percent = 80;
    nvm_response_percent = 90;
    nvm_latency_min = 2;
    nvm_latency_max = 10;

    // Read response error, bus ERROR and no alarm
    block = 60;
    write_block(NVM, block, {$urandom, $urandom});
    cycles(40);
    wait_nvm_quiet();
    nvm_read_error_armed = 1'b1;
    nvm_read_error_block = window_address(NVM, block) >> 3;
    x = new_xfer(NVM, 1'b0, window_address(NVM, block, 4), 3'd2);
    x.expect_error = 1'b1;
    enqueue(x);
    wait_xfer(x);
    read_word(NVM, window_address(NVM, block, 4), x);

    // Read error on a block fetched ahead inside a burst, for the two beats that need it
    for (int i = 0; i < 4; i++) write_block(NVM, 70 + i, {$urandom, $urandom});
    cycles(40);
    wait_nvm_quiet();
    begin
      Xfer beats[$];
      nvm_read_error_armed = 1'b1;
      nvm_read_error_block = window_address(NVM, 72) >> 3;
      enqueue_burst(NVM, 1'b0, window_address(NVM, 70), 3'd2, INCR8, 8, 0, beats);
      beats[4].expect_error = 1'b1;
      beats[5].expect_error = 1'b1;
      wait_xfer(beats[7]);
      if (nvm_read_error_armed) fail("block fetched ahead was never read from the NVM");
    end

    // Error on the read half of a partial write, cause bit 1 and no write-back
    block = 61;
    write_block(NVM, block, {$urandom, $urandom});
    cycles(40);
    wait_nvm_quiet();
    alarm_allowed = 4'b0010;
    nvm_read_error_armed = 1'b1;
    nvm_read_error_block = window_address(NVM, block) >> 3;
    nvm_no_write[nvm_read_error_block] = 1'b1;
    x = new_xfer(NVM, 1'b1, window_address(NVM, block, 5), 3'd0, $urandom);
    enqueue(x);
    wait_xfer(x);
    wait_cause(1);
    cycles(40);
    wait_nvm_quiet();
    void'(nvm_pending[nvm_read_error_block].versions.pop_back());
    nvm_no_write.delete(nvm_read_error_block);
    read_word(NVM, window_address(NVM, block, 4), x);
    read_word(NVM, window_address(NVM, block, 0), x);

    // Write response error, cause bit 2
    block = 62;
    alarm_allowed = 4'b0110;
    nvm_write_error_armed = 1'b1;
    nvm_write_error_block = window_address(NVM, block) >> 3;
    unknown_block[NVM][nvm_write_error_block] = 1'b1;
    write_block(NVM, block, {$urandom, $urandom});
    wait_cause(2);
    ring_expect(REG_CAUSE, 8'h0f, 8'h06, "CAUSE after NVM errors", 20);
    clear_causes(4'b0110);
    alarm_allowed = 4'b0000;

    // Read error in the cycle that a decrypted block leaves the cipher
    read_error_against_drain();
    nvm_ready_percent = 80;
    random_traffic(NVM, 30, 48, 3, 1'b0);
    random_traffic(RAM, 10, 48, 3, 1'b0);
  endtask

  // ------------------------------------------------------------------
  // Ring registers

  task automatic run_ring();
    bit [7:0] value;
    bit [7:0] initial_value [16];
    start_up();
    wait_ready();
    for (int register = 0; register < 16; register++) ring_read(register, initial_value[register]);
    if (initial_value[REG_STATUS] != 8'h07) fail($sformatf("STATUS reads 0x%02h when idle with both keys", initial_value[REG_STATUS]));
    if (initial_value[REG_CAUSE] != 8'h00) fail("CAUSE not zero");
    if (initial_value[REG_CONFIG] != 8'h03) fail("CONFIG not at its reset value");

    // Read-only and unused registers ignore writes
    for (int register = 0; register < 16; register++) begin
      if (register == REG_CONFIG || register == REG_CAUSE) continue;
      ring_write(register, 8'($urandom));
      ring_read(register, value);
      if (register != REG_STATUS && value != initial_value[register])
        fail($sformatf("register %0d changed by a write to 0x%02h", register, value));
    end
    ring_write(REG_CAUSE, 8'hff);
    ring_expect(REG_CAUSE, 8'hff, 8'h00, "CAUSE after writing ones with nothing set");
    for (int config_value = 0; config_value < 4; config_value++) begin
      ring_write(REG_CONFIG, 8'(config_value));
      ring_read(REG_CONFIG, value);
    end

    // Frames to other nodes pass unchanged
    for (int node = 0; node < 8; node++) begin
      if (node == RING_NODE) continue;
      ring_read(random_range(0, 15), value, node);
      ring_write(random_range(0, 15), 8'($urandom), node);
    end
    ring_read(REG_CONFIG, value);

    // Traffic with read-ahead off, then clock gating off, then both on
    for (int config_value = 2; config_value >= 0; config_value--) begin
      Xfer beats[$];
      ring_write(REG_CONFIG, 8'(config_value));
      ring_cycles(14);
      for (int i = 0; i < 4; i++) write_block(RAM, 8 + i, {$urandom, $urandom});
      for (int i = 0; i < 4; i++) write_block(NVM, 8 + i, {$urandom, $urandom});
      enqueue_burst(RAM, 1'b0, window_address(RAM, 8), 3'd2, INCR8, 8, 0, beats);
      enqueue_burst(NVM, 1'b0, window_address(NVM, 8), 3'd2, INCR8, 8, 0, beats);
      enqueue_burst(RAM, 1'b0, window_address(RAM, 9, 4), 3'd2, WRAP4, 4, 2, beats);
      enqueue_burst(NVM, 1'b0, window_address(NVM, 9, 4), 3'd2, WRAP4, 4, 2, beats);
      enqueue_burst(RAM, 1'b0, window_address(RAM, 8), 3'd2, INCR, 6, 2, beats);
      wait_windows();
      random_traffic(RAM, 10, 16, 2, 1'b0);
    end
    // After rst_ring_n alone the core keeps its CONFIG copy until the next CONFIG write. A CAUSE
    // clear that crosses in between must not bring the ring's reset value (read-ahead on) back.
    // Blocks 8 and 9 were written long before, so neither is answered from the scheduler.
    begin
      Xfer beats[$];
      int gap;
      ring_write(REG_CONFIG, 8'h02);
      ring_cycles(14);
      ring_reset(2);
      ring_cycles(14);
      ring_write(REG_CAUSE, 8'hff);
      ring_cycles(14);
      cycles(100);
      enqueue_burst(RAM, 1'b0, window_address(RAM, 8), 3'd2, INCR4, 4, 0, beats);
      wait_windows();
      gap = beats[2].done_edge - beats[1].done_edge;
      note($sformatf("read-ahead off: second block of the burst %0d cycles after the first", gap));
      if (gap < 10)
        fail($sformatf("second block of a burst %0d cycles after the first with read-ahead off", gap));
    end

    ring_write(REG_CONFIG, 8'h03);
    ring_cycles(14);
    wait_windows();
    wait_nvm_quiet();
    cycles(60);
    ring_expect(REG_STATUS, 8'h3f, 8'h07, "STATUS when idle", 20);
  endtask

  // ------------------------------------------------------------------
  // Random traffic

  task automatic run_random();
    start_up();
    wait_ready();
    nvm_ready_percent = 70;
    nvm_response_percent = 80;
    nvm_latency_min = 1;
    nvm_latency_max = 16;
    fork
      random_traffic(RAM, 220, 48, 4, 1'b1);
      random_traffic(NVM, 140, 48, 4, 1'b1);
    join
  endtask

  // ------------------------------------------------------------------
  // Counterexamples of the protocol models

  // A read burst that has fetched its next block ahead, held open by BUSY cycles across a
  // key load. The beats after the commit must decrypt with the new key, the second word of
  // the block already fetched included. Without the settling time the load meets fetches
  // still in flight.
  task automatic read_ahead_across_commit(int window, int base, bit [2:0] burst, int held_beat,
                                          int settle = 40);
    Xfer beats[$];
    for (int i = 0; i < 4; i++) write_block(window, base + i, {$urandom, $urandom});
    cycles(40);
    wait_nvm_quiet();
    enqueue_burst(window, 1'b0, window_address(window, base), 3'd2, burst, 8, 0, beats);
    beats[held_beat].hold = 1'b1;
    wait_xfer(beats[held_beat - 1]);
    cycles(settle);
    queue_key(window, {$urandom, $urandom}, {$urandom, $urandom}, 0);
    wait_keys();
    beats[held_beat].hold = 1'b0;
    wait_xfer(beats[7]);
    if (beats[held_beat].done_edge <= key_event_edge[window][$])
      fail("beat after the key load done before the commit");
  endtask

  // Key commits swept over a write burst and the read burst behind it, so that the commit
  // meets a word pair, a read-ahead fetch and a held data phase
  task automatic commit_sweep(int window);
    Xfer beats[$];
    for (int offset = 0; offset <= 60; offset++) begin
      int base = 8 * (offset % 4);
      queue_key(window, {$urandom, $urandom}, {$urandom, $urandom}, 0);
      key_beats[$].gap = offset;
      if (offset % 2) enqueue_burst(window, 1'b1, window_address(window, base), 3'd2, INCR8, 8, 0, beats);
      enqueue_burst(window, 1'b0, window_address(window, base), 3'd2, offset % 6 == 0 ? INCR : INCR16, 12, 0, beats);
      wait_keys();
      wait_window(window);
      read_word(window, window_address(window, base, 4), beats[0]);
    end
  endtask

  // A partial write, then a whole-block write to the same block whose start is swept so that
  // it meets the merge as it leaves the cipher. The block must end up as the pair wrote it.
  task automatic merge_against_pair(int window, int first_block, int last_start);
    for (int start = 2; start <= last_start; start++) begin
      int block = first_block + start;
      block_t value = {$urandom, $urandom};
      Xfer partial = new_xfer(window, 1'b1, window_address(window, block, 0), 3'd2, $urandom);
      Xfer low = new_xfer(window, 1'b1, window_address(window, block, 0), 3'd2, value[31:0]);
      Xfer high = new_xfer(window, 1'b1, window_address(window, block, 4), 3'd2, value[63:32]);
      Xfer x;
      low.idle_before = start - 1;
      enqueue(partial);
      enqueue(low);
      enqueue(high);
      x = new_xfer(window, 1'b0, window_address(window, block, 0), 3'd2);
      x.word_given = 1'b1;
      x.given_word = value[31:0];
      enqueue(x);
      wait_window(window);
      if (partial.taken_edge + start != low.taken_edge)
        note($sformatf("pair started %0d cycles after the partial write", low.taken_edge - partial.taken_edge));
      cycles(40);
      read_word(window, window_address(window, block, 0), x);
      read_word(window, window_address(window, block, 4), x);
    end
  endtask

  // An undefined-length INCR read held in BUSY after its second beat, with a key load of its
  // window early in the pause. The beats after the pause must be fetched again and decrypted
  // with the new key, each within the bound.
  task automatic busy_pause_across_commit(int window, bit [31:0] address, int pause = 200);
    Xfer beats[$];
    enqueue_burst(window, 1'b0, address, 3'd2, INCR, 16, 0, beats);
    beats[2].hold = 1'b1;
    for (int i = 2; i < 16; i++) beats[i].limit = 100;
    wait_xfer(beats[1]);
    queue_key(window, {$urandom, $urandom}, {$urandom, $urandom}, 0);
    key_beats[$ - 7].gap = 1;
    wait_keys();
    // Read the edge count between the edge and the drive of the cycle, where it is settled
    while (edge_count < beats[1].done_edge + pause - 1) begin
      @(posedge clk);
      #(drive_delay_ns / 2.0);
    end
    beats[2].hold = 1'b0;
    wait_xfer(beats[15]);
    if (key_event_edge[window][$] > beats[2].taken_edge)
      fail($sformatf("key of the %s window committed after the BUSY pause", window == RAM ? "RAM" : "NVM"));
  endtask

  task automatic run_protocol();
    start_up();
    wait_ready();
    nvm_latency_min = 4;
    nvm_latency_max = 4;
    fork
      merge_against_pair(RAM, 100, 30);
      merge_against_pair(NVM, 100, 50);
    join
    read_ahead_across_commit(RAM, 0, INCR, 2);
    read_ahead_across_commit(RAM, 16, INCR8, 2);
    read_ahead_across_commit(RAM, 32, INCR16, 2);
    read_ahead_across_commit(RAM, 48, INCR, 1);
    read_ahead_across_commit(RAM, 64, INCR8, 3);
    read_ahead_across_commit(NVM, 200, INCR, 2);
    read_ahead_across_commit(NVM, 216, INCR16, 1);
    nvm_latency_min = 20;
    nvm_latency_max = 40;
    read_ahead_across_commit(NVM, 232, INCR, 2, 0);
    read_ahead_across_commit(NVM, 248, INCR8, 3, 0);
    nvm_latency_min = 2;
    nvm_latency_max = 12;
    commit_sweep(RAM);
    commit_sweep(NVM);

    // Long BUSY pauses over a commit
    wait_nvm_quiet();
    nvm_latency_min = 0;
    nvm_latency_max = 3;
    busy_pause_across_commit(RAM, 32'h0000_0800);
    busy_pause_across_commit(NVM, 32'h2900_0000);
  endtask

  // ------------------------------------------------------------------
  // Read rate of one long burst, a run outside sign-off

  task automatic run_read_rate();
    Xfer beats[$];
    real rate;
    start_up();
    wait_ready();
    enqueue_burst(RAM, 1'b0, 32'h0000_0800, 3'd2, INCR, 256, 0, beats);
    wait_xfer(beats[255]);
    // From the fourth block on, past the latency of the first fetches
    rate = block_interval(beats, 3, beats, 3 + whole_turns(124), whole_turns(124));
    $display("FIGURE ram_burst_block_cycles %.3f", rate);
    if (rate > 12.0 / real'(unroll))
      fail($sformatf("RAM burst reads take %.3f cycles per block, target 12/U = %.3f", rate, 12.0 / real'(unroll)));
  endtask

  // ------------------------------------------------------------------
  // Cipher model against the reference vectors, at time 0

  block_t cipher_vectors [320];

  task automatic check_cipher_model();
    block_t paper;
    for (int i = 0; i < 320; i++) cipher_vectors[i] = '0;
    $readmemh("tests/cases/cipher_vectors.hex", cipher_vectors);
    for (int i = 0; i < 64; i++) begin
      block_t w0 = cipher_vectors[5 * i];
      block_t k0 = cipher_vectors[5 * i + 1];
      block_t tweak = cipher_vectors[5 * i + 2];
      block_t plain = cipher_vectors[5 * i + 3];
      block_t cipher = cipher_vectors[5 * i + 4];
      if (i > 1 && cipher == '0) fail("cipher vectors missing");
      if (encrypt(plain, tweak, w0, k0) != cipher) fail($sformatf("cipher model encrypts vector %0d wrongly", i));
      if (decrypt(cipher, tweak, w0, k0) != plain) fail($sformatf("cipher model decrypts vector %0d wrongly", i));
    end
    // QARMA-64 test vector with the first S-box of the paper
    paper = encrypt(64'hFB623599DA6E8127, 64'h477D469DEC0B8762, 64'h84BE85CE9804E94B, 64'hEC2802D4E0A488E9, SBOX_SIGMA0);
    if (paper != 64'h3EE99A6C82AF0C38) fail("cipher model misses the QARMA-64 test vector");
  endtask

  // ------------------------------------------------------------------
  // Main

  real simulated_limit_us = 600.0;

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    void'($urandom(seed));
    check_cipher_model();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "subblock": run_subblock();
      "resets_core": run_resets_core();
      "resets_ring": run_resets_ring();
      "resets_min": run_resets_min();
      "keys": run_keys();
      "startup": run_startup();
      "nvm": run_nvm();
      "ring": run_ring();
      "random": run_random();
      "protocol": run_protocol();
      "read_rate": run_read_rate();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_windows();
    cycles(20);
    if (alarm_cause != 4'b0000) fail($sformatf("alarm cause %04b at the end", alarm_cause));
    note($sformatf("%0d RAM and %0d NVM transfers, %0d and %0d reads checked, %0d NVM reads, %0d NVM writes, %0d NVM answers across rst_n, %0d key commits, %0d transfers held across one, %0d ring frames",
                   xfer_count[RAM], xfer_count[NVM], read_checks[RAM], read_checks[NVM], nvm_reads, nvm_writes,
                   nvm_stale_responses, key_commits, held_across_commit, ring_frames));
    pass();
  end

  initial begin : watchdog
    #(simulated_limit_us * 1000.0);
    fail("watchdog: no verdict in time");
  end

endmodule
