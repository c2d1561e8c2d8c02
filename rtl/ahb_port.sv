// AHB-Lite slave for one window of the engine. Transfers become block
// operations in a two-entry queue towards the scheduler: word writes to the
// two halves of a block in back-to-back transfers are packed into one block,
// every other write is sent with its byte mask for a read-modify-write, and
// reads land in block slots (8 at U = 3, 16 at U = 4 and 6). Inside INCR and
// WRAP bursts the port fetches the following blocks ahead into free slots at
// one block every 12/U cycles, and any write or new non-sequential transfer
// drops the slots. A key drain drops the blocks ahead and ends the burst's
// read-ahead, so that its later beats fetch their blocks again on demand.
// We keep the bus inputs of an address phase away from the queue controls:
// a write followed by a write waits one cycle in a pending register, where
// the packing is decided from registers, and the slot lookup of a sequential
// beat uses the address that the previous beat predicts.
module ahb_port #(
  parameter int U = 6,
  parameter int WINDOW_BITS = 14,
  // Read slots: the beat's own block and enough blocks ahead of it to cover a RAM read's
  // round trip of 28 cycles at one block every 12/U cycles (7 at U = 3, 10 at U = 4 and 14
  // at U = 6)
  parameter int SLOTS = (U == 3) ? 8 : 16,
  parameter int SLOT_W = $clog2(SLOTS)
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   hsel,
  input  logic [31:0]            haddr,
  input  logic [1:0]             htrans,
  input  logic                   hwrite,
  input  logic [2:0]             hsize,
  input  logic [2:0]             hburst,
  // Protection and lock are accepted and ignored.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]             hprot,
  input  logic                   hmastlock,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   hready,
  input  logic [63:0]            hwdata,
  output logic                   hreadyout,
  output logic                   hresp,
  output logic [63:0]            hrdata,

  input  logic                   startup_done,
  input  logic                   key_ok,
  input  logic                   drain,
  input  logic                   readahead_enable,
  output logic                   idle,

  output logic                   op_valid,
  input  logic                   op_ready,
  output logic                   op_write,
  output logic [WINDOW_BITS-4:0] op_block,
  output logic [7:0]             op_mask,
  output logic [63:0]            op_share0,
  output logic [63:0]            op_share1,
  output logic [SLOT_W-1:0]      op_slot,

  input  logic                   dec_next_valid,
  input  logic [SLOT_W-1:0]      dec_next_slot,
  input  logic [7:0]             dec_next_mask,
  input  logic [63:0]            dec_share0,
  input  logic [63:0]            dec_share1,
  input  logic [63:0]            dec_base0,
  input  logic [63:0]            dec_base1,

  input  logic                   fwd_valid,
  input  logic [SLOT_W-1:0]      fwd_slot,
  input  logic                   fwd_error,
  input  logic [63:0]            fwd_share0,
  input  logic [63:0]            fwd_share1
);

  localparam int BW = WINDOW_BITS - 3;
  localparam int PACE = 12 / U;
  localparam logic [31:0] WINDOW_MASK = (WINDOW_BITS >= 32) ? 32'hFFFF_FFFF : (32'd1 << WINDOW_BITS) - 32'd1;

  localparam logic [1:0] TRANS_BUSY = 2'b01;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  localparam logic [2:0] BURST_SINGLE = 3'd0;
  localparam logic [2:0] BURST_INCR = 3'd1;

  localparam logic [1:0] SLOT_FREE = 2'd0;
  localparam logic [1:0] SLOT_WAIT = 2'd1;
  localparam logic [1:0] SLOT_FULL = 2'd2;

  typedef struct packed {
    logic          write;
    logic [BW-1:0] block;
    logic [7:0]    mask;
    logic [63:0]   share0;
    logic [63:0]   share1;
    logic [SLOT_W-1:0] slot;
  } op_t;

  function automatic logic [7:0] byte_mask(input logic [2:0] offset, input logic [1:0] size);
    logic [3:0] lanes;
    case (size)
      2'd0: lanes = 4'b0001 << offset[1:0];
      2'd1: lanes = 4'b0011 << offset[1:0];
      default: lanes = 4'b1111;
    endcase
    return offset[2] ? {lanes, 4'b0000} : {4'b0000, lanes};
  endfunction

  function automatic logic [63:0] merge_bytes(input logic [7:0] mask, input logic [63:0] fresh, input logic [63:0] base);
    logic [63:0] result;
    for (int b = 0; b < 8; b++) begin
      result[8*b +: 8] = mask[b] ? fresh[8*b +: 8] : base[8*b +: 8];
    end
    return result;
  endfunction

  // Transfer in its data phase
  logic                   ap_valid;
  logic                   ap_write;
  logic [WINDOW_BITS-1:0] ap_addr;
  logic [1:0]             ap_size;
  logic [2:0]             ap_burst;
  logic                   ap_seq;
  logic                   ap_bad;
  logic                   ap_admitted;
  logic [SLOT_W-1:0]      ap_slot;
  logic                   error_second;

  // Pending write, waiting for the decision on packing
  logic                   pending_valid;
  logic                   pending_follow;
  logic [BW-1:0]          pending_block;
  logic                   pending_upper;
  logic                   pending_word;
  logic [7:0]             pending_mask;
  logic [63:0]            pending_share0;
  logic [63:0]            pending_share1;

  // Operation queue
  op_t                    queue [2];
  logic                   queue_head;
  logic [1:0]             queue_count;

  // Decrypted block arriving in this cycle, and its match with the beat
  logic                   dec_valid;
  logic [SLOT_W-1:0]      dec_slot;
  logic [7:0]             dec_mask;
  logic                   dec_match;
  logic [3:0]             dec_lower;
  logic [3:0]             dec_upper;

  // Read slots
  logic [1:0]             slot_state [SLOTS];
  logic [SLOTS-1:0]       slot_drop;
  logic [SLOTS-1:0]       slot_error;
  logic [BW-1:0]          slot_block [SLOTS];
  logic [63:0]            slot_share0 [SLOTS];
  logic [63:0]            slot_share1 [SLOTS];

  // Burst and read-ahead state
  logic                   ahead_setup;
  logic                   burst_wrap;
  logic [SLOT_W-1:0]      demand_slot;
  logic                   ahead_active;
  logic [BW-1:0]          ahead_next;
  logic [6:0]             ahead_left;
  logic [2:0]             ahead_wrap_mask;
  logic [1:0]             ahead_timer;

  // Address phase decode
  logic new_ap;
  logic bus_bad;
  logic burst_continues;
  logic drop_all;

  assign new_ap = hsel && htrans[1] && hready;
  assign bus_bad = (hsize > 3'd2) || (hsize == 3'd1 && haddr[0]) || (hsize == 3'd2 && haddr[1:0] != 2'b00) || ((haddr & ~WINDOW_MASK) != 32'd0);
  assign burst_continues = hsel && (htrans == TRANS_SEQ || htrans == TRANS_BUSY);
  assign drop_all = new_ap && (hwrite || htrans == TRANS_NONSEQ);

  // Admission
  logic admit_open;
  logic partner;
  logic write_go;
  logic write_error;
  logic read_wait;
  logic read_error;
  logic read_done;
  logic slot_hit_now;

  assign admit_open = startup_done && !drain;
  assign partner = pending_valid && pending_follow && pending_word && ap_valid && ap_write && !error_second && !ap_bad && key_ok &&
                   ap_size == 2'd2 && ap_addr[WINDOW_BITS-1:3] == pending_block && ap_addr[2] != pending_upper;
  assign write_error = ap_valid && ap_write && !error_second && admit_open && (ap_bad || !key_ok);
  assign write_go = ap_valid && ap_write && !error_second && (admit_open || partner) && !ap_bad && key_ok && queue_count != 2'd2;

  assign slot_hit_now = dec_match;
  assign read_wait = ap_valid && !ap_write && !ap_admitted && !error_second;
  assign read_error = (read_wait && admit_open && (ap_bad || !key_ok)) || (ap_valid && !ap_write && ap_admitted && !error_second && slot_state[ap_slot] == SLOT_FULL && slot_error[ap_slot]);
  assign read_done = ap_valid && !ap_write && ap_admitted && !error_second && ((slot_state[ap_slot] == SLOT_FULL && !slot_error[ap_slot]) || slot_hit_now);

  // Bus response
  logic [31:0] held_share0;
  logic [31:0] held_share1;

  always_comb begin
    if (!ap_valid) begin
      hreadyout = 1'b1;
      hresp = 1'b0;
    end else if (error_second) begin
      hreadyout = 1'b1;
      hresp = 1'b1;
    end else if (write_error || read_error) begin
      hreadyout = 1'b0;
      hresp = 1'b1;
    end else begin
      hreadyout = write_go || read_done;
      hresp = 1'b0;
    end
  end

  // Bytes of the word that come from registers: the slot, or the merge base of a read that
  // waited for a merge. Only the byte selects below sit between the cipher and hrdata.
  always_comb begin
    logic [63:0] source0;
    logic [63:0] source1;
    source0 = dec_match ? dec_base0 : slot_share0[ap_slot];
    source1 = dec_match ? dec_base1 : slot_share1[ap_slot];
    held_share0 = ap_addr[2] ? source0[63:32] : source0[31:0];
    held_share1 = ap_addr[2] ? source1[63:32] : source1[31:0];
  end

  for (genvar j = 0; j < 4; j++) begin : g_lane
    always_comb begin
      if (dec_lower[j]) begin
        hrdata[8*j +: 8] = dec_share0[8*j +: 8];
        hrdata[32 + 8*j +: 8] = dec_share1[8*j +: 8];
      end else if (dec_upper[j]) begin
        hrdata[8*j +: 8] = dec_share0[32 + 8*j +: 8];
        hrdata[32 + 8*j +: 8] = dec_share1[32 + 8*j +: 8];
      end else begin
        hrdata[8*j +: 8] = held_share0[8*j +: 8];
        hrdata[32 + 8*j +: 8] = held_share1[8*j +: 8];
      end
    end
  end

  // Write completion
  //
  // Every queue control below comes from registers except write_direct and pending_load, which
  // look at the next address phase only to see whether it is a write. The queue tail is
  // loaded with the completing write whether or not it is counted, so no data select waits
  // on the bus.
  logic       next_write;
  logic       packed_push;
  logic       pending_push;
  logic       write_alone;
  logic       write_direct;
  logic       pending_load;
  logic       pending_stay;
  logic       tail_write;
  logic       write_push;
  logic [7:0] cur_mask;
  op_t        write_item;

  assign next_write = new_ap && hwrite;
  assign packed_push = write_go && partner;
  assign pending_push = pending_valid && !partner && queue_count != 2'd2;
  assign write_alone = write_go && !partner && !pending_valid;
  assign write_direct = write_alone && !next_write;
  assign pending_load = write_go && !partner && (pending_valid || next_write);
  assign pending_stay = pending_valid && !pending_push && !packed_push;
  assign tail_write = packed_push || pending_push || write_alone;
  assign write_push = packed_push || pending_push || write_direct;

  assign cur_mask = byte_mask(ap_addr[2:0], ap_size);

  always_comb begin
    write_item.write = 1'b1;
    write_item.slot = '0;
    if (packed_push) begin
      write_item.block = pending_block;
      write_item.mask = 8'hFF;
      write_item.share0 = merge_bytes(pending_mask, pending_share0, {hwdata[31:0], hwdata[31:0]});
      write_item.share1 = merge_bytes(pending_mask, pending_share1, {hwdata[63:32], hwdata[63:32]});
    end else if (pending_valid) begin
      write_item.block = pending_block;
      write_item.mask = pending_mask;
      write_item.share0 = pending_share0;
      write_item.share1 = pending_share1;
    end else begin
      write_item.block = ap_addr[WINDOW_BITS-1:3];
      write_item.mask = cur_mask;
      write_item.share0 = {hwdata[31:0], hwdata[31:0]};
      write_item.share1 = {hwdata[63:32], hwdata[63:32]};
    end
  end

  // Read admission candidate: the new address phase or the waiting one
  logic                   cand_bus;
  logic                   cand_seq;

  assign cand_bus = new_ap && !hwrite;
  assign cand_seq = cand_bus ? (htrans == TRANS_SEQ) : ap_seq;

  // Block looked up among the slots. A sequential beat on the bus is looked up at the address
  // that follows the last beat taken, which AHB-Lite requires it to carry, so the compare
  // runs from registers in the cycle before the beat is sampled.
  logic [WINDOW_BITS-1:0] step;
  logic [WINDOW_BITS-1:0] wrap_bytes;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WINDOW_BITS-1:0] seq_addr;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [BW-1:0]          lookup_block;

  always_comb begin
    step = WINDOW_BITS'(1) << ap_size;
    case (ap_burst[2:1])
      2'd1: wrap_bytes = step << 2;
      2'd2: wrap_bytes = step << 3;
      2'd3: wrap_bytes = step << 4;
      default: wrap_bytes = '0;
    endcase
    if (ap_burst != BURST_SINGLE && !ap_burst[0]) begin
      seq_addr = (ap_addr & ~(wrap_bytes - WINDOW_BITS'(1))) | ((ap_addr + step) & (wrap_bytes - WINDOW_BITS'(1)));
    end else begin
      seq_addr = ap_addr + step;
    end
  end

  assign lookup_block = read_wait ? ap_addr[WINDOW_BITS-1:3] : seq_addr[WINDOW_BITS-1:3];

  // Slot lookup and allocation
  logic [SLOTS-1:0] hit_vector;
  logic             slot_hit;
  logic [SLOT_W-1:0] hit_index;
  logic [SLOTS-1:0] avail_vector;
  logic [SLOT_W-1:0] avail_index;

  logic [SLOTS-1:0] reuse_vector;
  logic [SLOT_W-1:0] free_index;
  logic [SLOT_W-1:0] reuse_index;

  // Free slots with and without a drop in this cycle, chosen late by drop_all
  always_comb begin
    hit_index = '0;
    free_index = '0;
    reuse_index = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      hit_vector[k] = slot_state[k] != SLOT_FREE && !slot_drop[k] && slot_block[k] == lookup_block;
      avail_vector[k] = slot_state[k] == SLOT_FREE;
      reuse_vector[k] = slot_state[k] == SLOT_FREE || slot_state[k] == SLOT_FULL;
      if (hit_vector[k]) begin
        hit_index = SLOT_W'(k);
      end
      if (avail_vector[k]) begin
        free_index = SLOT_W'(k);
      end
      if (reuse_vector[k]) begin
        reuse_index = SLOT_W'(k);
      end
    end
  end

  assign slot_hit = cand_seq && |hit_vector;
  assign avail_index = drop_all ? reuse_index : free_index;

  // Queue space, without credit for this cycle's pop so that no push waits on the scheduler
  logic       queue_pop;
  logic [1:0] queue_space;
  logic       read_push;
  logic       read_admit;
  logic       ahead_push;
  logic [BW-1:0] fetch_block;
  op_t        read_item;

  assign queue_pop = op_valid && op_ready;
  assign queue_space = 2'd2 - queue_count;
  // Admission is worked out from registers for both kinds of candidate, and the bus only
  // chooses between them. A read never passes a write that is still pending. While a read
  // waits in its data phase no new address phase can be sampled, so the two never meet.
  logic read_open;
  logic hit_any;
  logic wait_admit;
  logic wait_push;
  logic bus_seq_admit;
  logic bus_first_admit;
  logic bus_admit;
  logic bus_fetch;
  logic ahead_ready;

  assign read_open = admit_open && key_ok && !pending_stay;
  assign hit_any = |hit_vector;

  assign wait_admit = read_wait && read_open && !ap_bad && ((ap_seq && hit_any) || (|avail_vector && queue_space > {1'b0, pending_push}));
  assign wait_push = wait_admit && !(ap_seq && hit_any);

  assign bus_seq_admit = read_open && !(write_go && !partner && pending_valid) && (hit_any || (|avail_vector && queue_space > {1'b0, tail_write}));
  assign bus_first_admit = read_open && !(write_go && !partner && pending_valid) && |reuse_vector && queue_space > {1'b0, tail_write};
  assign bus_admit = cand_bus && !bus_bad && (htrans[0] ? bus_seq_admit : bus_first_admit);
  assign bus_fetch = !(htrans[0] && hit_any);

  assign read_admit = bus_admit || (!new_ap && wait_admit);
  assign read_push = (bus_admit && bus_fetch) || (!new_ap && wait_push);

  assign read_item.write = 1'b0;
  assign read_item.block = fetch_block;
  assign read_item.mask = 8'h00;
  assign read_item.share0 = 64'd0;
  assign read_item.share1 = 64'd0;
  assign read_item.slot = avail_index;

  // Read-ahead goes beside a sequential hit on the bus, and waits while any other read may issue
  assign ahead_ready = ahead_active && ahead_left != 7'd0 && ahead_timer == 2'd0 && !drain && |avail_vector && !tail_write && queue_space != 2'd0;
  assign ahead_push = ahead_ready && (new_ap ? (!hwrite && htrans[0] && hit_any) : !wait_push);

  // Block of a new read or read-ahead item
  always_comb begin
    if (new_ap) begin
      fetch_block = (!hwrite && bus_fetch) ? haddr[WINDOW_BITS-1:3] : ahead_next;
    end else begin
      fetch_block = wait_push ? ap_addr[WINDOW_BITS-1:3] : ahead_next;
    end
  end

  // Burst extent of a first beat, in blocks of its 1 KB page, from the address register in
  // the cycle after the beat is admitted
  logic [3:0]  first_beats;
  logic [6:0]  first_bytes;
  logic [7:0]  last_block;
  logic [6:0]  incr_left;
  logic [2:0]  wrap_mask;
  logic [6:0]  first_left;
  logic        first_wrap;

  always_comb begin
    case (ap_burst[2:1])
      2'd1: first_beats = 4'd4;
      2'd2: first_beats = 4'd8;
      default: first_beats = 4'd0;
    endcase
    if (ap_burst[2:1] == 2'd3) begin
      first_bytes = 7'd16 << ap_size;
    end else begin
      first_bytes = 7'({3'd0, first_beats} << ap_size);
    end
    first_wrap = ap_burst != BURST_SINGLE && !ap_burst[0];
    last_block = {1'b0, ap_addr[9:3]} + 8'(({4'd0, ap_addr[2:0]} + first_bytes - 7'd1) >> 3);
    if (ap_burst == BURST_INCR || last_block[7]) begin
      incr_left = 7'd127 - ap_addr[9:3];
    end else begin
      incr_left = last_block[6:0] - ap_addr[9:3];
    end
    case (first_bytes)
      7'd16: wrap_mask = 3'd1;
      7'd32: wrap_mask = 3'd3;
      7'd64: wrap_mask = 3'd7;
      default: wrap_mask = 3'd0;
    endcase
    if (ap_burst == BURST_SINGLE) begin
      first_left = 7'd0;
    end else if (first_wrap) begin
      first_left = {4'd0, wrap_mask};
    end else begin
      first_left = incr_left;
    end
  end

  // Address and data phase registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ap_valid <= 1'b0;
      ap_write <= 1'b0;
      ap_addr <= '0;
      ap_size <= 2'd0;
      ap_burst <= 3'd0;
      ap_seq <= 1'b0;
      ap_bad <= 1'b0;
      ap_admitted <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_second <= ap_valid && !error_second && (write_error || read_error);
      if (new_ap) begin
        ap_valid <= 1'b1;
        ap_write <= hwrite;
        ap_addr <= haddr[WINDOW_BITS-1:0];
        ap_size <= hsize[1:0];
        ap_burst <= hburst;
        ap_seq <= htrans == TRANS_SEQ;
        ap_bad <= bus_bad;
        ap_admitted <= read_admit;
      end else begin
        if (ap_valid && hreadyout) begin
          ap_valid <= 1'b0;
        end
        if (read_admit) begin
          ap_admitted <= 1'b1;
        end
      end
    end
  end

  // Pending write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      pending_follow <= 1'b0;
    end else begin
      pending_valid <= pending_load || pending_stay;
      if (pending_load) begin
        pending_follow <= new_ap;
      end else if (new_ap) begin
        pending_follow <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (write_go && !partner) begin
      pending_block <= ap_addr[WINDOW_BITS-1:3];
      pending_upper <= ap_addr[2];
      pending_word <= ap_size == 2'd2;
      pending_mask <= cur_mask;
      pending_share0 <= {hwdata[31:0], hwdata[31:0]};
      pending_share1 <= {hwdata[63:32], hwdata[63:32]};
    end
  end

  // Operation queue, a ring of two
  //
  // The tail and the free entries are kept in registers of their own, so that queue_head
  // drives only the output select towards the scheduler.
  logic       fetch_push;
  logic [1:0] count_base;
  logic       head_next;
  logic       queue_tail;
  logic [1:0] entry_free;
  logic [1:0] free_base;
  logic [1:0] free_fetch;

  // A read or read-ahead push is known last, so it only selects between prepared values
  assign fetch_push = read_push || ahead_push;
  assign head_next = queue_head ^ queue_pop;
  assign count_base = queue_count + 2'(write_push) - 2'(queue_pop);

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      free_base[e] = count_base == 2'd0 || (count_base == 2'd1 && head_next != 1'(e));
      free_fetch[e] = count_base == 2'd0 && head_next != 1'(e);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= 1'b0;
      queue_count <= 2'd0;
      queue_tail <= 1'b0;
      entry_free <= 2'b11;
    end else begin
      queue_head <= head_next;
      queue_count <= fetch_push ? count_base + 2'd1 : count_base;
      queue_tail <= fetch_push ? head_next ^ !count_base[0] : head_next ^ count_base[0];
      entry_free <= fetch_push ? free_fetch : free_base;
    end
  end

  // Free entries are loaded in every cycle and counted only when pushed. The tail takes the
  // write item whenever a write may leave (tail_write), and a read or read-ahead item
  // otherwise, so that no wide select waits on the bus.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (entry_free[e]) begin
        queue[e] <= (tail_write && queue_tail == 1'(e)) ? write_item : read_item;
      end
    end
  end

  assign op_valid = queue_count != 2'd0;
  assign op_write = queue[queue_head].write;
  assign op_block = queue[queue_head].block;
  assign op_mask = queue[queue_head].mask;
  assign op_share0 = queue[queue_head].share0;
  assign op_share1 = queue[queue_head].share1;
  assign op_slot = queue[queue_head].slot;

  assign idle = queue_count == 2'd0 && !pending_valid;

  // Decrypted block of the next cycle, matched against the slot the beat will wait on then.
  // Every candidate slot is compared ahead, and the bus only picks the result.
  logic [SLOT_W-1:0] bus_slot;
  logic [SLOT_W-1:0] wait_slot;
  logic [SLOT_W-1:0] ap_slot_next;
  logic       bus_slot_match;
  logic       wait_slot_match;
  logic       upper_next;
  logic       match_next;

  assign bus_slot = htrans[0] ? (hit_any ? hit_index : free_index) : reuse_index;
  assign wait_slot = (ap_seq && hit_any) ? hit_index : free_index;
  assign ap_slot_next = new_ap ? bus_slot : (wait_admit ? wait_slot : ap_slot);

  always_comb begin
    if (htrans[0]) begin
      bus_slot_match = hit_any ? dec_next_slot == hit_index : dec_next_slot == free_index;
    end else begin
      bus_slot_match = dec_next_slot == reuse_index;
    end
    if (wait_admit) begin
      wait_slot_match = dec_next_slot == wait_slot;
    end else begin
      wait_slot_match = dec_next_slot == ap_slot;
    end
  end

  assign upper_next = new_ap ? haddr[2] : ap_addr[2];
  assign match_next = dec_next_valid && (new_ap ? bus_slot_match : wait_slot_match);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ap_slot <= '0;
    end else begin
      ap_slot <= ap_slot_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
      dec_match <= 1'b0;
      dec_lower <= 4'd0;
      dec_upper <= 4'd0;
    end else begin
      dec_valid <= dec_next_valid;
      dec_match <= match_next;
      dec_lower <= {4{match_next && !upper_next}} & ~dec_next_mask[3:0];
      dec_upper <= {4{match_next && upper_next}} & ~dec_next_mask[7:4];
    end
  end

  always_ff @(posedge clk) begin
    dec_slot <= dec_next_slot;
    dec_mask <= dec_next_mask;
  end

  // Slot state
  logic [SLOTS-1:0] arrive;
  logic [SLOTS-1:0] alloc_slot;
  logic       new_block;
  logic       release_demand;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      alloc_slot[k] = (read_push && drop_all) ? reuse_index == SLOT_W'(k) : ((read_push || ahead_push) && free_index == SLOT_W'(k));
    end
  end

  assign new_block = slot_block[demand_slot] != lookup_block;
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      arrive[k] = (dec_valid && dec_slot == SLOT_W'(k)) || (fwd_valid && fwd_slot == SLOT_W'(k));
    end
  end

  assign release_demand = read_admit && cand_seq && !burst_wrap && new_block && slot_state[demand_slot] == SLOT_FULL;

  // A key drain drops every read-ahead block but the one the waiting beat owns, so that later
  // beats are fetched again and decrypted under the new key.
  logic [SLOTS-1:0] beat_owns;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      beat_owns[k] = ap_valid && !ap_write && ap_admitted && ap_slot == SLOT_W'(k);
    end
  end

  // An allocation wins over every other update. It is applied last because it arrives late.
  logic [1:0]       state_next [SLOTS];
  logic [SLOTS-1:0] drop_next;
  logic [SLOTS-1:0] error_next;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      state_next[k] = slot_state[k];
      drop_next[k] = slot_drop[k];
      error_next[k] = slot_error[k];
      if (arrive[k]) begin
        state_next[k] = (slot_drop[k] || drop_all) ? SLOT_FREE : SLOT_FULL;
        drop_next[k] = 1'b0;
        error_next[k] = fwd_valid && fwd_slot == SLOT_W'(k) && fwd_error;
      end else if (drop_all && slot_state[k] == SLOT_WAIT) begin
        drop_next[k] = 1'b1;
      end else if (drop_all || (release_demand && demand_slot == SLOT_W'(k))) begin
        state_next[k] = SLOT_FREE;
      end else if (drain && !beat_owns[k] && slot_state[k] == SLOT_WAIT) begin
        drop_next[k] = 1'b1;
      end else if (drain && !beat_owns[k] && slot_state[k] == SLOT_FULL) begin
        state_next[k] = SLOT_FREE;
      end
      if (alloc_slot[k]) begin
        state_next[k] = SLOT_WAIT;
        drop_next[k] = 1'b0;
        error_next[k] = slot_error[k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_state[k] <= SLOT_FREE;
      end
      slot_drop <= '0;
      slot_error <= '0;
    end else begin
      for (int k = 0; k < SLOTS; k++) begin
        slot_state[k] <= state_next[k];
      end
      slot_drop <= drop_next;
      slot_error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      if (alloc_slot[k]) begin
        slot_block[k] <= fetch_block;
      end
      if (dec_valid && dec_slot == SLOT_W'(k)) begin
        slot_share0[k] <= merge_bytes(dec_mask, dec_base0, dec_share0);
        slot_share1[k] <= merge_bytes(dec_mask, dec_base1, dec_share1);
      end else if (fwd_valid && fwd_slot == SLOT_W'(k)) begin
        slot_share0[k] <= fwd_share0;
        slot_share1[k] <= fwd_share1;
      end
    end
  end

  // Read-ahead
  logic [BW-1:0] ahead_step;

  assign ahead_step = burst_wrap ? ((ahead_next & ~BW'(ahead_wrap_mask)) | ((ahead_next + BW'(1)) & BW'(ahead_wrap_mask))) : ahead_next + BW'(1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_wrap <= 1'b0;
      demand_slot <= '0;
      ahead_active <= 1'b0;
      ahead_next <= '0;
      ahead_left <= 7'd0;
      ahead_wrap_mask <= 3'd0;
      ahead_timer <= 2'd0;
      ahead_setup <= 1'b0;
    end else begin
      // The address register holds the first beat in the cycle after its admission
      ahead_setup <= read_admit && !cand_seq;
      if (ahead_setup) begin
        burst_wrap <= first_wrap;
        ahead_active <= readahead_enable && ap_burst != BURST_SINGLE;
        ahead_left <= first_left;
        ahead_wrap_mask <= wrap_mask;
        if (first_wrap) begin
          ahead_next <= (ap_addr[WINDOW_BITS-1:3] & ~BW'(wrap_mask)) | ((ap_addr[WINDOW_BITS-1:3] + BW'(1)) & BW'(wrap_mask));
        end else begin
          ahead_next <= ap_addr[WINDOW_BITS-1:3] + BW'(1);
        end
      end
      if (ahead_timer != 2'd0) begin
        ahead_timer <= ahead_timer - 2'd1;
      end
      if (hready && !burst_continues) begin
        ahead_active <= 1'b0;
      end
      if (read_admit) begin
        demand_slot <= ap_slot_next;
      end
      if (read_admit && cand_seq && !slot_hit) begin
        ahead_active <= 1'b0;
      end
      // A drain frees the slots ahead of the beat, and the commit behind it ends the read-ahead:
      // blocks fetched ahead from here on would hold the slots that later beats need.
      if (drain) begin
        ahead_active <= 1'b0;
      end
      if (read_push) begin
        ahead_timer <= 2'(PACE - 1);
      end
      if (ahead_push) begin
        ahead_next <= ahead_step;
        ahead_left <= ahead_left - 7'd1;
        ahead_timer <= 2'(PACE - 1);
      end
    end
  end

endmodule
