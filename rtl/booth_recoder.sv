// Radix-4 Booth recoder

module booth_recoder #(
  parameter int WIDTH = 12
) (
  input  logic [WIDTH-1:0]   value,
  output logic [WIDTH/2-1:0] negative,
  output logic [WIDTH/2-1:0] one,
  output logic [WIDTH/2-1:0] two
);

  logic [WIDTH:0] padded;

  assign padded = {value, 1'b0};

  for (genvar digit = 0; digit < WIDTH / 2; digit++) begin : recode
    logic [2:0] window;
    assign window = padded[2*digit+2:2*digit];
    assign negative[digit] = window[2];
    assign one[digit] = window[1] ^ window[0];
    assign two[digit] = window[2] ? ~(window[1] | window[0]) : window[1] & window[0];
  end

endmodule
