// Four-state reset check

module reset_xcheck;

  timeunit 1ns;
  timeprecision 1fs;

  localparam realtime CORE_PERIOD = 0.68965ns;
  localparam realtime REG_PERIOD = 10ns;
  localparam realtime CORE_RESET = 50ns;
  localparam realtime REG_RESET = 40ns;
  localparam int CORE_CYCLES_AFTER = 200;
  localparam int REG_CYCLES_AFTER = 20;

  logic         clk_core = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         desc_valid = 1'b0;
  logic [1:0]   desc_kind = '0;
  logic [511:0] desc_data = '0;
  logic [3:0]   die_ready = '0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;

  wire          desc_ready;
  wire [3:0]    die_valid;
  wire [63:0]   die_data [4];
  wire          reg_ack;
  wire [31:0]   reg_rdata;
  wire [15:0]   scan_out;

  mcs_top dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_kind  (desc_kind),
    .desc_data  (desc_data),
    .die0_valid (die_valid[0]),
    .die0_ready (die_ready[0]),
    .die0_data  (die_data[0]),
    .die1_valid (die_valid[1]),
    .die1_ready (die_ready[1]),
    .die1_data  (die_data[1]),
    .die2_valid (die_valid[2]),
    .die2_ready (die_ready[2]),
    .die2_data  (die_data[2]),
    .die3_valid (die_valid[3]),
    .die3_ready (die_ready[3]),
    .die3_data  (die_data[3]),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  int errors = 0;
  int core_edges_in_reset = 0;
  int reg_edges_in_reset = 0;
  int core_edges_after = 0;
  int reg_edges_after = 0;
  int core_checks = 0;
  int reg_checks = 0;
  int ready_cycle = -1;
  bit core_checking = 1'b0;
  realtime core_phase;
  realtime reg_phase;

  // Report the first time of each failure and count the rest
  int failures [string];

  function automatic void fail(string message);
    errors++;
    if (!failures.exists(message)) begin
      failures[message] = 0;
      $error("reset_xcheck: %s at %0.3f ns", message, $realtime / 1ns);
    end
    failures[message]++;
  endfunction

  // Run both clocks from the start of the resets, at phases picked from the seed
  // The core half periods are placed on a 1 fs grid so that the mean period stays exact.
  initial begin
    core_phase = $urandom_range(0, 689) * 1ps;
    reg_phase = $urandom_range(1, 9999) * 1ps;
    $display("reset_xcheck: core clock phase %0.3f ns, register clock phase %0.3f ns", core_phase / 1ns,
             reg_phase / 1ns);
    fork
      begin
        realtime next_edge;
        next_edge = core_phase;
        forever begin
          #(next_edge - $realtime);
          clk_core = ~clk_core;
          next_edge += CORE_PERIOD / 2;
        end
      end
      begin
        #(reg_phase);
        forever begin
          clk_reg = ~clk_reg;
          #(REG_PERIOD / 2);
        end
      end
    join_none
  end

  // Release each reset after its minimum length
  initial begin
    $display("reset_xcheck: every register starts unknown, every die port's ready held low");
    fork
      begin
        #(REG_RESET);
        rst_reg_n = 1'b1;
        $display("reset_xcheck: rst_reg_n released at %0.3f ns", $realtime / 1ns);
      end
      begin
        #(CORE_RESET);
        rst_core_n = 1'b1;
        $display("reset_xcheck: rst_core_n released at %0.3f ns", $realtime / 1ns);
      end
    join
  end

  // Count rising edges in and after each reset
  // A reset reaches the registers two edges after the pin falls, and the outputs come from registers, so
  // the outputs are checked in reset from the third edge on.
  always @(posedge clk_core) begin
    if (!rst_core_n)
      core_edges_in_reset++;
    else
      core_edges_after++;
    core_checking = rst_core_n || core_edges_in_reset >= 3;
  end

  always @(posedge clk_reg) begin
    if (!rst_reg_n)
      reg_edges_in_reset++;
    else
      reg_edges_after++;
  end

  // Check the core outputs in the middle of each cycle
  always @(negedge clk_core) begin
    if (core_checking) begin
      core_checks++;
      if ($isunknown(desc_ready))
        fail($sformatf("desc_ready is %b", desc_ready));
      else if (!rst_core_n && desc_ready)
        fail("desc_ready is high while rst_core_n is low");
      for (int die = 0; die < 4; die++) begin
        if ($isunknown(die_valid[die]))
          fail($sformatf("die%0d_valid is %b", die, die_valid[die]));
        else if (die_valid[die])
          fail($sformatf("die%0d_valid is high with no descriptor sent", die));
      end
      if ($isunknown(scan_out))
        fail($sformatf("scan_out is %b", scan_out));
      if (rst_core_n && desc_ready === 1'b1 && ready_cycle < 0)
        ready_cycle = core_edges_after;
    end
  end

  // Check the register side outputs in the middle of each cycle
  always @(negedge clk_reg) begin
    if (rst_reg_n || reg_edges_in_reset >= 3) begin
      reg_checks++;
      if ($isunknown(reg_ack))
        fail($sformatf("reg_ack is %b", reg_ack));
      else if (reg_ack)
        fail("reg_ack is high with no request");
    end
  end

  // Finish after enough cycles of both clocks
  initial begin
    int unknown_data;
    wait (core_edges_after >= CORE_CYCLES_AFTER && reg_edges_after >= REG_CYCLES_AFTER);
    @(negedge clk_core);
    unknown_data = 0;
    for (int die = 0; die < 4; die++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++)
        unknown_data += int'($isunknown(die_data[die][bit_index]));
    end
    for (int bit_index = 0; bit_index < 32; bit_index++)
      unknown_data += int'($isunknown(reg_rdata[bit_index]));
    $display("reset_xcheck: resets held for %0d clk_core and %0d clk_reg edges, %0d core and %0d register samples",
             core_edges_in_reset, reg_edges_in_reset, core_checks, reg_checks);
    $display("reset_xcheck: desc_ready first high %0d core cycles after release, %0d data output bits unknown (not checked)",
             ready_cycle, unknown_data);
    if (core_checks < CORE_CYCLES_AFTER || reg_checks < REG_CYCLES_AFTER)
      fail("too few samples");
    foreach (failures[message])
      $display("reset_xcheck: %s in %0d samples", message, failures[message]);
    if (errors > 0)
      $display("reset_xcheck: FAIL, %0d failed samples", errors);
    else
      $display("reset_xcheck: PASS");
    $finish;
  end

endmodule
