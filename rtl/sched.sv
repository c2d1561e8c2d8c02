// Scheduler for both channels. Each window has its own sched_channel, and this
// module fits them to the RAM controller and to the NVM port, gates traffic
// until start-up is done, reports drained channels to the keystore and keeps
// the sticky alarm causes.
module sched #(
  parameter int U = 3,
  parameter int TAG_W = 6,
  parameter int SLOT_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               reseed_done,
  input  logic               sweep_done,
  output logic               startup_done,
  output logic [1:0]         drained,
  output logic [1:0]         channel_busy,
  input  logic [3:0]         cause_clear,
  output logic [3:0]         alarm_cause,

  // RAM window operations
  input  logic               ram_op_valid,
  output logic               ram_op_ready,
  input  logic               ram_op_write,
  input  logic [10:0]        ram_op_block,
  input  logic [7:0]         ram_op_mask,
  input  logic [63:0]        ram_op_share0,
  input  logic [63:0]        ram_op_share1,
  input  logic [SLOT_W-1:0]  ram_op_slot,
  input  logic               ram_port_idle,
  output logic               ram_dec_next_valid,
  output logic [SLOT_W-1:0]  ram_dec_next_slot,
  output logic [7:0]         ram_dec_next_mask,
  output logic [63:0]        ram_dec_share0,
  output logic [63:0]        ram_dec_share1,
  output logic [63:0]        ram_dec_base0,
  output logic [63:0]        ram_dec_base1,
  output logic               ram_fwd_valid,
  output logic [SLOT_W-1:0]  ram_fwd_slot,
  output logic               ram_fwd_error,
  output logic [63:0]        ram_fwd_share0,
  output logic [63:0]        ram_fwd_share1,

  // NVM window operations
  input  logic               nvm_op_valid,
  output logic               nvm_op_ready,
  input  logic               nvm_op_write,
  input  logic [28:0]        nvm_op_block,
  input  logic [7:0]         nvm_op_mask,
  input  logic [63:0]        nvm_op_share0,
  input  logic [63:0]        nvm_op_share1,
  input  logic [SLOT_W-1:0]  nvm_op_slot,
  input  logic               nvm_port_idle,
  output logic               nvm_dec_next_valid,
  output logic [SLOT_W-1:0]  nvm_dec_next_slot,
  output logic [7:0]         nvm_dec_next_mask,
  output logic [63:0]        nvm_dec_share0,
  output logic [63:0]        nvm_dec_share1,
  output logic [63:0]        nvm_dec_base0,
  output logic [63:0]        nvm_dec_base1,
  output logic               nvm_fwd_valid,
  output logic [SLOT_W-1:0]  nvm_fwd_slot,
  output logic               nvm_fwd_error,
  output logic [63:0]        nvm_fwd_share0,
  output logic [63:0]        nvm_fwd_share1,

  // RAM controller
  output logic               ram_req_valid,
  input  logic               ram_req_ready,
  output logic               ram_req_write,
  output logic [10:0]        ram_req_block,
  output logic [63:0]        ram_req_wdata,
  input  logic               ram_rd_valid,
  input  logic [63:0]        ram_rd_data,
  input  logic               ram_ecc_error,

  // NVM port
  output logic               nvm_req_valid,
  input  logic               nvm_req_ready,
  output logic               nvm_req_write,
  output logic [31:0]        nvm_req_addr,
  output logic [63:0]        nvm_req_wdata,
  output logic [34:0]        nvm_req_tag,
  input  logic               nvm_rsp_valid,
  output logic               nvm_rsp_ready,
  input  logic               nvm_rsp_write,
  input  logic [63:0]        nvm_rsp_rdata,
  input  logic               nvm_rsp_error,
  input  logic [34:0]        nvm_rsp_tag,

  // RAM cipher
  output logic               ram_in_valid,
  input  logic               ram_in_ready,
  output logic               ram_in_decrypt,
  output logic [63:0]        ram_in_share0,
  output logic [63:0]        ram_in_share1,
  output logic [31:0]        ram_in_addr,
  output logic [TAG_W-1:0]   ram_in_tag,
  input  logic               ram_next_valid,
  input  logic               ram_next_decrypt,
  input  logic [TAG_W-1:0]   ram_next_tag,
  input  logic [63:0]        ram_out_share0,
  input  logic [63:0]        ram_out_share1,
  input  logic               ram_ct_valid,
  input  logic [63:0]        ram_ct_data,
  input  logic [TAG_W-1:0]   ram_ct_tag,
  input  logic               ram_cipher_busy,

  // NVM cipher
  output logic               nvm_in_valid,
  input  logic               nvm_in_ready,
  output logic               nvm_in_decrypt,
  output logic [63:0]        nvm_in_share0,
  output logic [63:0]        nvm_in_share1,
  output logic [31:0]        nvm_in_addr,
  output logic [TAG_W-1:0]   nvm_in_tag,
  input  logic               nvm_next_valid,
  input  logic               nvm_next_decrypt,
  input  logic [TAG_W-1:0]   nvm_next_tag,
  input  logic [63:0]        nvm_out_share0,
  input  logic [63:0]        nvm_out_share1,
  input  logic               nvm_ct_valid,
  input  logic [63:0]        nvm_ct_data,
  input  logic [TAG_W-1:0]   nvm_ct_tag,
  input  logic               nvm_cipher_busy
);

  // Start-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup_done <= 1'b0;
    end else if (reseed_done && sweep_done) begin
      startup_done <= 1'b1;
    end
  end

  // RAM side: the controller answers a read in the next cycle without
  // back-pressure, so data the cipher cannot take wait in a two-entry buffer.
  logic        ram_mem_req_valid;
  logic        ram_mem_req_write;
  logic [10:0] ram_mem_req_block;
  logic [16:0] ram_mem_req_tag;
  logic        ram_mem_read_ok;
  logic        ram_mem_rsp_valid;
  logic        ram_mem_rsp_ready;
  logic [63:0] ram_mem_rsp_data;
  logic [16:0] ram_mem_rsp_tag;
  logic [16:0] ram_issued_tag;
  logic [16:0] ram_read_tag;
  logic        ram_read_issued;
  logic [1:0]  skid_count;
  logic [63:0] skid_data [2];
  logic [16:0] skid_tag [2];
  logic        skid_pop;
  logic        skid_push;

  assign ram_req_valid = ram_mem_req_valid;
  assign ram_req_write = ram_mem_req_write;
  assign ram_req_block = ram_mem_req_block;
  // A read is taken only if the skid buffer can hold it and every read still
  // on its way from the macros, should the channel stop taking responses.
  assign ram_mem_read_ok = ({1'b0, skid_count} + {2'b00, ram_rd_valid} + {2'b00, ram_read_issued}) <= 3'd1;

  assign ram_mem_rsp_valid = skid_count != 2'd0 || ram_rd_valid;
  assign ram_mem_rsp_data = (skid_count != 2'd0) ? skid_data[0] : ram_rd_data;
  assign ram_mem_rsp_tag = (skid_count != 2'd0) ? skid_tag[0] : ram_read_tag;
  assign skid_pop = skid_count != 2'd0 && ram_mem_rsp_ready;
  assign skid_push = ram_rd_valid && (skid_count != 2'd0 || !ram_mem_rsp_ready);

  // Read tags follow the controller's two register stages
  always_ff @(posedge clk) begin
    if (ram_mem_req_valid && ram_req_ready && !ram_mem_req_write) begin
      ram_issued_tag <= ram_mem_req_tag;
    end
    ram_read_tag <= ram_issued_tag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_read_issued <= 1'b0;
    end else begin
      ram_read_issued <= ram_mem_req_valid && ram_req_ready && !ram_mem_req_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (skid_pop) begin
      skid_data[0] <= skid_data[1];
      skid_tag[0] <= skid_tag[1];
    end
    if (skid_push) begin
      if (skid_count == 2'd0 || (skid_count == 2'd1 && skid_pop)) begin
        skid_data[0] <= ram_rd_data;
        skid_tag[0] <= ram_read_tag;
      end else begin
        skid_data[1] <= ram_rd_data;
        skid_tag[1] <= ram_read_tag;
      end
    end
  end

  logic ram_empty;
  logic ram_merge_read_error;
  logic ram_write_error;

  sched_channel #(
    .U(U),
    .BW(11),
    .TAG_W(TAG_W),
    .WB_DEPTH(4),
    .SLOT_W(SLOT_W)
  ) u_ram (
    .clk(clk),
    .rst_n(rst_n),
    .startup_done(startup_done),
    .port_idle(ram_port_idle),
    .mem_idle(skid_count == 2'd0),
    .empty(ram_empty),
    .merge_read_error(ram_merge_read_error),
    .write_error(ram_write_error),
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
    .fwd_share1(ram_fwd_share1),
    .mem_req_valid(ram_mem_req_valid),
    .mem_req_ready(ram_req_ready),
    .mem_read_ok(ram_mem_read_ok),
    .mem_req_write(ram_mem_req_write),
    .mem_req_block(ram_mem_req_block),
    .mem_req_wdata(ram_req_wdata),
    .mem_req_tag(ram_mem_req_tag),
    .mem_rsp_valid(ram_mem_rsp_valid),
    .mem_rsp_ready(ram_mem_rsp_ready),
    .mem_rsp_write(1'b0),
    .mem_rsp_data(ram_mem_rsp_data),
    .mem_rsp_error(1'b0),
    .mem_rsp_tag(ram_mem_rsp_tag),
    .cipher_in_valid(ram_in_valid),
    .cipher_in_ready(ram_in_ready),
    .cipher_in_decrypt(ram_in_decrypt),
    .cipher_in_share0(ram_in_share0),
    .cipher_in_share1(ram_in_share1),
    .cipher_in_addr(ram_in_addr),
    .cipher_in_tag(ram_in_tag),
    .cipher_next_valid(ram_next_valid),
    .cipher_next_decrypt(ram_next_decrypt),
    .cipher_next_tag(ram_next_tag),
    .cipher_out_share0(ram_out_share0),
    .cipher_out_share1(ram_out_share1),
    .cipher_ct_valid(ram_ct_valid),
    .cipher_ct_data(ram_ct_data),
    .cipher_ct_tag(ram_ct_tag),
    .cipher_busy(ram_cipher_busy)
  );

  // NVM side
  logic       nvm_empty;
  logic       nvm_merge_read_error;
  logic       nvm_write_error;
  logic [28:0] nvm_mem_req_block;
  logic [3:0] nvm_outstanding;

  assign nvm_req_addr = {nvm_mem_req_block, 3'b000};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nvm_outstanding <= 4'd0;
    end else begin
      nvm_outstanding <= nvm_outstanding + 4'(nvm_req_valid && nvm_req_ready) - 4'(nvm_rsp_valid && nvm_rsp_ready);
    end
  end

  sched_channel #(
    .U(U),
    .BW(29),
    .TAG_W(TAG_W),
    .SLOT_W(SLOT_W)
  ) u_nvm (
    .clk(clk),
    .rst_n(rst_n),
    .startup_done(startup_done),
    .port_idle(nvm_port_idle),
    .mem_idle(nvm_outstanding == 4'd0),
    .empty(nvm_empty),
    .merge_read_error(nvm_merge_read_error),
    .write_error(nvm_write_error),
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
    .fwd_share1(nvm_fwd_share1),
    .mem_req_valid(nvm_req_valid),
    .mem_req_ready(nvm_req_ready),
    .mem_read_ok(1'b1),
    .mem_req_write(nvm_req_write),
    .mem_req_block(nvm_mem_req_block),
    .mem_req_wdata(nvm_req_wdata),
    .mem_req_tag(nvm_req_tag),
    .mem_rsp_valid(nvm_rsp_valid),
    .mem_rsp_ready(nvm_rsp_ready),
    .mem_rsp_write(nvm_rsp_write),
    .mem_rsp_data(nvm_rsp_rdata),
    .mem_rsp_error(nvm_rsp_error),
    .mem_rsp_tag(nvm_rsp_tag),
    .cipher_in_valid(nvm_in_valid),
    .cipher_in_ready(nvm_in_ready),
    .cipher_in_decrypt(nvm_in_decrypt),
    .cipher_in_share0(nvm_in_share0),
    .cipher_in_share1(nvm_in_share1),
    .cipher_in_addr(nvm_in_addr),
    .cipher_in_tag(nvm_in_tag),
    .cipher_next_valid(nvm_next_valid),
    .cipher_next_decrypt(nvm_next_decrypt),
    .cipher_next_tag(nvm_next_tag),
    .cipher_out_share0(nvm_out_share0),
    .cipher_out_share1(nvm_out_share1),
    .cipher_ct_valid(nvm_ct_valid),
    .cipher_ct_data(nvm_ct_data),
    .cipher_ct_tag(nvm_ct_tag),
    .cipher_busy(nvm_cipher_busy)
  );

  assign drained = {nvm_empty, ram_empty};
  assign channel_busy = {!nvm_empty, !ram_empty};

  // Alarm causes; a new event wins over a clear in the same cycle
  logic [3:0] cause_set;
  assign cause_set = {1'b0, nvm_write_error || ram_write_error, nvm_merge_read_error || ram_merge_read_error, ram_ecc_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alarm_cause <= 4'd0;
    end else begin
      alarm_cause <= cause_set | (alarm_cause & ~cause_clear & 4'b0111);
    end
  end

endmodule
