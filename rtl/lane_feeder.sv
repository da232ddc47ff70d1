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
  output logic [3:0]                issue_start,
  output logic [3:0]                issue_valid,
  output descriptor_t [3:0]         issue_descriptor,
  output plane_set_t                issue_set,
  output slot_tag_t [3:0]           issue_tag,
  output logic                      busy
);

  // Slot phase, lanes 2 and 3 when set
  logic             phase;

  // Group bookkeeping
  logic [3:0]       complete_sets;
  logic [3:0]       started;
  logic             active;
  logic             first_waiting;
  logic             second_half;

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
  logic             issue_first;
  logic             end_first;
  logic             end_second;
  logic             slot_end;
  slot_tag_t        tag;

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

  // Meshlets 0 and 1 of the head beat, then 2 and 3 in the next cycle
  assign first_slot = start || first_waiting;
  assign issue_first = !phase && head_valid && (active || start);
  assign end_first = issue_first && head_last && head_count <= 3'd2;
  assign end_second = second_half && head_last && head_count > 3'd2;
  assign slot_end = end_first || end_second;
  assign head_pop = second_half;

  // Slot outputs
  assign issue_start = {phase, phase, !phase, !phase};
  assign issue_valid[0] = issue_first && head_count > 3'd0;
  assign issue_valid[1] = issue_first && head_count > 3'd1;
  assign issue_valid[2] = second_half && head_count > 3'd2;
  assign issue_valid[3] = second_half && head_count > 3'd3;
  assign issue_descriptor = head_data;
  assign issue_set = read_set;

  assign tag.group_first = issue_first && first_slot;
  assign tag.group_end = slot_end;
  assign tag.count = read_set.count;
  assign tag.draw_id = read_set.draw_id;
  assign issue_tag = {LANES{tag}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
      second_half <= 1'b0;
      active <= 1'b0;
      first_waiting <= 1'b0;
      set_release <= 1'b0;
      read_index <= 3'd0;
      count_known <= 1'b0;
    end else begin
      count_known <= set_ready && !slot_end;
      phase <= !phase;
      second_half <= issue_first;
      active <= (active || start) && !slot_end;
      first_waiting <= first_slot && !issue_first;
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

  assign busy = active || second_half;

endmodule
