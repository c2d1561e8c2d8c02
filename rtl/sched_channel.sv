// One channel of the scheduler. Every write holds an entry of the in-flight
// table from admission until the memory side takes its ciphertext, and reads
// are answered from that table, from a merge in progress or through memory
// and the cipher. Ciphertext streams from the cipher into a short write-back
// queue, which keeps the cipher's order, so writes to one block reach memory
// in bus order. The cipher announces each leaving block one cycle ahead, and
// the answer to the bus port is prepared from that in registers.
module sched_channel #(
  parameter int U = 3,
  parameter int BW = 11,
  parameter int TAG_W = 6,
  parameter int WB_DEPTH = 0,
  // Read slot of the bus port, carried with a read and its tag
  parameter int SLOT_W = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 startup_done,
  input  logic                 port_idle,
  input  logic                 mem_idle,
  output logic                 empty,
  output logic                 merge_read_error,
  output logic                 write_error,

  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic                 op_write,
  input  logic [BW-1:0]        op_block,
  input  logic [7:0]           op_mask,
  input  logic [63:0]          op_share0,
  input  logic [63:0]          op_share1,
  input  logic [SLOT_W-1:0]    op_slot,

  output logic                 dec_next_valid,
  output logic [SLOT_W-1:0]    dec_next_slot,
  output logic [7:0]           dec_next_mask,
  output logic [63:0]          dec_share0,
  output logic [63:0]          dec_share1,
  output logic [63:0]          dec_base0,
  output logic [63:0]          dec_base1,

  output logic                 fwd_valid,
  output logic [SLOT_W-1:0]    fwd_slot,
  output logic                 fwd_error,
  output logic [63:0]          fwd_share0,
  output logic [63:0]          fwd_share1,

  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  input  logic                 mem_read_ok,
  output logic                 mem_req_write,
  output logic [BW-1:0]        mem_req_block,
  output logic [63:0]          mem_req_wdata,
  output logic [BW+5:0]        mem_req_tag,
  input  logic                 mem_rsp_valid,
  output logic                 mem_rsp_ready,
  input  logic                 mem_rsp_write,
  input  logic [63:0]          mem_rsp_data,
  input  logic                 mem_rsp_error,
  input  logic [BW+5:0]        mem_rsp_tag,

  output logic                 cipher_in_valid,
  input  logic                 cipher_in_ready,
  output logic                 cipher_in_decrypt,
  output logic [63:0]          cipher_in_share0,
  output logic [63:0]          cipher_in_share1,
  output logic [31:0]          cipher_in_addr,
  output logic [TAG_W-1:0]     cipher_in_tag,
  input  logic                 cipher_next_valid,
  input  logic                 cipher_next_decrypt,
  input  logic [TAG_W-1:0]     cipher_next_tag,
  input  logic [63:0]          cipher_out_share0,
  input  logic [63:0]          cipher_out_share1,
  input  logic                 cipher_ct_valid,
  input  logic [63:0]          cipher_ct_data,
  input  logic [TAG_W-1:0]     cipher_ct_tag,
  input  logic                 cipher_busy
);

  // A write holds its entry about 30 cycles (queued, 26 in the cipher, write-back), and the
  // cipher takes one block every 12/U cycles: 8 entries at U = 3, 16 at U = 6.
  localparam int ENTRIES = (32 * U + 11) / 12;
  localparam int IDX = $clog2(ENTRIES);
  localparam int ORDER = 1 << IDX;
  localparam int WB_SLOTS = (WB_DEPTH == 0) ? ENTRIES : WB_DEPTH;
  localparam int WB_COUNT_W = $clog2(WB_SLOTS + 1);
  localparam int WB_PATIENCE = 4;

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_MERGE = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [2:0] ENTRY_FREE = 3'd0;
  localparam logic [2:0] ENTRY_MERGE = 3'd1;
  localparam logic [2:0] ENTRY_QUEUED = 3'd2;
  localparam logic [2:0] ENTRY_CIPHER = 3'd3;
  localparam logic [2:0] ENTRY_COMMIT = 3'd4;

  function automatic logic [63:0] merge_bytes(input logic [7:0] mask, input logic [63:0] fresh, input logic [63:0] base);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = mask[b] ? fresh[8*b +: 8] : base[8*b +: 8];
    end
    return result;
  endfunction

  // In-flight table
  logic [2:0]          entry_state [ENTRIES];
  logic [ENTRIES-1:0]  entry_latest;
  logic [BW-1:0]       entry_block [ENTRIES];
  logic [7:0]          entry_mask [ENTRIES];
  logic [63:0]         entry_share0 [ENTRIES];
  logic [63:0]         entry_share1 [ENTRIES];

  // Encryption order of queued entries
  logic [IDX-1:0]      order [ORDER];
  logic [IDX:0]        push_ptr;
  logic [IDX:0]        enc_ptr;

  logic [4:0]          reads_in_flight;
  logic [2:0]          wb_wait;

  // Lookup of the latest entry of the operation's block
  logic [ENTRIES-1:0]  hit_vector;
  logic [ENTRIES-1:0]  merge_vector;
  logic [ENTRIES-1:0]  free_vector;
  logic                hit;
  logic                hit_merge;
  logic [IDX-1:0]      hit_index;
  logic                have_free;
  logic [IDX-1:0]      free_index;
  logic [63:0]         hit_share0;
  logic [63:0]         hit_share1;

  always_comb begin
    hit_index = '0;
    free_index = '0;
    hit_share0 = '0;
    hit_share1 = '0;
    for (int k = ENTRIES - 1; k >= 0; k--) begin
      hit_vector[k] = entry_state[k] != ENTRY_FREE && entry_latest[k] && entry_block[k] == op_block;
      merge_vector[k] = entry_state[k] == ENTRY_MERGE;
      free_vector[k] = entry_state[k] == ENTRY_FREE;
      if (hit_vector[k]) begin
        hit_index = IDX'(k);
      end
      if (free_vector[k]) begin
        free_index = IDX'(k);
      end
    end
    // At most one entry of a block is the latest, so the hit vector selects by AND-OR.
    for (int k = 0; k < ENTRIES; k++) begin
      hit_share0 |= {64{hit_vector[k]}} & entry_share0[k];
      hit_share1 |= {64{hit_vector[k]}} & entry_share1[k];
    end
  end

  assign hit = |hit_vector;
  assign hit_merge = |(hit_vector & merge_vector);
  assign have_free = |free_vector;

  // Block leaving the cipher in the next cycle
  logic [1:0]          next_kind;
  logic [IDX-1:0]      next_index;
  logic                plain_next;
  logic                merge_next;
  logic                bypass_next;
  logic                stall_on_merge;

  assign next_kind = cipher_next_tag[5:4];
  assign next_index = cipher_next_tag[IDX-1:0];
  assign plain_next = cipher_next_valid && cipher_next_decrypt && next_kind == KIND_READ;
  assign merge_next = cipher_next_valid && cipher_next_decrypt && next_kind == KIND_MERGE;

  // A read that stalls on exactly that merge is answered from it in the next cycle.
  assign bypass_next = stall_on_merge && merge_next && next_index == hit_index;

  // The same block as it leaves
  logic                plain_now;
  logic                merge_now;
  logic                bypass;
  logic [IDX-1:0]      out_index;
  logic [7:0]          merge_mask;
  logic [63:0]         merge_base0;
  logic [63:0]         merge_base1;
  logic [63:0]         merged_share0;
  logic [63:0]         merged_share1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      plain_now <= 1'b0;
      merge_now <= 1'b0;
      bypass <= 1'b0;
    end else begin
      plain_now <= plain_next;
      merge_now <= merge_next;
      bypass <= bypass_next;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_next) begin
      out_index <= next_index;
      merge_mask <= entry_mask[next_index];
      merge_base0 <= entry_share0[next_index];
      merge_base1 <= entry_share1[next_index];
    end
  end

  assign merged_share0 = merge_bytes(merge_mask, merge_base0, cipher_out_share0);
  assign merged_share1 = merge_bytes(merge_mask, merge_base1, cipher_out_share1);

  // Memory responses
  logic [1:0]          rsp_kind;
  logic [IDX-1:0]      rsp_index;
  logic                rsp_read;
  logic                rsp_to_cipher;
  logic                rsp_fail;
  logic                rsp_taken;

  assign rsp_kind = mem_rsp_tag[5:4];
  assign rsp_index = mem_rsp_tag[IDX-1:0];
  assign rsp_read = mem_rsp_valid && !mem_rsp_write;
  assign rsp_to_cipher = rsp_read && !mem_rsp_error;
  assign rsp_fail = rsp_read && mem_rsp_error;
  assign mem_rsp_ready = !rsp_to_cipher || cipher_in_ready;
  assign rsp_taken = mem_rsp_valid && mem_rsp_ready;
  assign merge_read_error = rsp_fail && rsp_kind == KIND_MERGE;
  assign write_error = mem_rsp_valid && mem_rsp_write && mem_rsp_error;

  // Write-back queue
  logic                   ct_write;
  logic [IDX-1:0]         ct_index;
  logic                   wb_ready;
  logic                   wb_taken;
  logic                   wb_urgent;
  logic                   wb_crowded;
  logic [IDX-1:0]         wb_index;
  logic [WB_COUNT_W-1:0]  wb_count;

  assign ct_write = cipher_ct_valid && cipher_ct_tag[5:4] == KIND_WRITE;
  assign ct_index = cipher_ct_tag[IDX-1:0];

  // The index field of a tag is four bits wide whatever the table size.
  logic unused_tag_bits;
  assign unused_tag_bits = ^{cipher_next_tag, cipher_ct_tag};

  sched_writeback #(
    .DEPTH(WB_SLOTS),
    .WIDTH(IDX + 64)
  ) u_writeback (
    .clk(clk),
    .rst_n(rst_n),
    .push(ct_write),
    .push_data({ct_index, cipher_ct_data}),
    .pop(wb_taken),
    .head_valid(wb_ready),
    .head_data({wb_index, mem_req_wdata}),
    .count(wb_count)
  );

  // Reads stay off the memory port while the queue is one short of full. Every cycle without
  // a read then writes one block back, and the cipher delivers at most one, so it never
  // overflows. Where the queue holds a whole table, the table bounds it anyway.
  assign wb_urgent = wb_ready && wb_wait >= 3'(WB_PATIENCE);
  assign wb_crowded = wb_count >= WB_COUNT_W'(WB_SLOTS - 1);

  // Operation acceptance
  logic                full_write;
  logic                needs_read;
  logic                read_slot_free;
  logic                accept;
  logic                accept_forward;
  logic                accept_alloc;
  logic                issue_read;

  assign full_write = op_mask == 8'hFF;
  assign needs_read = !hit && !(op_write && full_write);
  assign read_slot_free = mem_req_ready && mem_read_ok && !wb_urgent && !wb_crowded;

  always_comb begin
    accept = 1'b0;
    stall_on_merge = 1'b0;
    if (op_valid && startup_done) begin
      if (!op_write) begin
        if (bypass) begin
          accept = 1'b1;
        end else if (hit_merge) begin
          stall_on_merge = 1'b1;
        end else if (hit) begin
          accept = !rsp_fail;
        end else begin
          accept = read_slot_free;
        end
      end else if (!merge_now && !hit_merge && have_free) begin
        accept = needs_read ? read_slot_free : 1'b1;
      end
    end
  end

  assign op_ready = accept;
  assign accept_forward = accept && !op_write && !bypass && hit;
  assign accept_alloc = accept && op_write;
  assign issue_read = accept && needs_read;

  // Memory requests: reads from accepted operations, else the write-back head
  assign mem_req_valid = issue_read || wb_ready;
  assign mem_req_write = !issue_read;
  assign mem_req_block = issue_read ? op_block : entry_block[wb_index];
  assign mem_req_tag = {op_block, (op_write ? KIND_MERGE : KIND_READ), (op_write ? 4'(free_index) : 4'(op_slot))};
  assign wb_taken = !issue_read && wb_ready && mem_req_ready;

  // Cipher input: read data first, then the oldest queued write
  logic [IDX-1:0]      enc_index;
  logic                enc_ready;
  logic                enc_go;

  assign enc_index = order[enc_ptr[IDX-1:0]];
  assign enc_ready = enc_ptr != push_ptr;
  assign cipher_in_valid = rsp_to_cipher || enc_ready;
  assign cipher_in_decrypt = rsp_to_cipher;
  assign cipher_in_share0 = rsp_to_cipher ? mem_rsp_data : entry_share0[enc_index];
  assign cipher_in_share1 = rsp_to_cipher ? 64'd0 : entry_share1[enc_index];
  assign cipher_in_addr = 32'({(rsp_to_cipher ? mem_rsp_tag[BW+5:6] : entry_block[enc_index]), 3'b000});
  assign cipher_in_tag = TAG_W'(rsp_to_cipher ? mem_rsp_tag[5:0] : {KIND_WRITE, 4'(enc_index)});
  assign enc_go = !rsp_to_cipher && enc_ready && cipher_in_ready;

  // Answers to the port: the decrypted block with the merge base, announced a cycle ahead
  assign dec_next_valid = plain_next || bypass_next;
  assign dec_next_slot = plain_next ? cipher_next_tag[SLOT_W-1:0] : op_slot;
  assign dec_next_mask = bypass_next ? entry_mask[next_index] : 8'h00;
  assign dec_share0 = cipher_out_share0;
  assign dec_share1 = cipher_out_share1;
  assign dec_base0 = merge_base0;
  assign dec_base1 = merge_base1;

  assign fwd_valid = accept_forward || rsp_fail && rsp_kind == KIND_READ;
  assign fwd_slot = rsp_fail ? mem_rsp_tag[SLOT_W-1:0] : op_slot;
  assign fwd_error = rsp_fail;
  assign fwd_share0 = hit_share0;
  assign fwd_share1 = hit_share1;

  // New entry contents
  logic [63:0] alloc_share0;
  logic [63:0] alloc_share1;
  logic        alloc_queued;

  assign alloc_queued = full_write || hit;
  assign alloc_share0 = full_write ? op_share0 : merge_bytes(op_mask, op_share0, hit_share0);
  assign alloc_share1 = full_write ? op_share1 : merge_bytes(op_mask, op_share1, hit_share1);

  // Table state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < ENTRIES; k++) begin
        entry_state[k] <= ENTRY_FREE;
      end
      entry_latest <= '0;
    end else begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (accept_alloc && free_index == IDX'(k)) begin
          entry_state[k] <= alloc_queued ? ENTRY_QUEUED : ENTRY_MERGE;
          entry_latest[k] <= 1'b1;
        end else begin
          if (accept_alloc && hit_vector[k]) begin
            entry_latest[k] <= 1'b0;
          end
          if (merge_now && out_index == IDX'(k)) begin
            entry_state[k] <= ENTRY_QUEUED;
          end
          if (enc_go && enc_index == IDX'(k)) begin
            entry_state[k] <= ENTRY_CIPHER;
          end
          if (ct_write && ct_index == IDX'(k)) begin
            entry_state[k] <= ENTRY_COMMIT;
          end
          if (wb_taken && wb_index == IDX'(k)) begin
            entry_state[k] <= ENTRY_FREE;
          end
          if (merge_read_error && rsp_index == IDX'(k)) begin
            entry_state[k] <= ENTRY_FREE;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < ENTRIES; k++) begin
      if (accept_alloc && free_index == IDX'(k)) begin
        entry_block[k] <= op_block;
        entry_mask[k] <= op_mask;
        entry_share0[k] <= alloc_share0;
        entry_share1[k] <= alloc_share1;
      end else if (merge_now && out_index == IDX'(k)) begin
        entry_share0[k] <= merged_share0;
        entry_share1[k] <= merged_share1;
      end
    end
  end

  // Encryption order
  logic           push_alloc;
  logic [IDX-1:0] push_index;

  assign push_alloc = accept_alloc && alloc_queued;
  assign push_index = merge_now ? out_index : free_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_ptr <= '0;
      enc_ptr <= '0;
    end else begin
      if (push_alloc || merge_now) begin
        push_ptr <= push_ptr + 1'b1;
      end
      if (enc_go) begin
        enc_ptr <= enc_ptr + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push_alloc || merge_now) begin
      order[push_ptr[IDX-1:0]] <= push_index;
    end
  end

  // Counters. A read ends when its block leaves the cipher or when its error response is taken. The two
  // can meet in one cycle, so each counts on its own.
  logic read_deciphered;
  logic read_failed;
  assign read_deciphered = plain_now || merge_now;
  assign read_failed = rsp_fail && rsp_taken;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads_in_flight <= 5'd0;
      wb_wait <= 3'd0;
    end else begin
      reads_in_flight <= reads_in_flight + 5'(issue_read) - 5'(read_deciphered) - 5'(read_failed);
      if (!wb_ready || wb_taken) begin
        wb_wait <= 3'd0;
      end else if (!wb_urgent) begin
        wb_wait <= wb_wait + 3'd1;
      end
    end
  end

  logic table_empty;
  assign table_empty = free_vector == '1;
  assign empty = table_empty && reads_in_flight == 5'd0 && !cipher_busy && mem_idle && port_idle;

endmodule
