// Carry-save adder tree

module carry_save_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8,
  parameter int RESULT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]        rows,
  output logic [RESULT_ROWS-1:0][WIDTH-1:0] result
);

  localparam int GROUPS = ROWS / 3;
  localparam int REST = ROWS % 3;
  localparam int NEXT_ROWS = 2 * GROUPS + REST;

  if (ROWS <= RESULT_ROWS) begin : last
    assign result = (RESULT_ROWS * WIDTH)'(rows);
  end else begin : level
    logic [NEXT_ROWS-1:0][WIDTH-1:0] reduced;

    // Compress each group of three rows to two
    for (genvar group = 0; group < GROUPS; group++) begin : compress
      logic [WIDTH-1:0] first;
      logic [WIDTH-1:0] second;
      logic [WIDTH-1:0] third;
      assign first = rows[3*group];
      assign second = rows[3*group+1];
      assign third = rows[3*group+2];
      assign reduced[2*group] = first ^ second ^ third;
      assign reduced[2*group+1] = {(first[WIDTH-2:0] & second[WIDTH-2:0])
                                   | (first[WIDTH-2:0] & third[WIDTH-2:0])
                                   | (second[WIDTH-2:0] & third[WIDTH-2:0]), 1'b0};
    end

    // Pass the remaining rows down
    for (genvar index = 0; index < REST; index++) begin : pass
      assign reduced[2*GROUPS+index] = rows[3*GROUPS+index];
    end

    carry_save_tree #(
      .ROWS(NEXT_ROWS),
      .WIDTH(WIDTH),
      .RESULT_ROWS(RESULT_ROWS)
    ) next_level (
      .rows(reduced),
      .result(result)
    );
  end

endmodule
