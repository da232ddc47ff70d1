// Control and status registers, core clock side

module csr (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  request_async,
  input  logic                  request_write,
  // Byte address, of which bits 1 and 0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           request_address,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]           request_wdata,
  output logic                  acknowledge,
  output logic [31:0]           read_data,
  output logic                  enable,
  output logic                  frustum_enable,
  output logic                  cone_enable,
  output logic                  gate_open,
  output logic [3:0]            die_enable,
  output logic [3:0][10:0]      credit,
  output logic [3:0][10:0]      watermark,
  input  logic [5:0]            error_event,
  input  logic                  error_beat,
  input  logic                  group_taken,
  input  logic [1:0]            meshlets,
  input  logic [1:0]            survivors,
  input  logic [3:0]            sent,
  input  logic [3:0][10:0]      level,
  input  logic [3:0]            sets_in_use,
  input  logic                  idle
);

  import mcs_pkg::*;

  // Register word addresses
  localparam logic [13:0] WORD_CTRL = 14'h000;
  localparam logic [13:0] WORD_STATUS = 14'h001;
  localparam logic [13:0] WORD_ERROR = 14'h002;
  localparam logic [13:0] WORD_ERROR_COUNT = 14'h003;
  localparam logic [13:0] WORD_CREDIT = 14'h004;
  localparam logic [13:0] WORD_WATERMARK = 14'h008;
  localparam logic [13:0] WORD_LEVEL = 14'h00C;
  localparam logic [13:0] WORD_GROUPS = 14'h010;
  localparam logic [13:0] WORD_MESHLETS = 14'h011;
  localparam logic [13:0] WORD_SURVIVORS = 14'h012;
  localparam logic [13:0] WORD_SENT = 14'h014;
  localparam logic [13:0] WORD_ID = 14'h018;

  localparam logic [31:0] BLOCK_ID = {24'h4D4300, 8'(LANES)};
  localparam logic [10:0] CREDIT_MIN = 11'd32;
  localparam logic [10:0] CREDIT_MAX = 11'd1024;
  localparam logic [10:0] WATERMARK_RESET = 11'd768;

  logic        request;
  logic        perform;
  logic        write;
  logic [13:0] word;

  logic [ERRORS-1:0] error_event_held;
  logic              error_beat_held;
  logic              group_taken_held;
  logic [1:0]        meshlets_held;
  logic [1:0]        survivors_held;
  logic [3:0]        sent_held;
  logic [3:0][10:0]  level_held;
  logic [3:0]        sets_in_use_held;
  logic              idle_held;

  logic [ERRORS-1:0] error;
  logic [15:0]       error_count;
  logic [31:0]       groups;
  logic [31:0]       meshlets_tested;
  logic [31:0]       survivors_sent;
  logic [3:0][31:0]  sent_count;
  logic [3:0]        above_mark;
  logic [10:0]       credit_written;
  logic [31:0]       register_value;

  // Synchronize the register side's request. The synchronizer is kept out of
  // the core reset, so that a handshake acknowledged before a core reset can
  // finish during it and is never performed a second time afterwards.
  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_async),
    .q     (request)
  );

  // Perform each request once, in the cycle before the acknowledge rises
  assign perform = request & ~acknowledge;
  assign write = perform & request_write;
  assign word = request_address[15:2];

  // Lower the acknowledge with the request, also in reset, but raise it only
  // by performing.
  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= acknowledge & request;
    else
      acknowledge <= request;
  end

  // Register the events and status from across the block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event_held <= '0;
      error_beat_held <= 1'b0;
      group_taken_held <= 1'b0;
      meshlets_held <= '0;
      survivors_held <= '0;
      sent_held <= '0;
    end else begin
      error_event_held <= error_event;
      error_beat_held <= error_beat;
      group_taken_held <= group_taken;
      meshlets_held <= meshlets;
      survivors_held <= survivors;
      sent_held <= sent;
    end
  end

  always_ff @(posedge clk) begin
    level_held <= level;
    sets_in_use_held <= sets_in_use;
    idle_held <= idle;
  end

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b1;
      frustum_enable <= 1'b1;
      cone_enable <= 1'b1;
      gate_open <= 1'b0;
      die_enable <= 4'hF;
    end else if (write && word == WORD_CTRL) begin
      enable <= request_wdata[0];
      frustum_enable <= request_wdata[1];
      cone_enable <= request_wdata[2];
      gate_open <= request_wdata[3];
      die_enable <= request_wdata[7:4];
    end
  end

  // Sticky errors, where an error of the cycle beats a clear
  always_ff @(posedge clk) begin
    if (!rst_n)
      error <= '0;
    else if (write && word == WORD_ERROR)
      error <= (error & ~request_wdata[ERRORS-1:0]) | error_event_held;
    else
      error <= error | error_event_held;
  end

  // Saturating error count
  always_ff @(posedge clk) begin
    if (!rst_n)
      error_count <= '0;
    else if (write && word == WORD_ERROR_COUNT)
      error_count <= '0;
    else if (error_beat_held && error_count != 16'hFFFF)
      error_count <= error_count + 16'd1;
  end

  // Clamp a credit write to one full group and the queue depth
  always_comb begin
    if (request_wdata > 32'(CREDIT_MAX))
      credit_written = CREDIT_MAX;
    else if (request_wdata < 32'(CREDIT_MIN))
      credit_written = CREDIT_MIN;
    else
      credit_written = request_wdata[10:0];
  end

  // Per-die credits, watermarks and sent counters
  for (genvar die = 0; die < DIES; die++) begin : g_die
    always_ff @(posedge clk) begin
      if (!rst_n)
        credit[die] <= CREDIT_MAX;
      else if (write && word == WORD_CREDIT + 14'(die))
        credit[die] <= credit_written;
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        watermark[die] <= WATERMARK_RESET;
      else if (write && word == WORD_WATERMARK + 14'(die))
        watermark[die] <= request_wdata[10:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        sent_count[die] <= '0;
      else if (write && word == WORD_SENT + 14'(die))
        sent_count[die] <= '0;
      else if (sent_held[die])
        sent_count[die] <= sent_count[die] + 32'd1;
    end

    assign above_mark[die] = level_held[die] >= watermark[die];
  end

  // Traffic counters
  always_ff @(posedge clk) begin
    if (!rst_n)
      groups <= '0;
    else if (write && word == WORD_GROUPS)
      groups <= '0;
    else if (group_taken_held)
      groups <= groups + 32'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      meshlets_tested <= '0;
    else if (write && word == WORD_MESHLETS)
      meshlets_tested <= '0;
    else
      meshlets_tested <= meshlets_tested + 32'(meshlets_held);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      survivors_sent <= '0;
    else if (write && word == WORD_SURVIVORS)
      survivors_sent <= '0;
    else
      survivors_sent <= survivors_sent + 32'(survivors_held);
  end

  // Read multiplexer
  always_comb begin
    case (word)
      WORD_CTRL:           register_value = {24'd0, die_enable, gate_open, cone_enable, frustum_enable, enable};
      WORD_STATUS:         register_value = {20'd0, above_mark, sets_in_use_held, 3'd0, idle_held};
      WORD_ERROR:          register_value = 32'(error);
      WORD_ERROR_COUNT:    register_value = 32'(error_count);
      WORD_CREDIT:         register_value = 32'(credit[0]);
      WORD_CREDIT + 1:     register_value = 32'(credit[1]);
      WORD_CREDIT + 2:     register_value = 32'(credit[2]);
      WORD_CREDIT + 3:     register_value = 32'(credit[3]);
      WORD_WATERMARK:      register_value = 32'(watermark[0]);
      WORD_WATERMARK + 1:  register_value = 32'(watermark[1]);
      WORD_WATERMARK + 2:  register_value = 32'(watermark[2]);
      WORD_WATERMARK + 3:  register_value = 32'(watermark[3]);
      WORD_LEVEL:          register_value = 32'(level_held[0]);
      WORD_LEVEL + 1:      register_value = 32'(level_held[1]);
      WORD_LEVEL + 2:      register_value = 32'(level_held[2]);
      WORD_LEVEL + 3:      register_value = 32'(level_held[3]);
      WORD_GROUPS:         register_value = groups;
      WORD_MESHLETS:       register_value = meshlets_tested;
      WORD_SURVIVORS:      register_value = survivors_sent;
      WORD_SENT:           register_value = sent_count[0];
      WORD_SENT + 1:       register_value = sent_count[1];
      WORD_SENT + 2:       register_value = sent_count[2];
      WORD_SENT + 3:       register_value = sent_count[3];
      WORD_ID:             register_value = BLOCK_ID;
      default:             register_value = '0;
    endcase
  end

  // Hold the read data without reset so that a core reset never changes it
  // while the register side takes it.
  always_ff @(posedge clk) begin
    if (perform)
      read_data <= register_value;
  end

endmodule
