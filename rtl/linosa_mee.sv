// Masked memory-encryption engine, top level
module linosa_mee #(
  parameter int U = 3
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clk_ring,
  input  logic        rst_ring_n,

  input  logic        ahb_ram_hsel,
  input  logic [31:0] ahb_ram_haddr,
  input  logic [1:0]  ahb_ram_htrans,
  input  logic        ahb_ram_hwrite,
  input  logic [2:0]  ahb_ram_hsize,
  input  logic [2:0]  ahb_ram_hburst,
  input  logic [3:0]  ahb_ram_hprot,
  input  logic        ahb_ram_hmastlock,
  input  logic        ahb_ram_hready,
  input  logic [63:0] ahb_ram_hwdata,
  output logic        ahb_ram_hreadyout,
  output logic        ahb_ram_hresp,
  output logic [63:0] ahb_ram_hrdata,

  input  logic        ahb_nvm_hsel,
  input  logic [31:0] ahb_nvm_haddr,
  input  logic [1:0]  ahb_nvm_htrans,
  input  logic        ahb_nvm_hwrite,
  input  logic [2:0]  ahb_nvm_hsize,
  input  logic [2:0]  ahb_nvm_hburst,
  input  logic [3:0]  ahb_nvm_hprot,
  input  logic        ahb_nvm_hmastlock,
  input  logic        ahb_nvm_hready,
  input  logic [63:0] ahb_nvm_hwdata,
  output logic        ahb_nvm_hreadyout,
  output logic        ahb_nvm_hresp,
  output logic [63:0] ahb_nvm_hrdata,

  output logic        nvm_req_valid,
  input  logic        nvm_req_ready,
  output logic [31:0] nvm_req_addr,
  output logic        nvm_req_write,
  output logic [63:0] nvm_req_wdata,
  input  logic        nvm_rsp_valid,
  output logic        nvm_rsp_ready,
  input  logic [63:0] nvm_rsp_rdata,
  input  logic        nvm_rsp_error,

  input  logic        key_valid,
  input  logic [31:0] key_data,
  input  logic        key_channel,
  input  logic [2:0]  key_index,
  output logic        key_ready,

  input  logic        ent_valid,
  input  logic [31:0] ent_data,
  output logic        ent_ready,

  output logic        alarm_fault,
  output logic [3:0]  alarm_cause,

  input  logic [7:0]  ring_din,
  input  logic        ring_sof_in,
  output logic [7:0]  ring_dout,
  output logic        ring_sof_out,

  input  logic        scan_en,
  input  logic        scan_mode,
  // Scan inputs are connected by scan insertion.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  localparam int SLICES = 2 * U + 1;
  localparam int TAG_W = 6;
  localparam int NVM_TAG_W = 35;
  // Read slots of each bus port: the beat's block and the blocks fetched ahead of it
  localparam int SLOTS = (U == 3) ? 8 : 16;
  localparam int SLOT_W = $clog2(SLOTS);

  // Scan chains are stitched after synthesis.
  assign scan_out = 16'd0;

  // Start-up, keys and settings
  logic       startup_done;
  logic [1:0] drain_request;
  logic [1:0] drained;
  logic [1:0] key_ok;
  logic [1:0] channel_busy;
  logic [1:0] config_bits;
  logic [3:0] cause_clear;
  logic       reseed_done;
  logic       sweep_done;

  // Bus port to scheduler
  logic        ram_op_valid;
  logic        ram_op_ready;
  logic        ram_op_write;
  logic [10:0] ram_op_block;
  logic [7:0]  ram_op_mask;
  logic [63:0] ram_op_share0;
  logic [63:0] ram_op_share1;
  logic [SLOT_W-1:0] ram_op_slot;
  logic        ram_port_idle;
  logic        ram_dec_next_valid;
  logic [SLOT_W-1:0] ram_dec_next_slot;
  logic [7:0]  ram_dec_next_mask;
  logic [63:0] ram_dec_share0;
  logic [63:0] ram_dec_share1;
  logic [63:0] ram_dec_base0;
  logic [63:0] ram_dec_base1;
  logic        ram_fwd_valid;
  logic [SLOT_W-1:0] ram_fwd_slot;
  logic        ram_fwd_error;
  logic [63:0] ram_fwd_share0;
  logic [63:0] ram_fwd_share1;

  logic        nvm_op_valid;
  logic        nvm_op_ready;
  logic        nvm_op_write;
  logic [28:0] nvm_op_block;
  logic [7:0]  nvm_op_mask;
  logic [63:0] nvm_op_share0;
  logic [63:0] nvm_op_share1;
  logic [SLOT_W-1:0] nvm_op_slot;
  logic        nvm_port_idle;
  logic        nvm_dec_next_valid;
  logic [SLOT_W-1:0] nvm_dec_next_slot;
  logic [7:0]  nvm_dec_next_mask;
  logic [63:0] nvm_dec_share0;
  logic [63:0] nvm_dec_share1;
  logic [63:0] nvm_dec_base0;
  logic [63:0] nvm_dec_base1;
  logic        nvm_fwd_valid;
  logic [SLOT_W-1:0] nvm_fwd_slot;
  logic        nvm_fwd_error;
  logic [63:0] nvm_fwd_share0;
  logic [63:0] nvm_fwd_share1;

  // Memories
  logic        ram_req_valid;
  logic        ram_req_ready;
  logic        ram_req_write;
  logic [10:0] ram_req_block;
  logic [63:0] ram_req_wdata;
  logic        ram_rd_valid;
  logic [63:0] ram_rd_data;
  logic        ram_ecc_error;

  logic                 nvm_mem_req_valid;
  logic                 nvm_mem_req_ready;
  logic                 nvm_mem_req_write;
  logic [31:0]          nvm_mem_req_addr;
  logic [63:0]          nvm_mem_req_wdata;
  logic [NVM_TAG_W-1:0] nvm_mem_req_tag;
  logic                 nvm_mem_rsp_valid;
  logic                 nvm_mem_rsp_ready;
  logic                 nvm_mem_rsp_write;
  logic [63:0]          nvm_mem_rsp_rdata;
  logic                 nvm_mem_rsp_error;
  logic [NVM_TAG_W-1:0] nvm_mem_rsp_tag;

  // Ciphers
  logic                 ram_in_valid;
  logic                 ram_in_ready;
  logic                 ram_in_decrypt;
  logic [63:0]          ram_in_share0;
  logic [63:0]          ram_in_share1;
  logic [31:0]          ram_in_addr;
  logic [TAG_W-1:0]     ram_in_tag;
  logic                 ram_next_valid;
  logic                 ram_next_decrypt;
  logic [TAG_W-1:0]     ram_next_tag;
  logic [63:0]          ram_out_share0;
  logic [63:0]          ram_out_share1;
  logic                 ram_ct_valid;
  logic [63:0]          ram_ct_data;
  logic [TAG_W-1:0]     ram_ct_tag;
  logic                 ram_cipher_busy;

  logic                 nvm_in_valid;
  logic                 nvm_in_ready;
  logic                 nvm_in_decrypt;
  logic [63:0]          nvm_in_share0;
  logic [63:0]          nvm_in_share1;
  logic [31:0]          nvm_in_addr;
  logic [TAG_W-1:0]     nvm_in_tag;
  logic                 nvm_next_valid;
  logic                 nvm_next_decrypt;
  logic [TAG_W-1:0]     nvm_next_tag;
  logic [63:0]          nvm_out_share0;
  logic [63:0]          nvm_out_share1;
  logic                 nvm_ct_valid;
  logic [63:0]          nvm_ct_data;
  logic [TAG_W-1:0]     nvm_ct_tag;
  logic                 nvm_cipher_busy;

  // Blocks leaving a cipher are known by their tags, announced a cycle ahead, so their
  // addresses are not needed.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                 ram_out_valid;
  logic                 ram_out_decrypt;
  logic [TAG_W-1:0]     ram_out_tag;
  logic [31:0]          ram_out_addr;
  logic [31:0]          ram_ct_addr;
  logic                 nvm_out_valid;
  logic                 nvm_out_decrypt;
  logic [TAG_W-1:0]     nvm_out_tag;
  logic [31:0]          nvm_out_addr;
  logic [31:0]          nvm_ct_addr;
  /* verilator lint_on UNUSEDSIGNAL */

  // Keys and masks
  logic [63:0]           ram_w0_share0;
  logic [63:0]           ram_w0_share1;
  logic [63:0]           ram_k0_share0;
  logic [63:0]           ram_k0_share1;
  logic [63:0]           nvm_w0_share0;
  logic [63:0]           nvm_w0_share1;
  logic [63:0]           nvm_k0_share0;
  logic [63:0]           nvm_k0_share1;
  logic [64*SLICES-1:0]  ram_masks;
  logic [64*SLICES-1:0]  nvm_masks;
  logic                  ram_seed_valid;
  logic [31:0]           ram_seed_data;
  logic                  ram_seed_ready;
  logic                  ram_seeded;
  logic                  nvm_seed_valid;
  logic [31:0]           nvm_seed_data;
  logic                  nvm_seed_ready;
  logic                  nvm_seeded;

  // Bus ports
  ahb_port #(
    .U(U),
    .WINDOW_BITS(14),
    .SLOTS(SLOTS),
    .SLOT_W(SLOT_W)
  ) u_ram_port (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(ahb_ram_hsel),
    .haddr(ahb_ram_haddr),
    .htrans(ahb_ram_htrans),
    .hwrite(ahb_ram_hwrite),
    .hsize(ahb_ram_hsize),
    .hburst(ahb_ram_hburst),
    .hprot(ahb_ram_hprot),
    .hmastlock(ahb_ram_hmastlock),
    .hready(ahb_ram_hready),
    .hwdata(ahb_ram_hwdata),
    .hreadyout(ahb_ram_hreadyout),
    .hresp(ahb_ram_hresp),
    .hrdata(ahb_ram_hrdata),
    .startup_done(startup_done),
    .key_ok(key_ok[0]),
    .drain(drain_request[0]),
    .readahead_enable(config_bits[0]),
    .idle(ram_port_idle),
    .op_valid(ram_op_valid),
    .op_ready(ram_op_ready),
    .op_write(ram_op_write),
    .op_block(ram_op_block),
    .op_mask(ram_op_mask),
    .op_share0(ram_op_share0),
    .op_share1(ram_op_share1),
    .op_slot(ram_op_slot),
    .dec_next_valid(ram_dec_next_valid),
    .dec_next_slot(ram_dec_next_slot),
    .dec_next_mask(ram_dec_next_mask),
    .dec_share0(ram_dec_share0),
    .dec_share1(ram_dec_share1),
    .dec_base0(ram_dec_base0),
    .dec_base1(ram_dec_base1),
    .fwd_valid(ram_fwd_valid),
    .fwd_slot(ram_fwd_slot),
    .fwd_error(ram_fwd_error),
    .fwd_share0(ram_fwd_share0),
    .fwd_share1(ram_fwd_share1)
  );

  ahb_port #(
    .U(U),
    .WINDOW_BITS(32),
    .SLOTS(SLOTS),
    .SLOT_W(SLOT_W)
  ) u_nvm_port (
    .clk(clk),
    .rst_n(rst_n),
    .hsel(ahb_nvm_hsel),
    .haddr(ahb_nvm_haddr),
    .htrans(ahb_nvm_htrans),
    .hwrite(ahb_nvm_hwrite),
    .hsize(ahb_nvm_hsize),
    .hburst(ahb_nvm_hburst),
    .hprot(ahb_nvm_hprot),
    .hmastlock(ahb_nvm_hmastlock),
    .hready(ahb_nvm_hready),
    .hwdata(ahb_nvm_hwdata),
    .hreadyout(ahb_nvm_hreadyout),
    .hresp(ahb_nvm_hresp),
    .hrdata(ahb_nvm_hrdata),
    .startup_done(startup_done),
    .key_ok(key_ok[1]),
    .drain(drain_request[1]),
    .readahead_enable(config_bits[0]),
    .idle(nvm_port_idle),
    .op_valid(nvm_op_valid),
    .op_ready(nvm_op_ready),
    .op_write(nvm_op_write),
    .op_block(nvm_op_block),
    .op_mask(nvm_op_mask),
    .op_share0(nvm_op_share0),
    .op_share1(nvm_op_share1),
    .op_slot(nvm_op_slot),
    .dec_next_valid(nvm_dec_next_valid),
    .dec_next_slot(nvm_dec_next_slot),
    .dec_next_mask(nvm_dec_next_mask),
    .dec_share0(nvm_dec_share0),
    .dec_share1(nvm_dec_share1),
    .dec_base0(nvm_dec_base0),
    .dec_base1(nvm_dec_base1),
    .fwd_valid(nvm_fwd_valid),
    .fwd_slot(nvm_fwd_slot),
    .fwd_error(nvm_fwd_error),
    .fwd_share0(nvm_fwd_share0),
    .fwd_share1(nvm_fwd_share1)
  );

  // Scheduler
  sched #(
    .U(U),
    .TAG_W(TAG_W),
    .SLOT_W(SLOT_W)
  ) u_sched (
    .clk(clk),
    .rst_n(rst_n),
    .reseed_done(reseed_done),
    .sweep_done(sweep_done),
    .startup_done(startup_done),
    .drained(drained),
    .channel_busy(channel_busy),
    .cause_clear(cause_clear),
    .alarm_cause(alarm_cause),
    .ram_op_valid(ram_op_valid),
    .ram_op_ready(ram_op_ready),
    .ram_op_write(ram_op_write),
    .ram_op_block(ram_op_block),
    .ram_op_mask(ram_op_mask),
    .ram_op_share0(ram_op_share0),
    .ram_op_share1(ram_op_share1),
    .ram_op_slot(ram_op_slot),
    .ram_port_idle(ram_port_idle),
    .ram_dec_next_valid(ram_dec_next_valid),
    .ram_dec_next_slot(ram_dec_next_slot),
    .ram_dec_next_mask(ram_dec_next_mask),
    .ram_dec_share0(ram_dec_share0),
    .ram_dec_share1(ram_dec_share1),
    .ram_dec_base0(ram_dec_base0),
    .ram_dec_base1(ram_dec_base1),
    .ram_fwd_valid(ram_fwd_valid),
    .ram_fwd_slot(ram_fwd_slot),
    .ram_fwd_error(ram_fwd_error),
    .ram_fwd_share0(ram_fwd_share0),
    .ram_fwd_share1(ram_fwd_share1),
    .nvm_op_valid(nvm_op_valid),
    .nvm_op_ready(nvm_op_ready),
    .nvm_op_write(nvm_op_write),
    .nvm_op_block(nvm_op_block),
    .nvm_op_mask(nvm_op_mask),
    .nvm_op_share0(nvm_op_share0),
    .nvm_op_share1(nvm_op_share1),
    .nvm_op_slot(nvm_op_slot),
    .nvm_port_idle(nvm_port_idle),
    .nvm_dec_next_valid(nvm_dec_next_valid),
    .nvm_dec_next_slot(nvm_dec_next_slot),
    .nvm_dec_next_mask(nvm_dec_next_mask),
    .nvm_dec_share0(nvm_dec_share0),
    .nvm_dec_share1(nvm_dec_share1),
    .nvm_dec_base0(nvm_dec_base0),
    .nvm_dec_base1(nvm_dec_base1),
    .nvm_fwd_valid(nvm_fwd_valid),
    .nvm_fwd_slot(nvm_fwd_slot),
    .nvm_fwd_error(nvm_fwd_error),
    .nvm_fwd_share0(nvm_fwd_share0),
    .nvm_fwd_share1(nvm_fwd_share1),
    .ram_req_valid(ram_req_valid),
    .ram_req_ready(ram_req_ready),
    .ram_req_write(ram_req_write),
    .ram_req_block(ram_req_block),
    .ram_req_wdata(ram_req_wdata),
    .ram_rd_valid(ram_rd_valid),
    .ram_rd_data(ram_rd_data),
    .ram_ecc_error(ram_ecc_error),
    .nvm_req_valid(nvm_mem_req_valid),
    .nvm_req_ready(nvm_mem_req_ready),
    .nvm_req_write(nvm_mem_req_write),
    .nvm_req_addr(nvm_mem_req_addr),
    .nvm_req_wdata(nvm_mem_req_wdata),
    .nvm_req_tag(nvm_mem_req_tag),
    .nvm_rsp_valid(nvm_mem_rsp_valid),
    .nvm_rsp_ready(nvm_mem_rsp_ready),
    .nvm_rsp_write(nvm_mem_rsp_write),
    .nvm_rsp_rdata(nvm_mem_rsp_rdata),
    .nvm_rsp_error(nvm_mem_rsp_error),
    .nvm_rsp_tag(nvm_mem_rsp_tag),
    .ram_in_valid(ram_in_valid),
    .ram_in_ready(ram_in_ready),
    .ram_in_decrypt(ram_in_decrypt),
    .ram_in_share0(ram_in_share0),
    .ram_in_share1(ram_in_share1),
    .ram_in_addr(ram_in_addr),
    .ram_in_tag(ram_in_tag),
    .ram_next_valid(ram_next_valid),
    .ram_next_decrypt(ram_next_decrypt),
    .ram_next_tag(ram_next_tag),
    .ram_out_share0(ram_out_share0),
    .ram_out_share1(ram_out_share1),
    .ram_ct_valid(ram_ct_valid),
    .ram_ct_data(ram_ct_data),
    .ram_ct_tag(ram_ct_tag),
    .ram_cipher_busy(ram_cipher_busy),
    .nvm_in_valid(nvm_in_valid),
    .nvm_in_ready(nvm_in_ready),
    .nvm_in_decrypt(nvm_in_decrypt),
    .nvm_in_share0(nvm_in_share0),
    .nvm_in_share1(nvm_in_share1),
    .nvm_in_addr(nvm_in_addr),
    .nvm_in_tag(nvm_in_tag),
    .nvm_next_valid(nvm_next_valid),
    .nvm_next_decrypt(nvm_next_decrypt),
    .nvm_next_tag(nvm_next_tag),
    .nvm_out_share0(nvm_out_share0),
    .nvm_out_share1(nvm_out_share1),
    .nvm_ct_valid(nvm_ct_valid),
    .nvm_ct_data(nvm_ct_data),
    .nvm_ct_tag(nvm_ct_tag),
    .nvm_cipher_busy(nvm_cipher_busy)
  );

  // Cipher engines
  cipher #(
    .U(U),
    .TAG_W(TAG_W)
  ) u_ram_cipher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_enable(config_bits[1]),
    .in_valid(ram_in_valid),
    .in_ready(ram_in_ready),
    .in_decrypt(ram_in_decrypt),
    .in_share0(ram_in_share0),
    .in_share1(ram_in_share1),
    .in_addr(ram_in_addr),
    .in_tag(ram_in_tag),
    .masks(ram_masks),
    .w0_share0(ram_w0_share0),
    .w0_share1(ram_w0_share1),
    .k0_share0(ram_k0_share0),
    .k0_share1(ram_k0_share1),
    .out_valid(ram_out_valid),
    .out_decrypt(ram_out_decrypt),
    .out_share0(ram_out_share0),
    .out_share1(ram_out_share1),
    .out_addr(ram_out_addr),
    .out_tag(ram_out_tag),
    .ct_valid(ram_ct_valid),
    .ct_data(ram_ct_data),
    .ct_addr(ram_ct_addr),
    .ct_tag(ram_ct_tag),
    .busy(ram_cipher_busy),
    .next_valid(ram_next_valid),
    .next_decrypt(ram_next_decrypt),
    .next_tag(ram_next_tag)
  );

  cipher #(
    .U(U),
    .TAG_W(TAG_W)
  ) u_nvm_cipher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .gate_enable(config_bits[1]),
    .in_valid(nvm_in_valid),
    .in_ready(nvm_in_ready),
    .in_decrypt(nvm_in_decrypt),
    .in_share0(nvm_in_share0),
    .in_share1(nvm_in_share1),
    .in_addr(nvm_in_addr),
    .in_tag(nvm_in_tag),
    .masks(nvm_masks),
    .w0_share0(nvm_w0_share0),
    .w0_share1(nvm_w0_share1),
    .k0_share0(nvm_k0_share0),
    .k0_share1(nvm_k0_share1),
    .out_valid(nvm_out_valid),
    .out_decrypt(nvm_out_decrypt),
    .out_share0(nvm_out_share0),
    .out_share1(nvm_out_share1),
    .out_addr(nvm_out_addr),
    .out_tag(nvm_out_tag),
    .ct_valid(nvm_ct_valid),
    .ct_data(nvm_ct_data),
    .ct_addr(nvm_ct_addr),
    .ct_tag(nvm_ct_tag),
    .busy(nvm_cipher_busy),
    .next_valid(nvm_next_valid),
    .next_decrypt(nvm_next_decrypt),
    .next_tag(nvm_next_tag)
  );

  // Mask generators and their reseed
  maskgen #(
    .SLICES(SLICES)
  ) u_ram_maskgen (
    .clk(clk),
    .rst_n(rst_n),
    .seed_valid(ram_seed_valid),
    .seed_data(ram_seed_data),
    .seed_ready(ram_seed_ready),
    .seeded(ram_seeded),
    .masks(ram_masks)
  );

  maskgen #(
    .SLICES(SLICES)
  ) u_nvm_maskgen (
    .clk(clk),
    .rst_n(rst_n),
    .seed_valid(nvm_seed_valid),
    .seed_data(nvm_seed_data),
    .seed_ready(nvm_seed_ready),
    .seeded(nvm_seeded),
    .masks(nvm_masks)
  );

  entropy u_entropy (
    .clk(clk),
    .rst_n(rst_n),
    .ent_valid(ent_valid),
    .ent_data(ent_data),
    .ent_ready(ent_ready),
    .ram_seed_valid(ram_seed_valid),
    .ram_seed_data(ram_seed_data),
    .ram_seed_ready(ram_seed_ready),
    .ram_seeded(ram_seeded),
    .nvm_seed_valid(nvm_seed_valid),
    .nvm_seed_data(nvm_seed_data),
    .nvm_seed_ready(nvm_seed_ready),
    .nvm_seeded(nvm_seeded),
    .reseed_done(reseed_done)
  );

  keystore u_keystore (
    .clk(clk),
    .rst_n(rst_n),
    .key_valid(key_valid),
    .key_data(key_data),
    .key_channel(key_channel),
    .key_index(key_index),
    .key_ready(key_ready),
    .startup_done(startup_done),
    .drain_request(drain_request),
    .drained(drained),
    .key_ok(key_ok),
    .ram_w0_share0(ram_w0_share0),
    .ram_w0_share1(ram_w0_share1),
    .ram_k0_share0(ram_k0_share0),
    .ram_k0_share1(ram_k0_share1),
    .nvm_w0_share0(nvm_w0_share0),
    .nvm_w0_share1(nvm_w0_share1),
    .nvm_k0_share0(nvm_k0_share0),
    .nvm_k0_share1(nvm_k0_share1)
  );

  // Memories
  ram_ctrl u_ram_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .sweep_done(sweep_done),
    .req_valid(ram_req_valid),
    .req_ready(ram_req_ready),
    .req_write(ram_req_write),
    .req_block(ram_req_block),
    .req_wdata(ram_req_wdata),
    .rd_valid(ram_rd_valid),
    .rd_data(ram_rd_data),
    .ecc_error(ram_ecc_error)
  );

  nvm_port #(
    .TAG_W(NVM_TAG_W)
  ) u_nvm_port_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .req_valid(nvm_mem_req_valid),
    .req_ready(nvm_mem_req_ready),
    .req_write(nvm_mem_req_write),
    .req_addr(nvm_mem_req_addr),
    .req_wdata(nvm_mem_req_wdata),
    .req_tag(nvm_mem_req_tag),
    .rsp_valid(nvm_mem_rsp_valid),
    .rsp_ready(nvm_mem_rsp_ready),
    .rsp_write(nvm_mem_rsp_write),
    .rsp_rdata(nvm_mem_rsp_rdata),
    .rsp_error(nvm_mem_rsp_error),
    .rsp_tag(nvm_mem_rsp_tag),
    .nvm_req_valid(nvm_req_valid),
    .nvm_req_ready(nvm_req_ready),
    .nvm_req_addr(nvm_req_addr),
    .nvm_req_write(nvm_req_write),
    .nvm_req_wdata(nvm_req_wdata),
    .nvm_rsp_valid(nvm_rsp_valid),
    .nvm_rsp_ready(nvm_rsp_ready),
    .nvm_rsp_rdata(nvm_rsp_rdata),
    .nvm_rsp_error(nvm_rsp_error)
  );

  // Register ring and alarm
  assign alarm_fault = |alarm_cause;

  ring_node #(
    .U(U)
  ) u_ring (
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .clk(clk),
    .rst_n(rst_n),
    .ring_din(ring_din),
    .ring_sof_in(ring_sof_in),
    .ring_dout(ring_dout),
    .ring_sof_out(ring_sof_out),
    .status({2'b00, channel_busy[1], channel_busy[0], alarm_fault, key_ok[1], key_ok[0], startup_done}),
    .cause(alarm_cause),
    .config_bits(config_bits),
    .cause_clear(cause_clear)
  );

endmodule
