// Unit testbench of both mask generators and their reseed through the entropy port

`timescale 1ns / 1ps

module maskgen_tb;

  parameter int U = 3;

  // State bit held at 1 by the lfsr_stuck fault. A stuck bit also shifts ones into the chain
  // during the reseed and spoils every later slice, so the default is in the last slice.
  parameter string STUCK_ENGINE = "nvm";
  parameter int    STUCK_SLICE = 2 * U;
  parameter int    STUCK_BIT = 80;

  localparam int SLICES = 2 * U + 1;
  localparam int BEATS = (U == 6) ? 52 : (U == 4) ? 36 : 28;
  localparam int STREAM_CYCLES = 300;
  localparam int RESEED_LIMIT = 5000;
  localparam int ERRORS_SHOWN = 3;
  localparam int RAM = 0;
  localparam int NVM = 1;

  logic                  clk;
  logic                  rst_n;
  logic                  ent_valid;
  logic [31:0]           ent_data;
  logic                  ent_ready;
  logic                  reseed_done;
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

  // Generators and entropy port, connected as in linosa_mee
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

  initial clk = 1'b0;
  always #5 clk = ~clk;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t: %s", $time, message);
  endtask

  // Bench faults
  string fault = "";
  int    faults_applied = 0;

  function automatic bit fault_is(input string wanted);
    string name;
    return $value$plusargs("fault=%s", name) && name == wanted;
  endfunction

  if (STUCK_ENGINE == "ram") begin : u_stuck_ram
    initial begin
      if (fault_is("lfsr_stuck")) begin
        force u_ram_maskgen.u_slice[STUCK_SLICE].u_mask_slice.lfsr[STUCK_BIT] = 1'b1;
        faults_applied++;
      end
    end
  end else begin : u_stuck_nvm
    initial begin
      if (fault_is("lfsr_stuck")) begin
        force u_nvm_maskgen.u_slice[STUCK_SLICE].u_mask_slice.lfsr[STUCK_BIT] = 1'b1;
        faults_applied++;
      end
    end
  end

  for (genvar s = 0; s < SLICES; s++) begin : u_no_step
    initial begin
      if (fault_is("no_step")) begin
        force u_nvm_maskgen.u_slice[s].u_mask_slice.step = 1'b0;
        faults_applied++;
      end
    end
  end

  initial begin
    if (fault_is("no_seed")) begin
      force u_ram_maskgen.u_slice[SLICES-1].u_mask_slice.shift = 1'b0;
      faults_applied++;
    end
  end

  // Slice model
  function automatic logic [126:0] advance(input logic [126:0] window);
    for (int n = 0; n < 64; n++) begin
      window = {window[1] ^ window[0], window[126:1]};
    end
    return window;
  endfunction

  // Engine model, index RAM or NVM. window holds sequence bits t to t + 126 of each slice,
  // bit 0 the oldest, and seeded_edge is the first edge after which the slices step.
  string        engine_name [2] = '{"ram", "nvm"};
  int           taken [2];
  logic [31:0]  beats [2][BEATS];
  int           seeded_edge [2];
  logic [126:0] window [2][SLICES];
  int           slice_errors [2][SLICES];
  int           flag_errors [2];
  int           port_errors;
  int           edges;
  longint       words_compared;

  function automatic void clear_model();
    for (int e = 0; e < 2; e++) begin
      taken[e] = 0;
      seeded_edge[e] = -1;
      flag_errors[e] = 0;
      for (int s = 0; s < SLICES; s++) slice_errors[e][s] = 0;
    end
    port_errors = 0;
    edges = 0;
  endfunction

  // The last beat ends up in bits 31:0 of slice 0, and the top bits of the first beat fall off
  // the far end of slice 2U.
  function automatic void load(input int e);
    logic [32*BEATS-1:0] stream;
    for (int k = 0; k < BEATS; k++) stream[32 * (BEATS - 1 - k) +: 32] = beats[e][k];
    for (int s = 0; s < SLICES; s++) begin
      window[e][s] = stream[127 * s +: 127];
      window[e][s][126] = 1'b1;
    end
  endfunction

  function automatic logic [64*SLICES-1:0] masks_of(input int e);
    return (e == RAM) ? ram_masks : nvm_masks;
  endfunction

  function automatic bit seeded_of(input int e);
    return (e == RAM) ? ram_seeded : nvm_seeded;
  endfunction

  function automatic bit seed_ready_of(input int e);
    return (e == RAM) ? ram_seed_ready : nvm_seed_ready;
  endfunction

  // Checks after an edge
  task automatic check_outputs();
    bit expect_done;
    for (int e = 0; e < 2; e++) begin
      bit expect_seeded;
      expect_seeded = seeded_edge[e] >= 0 && edges >= seeded_edge[e];
      if (seeded_of(e) !== expect_seeded) begin
        flag_errors[e]++;
        if (flag_errors[e] <= ERRORS_SHOWN) begin
          fail($sformatf("%s engine: seeded is %b %0d edges after reset with %0d beats taken", engine_name[e],
                         seeded_of(e), edges, taken[e]));
        end
      end
      if (seed_ready_of(e) !== (taken[e] < BEATS)) begin
        flag_errors[e]++;
        if (flag_errors[e] <= ERRORS_SHOWN) begin
          fail($sformatf("%s engine: seed_ready is %b after %0d beats", engine_name[e], seed_ready_of(e), taken[e]));
        end
      end
      if (expect_seeded) begin
        logic [64*SLICES-1:0] masks;
        masks = masks_of(e);
        for (int s = 0; s < SLICES; s++) begin
          if (masks[64 * s +: 64] !== window[e][s][63:0]) begin
            slice_errors[e][s]++;
            if (slice_errors[e][s] <= ERRORS_SHOWN) begin
              fail($sformatf("%s slice %0d: mask %h in cycle %0d after seeding, model %h", engine_name[e], s,
                             masks[64 * s +: 64], edges - seeded_edge[e], window[e][s][63:0]));
            end
          end
          window[e][s] = advance(window[e][s]);
        end
        words_compared += SLICES;
      end
    end

    expect_done = seeded_edge[RAM] >= 0 && seeded_edge[NVM] >= 0 &&
                  edges > ((seeded_edge[RAM] > seeded_edge[NVM]) ? seeded_edge[RAM] : seeded_edge[NVM]);
    if (reseed_done !== expect_done) begin
      port_errors++;
      if (port_errors <= ERRORS_SHOWN) fail($sformatf("entropy: reseed_done is %b %0d edges after reset", reseed_done, edges));
    end
    if (ent_ready !== (edges >= 1 && taken[RAM] + taken[NVM] < 2 * BEATS)) begin
      port_errors++;
      if (port_errors <= ERRORS_SHOWN) begin
        fail($sformatf("entropy: ent_ready is %b %0d edges after reset with %0d beats taken", ent_ready, edges,
                       taken[RAM] + taken[NVM]));
      end
    end
  endtask

  // Beats go to the RAM engine until it has all of its own, then to the NVM engine
  task automatic check_routing(input bit offered);
    bit to_ram;
    to_ram = taken[RAM] + taken[NVM] < BEATS;
    if (ram_seed_valid !== (offered && to_ram) || nvm_seed_valid !== (offered && !to_ram)) begin
      port_errors++;
      if (port_errors <= ERRORS_SHOWN) begin
        fail($sformatf("entropy: beat %0d offered to ram %b and nvm %b", taken[RAM] + taken[NVM], ram_seed_valid,
                       nvm_seed_valid));
      end
    end
    if ((ram_seed_valid && ram_seed_data !== ent_data) || (nvm_seed_valid && nvm_seed_data !== ent_data)) begin
      port_errors++;
      if (port_errors <= ERRORS_SHOWN) fail("entropy: seed data differ from ent_data");
    end
  endtask

  // One clock cycle, from falling edge to falling edge
  task automatic run_cycle(input int gap_percent, input bit zero_data);
    bit offered;
    check_outputs();
    ent_valid = $urandom_range(99) >= gap_percent;
    ent_data = zero_data ? 32'h0 : $urandom;
    #1;
    offered = ent_valid && ent_ready;
    check_routing(offered);

    @(posedge clk);
    edges++;
    if (offered) begin
      int e;
      e = (taken[RAM] < BEATS) ? RAM : NVM;
      beats[e][taken[e]] = ent_data;
      taken[e]++;
      if (taken[e] == BEATS) begin
        load(e);
        seeded_edge[e] = edges + 1;
      end
    end
    @(negedge clk);
  endtask

  task automatic reset_engines(input int cycles);
    rst_n = 1'b0;
    clear_model();
    repeat (cycles) begin
      ent_valid = $urandom_range(1);
      ent_data = $urandom;
      @(negedge clk);
      if (ram_seeded !== 1'b0 || nvm_seeded !== 1'b0) fail("seeded high during reset");
    end
    rst_n = 1'b1;
  endtask

  // One reseed after reset and the mask stream after it. A second reset comes once reset_at
  // beats have been taken, when reset_at is not negative.
  typedef struct {
    string name;
    int    gap_percent;
    bit    zero_data;
    int    reset_at;
  } round_t;

  task automatic reseed(input round_t round);
    int cycles;
    int streamed;
    int seeded_after [2];
    reset_engines(1 + $urandom_range(4));
    cycles = 0;
    streamed = 0;
    while (streamed < STREAM_CYCLES && cycles < RESEED_LIMIT) begin
      run_cycle(round.gap_percent, round.zero_data);
      cycles++;
      if (round.reset_at >= 0 && taken[RAM] + taken[NVM] == round.reset_at) begin
        reset_engines(1 + $urandom_range(4));
        round.reset_at = -1;
      end else if (seeded_edge[NVM] >= 0 && edges >= seeded_edge[NVM]) begin
        if (streamed == 0) seeded_after = seeded_edge;
        streamed++;
      end
    end
    if (streamed < STREAM_CYCLES) fail($sformatf("%s: reseed not done after %0d cycles", round.name, cycles));
    $display("%s: ram seeded at edge %0d, nvm at edge %0d, %0d beats each, %0d cycles of %0d slices compared",
             round.name, seeded_after[RAM], seeded_after[NVM], BEATS, streamed, 2 * SLICES);
  endtask

  int     seed;
  round_t rounds [$];

  initial begin
    if (U != 3 && U != 4 && U != 6) $fatal(1, "U = %0d is not supported", U);
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    if ($value$plusargs("fault=%s", fault)) begin
      if (fault != "lfsr_stuck" && fault != "no_step" && fault != "no_seed") $fatal(1, "unknown fault %s", fault);
      $display("bench fault %s", fault);
    end
    words_compared = 0;
    ent_valid = 1'b0;
    ent_data = '0;
    rst_n = 1'b0;
    clear_model();
    @(negedge clk);

    rounds.push_back('{"zero entropy", 0, 1'b1, -1});
    rounds.push_back('{"random entropy", 0, 1'b0, -1});
    rounds.push_back('{"random entropy with gaps", 50, 1'b0, -1});
    rounds.push_back('{"reset during the ram reseed", 30, 1'b0, BEATS / 2});
    rounds.push_back('{"reset after the last ram beat", 0, 1'b0, BEATS});
    rounds.push_back('{"reset during the nvm reseed", 30, 1'b0, BEATS + BEATS / 2});
    rounds.push_back('{"reset after the last nvm beat", 0, 1'b0, 2 * BEATS});
    rounds.push_back('{"sparse entropy", 80, 1'b0, -1});
    foreach (rounds[r]) reseed(rounds[r]);

    if (fault != "" && faults_applied == 0) fail($sformatf("fault %s never applied", fault));
    $display("U = %0d: %0d mask words compared, %0d errors", U, words_compared, errors);
    if (errors != 0) $fatal(1, "maskgen_tb FAILED");
    $display("maskgen_tb PASSED");
    $finish;
  end

  initial begin
    #20ms;
    $fatal(1, "maskgen_tb timed out");
  end

endmodule
