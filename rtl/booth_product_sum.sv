// Booth sum of products in carry-save form

module booth_product_sum #(
  parameter int TERMS = 3,
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int DIGITS = 6,
  parameter int SHIFT = 0,
  parameter int ADDENDS = 0,
  parameter int WIDTH = 32,
  parameter int RESULT_ROWS = 2,
  localparam int ADDEND_ROWS = ADDENDS > 0 ? ADDENDS : 1
) (
  input  logic [TERMS-1:0][MULTIPLICAND_WIDTH-1:0] multiplicand,
  input  logic [TERMS-1:0][DIGITS-1:0]             negative,
  input  logic [TERMS-1:0][DIGITS-1:0]             one,
  input  logic [TERMS-1:0][DIGITS-1:0]             two,
  input  logic [ADDEND_ROWS-1:0][WIDTH-1:0]        addend,
  output logic [RESULT_ROWS-1:0][WIDTH-1:0]        result
);

  localparam int PRODUCT_ROWS = TERMS * DIGITS;
  localparam int LAST_SHIFT = 2 * (DIGITS - 1);

  // Each partial product enters with its sign bit inverted, which adds
  // 2^(MULTIPLICAND_WIDTH + 2j + SHIFT) per row. The constant row takes all
  // of these back. Its bits below MULTIPLICAND_WIDTH + SHIFT are zero, so it
  // also carries the count of the terms' last negation bits.
  function automatic logic [WIDTH-1:0] sign_constant();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int term = 0; term < TERMS; term++) begin
      for (int digit = 0; digit < DIGITS; digit++) begin
        total = total - (WIDTH'(1) << (MULTIPLICAND_WIDTH + 2 * digit + SHIFT));
      end
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = sign_constant();

  logic [PRODUCT_ROWS+ADDENDS:0][WIDTH-1:0] rows;
  logic [TERMS-1:0] last_negative;

  for (genvar term = 0; term < TERMS; term++) begin : product
    logic [MULTIPLICAND_WIDTH:0] single;
    logic [MULTIPLICAND_WIDTH:0] double;
    assign single = {multiplicand[term][MULTIPLICAND_WIDTH-1], multiplicand[term]};
    assign double = {multiplicand[term], 1'b0};
    assign last_negative[term] = negative[term][DIGITS-1];

    for (genvar digit = 0; digit < DIGITS; digit++) begin : row
      logic [MULTIPLICAND_WIDTH:0] partial;
      logic [WIDTH-1:0] placed;

      // Select and complement the multiple
      assign partial = (({(MULTIPLICAND_WIDTH+1){one[term][digit]}} & single)
                        | ({(MULTIPLICAND_WIDTH+1){two[term][digit]}} & double))
                       ^ {(MULTIPLICAND_WIDTH+1){negative[term][digit]}};
      assign placed = WIDTH'({~partial[MULTIPLICAND_WIDTH], partial[MULTIPLICAND_WIDTH-1:0]}) << (2 * digit + SHIFT);

      // Add the previous digit's negation bit in the free low bits
      if (digit == 0) begin : first
        assign rows[term*DIGITS+digit] = placed;
      end else begin : later
        assign rows[term*DIGITS+digit] = placed | (WIDTH'(negative[term][digit-1]) << (2 * digit - 2 + SHIFT));
      end
    end
  end

  // Constant row with the last negation bits
  logic [$clog2(TERMS+1)-1:0] negative_count;

  always_comb begin
    negative_count = '0;
    for (int term = 0; term < TERMS; term++) begin
      negative_count = negative_count + last_negative[term];
    end
  end

  assign rows[PRODUCT_ROWS] = CONSTANT | (WIDTH'(negative_count) << (LAST_SHIFT + SHIFT));

  // Extra rows
  for (genvar index = 0; index < ADDENDS; index++) begin : extra
    assign rows[PRODUCT_ROWS+1+index] = addend[index];
  end

  carry_save_tree #(
    .ROWS(PRODUCT_ROWS + ADDENDS + 1),
    .WIDTH(WIDTH),
    .RESULT_ROWS(RESULT_ROWS)
  ) tree (
    .rows(rows),
    .result(result)
  );

endmodule
