// Mullein-MCS ports as the testbench sees them

interface mcs_port_if;

  // Core side
  logic clk_core;
  logic rst_core_n;
  logic desc_valid;
  wire desc_ready;
  logic [1:0] desc_kind;
  logic [511:0] desc_data;
  wire [3:0] die_valid;
  logic [3:0] die_ready;
  wire [63:0] die0_data;
  wire [63:0] die1_data;
  wire [63:0] die2_data;
  wire [63:0] die3_data;

  // Register side
  logic clk_reg;
  logic rst_reg_n;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  wire reg_ack;
  wire [31:0] reg_rdata;

  // Test
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

endinterface
