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

  localparam int HALF = LANES / 2;

  if (LANES != 2 && LANES != 4) begin : g_unsupported
    $error("compactor takes LANES of 2 or 4, not %0d", LANES);
  end

  // Pick the starting half of the lanes
  // The lanes of a half start together with one slot tag, so its first lane stands for all.
  logic upper_start;
  logic slot_start;
  lane_result_t [HALF-1:0] slot_result;
  slot_tag_t slot_tag;

  assign upper_start = lane_start[HALF];
  assign slot_start = lane_start[0] | upper_start;
  assign slot_result = upper_start ? lane_result[LANES-1:HALF] : lane_result[HALF-1:0];
  assign slot_tag = upper_start ? lane_tag[HALF] : lane_tag[0];

  // First stage holds the slot in meshlet order, hidden when no half starts
  logic [HALF-1:0] stage_valid;
  logic [HALF-1:0][DIES-1:0] stage_mask;
  logic stage_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_mask <= '0;
      stage_end <= 1'b0;
    end else begin
      for (int meshlet = 0; meshlet < HALF; meshlet++) begin
        stage_valid[meshlet] <= slot_start & slot_result[meshlet].valid;
        stage_mask[meshlet] <= slot_start ? slot_result[meshlet].die_mask : '0;
      end
      stage_end <= slot_start & slot_tag.group_end;
    end
  end

  // Entry fields without a reset
  // They are read only under a die mask bit or the group end flag of the same stage.
  logic [5:0] stage_end_count;
  logic [23:0] stage_draw_id;
  logic [HALF-1:0] stage_cone_skipped;
  logic [HALF-1:0] stage_multi_die;
  logic [HALF-1:0][31:0] stage_index;

  always_ff @(posedge clk) begin
    stage_end_count <= slot_tag.count;
    stage_draw_id <= slot_tag.draw_id;
    for (int meshlet = 0; meshlet < HALF; meshlet++) begin
      stage_cone_skipped[meshlet] <= slot_result[meshlet].cone_skipped;
      stage_multi_die[meshlet] <= |(slot_result[meshlet].die_mask & (slot_result[meshlet].die_mask - 4'd1));
      stage_index[meshlet] <= slot_result[meshlet].index;
    end
  end

  entry_t [HALF-1:0] stage_entry;

  for (genvar meshlet = 0; meshlet < HALF; meshlet++) begin : g_entry
    assign stage_entry[meshlet] = '{
      reserved: '0,
      cone_skipped: stage_cone_skipped[meshlet],
      multi_die: stage_multi_die[meshlet],
      group_first: 1'b0,
      draw_id: stage_draw_id,
      index: stage_index[meshlet]
    };
  end

  // Second stage in one slice per die
  for (genvar die = 0; die < DIES; die++) begin : g_slice
    logic [HALF-1:0] hit;

    for (genvar meshlet = 0; meshlet < HALF; meshlet++) begin : g_hit
      assign hit[meshlet] = stage_mask[meshlet][die];
    end

    compactor_slice u_slice (
      .clk           (clk),
      .rst_n         (rst_n),
      .hit           (hit),
      .entry         (stage_entry),
      .group_end     (stage_end),
      .end_count     (stage_end_count),
      .write_count   (write_count[die]),
      .write_entry   (write_entry[die]),
      .done_count    (done_count[die]),
      .return_amount (return_amount[die])
    );
  end

  // Meshlets and survivors of the first stage
  logic [1:0] tested;
  logic [1:0] kept;

  always_comb begin
    tested = '0;
    kept = '0;
    for (int meshlet = 0; meshlet < HALF; meshlet++) begin
      tested = tested + {1'b0, stage_valid[meshlet]};
      kept = kept + {1'b0, |stage_mask[meshlet]};
    end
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
      meshlets <= tested;
      survivors <= kept;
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
