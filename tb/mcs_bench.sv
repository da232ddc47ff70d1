// Mullein-MCS testbench state and test sequences

package mcs_bench;

  import mcs_pkg::*;
  import mcs_model::*;

  // Register map
  localparam logic [15:0] ADDR_CTRL = 16'h000;
  localparam logic [15:0] ADDR_STATUS = 16'h004;
  localparam logic [15:0] ADDR_ERROR = 16'h008;
  localparam logic [15:0] ADDR_ERROR_COUNT = 16'h00C;
  localparam logic [15:0] ADDR_CREDIT = 16'h010;
  localparam logic [15:0] ADDR_WATERMARK = 16'h020;
  localparam logic [15:0] ADDR_LEVEL = 16'h030;
  localparam logic [15:0] ADDR_GROUPS = 16'h040;
  localparam logic [15:0] ADDR_MESHLETS = 16'h044;
  localparam logic [15:0] ADDR_SURVIVORS = 16'h048;
  localparam logic [15:0] ADDR_SENT = 16'h050;
  localparam logic [15:0] ADDR_ID = 16'h060;
  localparam logic [31:0] CTRL_RESET = 32'h0000_00F7;
  localparam logic [23:0] ID_BLOCK = 24'h4D4300;
  localparam logic [31:0] ID_VALUE = {ID_BLOCK, 8'(LANES)};

  typedef struct packed {
    logic [1:0] kind;
    logic [511:0] data;
  } beat_t;

  typedef struct packed {
    longint from;
    int value;
  } credit_change_t;

  // Core edges after the register side raises its request within which the core performs it, and the
  // edges by which STATUS may lag the block
  localparam int ACCESS_EDGES = 6;
  localparam int STATUS_LAG_EDGES = 4;
  localparam int HISTORY = 8192;

  // Descriptor beats in each group of the power-virus run
  localparam int VIRUS_BEATS = 2;

  string bench_test = "";
  longint bench_cycle = 0;

  // Failures end the run
  function automatic void fail(string reason);
    $display("BENCH FAIL %s (test %s, time %0.3f ns, core cycle %0d)", reason, bench_test, $realtime, bench_cycle);
    $error("%s", reason);
    $finish;
  endfunction

  // Everything the monitors and the sequences share
  class bench_state;
    splitter_model model;
    random_source source;
    longint cycle;
    int core_low_edges;
    int core_high_edges;
    int last_low_edges;
    bit started;
    int lanes;
    int reg_low_edges;
    bit reg_started;
    bit reg_waiting;
    bit reg_ack_before;
    beat_t stream [$];
    int stream_gap;
    bit idle_junk;
    int ready_percent [4];
    logic [7:0] ctrl_shadow;
    int credit_now [4];
    credit_change_t credit_history [4][$];
    int released_upto;
    longint sent_count [4];
    longint beats_taken;
    bit stalled_before [4];
    logic [63:0] held_data [4];
    longint first_cycle [int];
    real first_time [int];
    longint last_cycle [int];
    longint seen_cycle [int];
    longint inside_until;
    bit inside_at [HISTORY];
    bit poll_status;
    int status_reads;
    int status_judged;
    int group_sent [int];
    bit virus_watch;
    bit virus_have_beat;
    logic [511:0] virus_beat;
    longint virus_beats;
    int virus_group [4];
    bit virus_have_draw [2];
    logic [511:0] virus_draw [2];
    bit virus_draw_fresh;
    longint virus_draws;

    function new(longint seed);
      source = new(seed);
      model = new();
      cycle = 0;
      core_low_edges = 0;
      core_high_edges = 0;
      last_low_edges = 0;
      started = 1'b0;
      lanes = 0;
      reg_low_edges = 0;
      reg_started = 1'b0;
      reg_waiting = 1'b0;
      reg_ack_before = 1'b0;
      stream_gap = 0;
      idle_junk = 1'b1;
      ctrl_shadow = CTRL_RESET[7:0];
      released_upto = -1;
      beats_taken = 0;
      inside_until = 0;
      poll_status = 1'b0;
      status_reads = 0;
      status_judged = 0;
      virus_watch = 1'b0;
      virus_have_beat = 1'b0;
      virus_beats = 0;
      virus_draw_fresh = 1'b0;
      virus_draws = 0;
      for (int i = 0; i < HISTORY; i++) begin
        inside_at[i] = 1'b0;
      end
      for (int d = 0; d < DIES; d++) begin
        ready_percent[d] = 100;
        credit_now[d] = QUEUE_DEPTH;
        sent_count[d] = 0;
        stalled_before[d] = 1'b0;
        held_data[d] = '0;
        virus_group[d] = -1;
      end
      for (int half = 0; half < 2; half++) begin
        virus_have_draw[half] = 1'b0;
      end
    endfunction

    // One rising edge of clk_core, with the values sampled before it
    function void core_edge(logic rst_core_n, logic desc_valid, logic desc_ready, logic [1:0] desc_kind,
                            logic [511:0] desc_data, logic [3:0] die_valid, logic [3:0] die_ready,
                            logic [63:0] die_data [4]);
      cycle++;
      bench_cycle = cycle;

      // Track the reset pin
      if (!rst_core_n) begin
        core_low_edges++;
        core_high_edges = 0;
        for (int d = 0; d < DIES; d++) begin
          stalled_before[d] = 1'b0;
        end
      end else begin
        if (core_low_edges > 0) begin
          last_low_edges = core_low_edges;
          flush_core();
        end
        core_low_edges = 0;
        core_high_edges++;
      end
      inside_at[cycle % HISTORY] = 1'b0;
      if (!started) begin
        return;
      end

      // Ports while the core is in reset
      if (core_low_edges >= 4 || (core_low_edges == 0 && core_high_edges <= 2 && last_low_edges >= 4)) begin
        if (desc_ready !== 1'b0) begin
          fail($sformatf("desc_ready is not low while the core is in reset (edge %0d of the reset, %0d after it)", core_low_edges, core_high_edges));
        end
        if (die_valid !== 4'b0) begin
          fail($sformatf("die_valid %b is not low while the core is in reset", die_valid));
        end
      end
      if ($isunknown(desc_ready) || $isunknown(die_valid)) begin
        fail($sformatf("unknown control output: desc_ready %b die_valid %b", desc_ready, die_valid));
      end

      // Take a beat into the model
      if (desc_valid && desc_ready) begin
        take_beat(desc_kind, desc_data);
      end

      for (int d = 0; d < DIES; d++) begin
        check_virus_read(d, die_valid[d], die_ready[d]);
        check_die(d, die_valid[d], die_ready[d], die_data[d]);
      end

      // Work the block must still hold: entries to come out, a draw beat 0 waiting, or beats too recent to be done
      inside_at[cycle % HISTORY] = rst_core_n && core_high_edges > 3
                                   && (model.pending() > 0 || model.pending_first || cycle <= inside_until);
    endfunction

    // A beat leaves no earlier than the stages it must pass: a group header reaches its last lane result
    // ten edges later at the soonest, a descriptor beat of an open group six, any other beat one
    function void take_beat(logic [1:0] kind, logic [511:0] data);
      int records_before;
      int group_before;
      int beats_before;
      longint hold;
      records_before = model.records.size();
      group_before = model.group;
      beats_before = group_before >= 0 ? model.records[group_before].beats_seen : 0;
      model.accept(kind, data, ctrl_shadow, cycle);
      beats_taken++;
      if (virus_watch && kind == KIND_DESC) begin
        check_virus_beat(data);
      end
      if (virus_watch && kind != KIND_DESC) begin
        check_virus_header(kind, data);
      end
      if (stream.size() > 0) begin
        void'(stream.pop_front());
      end
      hold = 1;
      if (model.records.size() > records_before) begin
        hold = 10;
      end else if (group_before >= 0 && model.records[group_before].beats_seen > beats_before) begin
        hold = 6;
      end
      if (cycle + hold > inside_until) begin
        inside_until = cycle + hold;
      end
    endfunction

    // Whether the block held work at every core edge from one cycle to another
    function bit inside_through(longint from, longint to);
      if (from < 1 || to > cycle || cycle - from >= HISTORY) begin
        return 1'b0;
      end
      for (longint c = from; c <= to; c++) begin
        if (!inside_at[c % HISTORY]) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    // STATUS read with its request first seen by the register side after core edge start
    function void check_status(logic [31:0] data, longint start);
      status_reads++;
      if (!inside_through(start - STATUS_LAG_EDGES, start + ACCESS_EDGES)) begin
        return;
      end
      status_judged++;
      if (data[0] !== 1'b0) begin
        fail($sformatf("STATUS %h reads idle although the block held work at every core edge from %0d to %0d",
                       data, start - STATUS_LAG_EDGES, start + ACCESS_EDGES));
      end
    endfunction

    // Compare a die port with the model
    function void check_die(int d, logic valid, logic ready, logic [63:0] data);
      expected_t item;
      int key;
      if (valid && $isunknown(data)) begin
        fail($sformatf("die %0d data %h unknown while valid", d, data));
      end

      // Valid and data hold until the entry transfers
      if (stalled_before[d] && (valid !== 1'b1 || data !== held_data[d])) begin
        fail($sformatf("die %0d dropped or changed a stalled entry: held %h, now valid %b data %h",
                       d, held_data[d], valid, data));
      end
      stalled_before[d] = valid && !ready;
      held_data[d] = data;
      if (!valid) begin
        return;
      end
      if (model.expected[d].size() == 0) begin
        fail($sformatf("die %0d valid with entry %h, none expected", d, data));
      end
      item = model.expected[d][0];
      key = item.group * 4 + d;

      // First sight of a group's first entry, for latency
      if (item.entry[56] && data === item.entry && !seen_cycle.exists(key)) begin
        seen_cycle[key] = cycle;
      end
      if (!ready) begin
        return;
      end
      if (data !== item.entry) begin
        fail($sformatf("die %0d entry mismatch: expected %h (index %h draw %h first %b multi %b skipped %b, group %0d), got %h (index %h draw %h first %b multi %b skipped %b)",
                       d, item.entry, item.entry[31:0], item.entry[55:32], item.entry[56], item.entry[57],
                       item.entry[58], item.group, data, data[31:0], data[55:32], data[56], data[57], data[58]));
      end
      void'(model.expected[d].pop_front());
      sent_count[d]++;
      if (group_sent.exists(key)) begin
        group_sent[key]++;
      end else begin
        group_sent[key] = 1;
      end
      if (!first_cycle.exists(key)) begin
        first_cycle[key] = cycle;
        first_time[key] = $realtime;
      end
      last_cycle[key] = cycle;
      if (item.group > released_upto) begin
        released_upto = item.group;
        check_credits();
      end
    endfunction

    // Every sphere and cone bit of each descriptor inverts from one descriptor beat to the next
    function void check_virus_beat(logic [511:0] data);
      logic [79:0] changed;
      if (virus_have_beat) begin
        for (int j = 0; j < 4; j++) begin
          changed = data[128 * j + 32 +: 80] ^ virus_beat[128 * j + 32 +: 80];
          if (changed !== '1) begin
            fail($sformatf("virus: descriptor %0d of descriptor beat %0d keeps sphere and cone bits %h of the beat before",
                           j, virus_beats, ~changed));
          end
        end
      end
      virus_beat = data;
      virus_have_beat = 1'b1;
      virus_beats++;
    endfunction

    // Every draw inverts each plane, camera and draw ID bit of the draw before, and every group header follows a
    // new draw
    function void check_virus_header(logic [1:0] kind, logic [511:0] data);
      logic [511:0] fields;
      int half;
      if (kind == KIND_GROUP) begin
        if (!virus_draw_fresh) begin
          fail("virus: group header without a new draw before it");
        end
        virus_draw_fresh = 1'b0;
        return;
      end
      half = kind == KIND_DRAW0 ? 0 : 1;
      fields = half == 0 ? {32'b0, {480{1'b1}}} : {232'b0, {280{1'b1}}};
      if (virus_have_draw[half] && ((data ^ virus_draw[half]) & fields) !== fields) begin
        fail($sformatf("virus: draw beat %0d keeps bits %h of the draw before", half,
                       ~(data ^ virus_draw[half]) & fields));
      end
      virus_draw[half] = data;
      virus_have_draw[half] = 1'b1;
      if (half == 1) begin
        virus_draw_fresh = 1'b1;
        virus_draws++;
      end
    endfunction

    // Retire releases a whole group at once, so from a group's first entry on a die port until its last,
    // that die's queue holds a released entry. The port must then send one in every cycle. A queue that holds
    // only unreleased entries, or none, is not read, so at two lanes each queue is read in about half the cycles.
    function void check_virus_read(int d, logic valid, logic ready);
      if (!virus_watch) begin
        return;
      end
      if (ready !== 1'b1) begin
        fail($sformatf("virus: die %0d not ready", d));
      end
      if (virus_group[d] >= 0 && model.expected[d].size() > 0 && model.expected[d][0].group == virus_group[d]
          && valid !== 1'b1) begin
        fail($sformatf("virus: die %0d holds released entries of group %0d but sends none", d, virus_group[d]));
      end
      if (valid === 1'b1 && model.expected[d].size() > 0) begin
        virus_group[d] = model.expected[d][0].group;
      end
    endfunction

    // A group seen on any port has been released, so no die may hold more released entries than its credit
    function void check_credits();
      int held;
      int bound;
      for (int d = 0; d < DIES; d++) begin
        held = 0;
        for (int i = 0; i < model.expected[d].size(); i++) begin
          if (model.expected[d][i].group > released_upto) begin
            break;
          end
          held++;
        end
        bound = credit_bound(d, model.records[released_upto].last_cycle);
        if (held > bound) begin
          fail($sformatf("die %0d holds %0d released entries unsent after group %0d was released, credit %0d",
                         d, held, released_upto, bound));
        end
      end
    endfunction

    // Highest credit in force from a cycle until now
    function int credit_bound(int d, longint since);
      int bound;
      bound = 0;
      for (int i = 0; i < credit_history[d].size(); i++) begin
        if (credit_history[d][i].from <= since) begin
          bound = credit_history[d][i].value;
        end else if (credit_history[d][i].value > bound) begin
          bound = credit_history[d][i].value;
        end
      end
      return bound;
    endfunction

    function void note_credit(int d, int value);
      credit_change_t change;
      change.from = cycle;
      change.value = value;
      credit_history[d].push_back(change);
    endfunction

    // The core reset has ended: nothing in flight survives it
    function void flush_core();
      model.clear();
      started = 1'b1;
      ctrl_shadow = CTRL_RESET[7:0];
      for (int d = 0; d < DIES; d++) begin
        credit_now[d] = QUEUE_DEPTH;
        credit_history[d].delete();
        note_credit(d, QUEUE_DEPTH);
        sent_count[d] = 0;
        stalled_before[d] = 1'b0;
      end
      released_upto = model.records.size() - 1;
    endfunction

    // Culling time of a group of n meshlets
    function int culling_cycles(int meshlets);
      return 2 * ((meshlets + lanes - 1) / lanes);
    endfunction

    // Stretch a wait or limit chosen for four lanes to the lane count read from the ID register
    function int stretch(int cycles);
      if (lanes <= 0) begin
        fail("a wait depends on the lane count before the ID register was read");
      end
      return (cycles * 4 + lanes - 1) / lanes;
    endfunction

    // Ready of die d for the next cycle
    function logic next_ready(int d);
      if (ready_percent[d] >= 100) begin
        return 1'b1;
      end
      if (ready_percent[d] <= 0) begin
        return 1'b0;
      end
      return source.chance(ready_percent[d]);
    endfunction

    // Whether the stream offers its head beat in the next cycle
    function bit offer(logic desc_valid, logic desc_ready);
      bit gap;
      gap = stream_gap > 0 && source.chance(stream_gap);
      return stream.size() > 0 && ((desc_valid && !desc_ready) || !gap);
    endfunction

    // One rising edge of clk_reg
    function void reg_edge(logic rst_reg_n, logic reg_ack, logic [31:0] reg_rdata);
      if (!rst_reg_n) begin
        reg_low_edges++;
      end else begin
        if (reg_low_edges > 0) begin
          reg_started = 1'b1;
        end
        reg_low_edges = 0;
      end
      if (reg_started) begin
        if ($isunknown(reg_ack)) begin
          fail("reg_ack unknown");
        end
        if (reg_ack === 1'b1) begin
          if (reg_low_edges >= 4) begin
            fail("reg_ack high while the register side is in reset");
          end
          if (!reg_waiting) begin
            fail("reg_ack without a request");
          end
          if (reg_ack_before) begin
            fail("reg_ack high for more than one cycle");
          end
          if ($isunknown(reg_rdata)) begin
            fail($sformatf("reg_rdata %h unknown with reg_ack", reg_rdata));
          end
        end
      end
      reg_ack_before = reg_ack === 1'b1;
    endfunction
  endclass

  // Test sequences
  class bench_sequence;
    virtual mcs_port_if port;
    bench_state state;
    splitter_model model;
    random_source source;
    longint next_index;
    int next_draw;
    int reset_read_old;
    int reset_read_new;

    function new(virtual mcs_port_if port, bench_state state);
      this.port = port;
      this.state = state;
      model = state.model;
      source = state.source;
      next_index = source.range(0, 1000000);
      next_draw = int'(source.range(0, 1000000));
    endfunction

    // Waits
    function int stretch(int cycles);
      return state.stretch(cycles);
    endfunction

    task wait_core(int edges);
      repeat (edges) @(posedge port.clk_core);
    endtask

    // Let time pass, polling STATUS through the register port where the test asks for it
    task pass_time();
      logic [31:0] status;
      if (state.poll_status) begin
        reg_read_word(ADDR_STATUS, status);
      end else begin
        @(posedge port.clk_core);
      end
    endtask

    task wait_stream(int limit);
      longint begin_cycle;
      begin_cycle = state.cycle;
      while (state.stream.size() > 0 || port.desc_valid) begin
        pass_time();
        if (state.cycle - begin_cycle > limit) begin
          fail($sformatf("descriptor stream stuck with %0d beats left", state.stream.size()));
        end
      end
    endtask

    // Wait for every expected entry
    task drain(int limit);
      longint begin_cycle;
      wait_stream(limit);
      begin_cycle = state.cycle;
      while (model.pending() > 0) begin
        pass_time();
        if (state.cycle - begin_cycle > limit) begin
          for (int d = 0; d < DIES; d++) begin
            if (model.expected[d].size() > 0) begin
              $display("die %0d: %0d entries missing, next %h of group %0d, valid %b ready %b",
                       d, model.expected[d].size(), model.expected[d][0].entry, model.expected[d][0].group,
                       port.die_valid[d], port.die_ready[d]);
            end
          end
          fail($sformatf("%0d expected entries did not arrive within %0d cycles", model.pending(), limit));
        end
      end
    endtask

    // Register port, driven and sampled 1 ns after each edge
    task reg_cycle();
      @(posedge port.clk_reg);
      #1.0;
    endtask

    task reg_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                      output logic [31:0] read_data, output bit done);
      int waited;
      int reset_edges;
      longint start;
      done = 1'b0;
      read_data = '0;
      if (write && address[15:2] == ADDR_CTRL[15:2] && state.virus_watch) begin
        fail("virus: CTRL written while the virus runs");
      end
      reg_cycle();
      port.reg_req = 1'b1;
      port.reg_write = write;
      port.reg_addr = address;
      port.reg_wdata = data;
      state.reg_waiting = 1'b1;
      waited = 0;
      reset_edges = 0;
      forever begin
        @(posedge port.clk_reg);
        if (waited == 0) begin
          start = state.cycle;
        end
        #1.0;

        // A register reset ends the request once it has taken effect
        reset_edges = port.rst_reg_n ? 0 : reset_edges + 1;
        if (reset_edges >= 3 && port.reg_ack !== 1'b1) begin
          port.reg_req = 1'b0;
          state.reg_waiting = 1'b0;
          return;
        end
        if (port.reg_ack === 1'b1) begin
          read_data = port.reg_rdata;
          done = 1'b1;
          if (!write && address[15:2] == ADDR_STATUS[15:2]) begin
            state.check_status(read_data, start);
          end
          break;
        end
        waited++;
        if (waited > 300) begin
          fail($sformatf("register %s of %h not acknowledged", write ? "write" : "read", address));
        end
      end

      // Lower the request in the cycle after the acknowledge
      reg_cycle();
      port.reg_req = 1'b0;
      state.reg_waiting = 1'b0;
      port.reg_write = 1'(source.next());
      port.reg_addr = 16'(source.next());
      port.reg_wdata = 32'(source.next());
    endtask

    task reg_write_word(logic [15:0] address, logic [31:0] data);
      logic [31:0] ignored;
      bit done;
      reg_transfer(1'b1, address, data, ignored, done);
      if (!done) begin
        fail($sformatf("register write of %h aborted", address));
      end
    endtask

    task reg_read_word(logic [15:0] address, output logic [31:0] data);
      bit done;
      reg_transfer(1'b0, address, '0, data, done);
      if (!done) begin
        fail($sformatf("register read of %h aborted", address));
      end
    endtask

    task reg_expect(logic [15:0] address, logic [31:0] value, string what);
      logic [31:0] data;
      reg_read_word(address, data);
      if (data !== value) begin
        fail($sformatf("register %s at %h reads %h, expected %h", what, address, data, value));
      end
    endtask

    // Two reads with the request held high from the first acknowledge to the second
    task reg_pair(logic [15:0] first_address, logic [15:0] second_address, output logic [31:0] first_data,
                  output logic [31:0] second_data);
      int waited;
      reg_cycle();
      port.reg_req = 1'b1;
      port.reg_write = 1'b0;
      port.reg_addr = first_address;
      state.reg_waiting = 1'b1;
      waited = 0;
      do begin
        reg_cycle();
        waited++;
        if (waited > 300) begin
          fail("first of two held requests not acknowledged");
        end
      end while (port.reg_ack !== 1'b1);
      first_data = port.reg_rdata;
      reg_cycle();
      port.reg_addr = second_address;
      waited = 0;
      do begin
        reg_cycle();
        waited++;
        if (waited > 300) begin
          fail("second of two held requests not acknowledged");
        end
      end while (port.reg_ack !== 1'b1);
      second_data = port.reg_rdata;
      reg_cycle();
      port.reg_req = 1'b0;
      state.reg_waiting = 1'b0;
    endtask

    // Credit writes, with the old value allowed until the write has surely taken effect
    task write_credit(int d, int value);
      int stored;
      stored = value < 32 ? 32 : value > QUEUE_DEPTH ? QUEUE_DEPTH : value;
      state.note_credit(d, state.credit_now[d] > stored ? state.credit_now[d] : stored);
      reg_write_word(ADDR_CREDIT + 16'(4 * d), 32'(value));
      wait_core(40);
      state.credit_now[d] = stored;
      state.note_credit(d, stored);
    endtask

    // CTRL changes only while the block is idle
    task write_ctrl(logic [7:0] value);
      wait_idle();
      reg_write_word(ADDR_CTRL, {24'b0, value});
      state.ctrl_shadow = value;
    endtask

    task wait_idle();
      logic [31:0] status;
      drain(stretch(20000));
      for (int i = 0; i < 50; i++) begin
        reg_read_word(ADDR_STATUS, status);
        if (status[0]) begin
          return;
        end
      end
      fail($sformatf("STATUS %h never shows idle with nothing in flight", status));
    endtask

    // Counters and errors against the model, while idle
    task check_counters(string where);
      $display("%s: groups %0d meshlets %0d survivors %0d sent %0d %0d %0d %0d errors %b count %0d", where,
               model.groups, model.meshlets, model.survivors, state.sent_count[0], state.sent_count[1],
               state.sent_count[2], state.sent_count[3], model.errors, model.error_count);
      reg_expect(ADDR_GROUPS, 32'(model.groups), "GROUPS");
      reg_expect(ADDR_MESHLETS, 32'(model.meshlets), "MESHLETS");
      reg_expect(ADDR_SURVIVORS, 32'(model.survivors), "SURVIVORS");
      for (int d = 0; d < DIES; d++) begin
        reg_expect(ADDR_SENT + 16'(4 * d), 32'(state.sent_count[d]), "SENT");
        reg_expect(ADDR_LEVEL + 16'(4 * d), 32'(model.expected[d].size()), "LEVEL");
      end
      check_errors(where);
    endtask

    task check_errors(string where);
      reg_expect(ADDR_ERROR, {26'b0, model.errors}, {"ERROR after ", where});
      reg_expect(ADDR_ERROR_COUNT, 32'(model.error_count), {"ERROR_COUNT after ", where});
    endtask

    task clear_errors();
      reg_write_word(ADDR_ERROR, 32'h3F);
      reg_write_word(ADDR_ERROR_COUNT, 32'h0);
      model.errors = '0;
      model.error_count = 0;
    endtask

    task clear_counters();
      reg_write_word(ADDR_GROUPS, 32'(source.next()));
      reg_write_word(ADDR_MESHLETS, 32'(source.next()));
      reg_write_word(ADDR_SURVIVORS, 32'(source.next()));
      for (int d = 0; d < DIES; d++) begin
        reg_write_word(ADDR_SENT + 16'(4 * d), 32'(source.next()));
        state.sent_count[d] = 0;
      end
      model.groups = 0;
      model.meshlets = 0;
      model.survivors = 0;
    endtask

    // Resets
    task core_reset(real length_ns);
      port.rst_core_n = 1'b0;
      #(length_ns);
      port.rst_core_n = 1'b1;
    endtask

    task reg_reset(real length_ns);
      port.rst_reg_n = 1'b0;
      #(length_ns);
      port.rst_reg_n = 1'b1;
    endtask

    task wait_core_started();
      while (!(port.rst_core_n && state.core_high_edges > 3)) begin
        @(posedge port.clk_core);
      end
    endtask

    // Stream
    function void push(logic [1:0] kind, logic [511:0] data);
      beat_t beat;
      beat.kind = kind;
      beat.data = data;
      state.stream.push_back(beat);
    endfunction

    function void push_draw(logic [511:0] draw0, logic [511:0] draw1);
      push(KIND_DRAW0, draw0);
      push(KIND_DRAW1, draw1);
    endfunction

    function void push_group(logic [511:0] header, logic [127:0] meshlets [$], int beats);
      push(KIND_GROUP, header);
      push_beats(meshlets, 0, beats);
    endfunction

    // Descriptor beats; slots past the meshlets given carry junk
    function void push_beats(logic [127:0] meshlets [$], int first, int last);
      logic [511:0] beat;
      for (int b = first; b < last; b++) begin
        for (int j = 0; j < 4; j++) begin
          if (4 * b + j < meshlets.size()) begin
            beat[128 * j +: 128] = meshlets[4 * b + j];
          end else begin
            beat[128 * j +: 128] = {source.next(), source.next()};
          end
        end
        push(KIND_DESC, beat);
      end
    endfunction

    function void push_whole_group(logic [511:0] header, logic [127:0] meshlets [$]);
      push_group(header, meshlets, (meshlets.size() + 3) / 4);
    endfunction

    function logic [511:0] junk_beat();
      logic [511:0] beat;
      for (int i = 0; i < 8; i++) begin
        beat[64 * i +: 64] = source.next();
      end
      return beat;
    endfunction

    function logic [31:0] take_index();
      next_index++;
      return 32'(next_index);
    endfunction

    function logic [23:0] take_draw();
      next_draw++;
      return 24'(next_draw);
    endfunction

    // A draw whose frustum keeps all but negative z and whose split planes steer by the signs of x and y
    function void steering_draw(output logic [511:0] draw0, output logic [511:0] draw1);
      draw0 = '0;
      draw0[79:0] = plane_bits(0, 0, 16384, 0);
      for (int p = 1; p < FRUSTUM_PLANES; p++) begin
        draw0[80 * p +: 80] = plane_bits(0, 0, 0, source.range(1, 1000));
      end
      draw1 = second_bits(plane_bits(16384, 0, 0, 0), plane_bits(0, 16384, 0, 0), 0, 0, 0, take_draw());
    endfunction

    // The steering draw with its planes moved, so that each draw keeps and steers its own set
    function void varied_draw(output logic [511:0] draw0, output logic [511:0] draw1);
      draw0 = '0;
      draw0[79:0] = plane_bits(source.range(-2000, 2000), source.range(-2000, 2000), 16384, -source.range(0, 800));
      for (int p = 1; p < FRUSTUM_PLANES; p++) begin
        draw0[80 * p +: 80] = plane_bits(source.range(-16384, 16383), source.range(-16384, 16383),
                                         source.range(-16384, 16383), source.range(6000, 9000));
      end
      draw1 = second_bits(plane_bits(16384, source.range(-3000, 3000), 0, source.range(-400, 400)),
                          plane_bits(source.range(-3000, 3000), 16384, 0, source.range(-400, 400)),
                          source.range(-500, 500), source.range(-500, 500), source.range(-500, 500), take_draw());
    endfunction

    // A meshlet of the steering draw for the dies in mask, culled when mask is zero
    function logic [127:0] steered(logic [3:0] mask);
      longint cx;
      longint cy;
      longint cz;
      logic [1:0] x_side;
      logic [1:0] y_side;
      x_side = {mask[1] | mask[3], mask[0] | mask[2]};
      y_side = {mask[2] | mask[3], mask[0] | mask[1]};
      cx = x_side == 2'b11 ? 0 : x_side[1] ? source.range(1, 2047) : -source.range(1, 2048);
      cy = y_side == 2'b11 ? 0 : y_side[1] ? source.range(1, 2047) : -source.range(1, 2048);
      cz = source.range(0, 2047);
      if (mask == 0) begin
        cx = source.range(-2048, 2047);
        cy = source.range(-2048, 2047);
        cz = -source.range(1, 2048);
      end
      return descriptor_bits(take_index(), cx, cy, cz, 0, source.range(-60, 60), source.range(-60, 60),
                             source.range(-60, 60), 127);
    endfunction

    function logic [511:0] origin_header(int count);
      return group_bits(0, 0, 0, 0, count);
    endfunction

    // Random draws and groups from one regime
    function void push_random_draw(int regime, output logic [511:0] draw0, output logic [511:0] draw1);
      random_scene(source, regime, draw0, draw1);
      draw1[279:256] = take_draw();
      if (source.chance(50)) begin
        draw0[511:480] = '0;
        draw1[511:280] = '0;
      end
      push_draw(draw0, draw1);
    endfunction

    // Regimes of the random draws: scene, small values, any bits, axis planes
    function int pick_regime();
      int roll;
      roll = int'(source.range(0, 99));
      return roll < 45 ? 0 : roll < 60 ? 1 : roll < 70 ? 2 : 3;
    endfunction

    function int random_count();
      case (int'(source.range(0, 5)))
        0: return 32;
        1: return 1;
        2: return int'(source.range(1, 8));
        default: return int'(source.range(1, 32));
      endcase
    endfunction

    function void push_random_group(int regime, logic [511:0] draw0, logic [511:0] draw1, int count);
      logic [127:0] meshlets [$];
      logic [511:0] header;
      header = random_header(source, regime, draw0, draw1, count);
      if (source.chance(30)) begin
        header[511:112] = junk_beat();
        header[103:100] = 4'(source.next());
      end
      for (int j = 0; j < count; j++) begin
        meshlets.push_back(random_descriptor(source, regime, take_index()));
      end
      push_whole_group(header, meshlets);
    endfunction

    function void push_random_traffic(int groups);
      logic [511:0] draw0;
      logic [511:0] draw1;
      int regime;
      regime = pick_regime();
      push_random_draw(regime, draw0, draw1);
      for (int g = 0; g < groups; g++) begin
        if (source.chance(25)) begin
          regime = pick_regime();
          push_random_draw(regime, draw0, draw1);
        end
        push_random_group(regime, draw0, draw1, random_count());
      end
    endfunction

    // Malformed beats of every kind
    function void push_malformed();
      logic [127:0] meshlets [$];
      case (int'(source.range(0, 5)))
        0: push(KIND_DESC, junk_beat());
        1: push(KIND_GROUP, group_bits(0, 0, 0, 0, source.chance(50) ? 0 : int'(source.range(33, 255))));
        2: push(KIND_DRAW1, junk_beat());
        3: push(KIND_DRAW0, junk_beat());
        4: push_group(origin_header(int'(source.range(5, 32))), meshlets, 0);
        default: begin
          for (int j = 0; j < 8; j++) begin
            meshlets.push_back(random_descriptor(source, 0, take_index()));
          end
          push_group(origin_header(32), meshlets, 2);
        end
      endcase
    endfunction

    // Meshlets per cycle over a window of groups, from the first entry of each at one die
    function real window_rate(int first_group, int last_group, int d, int meshlets_per_group,
                              output longint cycles);
      if (!state.first_cycle.exists(first_group * 4 + d) || !state.first_cycle.exists(last_group * 4 + d)) begin
        fail($sformatf("window groups %0d and %0d not both seen at die %0d", first_group, last_group, d));
      end
      cycles = state.first_cycle[last_group * 4 + d] - state.first_cycle[first_group * 4 + d];
      return real'(meshlets_per_group * (last_group - first_group)) / real'(cycles);
    endfunction

    // Wait for a group's first entry at die 0
    task wait_group_seen(int group, int limit);
      longint begin_cycle;
      begin_cycle = state.cycle;
      while (!state.first_cycle.exists(group * 4)) begin
        pass_time();
        if (state.cycle - begin_cycle > limit) begin
          fail($sformatf("group %0d not seen at die 0 within %0d cycles", group, limit));
        end
      end
    endtask

    // Power virus. The values are derived in the specification's power-virus section: planes 0 to 3 pass
    // through the kept centre, planes 4 to 7 are their complements, and every draw is the complement of the one
    // before, so that the same four descriptor classes split the same way under both draws.
    task test_virus();
      logic [511:0] draw0 [2];
      logic [511:0] draw1 [2];
      logic [511:0] header;
      logic [79:0] planes [PLANES];
      logic [127:0] classes [4];
      logic [127:0] sphere_bits;
      logic [127:0] cone_bits;
      logic [127:0] meshlets [$];
      logic [127:0] meshlet;
      logic [15:0] normals [4][3];
      logic [31:0] index;
      longint centre [3];
      longint origin;
      longint scale;
      longint camera;
      longint dot;
      longint offset;
      rebased_t set;
      outcome_t outcome;
      string names [4];
      int beats;
      int size;
      int draws;
      int window_first;
      int window_last;
      int first;
      int groups;
      longint cycles;
      longint die_cycles;
      longint begin_cycle;
      real rate;
      int key;

      // Every clock gate open
      write_ctrl(8'hFF);
      reg_expect(ADDR_CTRL, 32'h0000_00FF, "CTRL");

      // Group header, kept centre and normals
      origin = 64'h5555;
      scale = 15;
      camera = 64'h1555;
      header = group_bits(origin, origin, origin, int'(scale), 4 * VIRUS_BEATS);
      centre[0] = 64'h555;
      centre[1] = 64'h5A5;
      centre[2] = 64'h659;
      normals[0] = '{16'h5555, 16'h5A5A, 16'h6666};
      normals[1] = '{16'h9999, 16'hA5A5, 16'hAAAA};
      normals[2] = '{16'h6969, 16'h9696, 16'h5A5A};
      normals[3] = '{16'hA5A5, 16'h6666, 16'h9999};

      // Distances that put floor(G / 2^e) at -N . c
      for (int unit = 0; unit < 4; unit++) begin
        dot = 0;
        offset = 0;
        for (int k = 0; k < 3; k++) begin
          dot = dot + longint'($signed(normals[unit][k])) * centre[k];
          offset = offset + longint'($signed(normals[unit][k])) * origin;
        end
        planes[unit] = plane_bits(longint'($signed(normals[unit][0])), longint'($signed(normals[unit][1])),
                                  longint'($signed(normals[unit][2])), (-(dot <<< scale) - offset) >>> 14);
        planes[unit + 4] = ~planes[unit];
      end

      // Draw 0, and draw 1 as its complement
      draw0[0] = '0;
      for (int p = 0; p < FRUSTUM_PLANES; p++) begin
        draw0[0][80 * p +: 80] = planes[p];
      end
      draw1[0] = second_bits(planes[6], planes[7], camera, camera, camera, 24'h5A5A5A);
      draw0[1] = draw0[0] ^ {32'b0, {480{1'b1}}};
      draw1[1] = draw1[0] ^ {232'b0, {280{1'b1}}};

      // Kept, sphere inverted, both inverted, cone inverted
      sphere_bits = {48'b0, {48{1'b1}}, 32'b0};
      cone_bits = {16'b0, {32{1'b1}}, 80'b0};
      classes[0] = descriptor_bits(0, centre[0], centre[1], centre[2], 12'hAAA, 8'h55, 8'h5A, 8'h65, 8'h66);
      classes[1] = classes[0] ^ sphere_bits;
      classes[2] = classes[0] ^ sphere_bits ^ cone_bits;
      classes[3] = classes[0] ^ cone_bits;
      names = '{"kept", "sphere-inverted", "inverted", "cone-inverted"};

      // Check the split under both draws with the model
      for (int draw = 0; draw < 2; draw++) begin
        set = rebase(draw0[draw], draw1[draw], header, 8'hFF);
        for (int k = 0; k < 4; k++) begin
          outcome = cull(set, classes[k]);
          if ((k == 0 || k == 3) ? outcome.die_mask != 4'hF : outcome.survive || outcome.frustum_reject == 0) begin
            fail($sformatf("virus: the %s descriptor does not split as planned under draw %0d: %b", names[k], draw,
                           outcome));
          end
        end
      end

      // Every die port ready in every cycle, so that each queue is read whenever it holds a released entry
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = 100;
      end
      wait_core(2);
      for (int d = 0; d < DIES; d++) begin
        state.virus_group[d] = -1;
      end
      state.virus_have_beat = 1'b0;
      state.virus_beats = 0;
      state.virus_watch = 1'b1;

      // Groups of eight meshlets back to back, each after a new draw. Beats alternate between the kept and
      // sphere-inverted classes and their complements, so that two meshlets of every beat survive. Odd slots carry
      // the inverted index, and odd groups invert both, so that each die's entries invert every index bit from one
      // to the next within a group and from one to the fourth after, which lands in the same queue bank.
      state.virus_draw_fresh = 1'b0;
      state.virus_draws = 0;
      for (int half = 0; half < 2; half++) begin
        state.virus_have_draw[half] = 1'b0;
      end
      beats = VIRUS_BEATS;
      size = 4 * beats;
      groups = 3840 / size;
      window_first = 640 / size;
      window_last = 3200 / size;
      draws = 0;
      first = model.records.size();
      index = 32'h5A5A_5A5A;
      for (int g = 0; g < groups; g++) begin

        // One more draw before every eighth group, so that each plane set takes the other draw at each reuse
        if (g > 0 && g % PLANE_SETS == 0) begin
          push_draw(draw0[draws % 2], draw1[draws % 2]);
          draws++;
        end
        push_draw(draw0[draws % 2], draw1[draws % 2]);
        draws++;
        meshlets.delete();
        for (int b = 0; b < beats; b++) begin
          for (int j = 0; j < 4; j++) begin
            meshlet = classes[((g * beats + b) % 2 == 0 ? 0 : 2) + (j < 2 ? 0 : 1)];
            meshlet[31:0] = (j % 2 == 0) == (g % 2 == 0) ? index : ~index;
            meshlets.push_back(meshlet);
          end
        end
        push_whole_group(header, meshlets);
      end
      begin_cycle = state.cycle;

      // Read the force-open bit at both ends of the window. Every clock gate's enable includes it, and the
      // gates lie inside the block, where the bench does not look.
      wait_group_seen(first + window_first, stretch(20000));
      reg_expect(ADDR_CTRL, 32'h0000_00FF, "CTRL at the start of the virus window");
      wait_group_seen(first + window_last, stretch(20000));
      reg_expect(ADDR_CTRL, 32'h0000_00FF, "CTRL at the end of the virus window");
      drain(stretch(20000));
      state.virus_watch = 1'b0;
      if (state.virus_beats != groups * beats) begin
        fail($sformatf("virus: %0d descriptor beats checked, %0d sent", state.virus_beats, groups * beats));
      end
      if (state.virus_draws != draws) begin
        fail($sformatf("virus: %0d draws checked, %0d sent", state.virus_draws, draws));
      end

      // Half of each group survives, and every survivor goes to all four dies
      if (model.survivors != groups * size / 2) begin
        fail($sformatf("virus survivors %0d, planned %0d", model.survivors, groups * size / 2));
      end
      for (int g = first; g < first + groups; g++) begin
        for (int d = 0; d < DIES; d++) begin
          key = g * 4 + d;
          if (model.records[g].to_die[d] != size / 2 || !state.group_sent.exists(key)
              || state.group_sent[key] != size / 2) begin
            fail($sformatf("virus: group %0d has %0d survivors for die %0d and sent %0d there, %0d planned",
                           g - first, model.records[g].to_die[d], d,
                           state.group_sent.exists(key) ? state.group_sent[key] : 0, size / 2));
          end
        end
      end

      $display("virus: %0d descriptor beats, each inverting every sphere and cone bit of the beat before",
               state.virus_beats);
      $display("virus: %0d draws, one before every group and one more before every eighth, each inverting every plane, camera and draw ID bit of the draw before",
               state.virus_draws);
      $display("virus: %0d of %0d meshlets of every group sent to each die, gate_open set at both ends of the window",
               size / 2, size);

      // Steady window of 2,560 meshlets
      rate = window_rate(first + window_first, first + window_last, 0, size, cycles) / real'(state.lanes);
      $display("virus: %0d groups, %0d cycles from group %0d to group %0d, %0d lanes", groups, cycles, window_first,
               window_last, state.lanes);
      for (int d = 0; d < DIES; d++) begin
        $display("virus: die %0d takes %0.4f entries per cycle over the window", d,
                 window_rate(first + window_first, first + window_last, d, size / 2, die_cycles));
      end
      $display("FIGURE meshlets_per_lane_cycle %0.4f", rate);
      $display("FIGURE virus_start_ns %0.3f", state.first_time[(first + window_first) * 4]);
      $display("FIGURE virus_end_ns %0.3f", state.first_time[(first + window_last) * 4]);
      $display("FIGURE cycles %0d", state.last_cycle[(first + groups - 1) * 4] - begin_cycle);
      check_counters("virus");
    endtask

    // Offer the next beats so that the first of them transfers on an edge of the given parity
    task align_cycle(int parity);
      @(posedge port.clk_core);
      while (state.cycle % 2 != parity) begin
        @(posedge port.clk_core);
      end
      #0.1;
    endtask

    // Latency of one group without backpressure
    task latency_group(int count, bit last_only, bit with_draw, int parity, inout int worst,
                       inout bit [1:0] phases);
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      int group;
      int latency;
      int budget;
      int excess;
      string kind;
      kind = "";
      if (last_only) begin
        kind = " last only";
      end
      if (with_draw) begin
        kind = {kind, " after a draw header"};
      end
      for (int j = 0; j < count; j++) begin
        if (last_only) begin
          meshlets.push_back(steered(j == count - 1 ? 4'hF : 4'h0));
        end else if (j == 0) begin
          meshlets.push_back(steered(4'hF));
        end else begin
          meshlets.push_back(steered(4'(source.range(0, 15))));
        end
      end
      group = model.records.size();
      align_cycle(parity);
      if (with_draw) begin
        steering_draw(draw0, draw1);
        push_draw(draw0, draw1);
      end
      push_whole_group(origin_header(count), meshlets);
      drain(stretch(2000));
      wait_core(20);
      phases[model.records[group].header_cycle % 2] = 1'b1;
      budget = 16 + state.culling_cycles(count);
      for (int d = 0; d < DIES; d++) begin
        if (!state.seen_cycle.exists(group * 4 + d)) begin
          fail($sformatf("latency group %0d has no first entry seen at die %0d", group, d));
        end
        latency = int'(state.seen_cycle[group * 4 + d] - model.records[group].header_cycle);
        excess = latency - budget;
        if (excess > worst) begin
          worst = excess;
        end
        $display("latency: group %0d count %0d%s header at cycle %0d die %0d: %0d cycles, budget %0d, excess %0d",
                 group, count, kind, model.records[group].header_cycle, d, latency, budget, excess);
      end
    endtask

    task test_latency();
      logic [511:0] draw0;
      logic [511:0] draw1;
      int worst;
      int worst_draw;
      int counts [8];
      bit [1:0] phases;
      bit [1:0] phases_draw;
      counts = '{1, 2, 3, 4, 5, 31, 32, 17};
      worst = -1000;
      worst_draw = -1000;
      phases = '0;
      phases_draw = '0;
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      drain(stretch(200));
      wait_core(20);

      // Each case with its group header on an even and on an odd edge, against both lane phases
      for (int parity = 0; parity < 2; parity++) begin
        foreach (counts[i]) begin
          latency_group(counts[i], 1'b0, 1'b0, parity, worst, phases);
        end
        latency_group(32, 1'b1, 1'b0, parity, worst, phases);
        latency_group(5, 1'b1, 1'b0, parity, worst, phases);

        // A draw header directly ahead of each group header
        foreach (counts[i]) begin
          latency_group(counts[i], 1'b0, 1'b1, parity, worst_draw, phases_draw);
        end
        latency_group(32, 1'b1, 1'b1, parity, worst_draw, phases_draw);
      end
      if (phases != 2'b11 || phases_draw != 2'b11) begin
        fail($sformatf("latency group headers missed an edge parity (seen mask %b, after a draw header %b; bit 1 odd)",
                       phases, phases_draw));
      end
      $display("FIGURE latency_excess_single_draw_cycles %0d", worst);
      $display("FIGURE latency_excess_draw_ahead_cycles %0d", worst_draw);
      $display("FIGURE latency_excess_cycles %0d", worst > worst_draw ? worst : worst_draw);
      check_counters("latency");
    endtask

    // One-group draws back to back
    task test_throughput();
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      int first;
      int groups;
      longint cycles;
      real rate;
      real required;
      groups = 48;
      first = model.records.size();
      for (int g = 0; g < groups; g++) begin
        steering_draw(draw0, draw1);
        push_draw(draw0, draw1);
        meshlets.delete();
        meshlets.push_back(steered(4'h1));
        for (int j = 1; j < 32; j++) begin
          meshlets.push_back(steered(source.chance(25) ? 4'(1 << source.range(0, 3)) : 4'h0));
        end
        push_whole_group(origin_header(32), meshlets);
      end
      drain(stretch(20000));
      rate = window_rate(first + 8, first + 40, 0, 32, cycles);
      required = real'(state.lanes) / 2.0;
      $display("throughput: %0d cycles for 32 one-group draws, %0d lanes", cycles, state.lanes);
      $display("FIGURE draw_per_group_meshlets_per_cycle %0.4f", rate);
      if (rate < required - 0.001) begin
        fail($sformatf("one-group draws reach %0.4f meshlets per cycle, required %0.1f", rate, required));
      end
      check_counters("throughput");
    endtask

    function void push_everywhere(int groups);
      logic [127:0] meshlets [$];
      for (int g = 0; g < groups; g++) begin
        meshlets.delete();
        for (int j = 0; j < 32; j++) begin
          meshlets.push_back(steered(4'hF));
        end
        push_whole_group(origin_header(32), meshlets);
      end
    endfunction

    // Queue level of a stalled die once the feeder stops, from groups first onwards: a group starts while its
    // count fits beside the entries that the groups before it left in the queue
    function int stalled_level(int d, int first);
      int level;
      level = 0;
      for (int g = first; g < model.records.size(); g++) begin
        if (level + model.records[g].count > QUEUE_DEPTH) begin
          return level;
        end
        level += int'(model.records[g].to_die[d]);
      end
      fail($sformatf("die %0d's queue did not fill before the groups taken ran out", d));
      return level;
    endfunction

    // Every meshlet to every die for many groups, then one port stalled
    task test_fill();
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      logic [31:0] level;
      logic [3:0] mask;
      int peak [4];
      int first;
      int count;
      int expected_level;
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      push_everywhere(80);
      drain(stretch(20000));
      check_counters("fill with every port ready");

      // Below four lanes a port that is always ready keeps up with the lanes. Ports then take a quarter of
      // an entry per lane per cycle instead, so that two entries arrive at each die for every one sent.
      if (state.lanes < 4) begin
        for (int d = 0; d < DIES; d++) begin
          state.ready_percent[d] = 25 * state.lanes;
          peak[d] = 0;
        end
        push_everywhere(100);
        for (int i = 0; state.stream.size() > 0; i++) begin
          if (i >= 1000) begin
            fail($sformatf("descriptor stream stuck with %0d beats left", state.stream.size()));
          end
          reg_read_word(ADDR_LEVEL + 16'(4 * (i % DIES)), level);
          if (level > QUEUE_DEPTH) begin
            fail($sformatf("LEVEL%0d %0d above the queue size", i % DIES, level));
          end
          if (int'(level) > peak[i % DIES]) begin
            peak[i % DIES] = int'(level);
          end
        end
        $display("fill: every port ready %0d%% of cycles, highest LEVEL read %0d %0d %0d %0d",
                 state.ready_percent[0], peak[0], peak[1], peak[2], peak[3]);
        for (int d = 0; d < DIES; d++) begin
          if (peak[d] < QUEUE_DEPTH * 3 / 4) begin
            fail($sformatf("die %0d queue never passed three quarters full with its port at %0d%%, highest LEVEL %0d",
                           d, state.ready_percent[d], peak[d]));
          end
          state.ready_percent[d] = 100;
        end
        drain(stretch(20000));
        check_counters("fill with every port at half the arrival rate");
      end

      // Die 2 stalls while the others run
      state.ready_percent[2] = 0;
      push_everywhere(48);
      wait_core(stretch(2500));
      reg_read_word(ADDR_LEVEL + 16'd8, level);
      $display("fill: die 2 stalled, LEVEL2 %0d, %0d entries expected there, %0d beats waiting", level,
               model.expected[2].size(), state.stream.size());
      if (level > QUEUE_DEPTH) begin
        fail($sformatf("LEVEL2 %0d above the queue size", level));
      end
      if (state.stream.size() == 0) begin
        fail("the stream was never held back while die 2 stalled");
      end
      state.ready_percent[2] = 100;
      drain(stretch(20000));

      // Each queue filled by groups that partly survive, the last meshlet always to the stalled die, so that
      // the reservations returned at each group's end decide exactly where the queue stops
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = 0;
        first = model.records.size();
        for (int g = 0; g < 60; g++) begin
          count = int'(source.range(20, 32));
          meshlets.delete();
          for (int j = 0; j < count; j++) begin
            mask = 4'(source.range(0, 15));
            if (j == count - 1 || source.chance(75)) begin
              mask[d] = 1'b1;
            end
            meshlets.push_back(steered(mask));
          end
          push_whole_group(origin_header(count), meshlets);
        end
        wait_core(stretch(3000));
        reg_read_word(ADDR_LEVEL + 16'(4 * d), level);
        expected_level = stalled_level(d, first);
        $display("fill: die %0d stalled with partial groups, LEVEL %0d, %0d by the start rule, %0d beats waiting",
                 d, level, expected_level, state.stream.size());
        if (int'(level) != expected_level) begin
          fail($sformatf("LEVEL%0d %0d with die %0d stalled, the start rule gives %0d", d, level, d, expected_level));
        end
        if (state.stream.size() == 0) begin
          fail($sformatf("the stream was never held back while die %0d stalled", d));
        end
        state.ready_percent[d] = 100;
        drain(stretch(20000));
      end

      // Random backpressure on every port
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = int'(source.range(30, 90));
      end
      push_everywhere(24);
      for (int g = 0; g < 24; g++) begin
        steered_set(meshlets, int'(source.range(1, 32)), 0, 15);
        push_whole_group(origin_header(meshlets.size()), meshlets);
      end
      drain(stretch(20000));
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = 100;
      end
      check_counters("fill");
    endtask

    // Ports stalled until every plane set is held, then released
    task stall_round(int count);
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      logic [31:0] status;
      int held;
      for (int d = 0; d < DIES; d++) begin
        write_credit(d, 32);
        state.ready_percent[d] = 0;
      end
      for (int g = 0; g < (count > 8 ? 30 : 64); g++) begin
        varied_draw(draw0, draw1);
        push_draw(draw0, draw1);
        steered_set(meshlets, count, 1, 15);

        // A sphere wide enough for every die, so that each group needs credits
        meshlets[0] = descriptor_bits(take_index(), source.range(-2048, 2047), source.range(-2048, 2047),
                                      source.range(-2048, 2047), 4095, 0, 0, 0, 127);
        push_whole_group(origin_header(count), meshlets);
      end
      held = 0;
      for (int i = 0; i < 100 && held != 8; i++) begin
        reg_read_word(ADDR_STATUS, status);
        held = int'(status[7:4]);
      end
      $display("stall: groups of %0d, STATUS %h, %0d beats waiting", count, status, state.stream.size());
      if (held != 8) begin
        fail($sformatf("STATUS sets_in_use never reached 8 with every port stalled (last %h)", status));
      end
      wait_core(stretch(200));
      reg_expect(ADDR_STATUS, status, "STATUS with every plane set held");
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = int'(source.range(50, 100));
      end
      drain(stretch(20000));
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = 100;
        write_credit(d, QUEUE_DEPTH);
      end
    endtask

    task test_stall();
      stall_round(32);
      stall_round(4);
      stall_round(int'(source.range(1, 32)));
      check_counters("stall");
    endtask

    function void steered_set(output logic [127:0] meshlets [$], input int count, input logic [3:0] low,
                              input logic [3:0] high);
      meshlets.delete();
      for (int j = 0; j < count; j++) begin
        meshlets.push_back(steered(4'(source.range(low, high))));
      end
    endfunction

    // Malformed streams
    task test_malformed();
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      logic [127:0] none [$];

      // Orphans, a group without a draw and a lone second beat after reset
      push(KIND_DESC, junk_beat());
      push(KIND_DESC, junk_beat());
      push_group(origin_header(4), none, 0);
      push(KIND_DRAW1, junk_beat());
      wait_idle();
      check_errors("beats before any draw header");
      reg_write_word(ADDR_ERROR, 32'h0000_0001);
      model.errors[ERR_ORPHAN] = 1'b0;
      check_errors("ORPHAN cleared alone");
      reg_write_word(ADDR_ERROR, 32'hFFFF_FFC0);
      check_errors("reserved bits written");
      reg_write_word(ADDR_ERROR_COUNT, 32'h0000_1234);
      model.error_count = 0;
      check_errors("ERROR_COUNT written");
      clear_errors();

      // Rejected headers alone in the skid, each followed by a pause in the stream
      push_group(origin_header(4), none, 0);
      wait_idle();
      wait_core(50);
      check_errors("a lone header without a draw header");
      clear_errors();
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      push(KIND_GROUP, group_bits(0, 0, 0, 0, 40));
      wait_idle();
      wait_core(50);
      check_errors("a lone header with a bad count");
      clear_errors();

      // Early close after two beats, then a header directly after a header
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      steered_set(meshlets, 32, 0, 15);
      push_group(origin_header(32), meshlets, 2);
      push_group(origin_header(8), none, 0);
      steered_set(meshlets, 5, 1, 15);
      push_whole_group(origin_header(5), meshlets);
      wait_idle();
      check_errors("early closes");
      clear_errors();

      // A rejected header while a group is open, then ten descriptor beats
      steered_set(meshlets, 32, 0, 15);
      push_group(origin_header(32), meshlets, 3);
      push_group(origin_header(40), none, 0);
      for (int b = 0; b < 10; b++) begin
        push(KIND_DESC, junk_beat());
      end
      steered_set(meshlets, 9, 1, 15);
      push_whole_group(origin_header(9), meshlets);
      push_group(origin_header(0), none, 0);
      push(KIND_DESC, junk_beat());
      push_whole_group(origin_header(9), meshlets);
      wait_idle();
      check_errors("rejected headers");
      clear_errors();

      // A draw beat 0 followed by a descriptor beat, then a group without a draw
      push(KIND_DRAW0, draw0);
      push(KIND_DESC, junk_beat());
      push_whole_group(origin_header(9), meshlets);
      push_draw(draw0, draw1);
      push_whole_group(origin_header(9), meshlets);
      wait_idle();
      check_errors("short draw header");
      clear_errors();

      // A draw beat 0 that closes a group and is cut short, a repeated beat 0, a lone beat 1 in a group
      push_group(origin_header(32), meshlets, 2);
      push(KIND_DRAW0, draw0);
      push_whole_group(origin_header(9), meshlets);
      push(KIND_DRAW0, draw0);
      push_draw(draw0, draw1);
      push_whole_group(origin_header(9), meshlets);
      push_group(origin_header(12), meshlets, 1);
      push(KIND_DRAW1, draw1);
      push_whole_group(origin_header(9), meshlets);
      push_draw(draw0, draw1);
      push_whole_group(origin_header(9), meshlets);
      wait_idle();
      check_errors("draw header faults");
      clear_errors();

      // A core reset after a group header and three beats; beats four to eight follow it
      steered_set(meshlets, 32, 0, 15);
      push_group(origin_header(32), meshlets, 3);
      wait_stream(stretch(1000));
      wait_core(int'(source.range(0, 3)));
      fork
        core_reset(50.0);
        begin
          wait_core(4);
          push_beats(meshlets, 3, 8);
        end
      join
      wait_core_started();
      wait_idle();
      check_errors("reset inside a group");
      push_draw(draw0, draw1);
      push_whole_group(origin_header(32), meshlets);
      wait_idle();
      check_counters("malformed");
    endtask

    // Credits lowered and raised mid-traffic
    task test_credits();
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      int first;
      int values [5];
      values = '{32, 40, 100, 500, 1024};

      // Die 0 stalled at 32 credits: one group released, the next waits with culled groups behind it
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      wait_idle();
      write_credit(0, 32);
      state.ready_percent[0] = 0;
      first = model.records.size();
      meshlets.delete();
      for (int j = 0; j < 32; j++) begin
        meshlets.push_back(steered(4'h1 | 4'(source.range(0, 15))));
      end
      push_whole_group(origin_header(32), meshlets);
      meshlets.delete();
      for (int j = 0; j < 32; j++) begin
        meshlets.push_back(steered(j == 17 ? 4'h1 : 4'(source.range(0, 7)) & 4'hE));
      end
      push_whole_group(origin_header(32), meshlets);
      for (int g = 0; g < 40; g++) begin
        steered_set(meshlets, 32, 0, 0);
        push_whole_group(origin_header(32), meshlets);
      end
      for (int g = 0; g < 4; g++) begin
        steered_set(meshlets, 32, 0, 15);
        push_whole_group(origin_header(32), meshlets);
      end
      wait_core(stretch(1500));
      $display("credits: die 0 stalled, %0d entries for die 0, %0d beats waiting, group %0d released last",
               model.expected[0].size(), state.stream.size(), state.released_upto);
      if (state.released_upto != first) begin
        fail($sformatf("with die 0 stalled at 32 credits the last group seen released is %0d, expected %0d",
                       state.released_upto, first));
      end
      for (int d = 1; d < DIES; d++) begin
        for (int i = 0; i < model.expected[d].size(); i++) begin
          if (model.expected[d][i].group == first) begin
            fail($sformatf("die %0d did not receive all of group %0d", d, first));
          end
        end
      end
      state.ready_percent[0] = 100;
      drain(stretch(20000));
      write_credit(0, QUEUE_DEPTH);

      // Every credit register lowered and raised under traffic
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = int'(source.range(40, 80));
      end
      for (int round = 0; round < 10; round++) begin
        for (int g = 0; g < 6; g++) begin
          meshlets.delete();
          for (int j = 0; j < 32; j++) begin
            meshlets.push_back(steered(source.chance(70) ? 4'hF : 4'(source.range(0, 15))));
          end
          push_whole_group(origin_header(32), meshlets);
        end
        wait_core(stretch(int'(source.range(50, 300))));
        write_credit(round % DIES, values[source.range(0, 4)]);
        write_credit(int'(source.range(0, 3)), values[source.range(0, 4)]);
      end
      for (int d = 0; d < DIES; d++) begin
        write_credit(d, QUEUE_DEPTH);
      end
      drain(stretch(20000));
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = 100;
      end
      check_counters("credits");
    endtask

    // Every register
    task test_registers();
      logic [31:0] data;
      logic [31:0] first_data;
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      int credit_writes [9];
      int credit_reads [9];
      logic [15:0] unlisted [6];
      bit done;
      longint sent_before;
      longint sent_after;
      credit_writes = '{0, 31, 32, 33, 500, 1023, 1024, 1025, 2047};
      credit_reads = '{32, 32, 32, 33, 500, 1023, 1024, 1024, 1024};
      unlisted = '{16'h04C, 16'h064, 16'h068, 16'h100, 16'h8000, 16'hFFFC};

      // Reset values
      reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL");
      reg_expect(ADDR_STATUS, 32'h1, "STATUS");
      reg_expect(ADDR_ERROR, 0, "ERROR");
      reg_expect(ADDR_ERROR_COUNT, 0, "ERROR_COUNT");
      for (int d = 0; d < DIES; d++) begin
        reg_expect(ADDR_CREDIT + 16'(4 * d), 1024, "CREDIT");
        reg_expect(ADDR_WATERMARK + 16'(4 * d), 768, "WATERMARK");
        reg_expect(ADDR_LEVEL + 16'(4 * d), 0, "LEVEL");
        reg_expect(ADDR_SENT + 16'(4 * d), 0, "SENT");
      end
      reg_expect(ADDR_GROUPS, 0, "GROUPS");
      reg_expect(ADDR_MESHLETS, 0, "MESHLETS");
      reg_expect(ADDR_SURVIVORS, 0, "SURVIVORS");
      reg_expect(ADDR_ID, ID_VALUE, "ID");
      foreach (unlisted[i]) begin
        reg_expect(unlisted[i], 0, "unlisted");
        reg_write_word(unlisted[i], 32'hFFFF_FFFF);
        reg_expect(unlisted[i], 0, "unlisted after a write");
      end
      reg_expect(ADDR_CTRL, CTRL_RESET, "CTRL after writes to unlisted addresses");

      // Low address bits are ignored
      reg_expect(ADDR_ID | 16'h1, ID_VALUE, "ID at +1");
      reg_expect(ADDR_ID | 16'h2, ID_VALUE, "ID at +2");
      reg_expect(ADDR_ID | 16'h3, ID_VALUE, "ID at +3");
      reg_write_word(ADDR_WATERMARK + 16'h7, 32'd77);
      reg_expect(ADDR_WATERMARK + 16'h4, 77, "WATERMARK1 written at +3");

      // Read-only registers keep their values
      reg_write_word(ADDR_ID, 32'h0);
      reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
      for (int d = 0; d < DIES; d++) begin
        reg_write_word(ADDR_LEVEL + 16'(4 * d), 32'hFFFF_FFFF);
      end
      reg_expect(ADDR_ID, ID_VALUE, "ID after a write");
      reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
      for (int d = 0; d < DIES; d++) begin
        reg_expect(ADDR_LEVEL + 16'(4 * d), 0, "LEVEL after a write");
      end

      // CTRL fields
      write_ctrl(8'hFF);
      reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
      reg_expect(ADDR_CTRL, 32'h0000_00FF, "CTRL written with ones");
      write_ctrl(CTRL_RESET[7:0]);

      // Credits are held within 32 to 1,024, watermarks take 11 bits
      for (int d = 0; d < DIES; d++) begin
        foreach (credit_writes[i]) begin
          write_credit(d, credit_writes[i]);
          reg_expect(ADDR_CREDIT + 16'(4 * d), 32'(credit_reads[i]), "CREDIT clamped");
        end
        reg_write_word(ADDR_WATERMARK + 16'(4 * d), 32'hFFFF_FFFF);
        reg_expect(ADDR_WATERMARK + 16'(4 * d), 32'h7FF, "WATERMARK written with ones");
        reg_write_word(ADDR_WATERMARK + 16'(4 * d), 32'(d * 100 + 5));
        reg_expect(ADDR_WATERMARK + 16'(4 * d), 32'(d * 100 + 5), "WATERMARK");
      end

      // Two requests with reg_req held high between them
      reg_pair(ADDR_WATERMARK + 16'd8, ADDR_ID, first_data, data);
      if (first_data !== 32'd205 || data !== ID_VALUE) begin
        fail($sformatf("back-to-back reads gave %h and %h", first_data, data));
      end

      // Counters count and clear
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      for (int g = 0; g < 6; g++) begin
        steered_set(meshlets, 20, 0, 15);
        push_whole_group(origin_header(20), meshlets);
      end
      wait_idle();
      check_counters("counters");
      clear_counters();
      check_counters("counters written");

      // Levels, watermarks and idle with two ports stalled
      state.ready_percent[1] = 0;
      state.ready_percent[3] = 0;
      reg_write_word(ADDR_WATERMARK + 16'd4, 32'd5);
      reg_write_word(ADDR_WATERMARK + 16'd12, 32'd40);
      meshlets.delete();
      for (int j = 0; j < 32; j++) begin
        meshlets.push_back(steered(j < 12 ? 4'hA : 4'(source.range(0, 15)) & 4'h5));
      end
      push_whole_group(origin_header(32), meshlets);
      wait_stream(stretch(2000));
      wait_core(stretch(200));
      reg_expect(ADDR_LEVEL + 16'd4, 32'(model.expected[1].size()), "LEVEL1 stalled");
      reg_expect(ADDR_LEVEL + 16'd12, 32'(model.expected[3].size()), "LEVEL3 stalled");
      reg_expect(ADDR_LEVEL, 0, "LEVEL0");
      reg_read_word(ADDR_STATUS, data);
      if (data[0] !== 1'b0 || data[11:8] !== 4'b0010) begin
        fail($sformatf("STATUS %h with dies 1 and 3 stalled, expected idle 0 and above_mark 0010", data));
      end
      state.ready_percent[1] = 100;
      state.ready_percent[3] = 100;
      wait_idle();
      reg_expect(ADDR_STATUS, 32'h1, "STATUS drained");

      // Watermark zero marks an empty queue
      reg_write_word(ADDR_WATERMARK, 32'd0);
      reg_expect(ADDR_STATUS, 32'h101, "STATUS with watermark 0 on die 0");
      reg_write_word(ADDR_WATERMARK, 32'd768);

      // Descriptor stream off while enable is clear
      write_ctrl(8'hF6);
      steered_set(meshlets, 4, 1, 15);
      push_whole_group(origin_header(4), meshlets);
      for (int i = 0; i < 200; i++) begin
        @(posedge port.clk_core);
        if (port.desc_ready !== 1'b0) begin
          fail("desc_ready high while CTRL.enable is clear");
        end
      end
      reg_write_word(ADDR_CTRL, CTRL_RESET);
      state.ctrl_shadow = CTRL_RESET[7:0];
      wait_idle();

      // Enables per group
      for (int i = 0; i < 6; i++) begin
        write_ctrl({4'(source.range(0, 15)), 1'b0, 1'(source.range(0, 1)), 1'(source.range(0, 1)), 1'b1});
        push_random_draw(0, draw0, draw1);
        push_random_group(0, draw0, draw1, random_count());
        push_random_group(0, draw0, draw1, random_count());
      end
      write_ctrl(CTRL_RESET[7:0]);

      idle_sweep();

      // A counter written while it counts keeps only later events
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      for (int g = 0; g < 16; g++) begin
        steered_set(meshlets, 32, 1, 1);
        push_whole_group(origin_header(32), meshlets);
      end
      sent_before = state.sent_count[0];
      while (state.sent_count[0] < sent_before + 64) begin
        @(posedge port.clk_core);
      end

      // The write is performed once, within a few core edges of the register side raising its request, so
      // every entry sent after that window counts
      sent_before = state.sent_count[0];
      fork
        reg_write_word(ADDR_SENT, 32'h0);
        begin
          wait (port.reg_req === 1'b1);
          @(posedge port.clk_reg);
          wait_core(ACCESS_EDGES + 1);
          sent_after = state.sent_count[0];
        end
      join
      wait_idle();
      reg_read_word(ADDR_SENT, data);
      $display("registers: SENT0 written mid-stream reads %0d, %0d to %0d expected", data,
               state.sent_count[0] - sent_after, state.sent_count[0] - sent_before);
      if (data > 32'(state.sent_count[0] - sent_before) || data < 32'(state.sent_count[0] - sent_after)) begin
        fail($sformatf("SENT0 written mid-stream reads %0d, outside %0d to %0d", data,
                       state.sent_count[0] - sent_after, state.sent_count[0] - sent_before));
      end
      reg_write_word(ADDR_SENT, 32'h0);
      state.sent_count[0] = 0;
      check_counters("registers");
    endtask

    // STATUS read with a small group entering at each offset from the request, so that the read meets every
    // stage of the group, including the cycles in which it is inside the lanes alone
    task idle_sweep();
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [127:0] meshlets [$];
      logic [31:0] data;
      int judged_before;
      int reads;
      steering_draw(draw0, draw1);
      push_draw(draw0, draw1);
      wait_idle();
      judged_before = state.status_judged;
      reads = 0;
      for (int offset = 0; offset < 16; offset++) begin
        for (int count = 1; count <= 4; count++) begin
          steered_set(meshlets, count, 1, 15);
          fork
            reg_read_word(ADDR_STATUS, data);
            begin
              wait (port.reg_req === 1'b1);
              wait_core(offset);
              push_whole_group(origin_header(count), meshlets);
            end
          join
          reads++;
          wait_idle();
        end
      end
      $display("registers: idle sweep, %0d STATUS reads, %0d of them while a group was inside", reads,
               state.status_judged - judged_before);
      if (state.status_judged - judged_before < reads / 4) begin
        fail($sformatf("idle sweep judged only %0d of %0d STATUS reads", state.status_judged - judged_before, reads));
      end
    endtask

    // A core reset of the minimum length starting at a point of a register request
    task core_reset_in_transfer(bit write, int offset, logic [31:0] old_value, logic [31:0] new_value);
      logic [31:0] data;
      bit done;
      fork
        begin
          reg_transfer(write, ADDR_WATERMARK, new_value, data, done);
        end
        begin
          @(posedge port.clk_reg);
          #(0.01 + 2.5 * real'(offset) + real'(source.range(0, 2499)) * 0.001);
          core_reset(50.0);
        end
      join
      if (!done) begin
        fail("register request aborted by a core reset");
      end
      if (!write) begin
        if (data !== old_value && data !== 32'd768) begin
          fail($sformatf("read across a core reset at offset %0d gave %h, expected %h or %h", offset, data,
                         old_value, 32'd768));
        end
        if (data === old_value) begin
          reset_read_old++;
        end else begin
          reset_read_new++;
        end
      end
      reg_read_word(ADDR_WATERMARK, data);
      if (write && data !== new_value && data !== 32'd768) begin
        fail($sformatf("write across a core reset at offset %0d left %h, expected %h or %h", offset, data,
                       new_value, 32'd768));
      end
      if (!write && data !== 32'd768) begin
        fail($sformatf("WATERMARK0 %h after a core reset", data));
      end
    endtask

    // A register reset of the minimum length starting at a point of a register request
    task reg_reset_in_transfer(bit write, int offset, logic [31:0] old_value, logic [31:0] new_value);
      logic [31:0] data;
      logic [31:0] again;
      bit done;
      fork
        begin
          reg_transfer(write, write ? ADDR_WATERMARK + 16'd4 : ADDR_ID, new_value, data, done);
        end
        begin
          @(posedge port.clk_reg);
          #(0.01 + 5.0 * real'(offset) + real'(source.range(0, 4999)) * 0.001);
          reg_reset(40.0);
        end
      join
      if (done && !write && data !== ID_VALUE) begin
        fail($sformatf("ID read around a register reset gave %h", data));
      end

      // First access in the first cycle after the reset ends
      reg_read_word(ADDR_WATERMARK + 16'd4, data);
      if (data !== old_value && !(write && data === new_value)) begin
        fail($sformatf("WATERMARK1 %h after a register reset at offset %0d, expected %h%s", data, offset,
                       old_value, write ? $sformatf(" or %h", new_value) : ""));
      end
      reg_read_word(ADDR_WATERMARK + 16'd4, again);
      if (again !== data) begin
        fail($sformatf("WATERMARK1 reads %h then %h after a register reset", data, again));
      end
      reg_expect(ADDR_ID, ID_VALUE, "ID after a register reset");
      reg_write_word(ADDR_WATERMARK + 16'd4, old_value);
    endtask

    task test_resets();
      logic [31:0] data;
      logic [31:0] value;
      bit done;

      // Every port's ready stayed low through the reset: nothing may appear
      wait_core(150);
      for (int d = 0; d < DIES; d++) begin
        state.ready_percent[d] = int'(source.range(40, 100));
      end

      // A core reset alone in mid-traffic, then a register write in the first cycle after it
      for (int round = 0; round < 3; round++) begin
        push_random_traffic(12);
        wait_core(stretch(int'(source.range(100, 500))));
        #(real'(source.range(0, 999)) * 0.01);
        fork
          core_reset(round == 2 ? 80.0 : 50.0);
          begin
            wait_core(4);
            if (round == 1) begin
              state.stream.delete();
              push_random_traffic(6);
            end
          end
        join
        value = 32'(source.range(32, 1024));
        reg_write_word(ADDR_CREDIT + 16'd4, value);
        state.credit_now[1] = int'(value);
        state.note_credit(1, int'(value));
        reg_expect(ADDR_CREDIT + 16'd4, value, "CREDIT1 written in the first cycle after a core reset");
        wait_idle();
        check_counters("core reset in traffic");
        write_credit(1, QUEUE_DEPTH);
      end

      // A register reset alone in mid-traffic: core traffic goes on
      reg_write_word(ADDR_WATERMARK + 16'd8, 32'd333);
      push_random_traffic(16);
      wait_core(stretch(int'(source.range(50, 200))));
      fork
        begin
          #(real'(source.range(0, 999)) * 0.01);
          reg_reset(40.0);
        end
        begin
          reg_transfer(1'b1, ADDR_WATERMARK + 16'd4, 32'd444, data, done);
        end
      join
      reg_expect(ADDR_WATERMARK + 16'd8, 32'd333, "WATERMARK2 in the first cycle after a register reset");
      reg_read_word(ADDR_WATERMARK + 16'd4, data);
      if (data !== 32'd768 && data !== 32'd444) begin
        fail($sformatf("WATERMARK1 %h after a write cut by a register reset", data));
      end
      reg_write_word(ADDR_WATERMARK + 16'd4, 32'd768);
      wait_idle();
      check_counters("register reset in traffic");

      // A core reset in each part of a register read and write
      reset_read_old = 0;
      reset_read_new = 0;
      for (int offset = 0; offset < 24; offset++) begin
        reg_write_word(ADDR_WATERMARK, 32'h4CB);
        core_reset_in_transfer(1'b0, offset, 32'h4CB, 32'h0);
      end
      $display("resets: reads across a core reset gave the old value %0d times and the reset value %0d times",
               reset_read_old, reset_read_new);
      if (reset_read_old == 0 || reset_read_new == 0) begin
        fail("the core reset sweep never hit both sides of the acknowledge");
      end
      for (int offset = 0; offset < 24; offset++) begin
        reg_write_word(ADDR_WATERMARK, 32'h0CB);
        core_reset_in_transfer(1'b1, offset, 32'h0CB, 32'h1A5);
      end

      // A register reset in each part of a register read and write
      reg_write_word(ADDR_WATERMARK + 16'd4, 32'h2D2);
      for (int offset = 0; offset < 18; offset++) begin
        reg_reset_in_transfer(offset % 2 == 0, offset / 2, 32'h2D2, 32'h52D);
      end

      // Both resets together at their minimum lengths, from random traffic and register state
      for (int round = 0; round < 4; round++) begin
        for (int d = 0; d < DIES; d++) begin
          write_credit(d, int'(source.range(32, 1024)));
        end
        reg_write_word(ADDR_WATERMARK + 16'd12, 32'(source.range(0, 2047)));
        push_random_traffic(10);
        wait_core(stretch(int'(source.range(20, 400))));
        fork
          begin
            #(real'(source.range(0, 1999)) * 0.01);
            fork
              core_reset(50.0);
              reg_reset(40.0);
            join
          end
          begin
            reg_transfer(1'b0, ADDR_ERROR_COUNT, '0, data, done);
          end
        join
        reg_expect(ADDR_WATERMARK + 16'd12, 768, "WATERMARK3 after both resets");
        reg_expect(ADDR_CREDIT, 1024, "CREDIT0 after both resets");
        wait_idle();
        push_random_traffic(4);
        wait_idle();
        check_counters("both resets");
      end

      // Traffic after all of it
      push_random_traffic(8);
      wait_idle();
      check_counters("resets");
    endtask

    // Operand of n bits, often at or next to a limit of its range
    function longint corner_value(int bits);
      longint top;
      top = (64'sd1 <<< (bits - 1)) - 1;
      case (int'(source.range(0, 7)))
        0: return -top - 1;
        1: return top;
        2: return -top;
        3: return source.range(-4, 4);
        default: return source.range(-top - 1, top);
      endcase
    endfunction

    // Inverse of an odd number modulo 2^14
    function longint inverse_14(longint value);
      longint inverse;
      inverse = value & 16383;
      for (int i = 0; i < 4; i++) begin
        inverse = (inverse * (2 - value * inverse)) & 16383;
      end
      return inverse;
    endfunction

    // Descriptor whose value on one plane lands exactly on a limit of its test: T + Rn + S at offset 0 or -1,
    // or on the negative side T - Rn + S + X at 0 or 1. The centre component with an odd normal is solved for
    // modulo 2^14 and the radius takes up the rest.
    function bit limit_descriptor(rebased_t set, int plane, bit negative_side, output logic [127:0] descriptor);
      longint normal [3];
      longint centre [3];
      longint limited;
      longint extra;
      longint offset;
      longint partial;
      longint value;
      longint radius;
      int axis;
      limited = longint'($signed(set.limited[plane]));
      extra = negative_side ? longint'(set.inexact[plane]) : 0;
      axis = -1;
      for (int k = 0; k < 3; k++) begin
        normal[k] = plane_normal(set.plane[plane], k);
        if (normal[k] % 2 != 0 && (axis < 0 || source.chance(50))) begin
          axis = k;
        end
      end
      if (axis < 0) begin
        return 1'b0;
      end
      for (int attempt = 0; attempt < 400; attempt++) begin
        offset = negative_side ? source.range(0, 1) : -source.range(0, 1);
        partial = 0;
        for (int k = 0; k < 3; k++) begin
          if (k != axis) begin
            centre[k] = corner_value(12);
            partial += normal[k] * centre[k];
          end
        end
        value = ((offset - limited - extra - partial) * inverse_14(normal[axis])) & 16383;
        if (value >= 8192) begin
          value -= 16384;
        end
        if (value < -2048 || value > 2047) begin
          continue;
        end
        centre[axis] = value;
        partial += normal[axis] * value;
        radius = negative_side ? partial + limited + extra - offset : offset - limited - partial;
        if (radius % 16384 != 0 || radius < 0 || radius > 64'sd4095 * 16384) begin
          continue;
        end
        descriptor = descriptor_bits(take_index(), centre[0], centre[1], centre[2], radius / 16384, 0, 0, 0, 127);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    // One-group draws in which every meshlet sits on a test limit of one plane, planes in turn. Normals and
    // centres take any value of their ranges, so every product bit of every lane's plane trees decides a
    // result. The other frustum planes keep everything, each split plane sends all to one side, and the cone
    // axis is zero so that the cone test never culls.
    task push_limit_groups(int groups, output int placed, output int tried);
      logic [511:0] draw0;
      logic [511:0] draw1;
      logic [511:0] header;
      logic [127:0] meshlets [$];
      logic [127:0] meshlet;
      logic [79:0] plane [8];
      rebased_t set;
      longint normal [3];
      int target;
      int scale;
      bit negative_side;
      placed = 0;
      tried = 0;
      for (int g = 0; g < groups; g++) begin
        target = g % PLANES;
        scale = int'(source.range(0, 3));
        negative_side = target >= FRUSTUM_PLANES && source.chance(50);
        for (int p = 0; p < PLANES; p++) begin
          for (int k = 0; k < 3; k++) begin
            normal[k] = corner_value(16);
          end
          if (p == target && normal[0] % 2 == 0 && normal[1] % 2 == 0 && normal[2] % 2 == 0) begin
            normal[source.range(0, 2)] |= 1;
          end
          if (p == target) begin
            plane[p] = plane_bits(normal[0], normal[1], normal[2],
                                  (negative_side ? 2048 : -2048) * (1 << scale) + source.range(-300, 300));
          end else if (p < FRUSTUM_PLANES) begin
            plane[p] = plane_bits(normal[0], normal[1], normal[2], 64'sd1 <<< 20);
          end else begin
            plane[p] = plane_bits(normal[0], normal[1], normal[2], source.chance(50) ? 64'sd1 <<< 20 : -(64'sd1 <<< 20));
          end
        end
        draw0 = '0;
        for (int p = 0; p < FRUSTUM_PLANES; p++) begin
          draw0[80 * p +: 80] = plane[p];
        end
        draw1 = second_bits(plane[6], plane[7], source.range(-100000, 100000), source.range(-100000, 100000),
                            source.range(-100000, 100000), take_draw());
        header = group_bits(source.range(-1024, 1024), source.range(-1024, 1024), source.range(-1024, 1024), scale, 8);
        set = rebase(draw0, draw1, header, state.ctrl_shadow);
        meshlets.delete();
        for (int j = 0; j < 8; j++) begin
          tried++;
          if (limit_descriptor(set, target, negative_side, meshlet) && boundary(set, meshlet)) begin
            placed++;
          end else begin
            meshlet = random_descriptor(source, 0, take_index());
          end
          meshlets.push_back(meshlet);
        end
        push_draw(draw0, draw1);
        push_whole_group(header, meshlets);
      end
    endtask

    // Random traffic, backpressure, malformed beats and register changes
    task test_random();
      logic [511:0] draw0;
      logic [511:0] draw1;
      int placed;
      int tried;
      longint statistics [8];
      int failures;
      int regime;
      logic [31:0] data;

      // Promises of the arithmetic
      failures = check_arithmetic(source, 20000, 4'hF, statistics);
      $display("model: 20000 vectors, %0d frustum rejects, %0d cone culls (exact %0d), %0d cone out of range, %0d survivors, %0d multi-die, %0d on a plane limit, %0d inexact splits",
               statistics[0], statistics[1], statistics[2], statistics[3], statistics[4], statistics[5],
               statistics[6], statistics[7]);
      if (failures > 0) begin
        fail($sformatf("the model breaks the exact definitions on %0d of 20000 vectors", failures));
      end
      if (statistics[1] == 0 || statistics[6] == 0 || statistics[7] == 0) begin
        fail("the arithmetic check reached no cone cull, plane limit or inexact split");
      end

      // Plane limits through the lanes
      push_limit_groups(256, placed, tried);
      drain(stretch(20000));
      $display("random: %0d of %0d meshlets on a plane limit, %0d frustum culls, masks 1 %0d, 2 %0d, 4 %0d, 8 %0d, several %0d",
               placed, tried, model.culled_frustum, model.mask_seen[1], model.mask_seen[2], model.mask_seen[4],
               model.mask_seen[8], model.meshlets - model.mask_seen[0] - model.mask_seen[1] - model.mask_seen[2]
               - model.mask_seen[4] - model.mask_seen[8]);
      if (placed * 10 < tried * 9) begin
        fail($sformatf("only %0d of %0d meshlets could be placed on a plane limit", placed, tried));
      end
      check_counters("plane limits");

      state.stream_gap = int'(source.range(0, 30));
      for (int round = 0; round < 16; round++) begin
        for (int d = 0; d < DIES; d++) begin
          state.ready_percent[d] = source.chance(20) ? 100 : int'(source.range(10, 100));
        end
        regime = pick_regime();
        push_random_draw(regime, draw0, draw1);
        for (int g = 0; g < 8; g++) begin
          if (source.chance(15)) begin
            push_malformed();
            push_random_draw(regime, draw0, draw1);
          end
          if (source.chance(20)) begin
            regime = pick_regime();
            push_random_draw(regime, draw0, draw1);
          end
          push_random_group(regime, draw0, draw1, random_count());
        end
        if (source.chance(50)) begin
          wait_core(stretch(int'(source.range(50, 400))));
          write_credit(int'(source.range(0, 3)), int'(source.range(32, 1024)));
          reg_write_word(ADDR_WATERMARK + 16'(4 * source.range(0, 3)), 32'(source.range(0, 1200)));
          reg_read_word(ADDR_STATUS, data);
        end
        if (source.chance(40)) begin
          write_ctrl({4'(source.range(0, 15)), 1'(source.chance(30)), 1'(source.range(0, 1)),
                      1'(source.range(0, 1)), 1'b1});
        end
      end
      wait_idle();
      $display("random: %0d frustum culls, %0d cone culls, die masks 0 %0d, 1 %0d, 2 %0d, 4 %0d, 8 %0d, 15 %0d",
               model.culled_frustum, model.culled_cone, model.mask_seen[0], model.mask_seen[1],
               model.mask_seen[2], model.mask_seen[4], model.mask_seen[8], model.mask_seen[15]);
      check_counters("random");
    endtask

    // Lane count from the ID register, checked against the package that the bench was built with
    function void take_lane_count(logic [31:0] id, string where);
      if (id[31:8] !== ID_BLOCK) begin
        fail($sformatf("register ID %s reads %h, block ID %h expected in bits 31 to 8", where, id, ID_BLOCK));
      end
      if (int'(id[7:0]) != LANES) begin
        fail($sformatf("register ID %s reads %h: %0d lanes, but mcs_pkg::LANES is %0d", where, id, id[7:0],
                       LANES));
      end
      if (LANES < 2 || LANES % 2 != 0) begin
        fail($sformatf("a lane count of %0d cannot be split into two halves", LANES));
      end
      state.lanes = int'(id[7:0]);
      $display("mcs_tb: ID %h, %0d lanes, %0.1f meshlets per cycle, culling time of a full group %0d cycles", id,
               state.lanes, real'(state.lanes) / 2.0, state.culling_cycles(MAX_COUNT));
    endfunction

    // Both resets from power-up; the reset run holds them at their minimum lengths
    task power_up(bit minimum);
      logic [31:0] id;
      if (minimum) begin
        for (int d = 0; d < DIES; d++) begin
          state.ready_percent[d] = 0;
        end
        fork
          begin
            #50.0;
            port.rst_core_n = 1'b1;
          end
          begin
            #40.0;
            port.rst_reg_n = 1'b1;
            reg_read_word(ADDR_ID, id);
            take_lane_count(id, "in the first cycle after the register reset");
          end
        join
        wait_core_started();
      end else begin
        #(100.0 + real'(source.range(0, 999)) * 0.01);
        port.rst_reg_n = 1'b1;
        #(real'(source.range(0, 999)) * 0.01);
        port.rst_core_n = 1'b1;
        wait_core_started();
        reg_read_word(ADDR_ID, id);
        take_lane_count(id, "after power-up");
      end
    endtask

    task run(string test);
      logic [31:0] data;
      power_up(test == "resets");
      state.poll_status = test != "resets" && test != "malformed" && test != "registers";
      case (test)
        "virus": test_virus();
        "latency": test_latency();
        "throughput": test_throughput();
        "fill": test_fill();
        "stall": test_stall();
        "malformed": test_malformed();
        "credits": test_credits();
        "registers": test_registers();
        "resets": test_resets();
        "random": test_random();
        default: fail($sformatf("unknown test %s", test));
      endcase

      // Nothing left over
      drain(stretch(20000));
      reg_read_word(ADDR_STATUS, data);
      if (!data[0]) begin
        fail($sformatf("STATUS %h not idle at the end", data));
      end
      $display("mcs_tb: STATUS read %0d times, %0d of them while the block held work", state.status_reads,
               state.status_judged);
      $display("mcs_tb: %0d beats taken, %0d groups, sent %0d %0d %0d %0d, ended at %0.3f ns (core cycle %0d)",
               state.beats_taken, model.records.size(), state.sent_count[0], state.sent_count[1],
               state.sent_count[2], state.sent_count[3], $realtime, state.cycle);
    endtask
  endclass

endpackage
