// Plane rebase unit

module rebase
  import mcs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     gate_open,
  input  logic                     scan_en,
  input  logic                     frustum_enable,
  input  logic                     cone_enable,
  input  logic [3:0]               die_enable,
  input  logic                     draw_valid,
  output logic                     draw_ready,
  input  plane_t [7:0]             draw_planes,
  input  logic signed [2:0][31:0]  draw_camera,
  input  logic [23:0]              draw_id,
  input  logic                     group_valid,
  output logic                     group_ready,
  input  logic signed [2:0][31:0]  group_origin,
  input  logic [3:0]               group_scale,
  input  logic [5:0]               group_count,
  output logic                     set_done,
  input  logic                     set_release,
  input  logic [2:0]               read_index,
  output plane_set_t               read_set,
  output logic [3:0]               sets_in_use,
  output logic                     busy
);

  localparam int UNITS = PLANES / 2;
  localparam int DIGITS = 8;
  localparam int SUM_WIDTH = 50;

  // Booth digits of one normal, three components
  typedef struct packed {
    logic [2:0][DIGITS-1:0] negative;
    logic [2:0][DIGITS-1:0] one;
    logic [2:0][DIGITS-1:0] two;
  } normal_digits_t;

  // Control. Each plane takes three cycles: the low Booth digits with D, the
  // high digits, then the limit. Planes 4 to 7 follow planes 0 to 3 by one
  // cycle. step[k] is high k cycles after the cycle that follows the take.
  // The set is written at the edge that ends step[3], except planes 4 to 7,
  // which are written from their own register one edge later.
  logic [3:0] step;
  logic [2:0] write_pointer;
  logic draw_take;
  logic group_take;

  assign busy = |step | set_done;
  assign draw_ready = !(|step);
  assign group_ready = !step[0] && !step[1] && !step[2] && sets_in_use != 4'(PLANE_SETS);
  assign draw_take = draw_valid && draw_ready;
  assign group_take = group_valid && group_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      set_done <= 1'b0;
      write_pointer <= '0;
      sets_in_use <= '0;
    end else begin
      step <= {step[2:0], group_take};
      set_done <= step[3];
      if (group_take) begin
        write_pointer <= write_pointer + 3'd1;
      end
      sets_in_use <= sets_in_use + 4'(group_take) - 4'(set_release);
    end
  end

  // Draw header, with the normals kept as Booth digits
  logic draw_clk;

  clock_gate draw_gate (
    .clk(clk),
    .enable(draw_take | step[0] | step[1] | !rst_n | gate_open),
    .test_enable(scan_en),
    .gated_clk(draw_clk)
  );

  normal_digits_t [PLANES-1:0] digits_in;

  for (genvar plane = 0; plane < PLANES; plane++) begin : recode_plane
    logic [2:0][15:0] normal;
    assign normal = {draw_planes[plane].normal_z, draw_planes[plane].normal_y, draw_planes[plane].normal_x};
    for (genvar axis = 0; axis < 3; axis++) begin : recode_axis
      booth_recoder #(
        .WIDTH(16)
      ) recoder (
        .value(normal[axis]),
        .negative(digits_in[plane].negative[axis]),
        .one(digits_in[plane].one[axis]),
        .two(digits_in[plane].two[axis])
      );
    end
  end

  // The two halves of the plane registers swap at the two edges after a take,
  // so that the low digits and D are always read from the first half and the
  // high digits from the second.
  normal_digits_t [UNITS-1:0] digits_first;
  normal_digits_t [UNITS-1:0] digits_second;
  logic [UNITS-1:0][31:0] distance_first;
  logic [UNITS-1:0][31:0] distance_second;
  logic [2:0][31:0] camera;
  logic [23:0] draw_identifier;

  always_ff @(posedge draw_clk) begin
    if (draw_take) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        digits_first[unit] <= digits_in[unit];
        digits_second[unit] <= digits_in[unit+UNITS];
        distance_first[unit] <= draw_planes[unit].distance;
        distance_second[unit] <= draw_planes[unit+UNITS].distance;
      end
      camera <= draw_camera;
      draw_identifier <= draw_id;
    end else if (step[0] | step[1]) begin
      digits_first <= digits_second;
      digits_second <= digits_first;
      distance_first <= distance_second;
      distance_second <= distance_first;
    end
  end

  // Pipeline clock
  logic rebase_clk;

  clock_gate rebase_gate (
    .clk(clk),
    .enable(step[0] | step[1] | step[2] | step[3] | !rst_n | gate_open),
    .test_enable(scan_en),
    .gated_clk(rebase_clk)
  );

  // Group header. It stays on the free clock, because its load enable comes
  // from the input stage late in the cycle.
  logic [2:0][31:0] origin;
  logic [2:0][31:0] origin_late;
  logic [3:0] scale;
  logic [5:0] count;
  logic [2:0] target;
  logic group_frustum_enable;
  logic group_cone_enable;
  logic [3:0] group_die_enable;

  always_ff @(posedge clk) begin
    if (group_take) begin
      origin <= group_origin;
      scale <= group_scale;
      count <= group_count;
      target <= write_pointer;
      group_frustum_enable <= frustum_enable;
      group_cone_enable <= cone_enable;
      group_die_enable <= die_enable;
    end
  end

  // A second copy of the origin, one edge later, for the high digits. It
  // halves the load on each origin bit.
  always_ff @(posedge rebase_clk) begin
    if (step[0]) begin
      origin_late <= origin;
    end
  end

  // G = N . O + D * 2^14 in carry-save form: first the low five Booth digits
  // of N with D, three rows, then the high three digits with those rows, two
  localparam int LOW_DIGITS = 5;
  localparam int HIGH_DIGITS = DIGITS - LOW_DIGITS;

  logic [UNITS-1:0][2:0][SUM_WIDTH-1:0] low_next;
  logic [UNITS-1:0][2:0][SUM_WIDTH-1:0] low;
  logic [UNITS-1:0][1:0][SUM_WIDTH-1:0] product_next;
  logic [UNITS-1:0][1:0][SUM_WIDTH-1:0] product;

  for (genvar unit = 0; unit < UNITS; unit++) begin : plane_product
    logic [2:0][LOW_DIGITS-1:0] low_negative;
    logic [2:0][LOW_DIGITS-1:0] low_one;
    logic [2:0][LOW_DIGITS-1:0] low_two;
    logic [2:0][HIGH_DIGITS-1:0] high_negative;
    logic [2:0][HIGH_DIGITS-1:0] high_one;
    logic [2:0][HIGH_DIGITS-1:0] high_two;

    for (genvar axis = 0; axis < 3; axis++) begin : digit_split
      assign low_negative[axis] = digits_first[unit].negative[axis][LOW_DIGITS-1:0];
      assign low_one[axis] = digits_first[unit].one[axis][LOW_DIGITS-1:0];
      assign low_two[axis] = digits_first[unit].two[axis][LOW_DIGITS-1:0];
      assign high_negative[axis] = digits_second[unit].negative[axis][DIGITS-1:LOW_DIGITS];
      assign high_one[axis] = digits_second[unit].one[axis][DIGITS-1:LOW_DIGITS];
      assign high_two[axis] = digits_second[unit].two[axis][DIGITS-1:LOW_DIGITS];
    end

    booth_product_sum #(
      .TERMS(3),
      .MULTIPLICAND_WIDTH(32),
      .DIGITS(LOW_DIGITS),
      .ADDENDS(1),
      .WIDTH(SUM_WIDTH),
      .RESULT_ROWS(3)
    ) low_tree (
      .multiplicand(origin),
      .negative(low_negative),
      .one(low_one),
      .two(low_two),
      .addend(SUM_WIDTH'($signed(distance_first[unit])) << 14),
      .result(low_next[unit])
    );

    booth_product_sum #(
      .TERMS(3),
      .MULTIPLICAND_WIDTH(32),
      .DIGITS(HIGH_DIGITS),
      .SHIFT(2 * LOW_DIGITS),
      .ADDENDS(3),
      .WIDTH(SUM_WIDTH),
      .RESULT_ROWS(2)
    ) high_tree (
      .multiplicand(origin_late),
      .negative(high_negative),
      .one(high_one),
      .two(high_two),
      .addend(low[unit]),
      .result(product_next[unit])
    );
  end

  // Loads at every edge of the unit's clock, read in the cycle after
  always_ff @(posedge rebase_clk) begin
    low <= low_next;
    product <= product_next;
  end

  // F = floor(G / 2^e), X when G is not a multiple of 2^e, S = F limited to
  // 30 bits. The limit is decided on G itself, beside the shift: F fits when
  // G[49:29+e] are all equal.
  logic [UNITS-1:0][29:0] limited;
  logic [1:0] inexact;

  for (genvar unit = 0; unit < UNITS; unit++) begin : plane_limit
    logic [SUM_WIDTH-1:0] rebased;
    logic [29:0] floor_value;
    logic [15:0] fits;
    logic sign;
    assign rebased = product[unit][0] + product[unit][1];
    assign sign = rebased[SUM_WIDTH-1];
    assign floor_value = 30'(rebased >> scale);
    for (genvar shift = 0; shift < 16; shift++) begin : fit
      assign fits[shift] = rebased[SUM_WIDTH-1:29+shift] == {(SUM_WIDTH-29-shift){sign}};
    end
    assign limited[unit] = fits[scale] ? floor_value : {sign, {29{!sign}}};
    if (unit >= UNITS - 2) begin : split
      assign inexact[unit-(UNITS-2)] = |(rebased & ~({SUM_WIDTH{1'b1}} << scale));
    end
  end

  // Q = floor((P - O) / 2^e) per component, kept in 24 bits when all fit.
  // It loads with the limits of planes 0 to 3.
  logic signed [2:0][23:0] camera_rebased_next;
  logic camera_in_range_next;
  logic signed [2:0][23:0] camera_rebased;
  logic camera_in_range;

  always_comb begin
    camera_in_range_next = 1'b1;
    for (int axis = 0; axis < 3; axis++) begin
      logic [32:0] difference;
      logic [32:0] quotient;
      difference = 33'($signed(camera[axis])) - 33'($signed(origin[axis]));
      quotient = $signed(difference) >>> scale;
      camera_rebased_next[axis] = quotient[23:0];
      if (quotient[32:23] != {10{quotient[32]}}) begin
        camera_in_range_next = 1'b0;
      end
    end
  end

  // Recover the normals from their Booth digits
  normal_t [UNITS-1:0] normal_first;
  normal_t [UNITS-1:0] normal_second;

  for (genvar unit = 0; unit < UNITS; unit++) begin : normal_value
    logic [2:0][15:0] first;
    logic [2:0][15:0] second;
    for (genvar axis = 0; axis < 3; axis++) begin : axis_value
      for (genvar digit = 0; digit < DIGITS; digit++) begin : bits
        assign first[axis][2*digit+1] = digits_first[unit].negative[axis][digit];
        assign second[axis][2*digit+1] = digits_second[unit].negative[axis][digit];
        if (digit == 0) begin : lowest
          assign first[axis][0] = digits_first[unit].one[axis][0];
          assign second[axis][0] = digits_second[unit].one[axis][0];
        end else begin : higher
          assign first[axis][2*digit] = digits_first[unit].one[axis][digit] ^ digits_first[unit].negative[axis][digit-1];
          assign second[axis][2*digit] = digits_second[unit].one[axis][digit] ^ digits_second[unit].negative[axis][digit-1];
        end
      end
    end
    assign normal_first[unit] = first;
    assign normal_second[unit] = second;
  end

  // Hold the limits of planes 0 to 3 and the camera until the set is written
  logic [UNITS-1:0][29:0] limited_first;

  always_ff @(posedge rebase_clk) begin
    if (step[2]) begin
      limited_first <= limited;
      camera_rebased <= camera_rebased_next;
      camera_in_range <= camera_in_range_next;
    end
  end

  // Hold the limits of planes 4 to 7 and the index of their set for the
  // write one edge after the rest of the set
  logic [UNITS-1:0][29:0] limited_second;
  logic [1:0] inexact_second;
  logic [2:0] done_index;

  always_ff @(posedge rebase_clk) begin
    if (step[3]) begin
      limited_second <= limited;
      inexact_second <= inexact;
      done_index <= target;
    end
  end

  // Plane sets, each behind its own clock gate
  plane_set_t [PLANE_SETS-1:0] sets;

  for (genvar index = 0; index < PLANE_SETS; index++) begin : plane_set
    logic selected;
    logic second_selected;
    logic set_clk;

    assign selected = target == 3'(index);
    assign second_selected = done_index == 3'(index);

    clock_gate set_gate (
      .clk(clk),
      .enable(selected & step[3] | second_selected & set_done | !rst_n | gate_open),
      .test_enable(scan_en),
      .gated_clk(set_clk)
    );

    plane_set_t stored;

    always_ff @(posedge set_clk) begin
      if (selected & step[3]) begin
        stored.distance[UNITS-1:0] <= limited_first;
        stored.count <= count;
        stored.draw_id <= draw_identifier;
        stored.die_enable <= group_die_enable;
        stored.cone_enable <= group_cone_enable;
        stored.frustum_enable <= group_frustum_enable;
        stored.cone_in_range <= camera_in_range;
        stored.camera_z <= camera_rebased[2];
        stored.camera_y <= camera_rebased[1];
        stored.camera_x <= camera_rebased[0];
        stored.normal[UNITS-1:0] <= normal_first;
        stored.normal[PLANES-1:UNITS] <= normal_second;
      end
      if (second_selected & set_done) begin
        stored.split_inexact <= inexact_second;
        stored.distance[PLANES-1:UNITS] <= limited_second;
      end
    end

    assign sets[index] = stored;
  end

  // Read a set, with planes 4 to 7 of the set written last taken from their
  // register in the one cycle before they are stored. The lane feeder can
  // start a group in that cycle, and a lane loads them at its start edge.
  logic bypass;

  assign bypass = set_done && read_index == done_index;

  always_comb begin
    read_set = sets[read_index];
    if (bypass) begin
      read_set.split_inexact = inexact_second;
      read_set.distance[PLANES-1:UNITS] = limited_second;
    end
  end

  // Check that planes 4 to 7 of a set are stored at the edge after the rest
  // of the set, and that a read of that set in between goes to their register
  for (genvar index = 0; index < PLANE_SETS; index++) begin : upper_check
    upper_stored_next: assert property (@(posedge clk) disable iff (!rst_n)
      target == 3'(index) && step[3] |=> done_index == 3'(index) && set_done);
    upper_read_bypassed: assert property (@(posedge clk) disable iff (!rst_n)
      $past(target == 3'(index) && step[3]) && read_index == 3'(index)
      |-> read_set.distance[PLANES-1:UNITS] == limited_second && read_set.split_inexact == inexact_second);
  end

endmodule
