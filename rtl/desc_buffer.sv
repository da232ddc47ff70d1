// Descriptor buffer

module desc_buffer
  import mcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         beat_valid,
  output logic         beat_ready,
  input  logic [511:0] beat_data,
  input  logic [2:0]   beat_count,
  input  logic         beat_last,
  output logic         head_valid,
  output logic [511:0] head_data,
  output logic [2:0]   head_count,
  output logic         head_last,
  input  logic         head_pop,
  output logic         empty
);

  // Output registers in front of the macros, slot 0 is the head
  localparam int SLOTS = 3;

  // Macro rows in use and their pointers
  logic [6:0]   stored;
  logic [5:0]   write_pointer;
  logic [5:0]   read_pointer;

  // Count and last flag of each row
  logic [2:0]   row_count [BUFFER_DEPTH];
  logic         row_last [BUFFER_DEPTH];

  // Reads of the coming cycle, and read data on the macro outputs
  logic         read_urgent;
  logic         read_spare;
  logic         read_return;
  logic [2:0]   return_count;
  logic         return_last;

  // Output registers
  logic [1:0]   held;
  logic [511:0] slot_data [SLOTS];
  logic [2:0]   slot_count [SLOTS];
  logic         slot_last [SLOTS];

  logic         write;
  logic         bypass;
  logic         macro_write;
  logic         read;
  logic         chip_enable;
  logic [5:0]   address;
  logic [511:0] read_data;
  logic [1:0]   kept;
  logic [1:0]   held_after;
  logic [2:0]   pending;
  logic [6:0]   stored_after;
  logic         rows_after;
  logic         in_valid;
  logic [511:0] in_data;
  logic [2:0]   in_count;
  logic         in_last;

  // Beats into the macros, or past them while no row is stored or in flight
  assign write = beat_valid && beat_ready;
  assign bypass = write && stored == 7'd0 && !read_return && held != 2'(SLOTS);
  assign macro_write = write && !bypass;

  // A read that keeps the head fed goes first, a spare read only takes a cycle without a write
  assign read = read_urgent || (read_spare && !write);
  assign chip_enable = read || macro_write;
  assign address = read ? read_pointer : write_pointer;

  sram_64x256 u_low (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (macro_write),
    .address      (address),
    .write_data   (beat_data[255:0]),
    .read_data    (read_data[255:0])
  );

  sram_64x256 u_high (
    .clk          (clk),
    .scan_en      (scan_en),
    .chip_enable  (chip_enable),
    .write_enable (macro_write),
    .address      (address),
    .write_data   (beat_data[511:256]),
    .read_data    (read_data[511:256])
  );

  // Plan the reads of the next cycle
  assign kept = held - {1'b0, head_pop};
  assign held_after = kept + {1'b0, in_valid};
  assign pending = {1'b0, held_after} + {2'd0, read};
  assign stored_after = stored + {6'd0, macro_write} - {6'd0, read};
  assign rows_after = stored_after != 7'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored <= 7'd0;
      write_pointer <= 6'd0;
      read_pointer <= 6'd0;
      read_urgent <= 1'b0;
      read_spare <= 1'b0;
      read_return <= 1'b0;
      beat_ready <= 1'b0;
      held <= 2'd0;
    end else begin
      stored <= stored_after;
      if (macro_write) begin
        write_pointer <= write_pointer + 6'd1;
      end
      if (read) begin
        read_pointer <= read_pointer + 6'd1;
      end
      read_urgent <= rows_after && pending <= 3'd1;
      read_spare <= rows_after && pending < 3'(SLOTS);
      read_return <= read;
      beat_ready <= !(rows_after && pending <= 3'd1) && stored_after != 7'(BUFFER_DEPTH);
      held <= held_after;
    end
  end

  // Row flags, written with the macro row
  always_ff @(posedge clk) begin
    if (macro_write) begin
      row_count[write_pointer] <= beat_count;
      row_last[write_pointer] <= beat_last;
    end
    if (read) begin
      return_count <= row_count[read_pointer];
      return_last <= row_last[read_pointer];
    end
  end

  // Output registers load read data or a beat that passes the macros
  assign in_valid = read_return || bypass;
  assign in_data = read_return ? read_data : beat_data;
  assign in_count = read_return ? return_count : beat_count;
  assign in_last = read_return ? return_last : beat_last;

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS - 1; slot++) begin
      if (head_pop) begin
        slot_data[slot] <= slot_data[slot + 1];
        slot_count[slot] <= slot_count[slot + 1];
        slot_last[slot] <= slot_last[slot + 1];
      end
    end
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (in_valid && 2'(slot) == kept) begin
        slot_data[slot] <= in_data;
        slot_count[slot] <= in_count;
        slot_last[slot] <= in_last;
      end
    end
  end

  assign head_valid = held != 2'd0;
  assign head_data = slot_data[0];
  assign head_count = slot_count[0];
  assign head_last = slot_last[0];

  // Rows are stored only behind a held beat, and with pops at most every other
  // cycle the reads refill the head before it drains, so no head means no beat
  assign empty = !head_valid;

endmodule
