// Compactor slice of one die

module compactor_slice
  import mcs_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES/2-1:0]    hit,
  input  entry_t [LANES/2-1:0]  entry,
  input  logic                  group_end,
  input  logic [5:0]            end_count,
  output logic [1:0]            write_count,
  output entry_t [1:0]          write_entry,
  output logic [5:0]            done_count,
  output logic [5:0]            return_amount
);

  localparam int HALF = LANES / 2;

  // Survivors of this cycle and of the group so far
  logic [1:0] hits;
  logic [5:0] group_survivors;
  logic [5:0] total;

  always_comb begin
    hits = '0;
    for (int meshlet = 0; meshlet < HALF; meshlet++) begin
      hits = hits + {1'b0, hit[meshlet]};
    end
  end

  assign total = group_survivors + {4'd0, hits};

  // Count and first-entry flag
  // The flag is set again by every group end, so that the next entry to this die opens its group.
  logic first_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      group_survivors <= '0;
      first_pending <= 1'b1;
    end else begin
      write_count <= hits;
      group_survivors <= group_end ? 6'd0 : total;
      if (group_end)
        first_pending <= 1'b1;
      else if (|hit)
        first_pending <= 1'b0;
    end
  end

  // Entries in meshlet order, first in slot 0
  entry_t lead_source;
  logic [31:0] lead_index;
  logic [23:0] lead_draw_id;
  logic lead_group_first;
  logic lead_multi_die;
  logic lead_cone_skipped;

  always_ff @(posedge clk) begin
    if (|hit) begin
      lead_index <= lead_source.index;
      lead_draw_id <= lead_source.draw_id;
      lead_multi_die <= lead_source.multi_die;
      lead_cone_skipped <= lead_source.cone_skipped;
      lead_group_first <= first_pending;
    end
  end

  assign write_entry[0] = '{
    reserved: '0,
    cone_skipped: lead_cone_skipped,
    multi_die: lead_multi_die,
    group_first: lead_group_first,
    draw_id: lead_draw_id,
    index: lead_index
  };

  // Second entry only where a slot holds two meshlets
  if (HALF == 1) begin : g_single
    assign lead_source = entry[0];
    assign write_entry[1] = '0;
  end else begin : g_double
    logic [31:0] trail_index;
    logic [23:0] trail_draw_id;
    logic trail_multi_die;
    logic trail_cone_skipped;

    assign lead_source = hit[0] ? entry[0] : entry[1];

    always_ff @(posedge clk) begin
      if (&hit) begin
        trail_index <= entry[1].index;
        trail_draw_id <= entry[1].draw_id;
        trail_multi_die <= entry[1].multi_die;
        trail_cone_skipped <= entry[1].cone_skipped;
      end
    end

    assign write_entry[1] = '{
      reserved: '0,
      cone_skipped: trail_cone_skipped,
      multi_die: trail_multi_die,
      group_first: 1'b0,
      draw_id: trail_draw_id,
      index: trail_index
    };
  end

  // Group completion
  always_ff @(posedge clk) begin
    if (group_end) begin
      done_count <= total;
      return_amount <= end_count - total;
    end
  end

endmodule
