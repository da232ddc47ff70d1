// Mullein-MCS reference model

package mcs_model;

  import mcs_pkg::*;

  // Plane set of one group as the rebase defines it
  typedef struct packed {
    logic [7:0][63:0] limited;
    logic [7:0] inexact;
    logic [2:0][63:0] camera;
    logic cone_in_range;
    logic [7:0][79:0] plane;
    logic frustum_enable;
    logic cone_enable;
    logic [3:0] die_enable;
    logic [23:0] draw_id;
    logic [5:0] count;
  } rebased_t;

  // Outcome of one meshlet
  typedef struct packed {
    logic [5:0] frustum_reject;
    logic [1:0] positive;
    logic [1:0] negative;
    logic back_facing;
    logic survive;
    logic [3:0] die_mask;
    logic cone_skipped;
  } outcome_t;

  // Expected entry on a die port
  typedef struct packed {
    logic [63:0] entry;
    int group;
  } expected_t;

  // Group taken by the rebase unit
  typedef struct packed {
    int count;
    int beats_seen;
    longint header_cycle;
    longint last_cycle;
    logic early_closed;
    logic [3:0][15:0] to_die;
  } group_record_t;

  // Field access
  function automatic longint field(logic [511:0] bits, int low, int width);
    logic [575:0] wide;
    longint value;
    wide = {64'b0, bits};
    value = longint'(wide[low +: 64]);
    value = value <<< (64 - width);
    return value >>> (64 - width);
  endfunction

  function automatic longint ufield(logic [511:0] bits, int low, int width);
    logic [575:0] wide;
    logic [63:0] value;
    wide = {64'b0, bits};
    value = wide[low +: 64];
    value = value << (64 - width);
    return longint'(value >> (64 - width));
  endfunction

  function automatic logic [79:0] draw_plane(logic [511:0] draw0, logic [511:0] draw1, int p);
    if (p < FRUSTUM_PLANES) begin
      return draw0[80 * p +: 80];
    end
    return draw1[80 * (p - FRUSTUM_PLANES) +: 80];
  endfunction

  function automatic longint plane_normal(logic [79:0] plane, int axis);
    return field({432'b0, plane}, 16 * axis, 16);
  endfunction

  function automatic longint plane_distance(logic [79:0] plane);
    return field({432'b0, plane}, 48, 32);
  endfunction

  function automatic longint floor_shift(longint value, int shift);
    return value >>> shift;
  endfunction

  // Rebase of one group
  function automatic rebased_t rebase(logic [511:0] draw0, logic [511:0] draw1,
                                      logic [511:0] header, logic [7:0] control);
    rebased_t set;
    int scale;
    longint origin [3];
    longint g;
    longint f;
    longint q;
    set = '0;
    scale = int'(ufield(header, 96, 4));
    for (int k = 0; k < 3; k++) begin
      origin[k] = field(header, 32 * k, 32);
    end

    // Planes
    for (int p = 0; p < PLANES; p++) begin
      logic [79:0] plane;
      plane = draw_plane(draw0, draw1, p);
      set.plane[p] = plane;
      g = plane_distance(plane) * 64'sd16384;
      for (int k = 0; k < 3; k++) begin
        g = g + plane_normal(plane, k) * origin[k];
      end
      f = floor_shift(g, scale);
      set.inexact[p] = (g - (f <<< scale)) != 0;
      if (f < -(64'sd1 <<< 29)) begin
        f = -(64'sd1 <<< 29);
      end
      if (f > (64'sd1 <<< 29) - 1) begin
        f = (64'sd1 <<< 29) - 1;
      end
      set.limited[p] = f;
    end

    // Camera
    set.cone_in_range = 1'b1;
    for (int k = 0; k < 3; k++) begin
      q = floor_shift(field(draw1, 160 + 32 * k, 32) - origin[k], scale);
      set.camera[k] = q;
      if (q < -(64'sd1 <<< 23) || q > (64'sd1 <<< 23) - 1) begin
        set.cone_in_range = 1'b0;
      end
    end

    set.frustum_enable = control[1];
    set.cone_enable = control[2];
    set.die_enable = control[7:4];
    set.draw_id = draw1[279:256];
    set.count = header[109:104];
    return set;
  endfunction

  function automatic longint max3(longint a, longint b, longint c);
    longint m;
    m = a > b ? a : b;
    return m > c ? m : c;
  endfunction

  function automatic longint min3(longint a, longint b, longint c);
    longint m;
    m = a < b ? a : b;
    return m < c ? m : c;
  endfunction

  function automatic logic [3:0] mask_of(logic [1:0] positive, logic [1:0] negative);
    logic [3:0] mask;
    mask[0] = negative[0] & negative[1];
    mask[1] = positive[0] & negative[1];
    mask[2] = negative[0] & positive[1];
    mask[3] = positive[0] & positive[1];
    return mask;
  endfunction

  function automatic outcome_t finish(outcome_t result, rebased_t set);
    logic [3:0] mask;
    result.survive = 1'b1;
    if (set.frustum_enable && result.frustum_reject != 0) begin
      result.survive = 1'b0;
    end
    if (set.cone_enable && result.back_facing) begin
      result.survive = 1'b0;
    end
    mask = mask_of(result.positive, result.negative) & set.die_enable;
    result.die_mask = result.survive ? mask : 4'b0;
    result.survive = result.die_mask != 0;
    result.cone_skipped = set.cone_enable && !set.cone_in_range;
    return result;
  endfunction

  // Lane arithmetic
  function automatic outcome_t cull(rebased_t set, logic [127:0] descriptor);
    outcome_t result;
    longint centre [3];
    longint axis [3];
    longint radius;
    longint cutoff;
    longint t;
    longint rn;
    longint s;
    longint wi;
    longint u [3];
    longint l [3];
    longint dlow;
    longint b2;
    result = '0;
    for (int k = 0; k < 3; k++) begin
      centre[k] = field({384'b0, descriptor}, 32 + 12 * k, 12);
      axis[k] = field({384'b0, descriptor}, 80 + 8 * k, 8);
    end
    radius = ufield({384'b0, descriptor}, 68, 12);
    cutoff = field({384'b0, descriptor}, 104, 8);
    rn = radius <<< 14;

    // Plane tests
    for (int p = 0; p < PLANES; p++) begin
      t = 0;
      for (int k = 0; k < 3; k++) begin
        t = t + plane_normal(set.plane[p], k) * centre[k];
      end
      s = set.limited[p];
      if (p < FRUSTUM_PLANES) begin
        result.frustum_reject[p] = (t + rn + s) < 0;
      end else begin
        result.positive[p - FRUSTUM_PLANES] = (t + rn + s) >= 0;
        result.negative[p - FRUSTUM_PLANES] = (t - rn + s + longint'(set.inexact[p])) <= 0;
      end
    end

    // Cone bound
    dlow = 0;
    for (int k = 0; k < 3; k++) begin
      wi = centre[k] - longint'($signed(set.camera[k]));
      u[k] = wi >= 1 ? wi : 1 - wi;
      l[k] = wi >= 1 ? wi - 1 : -wi;
      dlow = dlow + axis[k] * wi - (axis[k] > 0 ? axis[k] : 0);
    end
    if (cutoff >= 0) begin
      b2 = 2 * max3(u[0], u[1], u[2]) + (u[0] + u[1] + u[2] - max3(u[0], u[1], u[2]));
    end else begin
      b2 = 2 * max3(l[0], l[1], l[2]);
    end
    result.back_facing = set.cone_in_range && (2 * dlow >= cutoff * b2 + 254 * radius);
    return finish(result, set);
  endfunction

  // Exact definitions, in position units
  function automatic outcome_t exact(logic [511:0] draw0, logic [511:0] draw1, logic [511:0] header,
                                     logic [127:0] descriptor, logic [7:0] control);
    outcome_t result;
    rebased_t set;
    int scale;
    longint position [3];
    longint offset [3];
    longint big_radius;
    longint value;
    longint along;
    longint cutoff;
    logic signed [127:0] left;
    logic signed [127:0] length2;
    logic signed [127:0] k2;
    result = '0;
    set = rebase(draw0, draw1, header, control);
    scale = int'(ufield(header, 96, 4));
    for (int k = 0; k < 3; k++) begin
      position[k] = field(header, 32 * k, 32) + (field({384'b0, descriptor}, 32 + 12 * k, 12) <<< scale);
    end
    big_radius = ufield({384'b0, descriptor}, 68, 12) <<< scale;

    // Planes
    for (int p = 0; p < PLANES; p++) begin
      logic [79:0] plane;
      plane = draw_plane(draw0, draw1, p);
      value = plane_distance(plane) * 64'sd16384;
      for (int k = 0; k < 3; k++) begin
        value = value + plane_normal(plane, k) * position[k];
      end
      if (p < FRUSTUM_PLANES) begin
        result.frustum_reject[p] = value + (big_radius <<< 14) < 0;
      end else begin
        result.positive[p - FRUSTUM_PLANES] = value + (big_radius <<< 14) >= 0;
        result.negative[p - FRUSTUM_PLANES] = value - (big_radius <<< 14) <= 0;
      end
    end

    // Cone, squared to stay in integers
    along = 0;
    length2 = 0;
    for (int k = 0; k < 3; k++) begin
      offset[k] = position[k] - field(draw1, 160 + 32 * k, 32);
      along = along + field({384'b0, descriptor}, 80 + 8 * k, 8) * offset[k];
      length2 = length2 + 128'(offset[k]) * 128'(offset[k]);
    end
    cutoff = field({384'b0, descriptor}, 104, 8);
    left = 128'(along - 127 * big_radius);
    k2 = 128'(cutoff * cutoff);
    if (cutoff >= 0) begin
      result.back_facing = left >= 0 && left * left >= k2 * length2;
    end else begin
      result.back_facing = left >= 0 || left * left <= k2 * length2;
    end

    set.cone_in_range = 1'b1;
    return finish(result, set);
  endfunction

  function automatic logic [63:0] make_entry(logic [31:0] index, logic [23:0] draw_id, logic first,
                                             logic multi, logic skipped);
    return {5'b0, skipped, multi, first, draw_id, index};
  endfunction

  // Small generator, the same in every simulator
  class random_source;
    logic [63:0] state;

    function new(longint seed);
      state = 64'h9E3779B97F4A7C15 ^ seed;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function logic [63:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    // Value in [low, high]
    function longint range(longint low, longint high);
      logic [63:0] span;
      span = 64'(high - low) + 1;
      if (span == 0) begin
        return longint'(next());
      end
      return low + longint'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // Input stage, culling and per-die order
  class splitter_model;
    logic have_draw;
    logic [511:0] draw0;
    logic [511:0] draw1;
    logic pending_first;
    logic pending_flagged;
    logic [511:0] pending_beat;
    logic open;
    int beats_left;
    int beat_number;
    rebased_t set;
    int group;

    logic [5:0] errors;
    int error_count;
    longint groups;
    longint meshlets;
    longint survivors;
    longint culled_frustum;
    longint culled_cone;
    longint mask_seen [16];

    expected_t expected [4][$];
    group_record_t records [$];

    function new();
      records.delete();
      clear();
    endfunction

    // Reset of the core
    function void clear();
      have_draw = 1'b0;
      pending_first = 1'b0;
      pending_flagged = 1'b0;
      open = 1'b0;
      beats_left = 0;
      beat_number = 0;
      group = -1;
      errors = '0;
      error_count = 0;
      groups = 0;
      meshlets = 0;
      survivors = 0;
      culled_frustum = 0;
      culled_cone = 0;
      for (int i = 0; i < 16; i++) begin
        mask_seen[i] = 0;
      end
      for (int d = 0; d < DIES; d++) begin
        expected[d].delete();
      end
    endfunction

    function void count_beat(logic [5:0] raised);
      errors = errors | raised;
      if (raised != 0 && error_count < 65535) begin
        error_count++;
      end
    endfunction

    function logic [5:0] close_group();
      if (open) begin
        open = 1'b0;
        records[group].early_closed = 1'b1;
        return 6'(1 << ERR_EARLY_CLOSE);
      end
      return '0;
    endfunction

    // The draw beat 0 held is cut short, and its own error counts once
    function void cut_short();
      if (pending_first) begin
        errors[ERR_SHORT_DRAW] = 1'b1;
        if (!pending_flagged && error_count < 65535) begin
          error_count++;
        end
        pending_first = 1'b0;
        have_draw = 1'b0;
      end
    endfunction

    function void descriptors(logic [511:0] beat);
      int base;
      int in_beat;
      outcome_t result;
      logic [31:0] index;
      base = 4 * beat_number;
      in_beat = int'(set.count) - base;
      if (in_beat > 4) begin
        in_beat = 4;
      end
      for (int j = 0; j < in_beat; j++) begin
        result = cull(set, beat[128 * j +: 128]);
        meshlets++;
        if (set.frustum_enable && result.frustum_reject != 0) begin
          culled_frustum++;
        end else if (set.cone_enable && result.back_facing) begin
          culled_cone++;
        end
        mask_seen[result.die_mask]++;
        if (result.survive) begin
          survivors++;
        end
        index = beat[128 * j +: 32];
        for (int d = 0; d < DIES; d++) begin
          if (result.die_mask[d]) begin
            expected_t item;
            item.entry = make_entry(index, set.draw_id, records[group].to_die[d] == 0,
                                    $countones(result.die_mask) > 1, result.cone_skipped);
            item.group = group;
            records[group].to_die[d]++;
            expected[d].push_back(item);
          end
        end
      end
      records[group].beats_seen++;
    endfunction

    // One beat taken at the port, with CTRL of that moment
    function void accept(logic [1:0] kind, logic [511:0] beat, logic [7:0] control, longint cycle);
      logic [5:0] raised;
      int count;
      raised = '0;
      case (kind)
        KIND_DRAW0: begin
          cut_short();
          raised |= close_group();
          pending_first = 1'b1;
          pending_flagged = raised != 0;
          pending_beat = beat;
          count_beat(raised);
        end
        KIND_DRAW1: begin
          if (pending_first) begin
            pending_first = 1'b0;
            have_draw = 1'b1;
            draw0 = pending_beat;
            draw1 = beat;
          end else begin
            raised |= close_group();
            raised[ERR_LONE_SECOND] = 1'b1;
            have_draw = 1'b0;
          end
          count_beat(raised);
        end
        KIND_GROUP: begin
          cut_short();
          raised |= close_group();
          count = int'(beat[111:104]);
          if (count == 0 || count > MAX_COUNT) begin
            raised[ERR_BAD_COUNT] = 1'b1;
            if (!have_draw) begin
              raised[ERR_NO_DRAW] = 1'b1;
            end
          end else if (!have_draw) begin
            raised[ERR_NO_DRAW] = 1'b1;
          end else begin
            group_record_t record;
            record = '0;
            record.count = count;
            record.header_cycle = cycle;
            record.last_cycle = cycle;
            set = rebase(draw0, draw1, beat, control);
            records.push_back(record);
            group = records.size() - 1;
            open = 1'b1;
            beats_left = (count + 3) / 4;
            beat_number = 0;
            groups++;
          end
          count_beat(raised);
        end
        default: begin
          cut_short();
          if (open) begin
            records[group].last_cycle = cycle;
            descriptors(beat);
            beat_number++;
            beats_left--;
            if (beats_left == 0) begin
              open = 1'b0;
            end
          end else begin
            raised[ERR_ORPHAN] = 1'b1;
          end
          count_beat(raised);
        end
      endcase
    endfunction

    function int pending();
      return expected[0].size() + expected[1].size() + expected[2].size() + expected[3].size();
    endfunction
  endclass

  // Promises of the arithmetic on random vectors, against the exact definitions
  function automatic int check_arithmetic(random_source source, int vectors, int regime_mask,
                                          output longint statistics [8]);
    int failures;
    logic [511:0] draw0;
    logic [511:0] draw1;
    logic [511:0] header;
    logic [127:0] descriptor;
    logic [7:0] control;
    rebased_t set;
    outcome_t lane;
    outcome_t truth;
    failures = 0;
    for (int i = 0; i < 8; i++) begin
      statistics[i] = 0;
    end
    for (int i = 0; i < vectors; i++) begin
      int regime;
      do begin
        regime = int'(source.range(0, 3));
      end while (!regime_mask[regime]);
      random_vector(source, regime, draw0, draw1, header, descriptor);
      control = {4'(source.range(0, 15)), 1'b0, 1'(source.range(0, 1)), 1'(source.range(0, 1)), 1'b1};
      set = rebase(draw0, draw1, header, control);
      lane = cull(set, descriptor);
      truth = exact(draw0, draw1, header, descriptor, control);

      // Plane tests are exact, the cone bound is conservative
      if (lane.frustum_reject != truth.frustum_reject || lane.positive != truth.positive
          || lane.negative != truth.negative || (lane.back_facing && !truth.back_facing)
          || (truth.survive && (truth.die_mask & ~lane.die_mask) != 0)) begin
        if (failures < 5) begin
          $display("model: arithmetic mismatch regime %0d draw0 %h draw1 %h header %h descriptor %h",
                   regime, draw0, draw1, header, descriptor);
          $display("model: lane %b exact %b", lane, truth);
        end
        failures++;
      end
      statistics[0] += lane.frustum_reject != 0;
      statistics[1] += lane.back_facing;
      statistics[2] += truth.back_facing;
      statistics[3] += set.cone_in_range == 0;
      statistics[4] += lane.survive;
      statistics[5] += $countones(lane.die_mask) > 1;
      statistics[6] += boundary(set, descriptor);
      statistics[7] += set.inexact[6] | set.inexact[7];
    end
    return failures;
  endfunction

  // Meshlets whose plane value lands on the limit of a test
  function automatic bit boundary(rebased_t set, logic [127:0] descriptor);
    longint t;
    longint rn;
    rn = ufield({384'b0, descriptor}, 68, 12) <<< 14;
    for (int p = 0; p < PLANES; p++) begin
      t = set.limited[p];
      for (int k = 0; k < 3; k++) begin
        t = t + plane_normal(set.plane[p], k) * field({384'b0, descriptor}, 32 + 12 * k, 12);
      end
      if (t + rn == 0 || t + rn == -1 || t - rn + longint'(set.inexact[p]) == 0
          || t - rn + longint'(set.inexact[p]) == 1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Beat builders
  function automatic logic [79:0] plane_bits(longint nx, longint ny, longint nz, longint distance);
    return {32'(distance), 16'(nz), 16'(ny), 16'(nx)};
  endfunction

  function automatic logic [127:0] descriptor_bits(logic [31:0] index, longint cx, longint cy, longint cz,
                                                   longint radius, longint ax, longint ay, longint az,
                                                   longint cutoff);
    return {16'b0, 8'(cutoff), 8'(az), 8'(ay), 8'(ax), 12'(radius), 12'(cz), 12'(cy), 12'(cx), index};
  endfunction

  function automatic logic [511:0] group_bits(longint ox, longint oy, longint oz, int scale, int count);
    logic [511:0] beat;
    beat = '0;
    beat[31:0] = 32'(ox);
    beat[63:32] = 32'(oy);
    beat[95:64] = 32'(oz);
    beat[99:96] = 4'(scale);
    beat[111:104] = 8'(count);
    return beat;
  endfunction

  function automatic logic [511:0] second_bits(logic [79:0] split0, logic [79:0] split1,
                                               longint px, longint py, longint pz, logic [23:0] draw_id);
    logic [511:0] beat;
    beat = '0;
    beat[79:0] = split0;
    beat[159:80] = split1;
    beat[191:160] = 32'(px);
    beat[223:192] = 32'(py);
    beat[255:224] = 32'(pz);
    beat[279:256] = draw_id;
    return beat;
  endfunction

  function automatic longint random_normal(random_source source, int regime);
    case (regime)
      0: return source.range(-16384, 16383);
      1: return source.range(-3, 3);
      2: return longint'($signed(16'(source.next())));
      default: return source.chance(50) ? 16384 : -16384;
    endcase
  endfunction

  // One draw, group and descriptor from a regime: 0 scene, 1 small values, 2 any bits, 3 axis planes
  function automatic void random_vector(random_source source, int regime, output logic [511:0] draw0,
                                        output logic [511:0] draw1, output logic [511:0] header,
                                        output logic [127:0] descriptor);
    random_scene(source, regime, draw0, draw1);
    header = random_header(source, regime, draw0, draw1, int'(source.range(1, 32)));
    descriptor = random_descriptor(source, regime, 32'(source.next()));
  endfunction

  // Scene centre of a draw, kept in the draw ID's spare bits of the model only
  function automatic void random_scene(random_source source, int regime, output logic [511:0] draw0,
                                       output logic [511:0] draw1);
    longint centre [3];
    longint normal [3];
    longint distance;
    longint spread;
    logic [79:0] plane [8];
    longint camera [3];
    int scale;
    int active;
    scale = int'(source.range(0, 15));
    active = int'(source.range(0, FRUSTUM_PLANES - 1));
    spread = 64'sd1 <<< (scale + 11);
    for (int k = 0; k < 3; k++) begin
      centre[k] = regime == 1 ? source.range(-8, 8) : source.range(-(64'sd1 <<< 27), (64'sd1 <<< 27));
    end
    for (int p = 0; p < PLANES; p++) begin
      longint dot;
      dot = 0;
      for (int k = 0; k < 3; k++) begin
        normal[k] = random_normal(source, regime);
        if (regime == 3 && k != p % 3) begin
          normal[k] = 0;
        end
        dot = dot + normal[k] * centre[k];
      end
      // One frustum plane of the draw cuts through its groups, the others rarely reject
      case (regime)
        1: distance = source.chance(70) ? 0 : source.range(-1, 1);
        2: distance = longint'($signed(32'(source.next())));
        default: begin
          if (p >= FRUSTUM_PLANES) begin
            distance = -(dot >>> 14) + source.range(-spread / 2, spread / 2);
          end else if (p == active) begin
            distance = -(dot >>> 14) + source.range(-spread, spread);
          end else begin
            distance = -(dot >>> 14) + source.range(3 * spread, 6 * spread);
          end
        end
      endcase
      if (distance > 64'sd2147483647) begin
        distance = 64'sd2147483647;
      end
      if (distance < -64'sd2147483648) begin
        distance = -64'sd2147483648;
      end
      plane[p] = plane_bits(normal[0], normal[1], normal[2], distance);
    end
    for (int k = 0; k < 3; k++) begin
      case (regime)
        1: camera[k] = source.range(-64, 64);
        2: camera[k] = longint'($signed(32'(source.next())));
        default: camera[k] = centre[k] + source.range(-4 * spread, 4 * spread);
      endcase
      if (camera[k] > 64'sd2147483647) begin
        camera[k] = 64'sd2147483647;
      end
      if (camera[k] < -64'sd2147483648) begin
        camera[k] = -64'sd2147483648;
      end
    end
    draw0 = '0;
    for (int p = 0; p < FRUSTUM_PLANES; p++) begin
      draw0[80 * p +: 80] = plane[p];
    end
    draw1 = second_bits(plane[6], plane[7], camera[0], camera[1], camera[2], 24'(source.next()));

    // Keep the centre and scale in the unused bits, where the block ignores them
    draw0[511:480] = 32'(scale);
    draw1[351:288] = 64'(centre[0]);
    draw1[415:352] = 64'(centre[1]);
    draw1[479:416] = 64'(centre[2]);
  endfunction

  function automatic logic [511:0] random_header(random_source source, int regime, logic [511:0] draw0,
                                                 logic [511:0] draw1, int count);
    longint origin [3];
    int scale;
    longint centre;
    if (regime == 2) begin
      return group_bits(longint'($signed(32'(source.next()))), longint'($signed(32'(source.next()))),
                        longint'($signed(32'(source.next()))), int'(source.range(0, 15)), count);
    end
    scale = int'(draw0[511:480]) + int'(source.range(-2, 1));
    if (scale < 0) begin
      scale = 0;
    end
    if (scale > 15) begin
      scale = 15;
    end
    if (regime == 1) begin
      scale = int'(source.range(0, 3));
    end
    for (int k = 0; k < 3; k++) begin
      centre = longint'($signed(draw1[288 + 64 * k +: 64]));
      origin[k] = regime == 1 ? source.range(-8, 8)
                              : centre + source.range(-(64'sd1 <<< (scale + 10)), 64'sd1 <<< (scale + 10));
      if (origin[k] > 64'sd2147483647) begin
        origin[k] = 64'sd2147483647;
      end
      if (origin[k] < -64'sd2147483648) begin
        origin[k] = -64'sd2147483648;
      end
    end
    return group_bits(origin[0], origin[1], origin[2], scale, count);
  endfunction

  function automatic logic [127:0] random_descriptor(random_source source, int regime, logic [31:0] index);
    longint centre [3];
    longint axis [3];
    longint radius;
    longint cutoff;
    logic [127:0] bits;
    for (int k = 0; k < 3; k++) begin
      centre[k] = regime == 1 ? source.range(-8, 8) : source.range(-2048, 2047);
      axis[k] = source.range(-128, 127);
    end
    case (int'(source.range(0, 3)))
      0: radius = 0;
      1: radius = source.range(0, 15);
      2: radius = source.range(0, 511);
      default: radius = source.range(0, 4095);
    endcase
    if (regime == 1) begin
      radius = source.range(0, 2);
    end
    cutoff = source.chance(30) ? source.range(-128, 127) : source.range(40, 127);
    bits = descriptor_bits(index, centre[0], centre[1], centre[2], radius, axis[0], axis[1], axis[2], cutoff);

    // Reserved bits are ignored by the block
    bits[127:112] = 16'(source.next());
    return bits;
  endfunction

endpackage
