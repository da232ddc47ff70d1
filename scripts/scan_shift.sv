// Scan shift testbench

module scan_shift;

  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_chains::*;

  localparam realtime SHIFT_PERIOD = 10ns;
  localparam int EXTRA_CYCLES = 64;
  localparam int REPORT_LIMIT = 5;

  logic        clk_core = 1'b0;
  logic        clk_reg = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire  [MAX_LENGTH-1:0] stage [CHAIN_COUNT];

  mcs_top dut (
    .clk_core   (clk_core),
    .rst_core_n (1'b1),
    .desc_valid (1'b0),
    .desc_ready (),
    .desc_kind  (2'b0),
    .desc_data  (512'b0),
    .die0_valid (),
    .die0_ready (1'b0),
    .die0_data  (),
    .die1_valid (),
    .die1_ready (1'b0),
    .die1_data  (),
    .die2_valid (),
    .die2_ready (1'b0),
    .die2_data  (),
    .die3_valid (),
    .die3_ready (1'b0),
    .die3_data  (),
    .clk_reg    (clk_reg),
    .rst_reg_n  (1'b1),
    .reg_req    (1'b0),
    .reg_write  (1'b0),
    .reg_addr   (16'b0),
    .reg_wdata  (32'b0),
    .reg_ack    (),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_stages u_stages (
    .stage (stage)
  );

  bit pattern [CHAIN_COUNT][];
  logic observed [CHAIN_COUNT][];
  int shifted [CHAIN_COUNT];
  int measured [CHAIN_COUNT];
  bit wrong [CHAIN_COUNT][];
  int reports [CHAIN_COUNT];
  int errors = 0;

  // Shift every chain of one clock domain while the other clock stands still
  // The chains were listed with their clock, so a flop on the wrong clock falls out of its chain here.
  task automatic shift_domain(bit on_reg);
    int cycles;
    cycles = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_REG[chain] == on_reg && CHAIN_LENGTH[chain] > cycles)
        cycles = CHAIN_LENGTH[chain];
    end
    if (cycles == 0)
      return;
    cycles += EXTRA_CYCLES;
    $display("scan_shift: shifting the %s chains for %0d cycles", on_reg ? "clk_reg" : "clk_core", cycles);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_ON_REG[chain] != on_reg)
        continue;
      shifted[chain] = cycles;
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles + 1];
      wrong[chain] = new[CHAIN_LENGTH[chain]];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = 1'($urandom);
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_REG[chain] == on_reg)
          scan_in[chain] = pattern[chain][cycle];
      end
      #(SHIFT_PERIOD / 2);
      if (on_reg)
        clk_reg = 1'b1;
      else
        clk_core = 1'b1;
      #(SHIFT_PERIOD / 4);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (CHAIN_ON_REG[chain] == on_reg) begin
          observed[chain][cycle + 1] = scan_out[chain];
          check_flops(chain, cycle + 1);
        end
      end
      #(SHIFT_PERIOD / 4);
      clk_core = 1'b0;
      clk_reg = 1'b0;
    end
  endtask

  // Find the delay from scan_in to scan_out
  // Each stage inverts, so a delay of d cycles shows the pattern inverted when d is odd. The smallest delay
  // that matches every cycle after it, leaving at least the extra cycles to compare, is the length.
  function automatic int delay_of(int chain);
    for (int delay = 1; delay <= shifted[chain] - EXTRA_CYCLES + 1; delay++) begin
      bit match;
      match = 1'b1;
      for (int cycle = delay; cycle <= shifted[chain] && match; cycle++)
        match = observed[chain][cycle] === (pattern[chain][cycle - delay] ^ delay[0]);
      if (match)
        return delay;
    end
    return -1;
  endfunction

  // Compare every flop that the pattern has reached with the bit it must hold after a number of edges
  function automatic void check_flops(int chain, int edges);
    for (int position = 0; position < CHAIN_LENGTH[chain] && position < edges; position++) begin
      logic expected;
      expected = pattern[chain][edges - 1 - position] ^ !position[0];
      if (stage[chain][position] !== expected) begin
        if (reports[chain] < REPORT_LIMIT)
          $display("scan_shift: chain %0d position %0d holds %b after %0d edges, expected %b", chain, position,
                   stage[chain][position], edges, expected);
        reports[chain]++;
        wrong[chain][position] = 1'b1;
      end
    end
  endfunction

  initial begin
    int flops;
    $display("scan_shift: %0d chains, scan_en high, every flop starts unknown", CHAIN_COUNT);
    #(SHIFT_PERIOD);
    shift_domain(1'b0);
    shift_domain(1'b1);

    // Check every flop again after both shifts, then the length of each chain
    flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      int wrong_flops;
      check_flops(chain, shifted[chain]);
      measured[chain] = delay_of(chain);
      wrong_flops = 0;
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
        wrong_flops += wrong[chain][position];
      flops += CHAIN_LENGTH[chain];
      if (measured[chain] != CHAIN_LENGTH[chain] || wrong_flops > 0) begin
        errors++;
        $error("scan_shift: chain %0d on %s: %0d flops listed, scan_out %s, %0d flops held a wrong bit: FAIL", chain,
               CHAIN_ON_REG[chain] ? "clk_reg" : "clk_core", CHAIN_LENGTH[chain],
               measured[chain] < 0 ? "never shows the pattern" : $sformatf("follows after %0d cycles", measured[chain]),
               wrong_flops);
      end else begin
        $display("scan_shift: chain %0d on %s: length %0d, %s at scan_out, every flop holds its bit: PASS", chain,
                 CHAIN_ON_REG[chain] ? "clk_reg" : "clk_core", measured[chain],
                 measured[chain] % 2 ? "inverted" : "not inverted");
      end
    end

    if (errors > 0)
      $display("scan_shift: FAIL, %0d of %0d chains", errors, CHAIN_COUNT);
    else
      $display("scan_shift: PASS, %0d chains, %0d flops", CHAIN_COUNT, flops);
    $finish;
  end

endmodule
