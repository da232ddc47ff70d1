// Culling lane

module cull_lane
  import mcs_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         gate_open,
  input  logic         scan_en,
  input  logic         start,
  input  logic         valid,
  input  descriptor_t  descriptor,
  input  plane_set_t   planes,
  input  slot_tag_t    tag,
  output logic         out_start,
  output lane_result_t out_result,
  output slot_tag_t    out_tag
);

  localparam int UNITS = PLANES / 2;
  localparam int DIGITS = 6;
  localparam int SUM_WIDTH = 31;

  // Slot fields that travel down the pipeline
  typedef struct packed {
    logic        valid;
    slot_tag_t   tag;
    logic [31:0] index;
    logic        frustum_enable;
    logic        cone_enable;
    logic        cone_in_range;
    logic [3:0]  die_enable;
  } slot_t;

  // Start pipeline
  logic [4:0] stage_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_start <= '0;
      out_start <= 1'b0;
    end else begin
      stage_start <= {stage_start[3:0], start};
      out_start <= stage_start[4];
    end
  end

  // Gate the datapath while no slot is in flight
  logic lane_clk;

  clock_gate gate (
    .clk(clk),
    .enable(start | (|stage_start) | !rst_n | gate_open),
    .test_enable(scan_en),
    .gated_clk(lane_clk)
  );

  // Recode the centre for the plane products
  logic [2:0][DIGITS-1:0] centre_negative_in;
  logic [2:0][DIGITS-1:0] centre_one_in;
  logic [2:0][DIGITS-1:0] centre_two_in;
  logic [2:0][11:0] centre_in;

  assign centre_in = {descriptor.centre_z, descriptor.centre_y, descriptor.centre_x};

  for (genvar component = 0; component < 3; component++) begin : recode
    booth_recoder #(
      .WIDTH(12)
    ) recoder (
      .value(centre_in[component]),
      .negative(centre_negative_in[component]),
      .one(centre_one_in[component]),
      .two(centre_two_in[component])
    );
  end

  // Recode the cone axis and cutoff
  logic [2:0][3:0] axis_negative_in;
  logic [2:0][3:0] axis_one_in;
  logic [2:0][3:0] axis_two_in;
  logic [2:0][7:0] axis_in;
  logic [3:0] cutoff_negative_in;
  logic [3:0] cutoff_one_in;
  logic [3:0] cutoff_two_in;

  assign axis_in = {descriptor.axis_z, descriptor.axis_y, descriptor.axis_x};

  for (genvar component = 0; component < 3; component++) begin : recode_axis
    booth_recoder #(
      .WIDTH(8)
    ) recoder (
      .value(axis_in[component]),
      .negative(axis_negative_in[component]),
      .one(axis_one_in[component]),
      .two(axis_two_in[component])
    );
  end

  booth_recoder #(
    .WIDTH(8)
  ) recode_cutoff (
    .value(descriptor.cutoff),
    .negative(cutoff_negative_in),
    .one(cutoff_one_in),
    .two(cutoff_two_in)
  );

  // Capture the slot
  slot_t slot_first;
  logic [11:0] radius_first;
  logic [1:0] inexact_first;
  logic [3:0] cutoff_negative_first;
  logic [3:0] cutoff_one_first;
  logic [3:0] cutoff_two_first;
  logic [2:0][DIGITS-1:0] centre_negative;
  logic [2:0][DIGITS-1:0] centre_one;
  logic [2:0][DIGITS-1:0] centre_two;
  logic [2:0][3:0] axis_negative;
  logic [2:0][3:0] axis_one;
  logic [2:0][3:0] axis_two;
  logic [2:0][23:0] camera;
  normal_t [UNITS-1:0] normal_current;
  normal_t [UNITS-1:0] normal_high;
  logic [UNITS-1:0][29:0] distance_current;
  logic [UNITS-1:0][29:0] distance_high;

  always_ff @(posedge lane_clk) begin
    if (start) begin
      slot_first.valid <= valid;
      slot_first.tag <= tag;
      slot_first.index <= descriptor.index;
      slot_first.frustum_enable <= planes.frustum_enable;
      slot_first.cone_enable <= planes.cone_enable;
      slot_first.cone_in_range <= planes.cone_in_range;
      slot_first.die_enable <= planes.die_enable;
      radius_first <= descriptor.radius;
      inexact_first <= planes.split_inexact;
      cutoff_negative_first <= cutoff_negative_in;
      cutoff_one_first <= cutoff_one_in;
      cutoff_two_first <= cutoff_two_in;
      centre_negative <= centre_negative_in;
      centre_one <= centre_one_in;
      centre_two <= centre_two_in;
      axis_negative <= axis_negative_in;
      axis_one <= axis_one_in;
      axis_two <= axis_two_in;
      camera <= {planes.camera_z, planes.camera_y, planes.camera_x};
      normal_high <= planes.normal[PLANES-1:UNITS];
      distance_high <= planes.distance[PLANES-1:UNITS];
    end
  end

  // Planes 0 to 3 in the first cycle, 4 to 7 in the second. Registers
  // without a load enable load at every edge of the lane clock, because each
  // of their values is read only in the cycle after it loads.
  always_ff @(posedge lane_clk) begin
    if (start) begin
      normal_current <= planes.normal[UNITS-1:0];
      distance_current <= planes.distance[UNITS-1:0];
    end else begin
      normal_current <= normal_high;
      distance_current <= distance_high;
    end
  end

  // Recover the centre from its Booth digits
  logic [2:0][11:0] centre;

  for (genvar axis_index = 0; axis_index < 3; axis_index++) begin : centre_value
    for (genvar digit = 0; digit < DIGITS; digit++) begin : bits
      assign centre[axis_index][2*digit+1] = centre_negative[axis_index][digit];
      if (digit == 0) begin : first
        assign centre[axis_index][0] = centre_one[axis_index][0];
      end else begin : later
        assign centre[axis_index][2*digit] = centre_one[axis_index][digit] ^ centre_negative[axis_index][digit-1];
      end
    end
  end

  // Plane products T = N . c in carry-save form, three rows
  logic [UNITS-1:0][2:0][SUM_WIDTH-1:0] product_next;
  logic [UNITS-1:0][2:0][SUM_WIDTH-1:0] product;

  for (genvar unit = 0; unit < UNITS; unit++) begin : plane_product
    booth_product_sum #(
      .TERMS(3),
      .MULTIPLICAND_WIDTH(16),
      .DIGITS(DIGITS),
      .WIDTH(SUM_WIDTH),
      .RESULT_ROWS(3)
    ) product_tree (
      .multiplicand({normal_current[unit].z, normal_current[unit].y, normal_current[unit].x}),
      .negative(centre_negative),
      .one(centre_one),
      .two(centre_two),
      .addend('0),
      .result(product_next[unit])
    );
  end

  // Offsets S + Rn, and S - Rn + X - 1 for the split planes, formed a cycle
  // ahead of the plane tests
  logic [SUM_WIDTH-1:0] radius_term;
  logic [UNITS-1:0][SUM_WIDTH-1:0] offset_next;
  logic [UNITS-1:0][SUM_WIDTH-1:0] offset;
  logic [1:0][SUM_WIDTH-1:0] split_offset_next;
  logic [1:0][SUM_WIDTH-1:0] split_offset;

  assign radius_term = SUM_WIDTH'({radius_first, 14'd0});

  for (genvar unit = 0; unit < UNITS; unit++) begin : plane_offset
    assign offset_next[unit] = SUM_WIDTH'($signed(distance_current[unit])) + radius_term;
  end

  for (genvar split = 0; split < 2; split++) begin : split_offset_value
    assign split_offset_next[split] = SUM_WIDTH'($signed(distance_high[split+2])) - radius_term
                                      + SUM_WIDTH'(inexact_first[split]) - SUM_WIDTH'(1);
  end

  always_ff @(posedge lane_clk) begin
    product <= product_next;
    offset <= offset_next;
    split_offset <= split_offset_next;
  end

  // Carry the slot past the capture registers
  slot_t slot_second;
  slot_t slot_third;
  logic [3:0] cutoff_negative_second;
  logic [3:0] cutoff_one_second;
  logic [3:0] cutoff_two_second;
  logic signed [21:0] cone_bias_next;
  logic signed [21:0] cone_bias;

  always_ff @(posedge lane_clk) begin
    if (stage_start[1]) begin
      slot_second <= slot_first;
      cutoff_negative_second <= cutoff_negative_first;
      cutoff_one_second <= cutoff_one_first;
      cutoff_two_second <= cutoff_two_first;
      cone_bias <= cone_bias_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    slot_third <= slot_second;
  end

  // Plane tests
  logic [UNITS-1:0] below;
  logic [1:0] negative_touch;

  for (genvar unit = 0; unit < UNITS; unit++) begin : plane_test
    logic [SUM_WIDTH-1:0] upper;
    assign upper = product[unit][0] + product[unit][1] + product[unit][2] + offset[unit];
    assign below[unit] = upper[SUM_WIDTH-1];
  end

  // The negative side is touched when T - Rn + S + X <= 0, that is when
  // T + (S - Rn + X - 1) is negative.
  for (genvar split = 0; split < 2; split++) begin : split_test
    logic [SUM_WIDTH-1:0] lower;
    assign lower = product[split+2][0] + product[split+2][1] + product[split+2][2] + split_offset[split];
    assign negative_touch[split] = lower[SUM_WIDTH-1];
  end

  logic first_reject;
  logic frustum_reject;
  logic [1:0] positive_side;
  logic [1:0] negative_side;

  always_ff @(posedge lane_clk) begin
    first_reject <= |below;
  end

  always_ff @(posedge lane_clk) begin
    if (stage_start[2]) begin
      frustum_reject <= first_reject | below[0] | below[1];
      positive_side <= ~below[3:2];
      negative_side <= negative_touch;
    end
  end

  // Cone: m = c - Q - 1, whose ones' complement magnitude is the lower bound l
  logic signed [24:0] cone_offset [3];

  always_ff @(posedge lane_clk) begin
    for (int index = 0; index < 3; index++) begin
      cone_offset[index] <= 25'($signed(centre[index])) - 25'($signed(camera[index])) - 25'sd1;
    end
  end

  // Recover the axis from its Booth digits
  logic [2:0][7:0] axis;

  for (genvar axis_index = 0; axis_index < 3; axis_index++) begin : axis_value
    for (genvar digit = 0; digit < 4; digit++) begin : bits
      assign axis[axis_index][2*digit+1] = axis_negative[axis_index][digit];
      if (digit == 0) begin : first
        assign axis[axis_index][0] = axis_one[axis_index][0];
      end else begin : later
        assign axis[axis_index][2*digit] = axis_one[axis_index][digit] ^ axis_negative[axis_index][digit-1];
      end
    end
  end

  // Dlow = sum(A * m) + sum(min(A, 0)). The second sum and 254 r join the
  // cutoff term as one bias, 254 r - 2 sum(min(A, 0)) + 2.
  always_comb begin
    cone_bias_next = 22'($signed({1'b0, radius_first})) * 22'sd254 + 22'sd2;
    for (int index = 0; index < 3; index++) begin
      if (axis[index][7]) begin
        cone_bias_next = cone_bias_next - (22'($signed(axis[index])) <<< 1);
      end
    end
  end

  // Bounds of |w| and the axis products
  logic [23:0] lower_bound [3];
  logic [23:0] largest_bound;
  logic cutoff_negative;
  logic [24:0] largest_term;
  logic [24:0] sum_term;
  logic [2:0][34:0] axis_dot_next;
  logic [2:0][34:0] axis_dot;

  assign cutoff_negative = cutoff_negative_first[3];

  always_comb begin
    for (int index = 0; index < 3; index++) begin
      lower_bound[index] = cone_offset[index][23:0] ^ {24{cone_offset[index][24]}};
    end
    largest_bound = lower_bound[0];
    for (int index = 1; index < 3; index++) begin
      if (lower_bound[index] > largest_bound) begin
        largest_bound = lower_bound[index];
      end
    end
  end

  booth_product_sum #(
    .TERMS(3),
    .MULTIPLICAND_WIDTH(25),
    .DIGITS(4),
    .WIDTH(35),
    .RESULT_ROWS(3)
  ) axis_product (
    .multiplicand({cone_offset[2], cone_offset[1], cone_offset[0]}),
    .negative(axis_negative),
    .one(axis_one),
    .two(axis_two),
    .addend('0),
    .result(axis_dot_next)
  );

  // K * B2 = K * largest_term + K * sum_term, with largest_term = max(l) and
  // sum_term = sum(l) + 4 when K >= 0, else 2 * max(l) and 0
  always_ff @(posedge lane_clk) begin
    largest_term <= cutoff_negative ? {largest_bound, 1'b0} : 25'(largest_bound);
    sum_term <= cutoff_negative ? 25'd0 : 25'(lower_bound[0]) + 25'(lower_bound[1]) + 25'(lower_bound[2]) + 25'd4;
    axis_dot <= axis_dot_next;
  end

  // The cutoff stage forms V = K * B2 + 254 r - 2 Dlow - 1, so that the
  // meshlet is back-facing when V is negative. Each -2x row enters as ~2x,
  // and the bias carries the 3 - 1 that this leaves.
  logic [2:0][35:0] cone_test_next;
  logic [2:0][35:0] cone_test;

  booth_product_sum #(
    .TERMS(2),
    .MULTIPLICAND_WIDTH(26),
    .DIGITS(4),
    .ADDENDS(4),
    .WIDTH(36),
    .RESULT_ROWS(3)
  ) cutoff_product (
    .multiplicand({{1'b0, sum_term}, {1'b0, largest_term}}),
    .negative({2{cutoff_negative_second}}),
    .one({2{cutoff_one_second}}),
    .two({2{cutoff_two_second}}),
    .addend({~{axis_dot[2], 1'b0}, ~{axis_dot[1], 1'b0}, ~{axis_dot[0], 1'b0}, 36'(cone_bias)}),
    .result(cone_test_next)
  );

  always_ff @(posedge lane_clk) begin
    cone_test <= cone_test_next;
  end

  logic back_facing;
  logic [35:0] cone_value;

  assign cone_value = cone_test[0] + cone_test[1] + cone_test[2];

  always_ff @(posedge lane_clk) begin
    back_facing <= cone_value[35];
  end

  // Result
  logic survive;
  logic [3:0] split_mask;

  assign survive = slot_third.valid
                   & !(slot_third.frustum_enable & frustum_reject)
                   & !(slot_third.cone_enable & slot_third.cone_in_range & back_facing);
  assign split_mask = {positive_side[1] & positive_side[0],
                       positive_side[1] & negative_side[0],
                       negative_side[1] & positive_side[0],
                       negative_side[1] & negative_side[0]};

  always_ff @(posedge lane_clk) begin
    if (stage_start[4]) begin
      out_result.valid <= slot_third.valid;
      out_result.survive <= survive;
      out_result.die_mask <= {4{survive}} & split_mask & slot_third.die_enable;
      out_result.cone_skipped <= slot_third.cone_enable & !slot_third.cone_in_range;
      out_result.index <= slot_third.index;
      out_tag <= slot_third.tag;
    end
  end

endmodule
