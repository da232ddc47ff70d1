// Lane feeder

module lane_feeder
  import mcs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      head_valid,
  input  logic [511:0]              head_data,
  input  logic [2:0]                head_count,
  input  logic                      head_last,
  output logic                      head_pop,
  input  logic                      set_done,
  output logic                      set_release,
  output logic [2:0]                read_index,
  input  plane_set_t                read_set,
  input  logic [3:0]                sent,
  input  logic                      return_valid,
  input  logic [3:0][5:0]           return_amount,
  input  logic                      released,
  output logic [LANES-1:0]          issue_start,
  output logic [LANES-1:0]          issue_valid,
  output descriptor_t [LANES-1:0]   issue_descriptor,
  output plane_set_t                issue_set,
  output slot_tag_t [LANES-1:0]     issue_tag,
  output logic                      busy
);

  localparam int HALF = LANES / 2;
  localparam logic [LANES-1:0] LOWER_LANES = LANES'((1 << HALF) - 1);

  // Slot phase, upper half of the lanes when set
  logic             phase;

  // Group bookkeeping
  logic [3:0]       complete_sets;
  logic [3:0]       started;
  logic             active;
  logic             first_waiting;
  logic             upper_slot;

  // Free queue space per die, 1024 less the committed count
  logic [DIES-1:0][10:0] space;

  // Count of the set at the read index, from the cycle before
  logic [5:0]       count_seen;
  logic             count_known;

  logic             set_ready;
  logic [DIES-1:0]  roomy;
  logic [DIES-1:0]  fits;
  logic             start;
  logic             first_slot;
  logic             lower_slot;
  logic [1:0]       offset;
  logic             beat_end;
  logic             end_lower;
  logic             end_upper;
  logic             slot_end;
  slot_tag_t        tag;
  descriptor_t [3:0] head_descriptors;

  // Start rule of the oldest rebased group
  assign set_ready = complete_sets != 4'd0 || set_done;

  // A group of any count fits a die with 32 entries free. Below that the count is
  // taken from a register of the set seen in the cycle before, which keeps the
  // plane set read out of the start path at the cost of one cycle near a full queue.
  always_comb begin
    for (int die = 0; die < DIES; die++) begin
      roomy[die] = space[die] >= 11'(MAX_COUNT);
      fits[die] = 11'(count_seen) <= space[die];
    end
  end

  assign start = !active && set_ready && ((&roomy) || (count_known && (&fits))) && started < 4'(RETIRE_DEPTH);

  // Pairs of slots per beat
  // Four lanes take a beat in one lower and one upper slot, two lanes in two such pairs.
  // offset is the meshlet of lane 0, and beat_end marks the upper slot that ends the beat.
  // beat_end is a register at two lanes, so that head_pop stays off the head count's path.
  if (LANES == 4) begin : g_one_pair
    assign offset = 2'd0;
    assign beat_end = upper_slot;
  end else if (LANES == 2) begin : g_two_pairs
    logic pair;
    logic last_pair;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair <= 1'b0;
        last_pair <= 1'b0;
      end else begin
        last_pair <= lower_slot && (pair || head_count <= 3'd2);
        if (upper_slot) begin
          pair <= !last_pair;
        end
      end
    end

    assign offset = {pair, 1'b0};
    assign beat_end = last_pair;
  end else begin : g_unsupported
    $error("lane_feeder takes LANES of 2 or 4, not %0d", LANES);
  end

  // Lower slot from the head beat, upper slot in the cycle after it
  assign first_slot = start || first_waiting;
  assign lower_slot = !phase && head_valid && (active || start);
  assign end_lower = lower_slot && head_last && head_count <= 3'(offset) + 3'(HALF);
  assign end_upper = beat_end && head_last && head_count > 3'(offset) + 3'(HALF);
  assign slot_end = end_lower || end_upper;
  assign head_pop = beat_end;

  // Slot outputs
  assign issue_start = phase ? ~LOWER_LANES : LOWER_LANES;
  assign head_descriptors = head_data;
  assign issue_set = read_set;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [2:0] position;

    assign position = 3'(offset) + 3'(lane);
    assign issue_valid[lane] = (lane < HALF ? lower_slot : upper_slot) && head_count > position;
    assign issue_descriptor[lane] = head_descriptors[position[1:0]];
  end

  assign tag.group_first = lower_slot && first_slot;
  assign tag.group_end = slot_end;
  assign tag.count = read_set.count;
  assign tag.draw_id = read_set.draw_id;
  assign issue_tag = {LANES{tag}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      upper_slot <= 1'b0;
      active <= 1'b0;
      first_waiting <= 1'b0;
      set_release <= 1'b0;
      read_index <= 3'd0;
      count_known <= 1'b0;
    end else begin
      count_known <= set_ready && !slot_end;
      phase <= !phase;
      upper_slot <= lower_slot;
      active <= (active || start) && !slot_end;
      first_waiting <= first_slot && !lower_slot;
      set_release <= slot_end;
      if (slot_end) begin
        read_index <= read_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    count_seen <= read_set.count;
  end

  // Complete sets, started groups and free queue space
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_sets <= 4'd0;
      started <= 4'd0;
      space <= {DIES{11'(QUEUE_DEPTH)}};
    end else begin
      complete_sets <= complete_sets + {3'd0, set_done} - {3'd0, start};
      started <= started + {3'd0, start} - {3'd0, released};
      for (int die = 0; die < DIES; die++) begin
        space[die] <= space[die]
                      - (start ? 11'(read_set.count) : 11'd0)
                      + (return_valid ? 11'(return_amount[die]) : 11'd0)
                      + {10'd0, sent[die]};
      end
    end
  end

  assign busy = active || upper_slot || started != 4'd0;

endmodule
