// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  output logic rst_n
);

  import mcs_pkg::*;

  logic first_stage;

  // Sample the pin as data because the scan library has no asynchronous flop
  always_ff @(posedge clk) begin
    first_stage <= rst_pin_n;
    rst_n <= first_stage;
  end

endmodule
