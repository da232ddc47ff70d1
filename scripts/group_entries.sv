// Group entry times at the die ports
`timescale 1ns / 1ps

module group_entries (
  input logic         clk_core,
  input logic         rst_core_n,
  input logic         desc_valid,
  input logic         desc_ready,
  input logic [1:0]   desc_kind,
  input logic [511:0] desc_data,
  input logic         die0_valid,
  input logic         die0_ready,
  input logic [63:0]  die0_data,
  input logic         die1_valid,
  input logic         die1_ready,
  input logic [63:0]  die1_data,
  input logic         die2_valid,
  input logic         die2_ready,
  input logic [63:0]  die2_data,
  input logic         die3_valid,
  input logic         die3_ready,
  input logic [63:0]  die3_data
);

  localparam logic [1:0] KIND_GROUP = 2'd1;
  localparam logic [1:0] KIND_DRAW0 = 2'd2;
  localparam logic [1:0] KIND_DRAW1 = 2'd3;
  localparam int MAX_COUNT = 32;

  logic have_draw = 1'b0;
  logic pending_first = 1'b0;
  logic open = 1'b0;
  int count = 0;
  int beat_number = 0;
  int groups = 0;
  int sent [4] = '{0, 0, 0, 0};
  int group_of [logic [31:0]];
  bit seen [int];

  logic        valid [4];
  logic        ready [4];
  logic [63:0] data [4];

  assign valid = '{die0_valid, die1_valid, die2_valid, die3_valid};
  assign ready = '{die0_ready, die1_ready, die2_ready, die3_ready};
  assign data = '{die0_data, die1_data, die2_data, die3_data};

  always @(posedge clk_core) begin
    logic [31:0] index;
    int group;
    if (!rst_core_n) begin
      have_draw = 1'b0;
      pending_first = 1'b0;
      open = 1'b0;
    end else begin

      // Number the groups by the interface's beat rules, a draw header of two beats before each
      if (desc_valid && desc_ready) begin
        if (desc_kind != KIND_DRAW1 && pending_first) begin
          have_draw = 1'b0;
        end
        case (desc_kind)
          KIND_DRAW0: begin
            open = 1'b0;
            pending_first = 1'b1;
          end
          KIND_DRAW1: begin
            open = 1'b0;
            have_draw = pending_first;
            pending_first = 1'b0;
          end
          KIND_GROUP: begin
            pending_first = 1'b0;
            count = int'(desc_data[111:104]);
            open = have_draw && count >= 1 && count <= MAX_COUNT;
            beat_number = 0;
            if (open) begin
              groups++;
            end
          end
          default: begin
            pending_first = 1'b0;

            // Note the group of each meshlet index, which must not repeat
            if (open) begin
              for (int j = 0; j < 4 && 4 * beat_number + j < count; j++) begin
                index = desc_data[128 * j +: 32];
                if (group_of.exists(index) && group_of[index] != groups - 1) begin
                  $display("group_entries: FAIL index %h of group %0d was taken by group %0d before", index,
                           groups - 1, group_of[index]);
                end
                group_of[index] = groups - 1;
              end
              beat_number++;
              open = 4 * beat_number < count;
            end
          end
        endcase
      end

      // Print the first entry of each group at each die
      for (int d = 0; d < 4; d++) begin
        if (valid[d] === 1'b1 && ready[d] === 1'b1) begin
          sent[d]++;
          index = data[d][31:0];
          if (!group_of.exists(index)) begin
            $display("group_entries: FAIL die %0d entry %h at %0.3f ns carries an index of no group", d, data[d],
                     $realtime);
          end else begin
            group = group_of[index];
            if (!seen.exists(group * 4 + d)) begin
              seen[group * 4 + d] = 1'b1;
              $display("group_entries: group %0d die %0d first entry at %0.3f ns", group, d, $realtime);
            end
          end
        end
      end
    end
  end

  final begin
    $display("group_entries: %0d groups, sent %0d %0d %0d %0d", groups, sent[0], sent[1], sent[2], sent[3]);
  end

endmodule

// Watch the block's ports wherever a bench places it
bind mcs_top group_entries monitor (.*);
