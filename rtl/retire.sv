// Retire unit

module retire
  import mcs_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    done_valid,
  input  logic [DIES-1:0][5:0]    done_count,
  input  logic [DIES-1:0][10:0]   credit,
  input  logic [DIES-1:0][10:0]   read_pointer,
  output logic [DIES-1:0][10:0]   release_pointer,
  output logic                    released,
  output logic                    busy
);

  localparam int INDEX = $clog2(RETIRE_DEPTH);

  // Completed groups in order
  logic [RETIRE_DEPTH-1:0][DIES-1:0][5:0] group_count;
  logic [INDEX-1:0] head;
  logic [INDEX-1:0] tail;
  logic [INDEX:0] held;
  logic empty;

  assign empty = held == '0;

  // Oldest completed group, which may be the one completing now
  // The oldest held group's counts are copied into their own register, so that the decision
  // starts from registers and not from a read of the table.
  logic [DIES-1:0][5:0] oldest;
  logic [DIES-1:0][5:0] candidate;

  assign candidate = empty ? done_count : oldest;

  // Credit check
  // A group fits a die when the allowance (credit less count, 0 to 1024) is at least the entries
  // released and not sent (0 to 1024). The read pointer, which comes from the far queue, then
  // passes one subtraction: headroom = read pointer - (release pointer - allowance) is the
  // allowance less the outstanding entries, modulo 2048. Its one ambiguous value, 1024, fits only
  // when the allowance is 1024 and nothing is outstanding.
  function automatic logic group_fits(logic [10:0] credit_value, logic [5:0] count, logic [10:0] release_value,
                                      logic [10:0] read_value);
    logic [10:0] allowance;
    logic [10:0] threshold;
    logic [10:0] headroom;
    allowance = credit_value - {5'd0, count};
    threshold = release_value - allowance;
    headroom = read_value - threshold;
    return !headroom[10] | (allowance[10] & (headroom[9:0] == 10'd0));
  endfunction

  // Check the held and the arriving group side by side, so that the choice between them comes last
  logic [DIES-1:0] oldest_fits;
  logic [DIES-1:0] arriving_fits;

  for (genvar die = 0; die < DIES; die++) begin : g_die
    assign oldest_fits[die] = group_fits(credit[die], oldest[die], release_pointer[die], read_pointer[die]);
    assign arriving_fits[die] = group_fits(credit[die], done_count[die], release_pointer[die], read_pointer[die]);
  end

  // Release decision
  // The decision only selects between next states formed beforehand.
  logic release_group;
  logic [INDEX-1:0] head_after;
  logic [INDEX-1:0] tail_after;
  logic [INDEX:0] held_kept;
  logic [INDEX:0] held_released;

  assign release_group = empty ? done_valid & &arriving_fits : &oldest_fits;
  assign head_after = head + INDEX'(1);
  assign tail_after = tail + INDEX'(1);
  assign held_kept = held + (INDEX + 1)'(done_valid);
  assign held_released = held_kept - (INDEX + 1)'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_pointer <= '0;
      released <= 1'b0;
      head <= '0;
      tail <= '0;
      held <= '0;
    end else begin
      if (release_group) begin
        for (int die = 0; die < DIES; die++)
          release_pointer[die] <= release_pointer[die] + {5'd0, candidate[die]};
      end
      released <= release_group;
      if (release_group & !empty)
        head <= head_after;
      if (done_valid & !(release_group & empty))
        tail <= tail_after;
      held <= release_group ? held_released : held_kept;
    end
  end

  // Group table and its oldest entry
  // The tail entry is written on every completion, which is harmless when the group is released
  // at once because the tail does not advance. Neither has a reset, since the held count marks
  // what is valid.
  always_ff @(posedge clk) begin
    if (done_valid)
      group_count[tail] <= done_count;
    if (empty)
      oldest <= done_count;
    else if (release_group)
      oldest <= (held == (INDEX + 1)'(1)) ? done_count : group_count[head_after];
  end

  assign busy = !empty;

endmodule
