// Descriptor input stage

module desc_input
  import mcs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     enable,
  input  logic                     desc_valid,
  output logic                     desc_ready,
  input  logic [1:0]               desc_kind,
  input  logic [511:0]             desc_data,
  output logic                     draw_valid,
  input  logic                     draw_ready,
  output plane_t [7:0]             draw_planes,
  output logic signed [2:0][31:0]  draw_camera,
  output logic [23:0]              draw_id,
  output logic                     group_valid,
  input  logic                     group_ready,
  output logic signed [2:0][31:0]  group_origin,
  output logic [3:0]               group_scale,
  output logic [5:0]               group_count,
  output logic                     beat_valid,
  input  logic                     beat_ready,
  output logic [511:0]             beat_data,
  output logic [2:0]               beat_count,
  output logic                     beat_last,
  output logic [ERRORS-1:0]        error_event,
  output logic                     error_beat,
  output logic                     busy
);

  // Skid entries, written in turn and read in turn
  logic [1:0]   skid_count;
  logic         skid_ready;
  logic         read_pointer;
  logic         data_pointer;
  logic         write_pointer;
  logic [1:0]   entry_open;
  logic [1:0][1:0] entry_kind;
  logic [1:0][511:0] entry_data;
  logic [1:0]   entry_count_bad;

  // Head and tail, selected by the read pointer
  logic [1:0]   head_kind;
  logic [511:0] head_data;
  logic         head_count_bad;
  logic [1:0]   tail_kind;
  logic [279:0] tail_data;

  // Stream state
  logic         has_draw;
  logic         group_open;
  logic [5:0]   remaining;
  logic         head_closed;
  logic         more_beats;

  logic         head_present;
  logic         tail_present;
  logic         head_descriptor;
  logic         head_group;
  logic         head_draw0;
  logic         head_draw1;
  logic [5:0]   header_count;
  logic [7:0]   arriving_count;
  logic         arriving_bad;
  logic         group_free;
  logic         beat_transfer;
  logic         descriptor_transfer;
  logic         marker_transfer;
  logic         drop_orphan;
  logic         drop_group;
  logic         drop_short;
  logic         drop_lone;
  logic         pop_one;
  logic         pop_two;
  logic         push;
  logic [1:0]   kept;
  logic [ERRORS-1:0] events;

  // Select the head and tail entries
  // The data selects hang on their own copy of the read pointer, so that the pointer that the head decode
  // reads drives only a few gates.
  assign head_kind = entry_kind[read_pointer];
  assign head_count_bad = entry_count_bad[read_pointer];
  assign tail_kind = entry_kind[!read_pointer];
  assign head_data = entry_data[data_pointer];
  assign tail_data = entry_data[!data_pointer][279:0];

  // Decode the head beat
  assign head_present = skid_count != 2'd0;
  assign tail_present = skid_count == 2'd2;
  assign head_descriptor = head_kind == KIND_DESC;
  assign head_group = head_kind == KIND_GROUP;
  assign head_draw0 = head_kind == KIND_DRAW0;
  assign head_draw1 = head_kind == KIND_DRAW1;
  assign header_count = head_data[109:104];

  // Judge a group count as the beat enters, to keep group_valid short
  assign arriving_count = desc_data[111:104];
  assign arriving_bad = arriving_count == 8'd0 || arriving_count > 8'd32;

  // A header reaches its own handling only once the open group is closed
  assign group_free = head_present && !group_open;

  // Descriptor beats and close markers to the buffer
  assign beat_valid = head_present && group_open;
  assign beat_data = head_data;
  assign more_beats = remaining > 6'd4;
  assign beat_count = !head_descriptor ? 3'd0 : (more_beats ? 3'd4 : remaining[2:0]);
  assign beat_last = !head_descriptor || !more_beats;

  // Group header to the rebase unit
  assign group_valid = group_free && head_group && has_draw && !head_count_bad;
  assign group_origin = head_data[95:0];
  assign group_scale = head_data[99:96];
  assign group_count = header_count;

  // Draw header pair to the rebase unit
  assign draw_valid = group_free && head_draw0 && tail_present && tail_kind == KIND_DRAW1;
  assign draw_planes[5:0] = head_data[479:0];
  assign draw_planes[7:6] = tail_data[159:0];
  assign draw_camera = tail_data[255:160];
  assign draw_id = tail_data[279:256];

  // Transfers and drops
  assign beat_transfer = beat_valid && beat_ready;
  assign descriptor_transfer = beat_transfer && head_descriptor;
  assign marker_transfer = beat_transfer && !head_descriptor;
  assign drop_orphan = group_free && head_descriptor;
  assign drop_group = group_free && head_group && (!has_draw || head_count_bad);
  assign drop_short = group_free && head_draw0 && tail_present && tail_kind != KIND_DRAW1;
  assign drop_lone = group_free && head_draw1;

  assign pop_one = descriptor_transfer || (group_valid && group_ready) || drop_orphan || drop_group || drop_short || drop_lone;
  assign pop_two = draw_valid && draw_ready;
  assign push = desc_valid && desc_ready;

  assign kept = skid_count - {pop_two, pop_one};

  // Ready from registers only. The reset term holds it low in the first reset
  // cycle, before skid_ready clears, so that no beat is taken into a reset.
  assign desc_ready = skid_ready && enable && rst_n;

  // Advance the pointers
  // Each next value is formed from registers and downstream ready, and push only chooses between two of them,
  // because the input pins arrive late in the cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_ready <= 1'b0;
      read_pointer <= 1'b0;
      data_pointer <= 1'b0;
      write_pointer <= 1'b0;
      entry_open <= 2'b01;
    end else begin
      if (pop_one) begin
        read_pointer <= !read_pointer;
        data_pointer <= !data_pointer;
      end
      if (push) begin
        skid_count <= kept + 2'd1;
        skid_ready <= kept == 2'd0;
        write_pointer <= !write_pointer;
        entry_open <= kept == 2'd0 ? {!write_pointer, write_pointer} : 2'b00;
      end else begin
        skid_count <= kept;
        skid_ready <= kept != 2'd2;
        entry_open <= kept != 2'd2 ? {write_pointer, !write_pointer} : 2'b00;
      end
    end
  end

  // Load the open entry from the pins
  // The entry at the write pointer follows the pins in every cycle while the skid has room, whether or not a
  // beat is offered, so that its load enable is a register alone. Its content counts only once push moves
  // the write pointer past it.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (entry_open[entry]) begin
        entry_kind[entry] <= desc_kind;
        entry_data[entry] <= desc_data;
        entry_count_bad[entry] <= arriving_bad;
      end
    end
  end

  // Track the open group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_open <= 1'b0;
      remaining <= 6'd0;
    end else if (group_valid && group_ready) begin
      group_open <= 1'b1;
      remaining <= header_count;
    end else if (beat_transfer) begin
      group_open <= !beat_last;
      remaining <= remaining - 6'd4;
    end
  end

  // Track the draw header
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      has_draw <= 1'b0;
    end else if (pop_two) begin
      has_draw <= 1'b1;
    end else if (drop_short || drop_lone) begin
      has_draw <= 1'b0;
    end
  end

  // Error events of the head beat
  always_comb begin
    events[ERR_ORPHAN] = drop_orphan;
    events[ERR_EARLY_CLOSE] = marker_transfer;
    events[ERR_BAD_COUNT] = group_free && head_group && head_count_bad;
    events[ERR_LONE_SECOND] = drop_lone;
    events[ERR_SHORT_DRAW] = drop_short;
    events[ERR_NO_DRAW] = group_free && head_group && !has_draw;
  end

  // Count a header once when it closed a group and is rejected later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_closed <= 1'b0;
      error_event <= '0;
      error_beat <= 1'b0;
    end else begin
      head_closed <= (head_closed || marker_transfer) && !(pop_one || pop_two);
      error_event <= events;
      error_beat <= (|events) && !head_closed;
    end
  end

  assign busy = head_present;

endmodule
