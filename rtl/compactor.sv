// Compactor

module compactor
  import mcs_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [LANES-1:0]          lane_start,
  input  lane_result_t [LANES-1:0]  lane_result,
  input  slot_tag_t [LANES-1:0]     lane_tag,
  output logic [DIES-1:0][1:0]      write_count,
  output entry_t [DIES-1:0][1:0]    write_entry,
  output logic                      done_valid,
  output logic [DIES-1:0][5:0]      done_count,
  output logic                      return_valid,
  output logic [DIES-1:0][5:0]      return_amount,
  output logic [1:0]                meshlets,
  output logic [1:0]                survivors,
  output logic                      busy
);

  localparam int PAIRS = LANES / 2;

  // Pick the starting lane pair
  // Both lanes of a pair start together, so the pair's first start flag stands for both.
  logic pair_start;
  lane_result_t first_result;
  lane_result_t second_result;
  slot_tag_t first_tag;
  slot_tag_t second_tag;

  always_comb begin
    pair_start = 1'b0;
    first_result = lane_result[0];
    second_result = lane_result[1];
    first_tag = lane_tag[0];
    second_tag = lane_tag[1];
    for (int pair = PAIRS - 1; pair >= 0; pair--) begin
      if (lane_start[2 * pair]) begin
        pair_start = 1'b1;
        first_result = lane_result[2 * pair];
        second_result = lane_result[2 * pair + 1];
        first_tag = lane_tag[2 * pair];
        second_tag = lane_tag[2 * pair + 1];
      end
    end
  end

  // Hide a pair that does not start
  logic first_valid;
  logic second_valid;
  logic [DIES-1:0] first_mask;
  logic [DIES-1:0] second_mask;
  logic first_end;
  logic second_end;

  assign first_valid = pair_start & first_result.valid;
  assign second_valid = pair_start & second_result.valid;
  assign first_mask = pair_start ? first_result.die_mask : '0;
  assign second_mask = pair_start ? second_result.die_mask : '0;
  assign first_end = pair_start & first_tag.group_end;
  assign second_end = pair_start & second_tag.group_end;

  // First stage holds the pair in meshlet order
  logic [1:0] stage_valid;
  logic [DIES-1:0] stage_first_mask;
  logic [DIES-1:0] stage_second_mask;
  logic stage_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first_mask <= '0;
      stage_second_mask <= '0;
      stage_end <= 1'b0;
    end else begin
      stage_valid <= {second_valid, first_valid};
      stage_first_mask <= first_mask;
      stage_second_mask <= second_mask;
      stage_end <= first_end | second_end;
    end
  end

  // Entry fields without a reset
  // They are read only under a die mask bit or the group end flag of the same stage.
  logic [5:0] stage_end_count;
  logic [1:0] stage_cone_skipped;
  logic [1:0] stage_multi_die;
  logic [1:0][23:0] stage_draw_id;
  logic [1:0][31:0] stage_index;

  always_ff @(posedge clk) begin
    stage_end_count <= first_end ? first_tag.count : second_tag.count;
    stage_cone_skipped <= {second_result.cone_skipped, first_result.cone_skipped};
    stage_multi_die[0] <= |(first_result.die_mask & (first_result.die_mask - 4'd1));
    stage_multi_die[1] <= |(second_result.die_mask & (second_result.die_mask - 4'd1));
    stage_draw_id <= {second_tag.draw_id, first_tag.draw_id};
    stage_index <= {second_result.index, first_result.index};
  end

  entry_t stage_first_entry;
  entry_t stage_second_entry;

  assign stage_first_entry = '{
    reserved: '0,
    cone_skipped: stage_cone_skipped[0],
    multi_die: stage_multi_die[0],
    group_first: 1'b0,
    draw_id: stage_draw_id[0],
    index: stage_index[0]
  };
  assign stage_second_entry = '{
    reserved: '0,
    cone_skipped: stage_cone_skipped[1],
    multi_die: stage_multi_die[1],
    group_first: 1'b0,
    draw_id: stage_draw_id[1],
    index: stage_index[1]
  };

  // Second stage in one slice per die
  for (genvar die = 0; die < DIES; die++) begin : g_slice
    compactor_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .first_hit     (stage_first_mask[die]),
      .second_hit    (stage_second_mask[die]),
      .first_entry   (stage_first_entry),
      .second_entry  (stage_second_entry),
      .group_end     (stage_end),
      .end_count     (stage_end_count),
      .write_count   (write_count[die]),
      .write_entry   (write_entry[die]),
      .done_count    (done_count[die]),
      .return_amount (return_amount[die])
    );
  end

  // Second stage completion and counts
  logic completed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      completed <= 1'b0;
      meshlets <= '0;
      survivors <= '0;
    end else begin
      completed <= stage_end;
      meshlets <= {1'b0, stage_valid[0]} + {1'b0, stage_valid[1]};
      survivors <= {1'b0, |stage_first_mask} + {1'b0, |stage_second_mask};
    end
  end

  assign done_valid = completed;
  assign return_valid = completed;

  // Activity
  logic [DIES-1:0] writing;

  for (genvar die = 0; die < DIES; die++) begin : g_writing
    assign writing[die] = |write_count[die];
  end

  assign busy = |stage_valid | stage_end | |writing | completed;

endmodule
