// Clock gate model for the reset check

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK)
      enable_latched = ENA | SE;
  end

  // Keep the gate closed on an unknown enable
  // A gate with an unknown enable may not pulse at all, so a register that is reset only through such a pulse
  // must stay unknown here rather than take its reset value from an unknown clock edge.
  assign GCLK = CLK & (enable_latched === 1'b1);

  // Flag an unknown enable once the core reset has reached the registers
  always @(posedge CLK) begin
    if (reset_xcheck.core_checking && $isunknown(enable_latched))
      reset_xcheck.fail($sformatf("clock gate %m has an unknown enable"));
  end

endmodule
