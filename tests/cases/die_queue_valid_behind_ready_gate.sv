// Die queue with its port valid behind a gate enabled by ready

module die_queue
  import mcs_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  input  logic           gate_open,
  input  logic           scan_en,
  input  logic [1:0]     write_count,
  input  entry_t [1:0]   write_entry,
  input  logic [10:0]    release_pointer,
  output logic [10:0]    read_pointer,
  output logic [10:0]    level,
  output logic           sent,
  output logic           port_valid,
  input  logic           port_ready,
  output logic [63:0]    port_data,
  output logic           busy
);

  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int PAYLOAD = 59;

  // Pointers
  // The fetch pointer is the next entry to enter the prefetch slots, the head pointer the next
  // entry to enter the port register. Entry i always uses bank and slot i mod 4.
  logic [10:0] write_pointer;
  logic [10:0] fetch_pointer;
  logic [10:0] head_pointer;

  // Writes of this cycle
  logic write_any;
  logic write_two;
  logic [7:0] write_row_after;
  logic [BANKS-1:0][1:0] write_offset;
  logic [BANKS-1:0] bank_written;

  assign write_any = |write_count;
  assign write_two = write_count[1];
  assign write_row_after = write_pointer[9:2] + {7'd0, &write_pointer[1:0]};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_written
    assign write_offset[bank] = 2'(bank) - write_pointer[1:0];
    assign bank_written[bank] = (write_offset[bank] == 2'd0) ? write_any : (write_offset[bank] == 2'd1) & write_two;
  end

  // Prefetch space and entries still to fetch
  logic [2:0] prefetched;
  logic room_one;
  logic room_two;
  logic [10:0] unfetched;
  logic caught_up;

  assign prefetched = fetch_pointer[2:0] - head_pointer[2:0];
  assign room_one = prefetched < 3'd4;
  assign room_two = prefetched < 3'd3;
  assign unfetched = write_pointer - fetch_pointer;
  assign caught_up = unfetched == 11'd0;

  // Fetch decision
  // When every written entry is fetched, new writes enter the slots straight from the write
  // port. Otherwise up to two banks are read in entry order, and a read waits while its bank
  // is written. The second read needs no check of the entries left: while entries wait in the
  // banks, the port frees at most one slot a cycle, so two slots are free only with five or more
  // entries waiting.
  logic [1:0] fetch_bank;
  logic bypass_one;
  logic bypass_two;
  logic read_one;
  logic read_two;
  logic [7:0] fetch_row_after;

  assign fetch_bank = fetch_pointer[1:0];
  assign bypass_one = caught_up & write_any & room_one;
  assign bypass_two = caught_up & write_two & room_two;
  assign read_one = !caught_up & room_one & !bank_written[fetch_bank];
  assign read_two = read_one & room_two & !bank_written[fetch_bank + 2'd1];
  assign fetch_row_after = fetch_pointer[9:2] + {7'd0, &fetch_pointer[1:0]};

  // Banks
  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_bypass;
  logic [BANKS-1:0] read_pending;
  entry_t [BANKS-1:0] bank_write_data;
  logic [BANKS-1:0][63:0] bank_read_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [1:0] offset;
    logic [7:0] read_row;
    logic [7:0] write_row;
    logic [7:0] row;

    assign offset = 2'(bank) - fetch_bank;
    assign bank_read[bank] = (offset == 2'd0) ? read_one : (offset == 2'd1) & read_two;
    assign bank_bypass[bank] = (write_offset[bank] == 2'd0) ? bypass_one : (write_offset[bank] == 2'd1) & bypass_two;
    assign bank_write_data[bank] = write_entry[write_offset[bank][0]];
    assign read_row = (offset == 2'd0) ? fetch_pointer[9:2] : fetch_row_after;
    assign write_row = (write_offset[bank] == 2'd0) ? write_pointer[9:2] : write_row_after;
    assign row = bank_written[bank] ? write_row : read_row;

    sram_256x64 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .chip_enable  (bank_written[bank] | bank_read[bank]),
      .write_enable (bank_written[bank]),
      .address      (row),
      .write_data   (bank_write_data[bank]),
      .read_data    (bank_read_data[bank])
    );
  end

  // Head of the prefetch and the port
  logic [1:0] head_slot;
  logic [SLOTS-1:0] slot_full;
  logic head_ready;
  logic port_load;
  logic transfer;

  assign head_slot = head_pointer[1:0];
  assign head_ready = slot_full[head_slot] & (head_pointer != release_pointer);
  assign port_load = head_ready & (!port_valid | port_ready);
  assign transfer = port_valid & port_ready;

  // Prefetch slots
  logic [SLOTS-1:0] capture;
  logic [SLOTS-1:0][PAYLOAD-1:0] slot_data;

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic slot_clock;
    logic [PAYLOAD-1:0] data;

    assign capture[slot] = read_pending[slot] | bank_bypass[slot];

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture[slot] | !rst_n | gate_open),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      if (capture[slot])
        data <= read_pending[slot] ? bank_read_data[slot][PAYLOAD-1:0] : bank_write_data[slot][PAYLOAD-1:0];
    end

    assign slot_data[slot] = data;

    always_ff @(posedge clk) begin
      if (!rst_n)
        slot_full[slot] <= 1'b0;
      else if (capture[slot])
        slot_full[slot] <= 1'b1;
      else if (port_load & (head_slot == 2'(slot)))
        slot_full[slot] <= 1'b0;
    end
  end

  // Pointers, level and port control
  // The die's ready arrives late in the cycle and fans out to the port register, so the read
  // pointer and level follow the registered transfer one cycle later, which only delays credits.
  logic [2:0] fetched;
  logic [10:0] head_after;
  logic [10:0] read_after;
  logic [10:0] level_written;
  logic [10:0] level_sent;

  assign fetched = {2'd0, bypass_one} + {2'd0, bypass_two} + {2'd0, read_one} + {2'd0, read_two};
  assign head_after = head_pointer + 11'd1;
  assign read_after = read_pointer + 11'd1;
  assign level_written = level + {9'd0, write_count};
  assign level_sent = level_written - 11'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      fetch_pointer <= '0;
      head_pointer <= '0;
      read_pointer <= '0;
      level <= '0;
      read_pending <= '0;
      sent <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {9'd0, write_count};
      fetch_pointer <= fetch_pointer + {8'd0, fetched};
      head_pointer <= port_load ? head_after : head_pointer;
      read_pointer <= sent ? read_after : read_pointer;
      level <= sent ? level_sent : level_written;
      read_pending <= bank_read;
      sent <= transfer;
    end
  end

  // Port register
  logic port_clock;
  logic [PAYLOAD-1:0] port_payload;

  // Fault: the gate opens only when the port can move, so with ready held low through reset the
  // valid register never sees a clock edge and stays unknown.
  clock_gate u_port_gate (
    .clk         (clk),
    .enable      (port_ready | head_ready & !port_valid | gate_open),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock) begin
    if (!rst_n) begin
      port_payload <= '0;
      port_valid <= 1'b0;
    end else begin
      if (port_load)
        port_payload <= slot_data[head_slot];
      port_valid <= port_load | (port_valid & !port_ready);
    end
  end

  assign port_data = {{(64 - PAYLOAD){1'b0}}, port_payload};
  assign busy = level != 11'd0;

endmodule
