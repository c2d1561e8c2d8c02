// Valid/ready port to the NVM controller. An accepted request is registered
// first and then waits in a three-entry shifting queue whose head drives the
// controller, and responses pass a two-entry skid buffer, so every output to
// the controller is registered and neither ready depends on the far side in
// the same cycle. The tag and write flag of each request wait in an
// eight-entry FIFO and rejoin their response, which the controller returns in
// request order.

module nvm_port #(
  parameter int TAG_W = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req_valid,
  output logic             req_ready,
  input  logic             req_write,
  input  logic [31:0]      req_addr,
  input  logic [63:0]      req_wdata,
  input  logic [TAG_W-1:0] req_tag,
  output logic             rsp_valid,
  input  logic             rsp_ready,
  output logic             rsp_write,
  output logic [63:0]      rsp_rdata,
  output logic             rsp_error,
  output logic [TAG_W-1:0] rsp_tag,
  output logic             nvm_req_valid,
  input  logic             nvm_req_ready,
  output logic [31:0]      nvm_req_addr,
  output logic             nvm_req_write,
  output logic [63:0]      nvm_req_wdata,
  input  logic             nvm_rsp_valid,
  output logic             nvm_rsp_ready,
  input  logic [63:0]      nvm_rsp_rdata,
  input  logic             nvm_rsp_error
);

  localparam int DEPTH = 8;
  localparam int REQ_W = 97;
  localparam int RSP_W = TAG_W + 66;

  // Out of reset
  // Both readies come from this flop, so nothing is taken while rst_n is low.
  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  // Outstanding requests
  logic [3:0] pending_count;
  logic [3:0] sent_count;
  logic       req_fire;
  logic       in_valid;
  logic [1:0] queued;
  logic       nvm_req_fire;
  logic       nvm_rsp_fire;
  logic       rsp_take;
  logic       rsp_skid_valid;

  // The scheduler's request comes late in the cycle, so it is only registered
  // here, without an enable, and counted a cycle later. The ready leaves room in the queue and the
  // tag FIFO for the registered request as well.
  assign req_ready    = running && (3'(queued) + 3'(in_valid) < 3'd3) &&
                        (5'(pending_count) + 5'(in_valid) < 5'(DEPTH));
  assign req_fire     = req_valid && req_ready;
  assign nvm_req_fire = nvm_req_valid && nvm_req_ready;

  // A response that arrives with nothing in flight is taken and dropped. It
  // can only belong to a request from before the last reset.
  assign nvm_rsp_ready = running && !rsp_skid_valid;
  assign nvm_rsp_fire  = nvm_rsp_valid && nvm_rsp_ready;
  assign rsp_take      = nvm_rsp_fire && (sent_count != 4'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_count <= '0;
      sent_count    <= '0;
    end else begin
      pending_count <= pending_count + 4'(in_valid) - 4'(rsp_take);
      sent_count    <= sent_count + 4'(nvm_req_fire) - 4'(rsp_take);
    end
  end

  // Tag FIFO
  logic [DEPTH-1:0][TAG_W:0] tag_entries;
  logic [2:0]                tag_head;
  logic [2:0]                tag_tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_entries <= '0;
      tag_head    <= '0;
      tag_tail    <= '0;
    end else begin
      if (in_valid) begin
        tag_entries[tag_tail] <= in_tag;
        tag_tail <= tag_tail + 3'd1;
      end
      if (rsp_take) begin
        tag_head <= tag_head + 3'd1;
      end
    end
  end

  // Request register
  logic [REQ_W-1:0] req_in;
  logic [TAG_W:0]   in_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      req_in   <= '0;
      in_tag   <= '0;
    end else begin
      in_valid <= req_fire;
      req_in   <= {req_write, req_addr, req_wdata};
      in_tag   <= {req_write, req_tag};
    end
  end

  // Request queue
  // Entry 0 drives the controller. Entries move down by one when it takes the
  // head, and the registered request goes behind the last valid entry.
  logic [2:0][REQ_W-1:0] req_entries;
  logic [1:0]            req_keep;

  assign req_keep = queued - 2'(nvm_req_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued        <= '0;
      nvm_req_valid <= 1'b0;
      req_entries   <= '0;
    end else begin
      queued        <= req_keep + 2'(in_valid);
      nvm_req_valid <= (req_keep != 2'd0) || in_valid;
      for (int k = 0; k < 3; k++) begin
        if (in_valid && 2'(k) == req_keep) begin
          req_entries[k] <= req_in;
        end else if (nvm_req_fire && k < 2) begin
          req_entries[k] <= req_entries[k + 1];
        end
      end
    end
  end

  assign {nvm_req_write, nvm_req_addr, nvm_req_wdata} = req_entries[0];

  // Response skid buffer
  logic [RSP_W-1:0] rsp_in;
  logic [RSP_W-1:0] rsp_main;
  logic [RSP_W-1:0] rsp_skid;

  logic             rsp_main_valid;

  assign rsp_in = {tag_entries[tag_head], nvm_rsp_rdata, nvm_rsp_error};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_main_valid <= 1'b0;
      rsp_skid_valid <= 1'b0;
      rsp_main       <= '0;
      rsp_skid       <= '0;
    end else if (!rsp_main_valid || rsp_ready) begin
      rsp_main_valid <= rsp_skid_valid || rsp_take;
      rsp_skid_valid <= 1'b0;
      if (rsp_skid_valid) begin
        rsp_main <= rsp_skid;
      end else if (rsp_take) begin
        rsp_main <= rsp_in;
      end
    end else if (rsp_take) begin
      rsp_skid_valid <= 1'b1;
      rsp_skid       <= rsp_in;
    end
  end

  assign rsp_valid = rsp_main_valid;
  assign {rsp_write, rsp_tag, rsp_rdata, rsp_error} = rsp_main;

endmodule
