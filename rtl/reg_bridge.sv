// Register port bridge, register clock side

module reg_bridge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge_async,
  input  logic [31:0] read_data
);

  import mcs_pkg::*;

  logic acknowledge;
  logic start;
  logic capture;
  logic taken;

  // Synchronize the core's acknowledge
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge_async),
    .q     (acknowledge)
  );

  // Start only once the previous acknowledge is seen low. That also skips the
  // reg_ack cycle, in which the port may still hold the finished request.
  assign start = reg_req & ~request & ~acknowledge;
  assign capture = request & acknowledge;

  // Hide an acknowledge taken at the edge on which the reset arrives
  assign reg_ack = taken & rst_n;

  // Handshake state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      taken <= 1'b0;
    end else begin
      request <= start | (request & ~acknowledge);
      taken <= capture;
    end
  end

  // Hold the request without reset so that a reset never changes it in flight
  always_ff @(posedge clk) begin
    if (start) begin
      request_write <= reg_write;
      request_address <= reg_addr;
      request_wdata <= reg_wdata;
    end
  end

  // Take the core's read data
  always_ff @(posedge clk) begin
    if (!rst_n)
      reg_rdata <= '0;
    else if (capture)
      reg_rdata <= read_data;
  end

endmodule
