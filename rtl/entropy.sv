// Entropy port: reseeds the RAM engine's mask generator, then the NVM engine's

module entropy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ent_valid,
  input  logic [31:0] ent_data,
  output logic        ent_ready,
  output logic        ram_seed_valid,
  output logic [31:0] ram_seed_data,
  input  logic        ram_seed_ready,
  input  logic        ram_seeded,
  output logic        nvm_seed_valid,
  output logic [31:0] nvm_seed_data,
  input  logic        nvm_seed_ready,
  input  logic        nvm_seeded,
  output logic        reseed_done
);

  logic to_ram;
  logic to_nvm;
  logic live;

  // live rises at the first clock edge after rst_n is released, so the port takes its first
  // beat in the second cycle after reset. The reset input reaches the port only through this
  // register, not through the gating below, which keeps the long reset tree out of the paths
  // to ent_ready and to the mask generators' beat counters. The hand-over follows seed_ready,
  // which falls with the last beat taken, so ent_ready stays high without a gap between the
  // engines.
  assign to_ram = live && ram_seed_ready;
  assign to_nvm = live && !ram_seed_ready && nvm_seed_ready;

  assign ent_ready = to_ram || to_nvm;
  assign ram_seed_valid = ent_valid && to_ram;
  assign nvm_seed_valid = ent_valid && to_nvm;
  assign ram_seed_data = ent_data;
  assign nvm_seed_data = ent_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= 1'b0;
    end else begin
      live <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reseed_done <= 1'b0;
    end else begin
      reseed_done <= ram_seeded && nvm_seeded;
    end
  end

endmodule
