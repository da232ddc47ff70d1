// Mullein-MCS top-level testbench

module mcs_tb;

  import mcs_pkg::*;
  import mcs_model::*;
  import mcs_bench::*;

  mcs_port_if port ();

  mcs_top dut (
    .clk_core(port.clk_core),
    .rst_core_n(port.rst_core_n),
    .desc_valid(port.desc_valid),
    .desc_ready(port.desc_ready),
    .desc_kind(port.desc_kind),
    .desc_data(port.desc_data),
    .die0_valid(port.die_valid[0]),
    .die0_ready(port.die_ready[0]),
    .die0_data(port.die0_data),
    .die1_valid(port.die_valid[1]),
    .die1_ready(port.die_ready[1]),
    .die1_data(port.die1_data),
    .die2_valid(port.die_valid[2]),
    .die2_ready(port.die_ready[2]),
    .die2_data(port.die2_data),
    .die3_valid(port.die_valid[3]),
    .die3_ready(port.die_ready[3]),
    .die3_data(port.die3_data),
    .clk_reg(port.clk_reg),
    .rst_reg_n(port.rst_reg_n),
    .reg_req(port.reg_req),
    .reg_write(port.reg_write),
    .reg_addr(port.reg_addr),
    .reg_wdata(port.reg_wdata),
    .reg_ack(port.reg_ack),
    .reg_rdata(port.reg_rdata),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(port.scan_out)
  );

  string test;
  longint seed;
  real period_ns;
  real reg_phase_ns;
  bench_state state;
  bench_sequence runner;
  logic [63:0] die_data [4];

  assign die_data[0] = port.die0_data;
  assign die_data[1] = port.die1_data;
  assign die_data[2] = port.die2_data;
  assign die_data[3] = port.die3_data;

  // Settings and the ports at rest, before any clock edge
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "random";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.68965;
    end
    bench_test = test;
    state = new(seed * 7919 + longint'(test.len()) * 131 + longint'(test.getc(0)));
    reg_phase_ns = 0.01 + real'(state.source.range(0, 4979)) * 0.001;
    port.rst_core_n = 1'b0;
    port.rst_reg_n = 1'b0;
    port.desc_valid = 1'b0;
    port.desc_kind = '0;
    port.desc_data = '0;
    port.die_ready = '0;
    port.reg_req = 1'b0;
    port.reg_write = 1'b0;
    port.reg_addr = '0;
    port.reg_wdata = '0;
    port.scan_en = 1'b0;
    port.scan_in = '0;
    $display("mcs_tb: test %s seed %0d core clock %0.5f ns register clock phase %0.3f ns", test, seed,
             period_ns, reg_phase_ns);

    // Clocks, asynchronous to each other, both running from the start of the resets
    port.clk_core = 1'b0;
    port.clk_reg = 1'b0;
    fork
      forever begin
        #(period_ns / 2.0) port.clk_core = ~port.clk_core;
      end
      begin
        #(reg_phase_ns);
        forever begin
          port.clk_reg = ~port.clk_reg;
          #5.0;
        end
      end
    join_none
  end

  // Monitor, then drive the stream and the die ports for the next cycle
  always @(posedge port.clk_core) begin
    state.core_edge(port.rst_core_n, port.desc_valid, port.desc_ready, port.desc_kind, port.desc_data,
                    port.die_valid, port.die_ready, die_data);
    for (int d = 0; d < DIES; d++) begin
      port.die_ready[d] <= state.next_ready(d);
    end
    if (state.offer(port.desc_valid, port.desc_ready)) begin
      port.desc_valid <= 1'b1;
      port.desc_kind <= state.stream[0].kind;
      port.desc_data <= state.stream[0].data;
    end else begin
      port.desc_valid <= 1'b0;
      if (state.idle_junk) begin
        port.desc_kind <= 2'(state.source.next());
        port.desc_data <= {state.source.next(), state.source.next(), state.source.next(), state.source.next(),
                           state.source.next(), state.source.next(), state.source.next(), state.source.next()};
      end
    end
  end

  always @(posedge port.clk_reg) begin
    state.reg_edge(port.rst_reg_n, port.reg_ack, port.reg_rdata);
  end

  // Run
  initial begin
    #0.5;
    runner = new(port, state);
    runner.run(test);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog, stretched to the lane count once the ID register has been read
  initial begin
    real limit_ns;
    limit_ns = 200000.0;
    while ($realtime < limit_ns) begin
      #1000.0;
      if (state != null && state.lanes > 0) begin
        limit_ns = 800000.0 / real'(state.lanes);
      end
    end
    fail($sformatf("watchdog: the run did not finish within %0.0f us", limit_ns / 1000.0));
  end

endmodule
