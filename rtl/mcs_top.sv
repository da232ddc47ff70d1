// Mullein-MCS top

module mcs_top (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [1:0]   desc_kind,
  input  logic [511:0] desc_data,
  output logic         die0_valid,
  input  logic         die0_ready,
  output logic [63:0]  die0_data,
  output logic         die1_valid,
  input  logic         die1_ready,
  output logic [63:0]  die1_data,
  output logic         die2_valid,
  input  logic         die2_ready,
  output logic [63:0]  die2_data,
  output logic         die3_valid,
  input  logic         die3_ready,
  output logic [63:0]  die3_data,
  input  logic         clk_reg,
  input  logic         rst_reg_n,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // Scan inputs are connected when the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import mcs_pkg::*;

  // Resets
  logic rst_n;
  logic reg_rst_n;

  // Register crossing
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic [31:0] read_data;

  // Control fields
  logic             enable;
  logic             frustum_enable;
  logic             cone_enable;
  logic             gate_open;
  logic [3:0]       die_enable;
  logic [3:0][10:0] credit;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][10:0] watermark;
  /* verilator lint_on UNUSEDSIGNAL */

  // Input stage to rebase and buffer
  logic                    draw_valid;
  logic                    draw_ready;
  plane_t [7:0]            draw_planes;
  logic signed [2:0][31:0] draw_camera;
  logic [23:0]             draw_id;
  logic                    group_valid;
  logic                    group_ready;
  logic signed [2:0][31:0] group_origin;
  logic [3:0]              group_scale;
  logic [5:0]              group_count;
  logic                    beat_valid;
  logic                    beat_ready;
  logic [511:0]            beat_data;
  logic [2:0]              beat_count;
  logic                    beat_last;
  logic [ERRORS-1:0]       error_event;
  logic                    error_beat;

  // Buffer head
  logic         head_valid;
  logic [511:0] head_data;
  logic [2:0]   head_count;
  logic         head_last;
  logic         head_pop;
  logic         buffer_empty;

  // Plane sets
  logic       set_done;
  logic       set_release;
  logic [2:0] read_index;
  plane_set_t read_set;
  logic [3:0] sets_in_use;

  // Lanes
  logic [LANES-1:0]         issue_start;
  logic [LANES-1:0]         issue_valid;
  descriptor_t [LANES-1:0]  issue_descriptor;
  plane_set_t               issue_set;
  slot_tag_t [LANES-1:0]    issue_tag;
  logic [LANES-1:0]         lane_start;
  lane_result_t [LANES-1:0] lane_result;
  slot_tag_t [LANES-1:0]    lane_tag;

  // Compactor, queues and retire
  logic [DIES-1:0][1:0]  write_count;
  entry_t [DIES-1:0][1:0] write_entry;
  logic                  done_valid;
  logic [DIES-1:0][5:0]  done_count;
  logic                  return_valid;
  logic [DIES-1:0][5:0]  return_amount;
  logic [1:0]            meshlets;
  logic [1:0]            survivors;
  logic [DIES-1:0][10:0] release_pointer;
  logic [DIES-1:0][10:0] read_pointer;
  logic [DIES-1:0][10:0] level;
  logic [DIES-1:0]       sent;
  logic                  released;

  // Die ports
  logic [DIES-1:0]       port_valid;
  logic [DIES-1:0]       port_ready;
  logic [DIES-1:0][63:0] port_data;

  // Activity
  logic            input_busy;
  logic            rebase_busy;
  logic            feeder_busy;
  logic            compactor_busy;
  logic            retire_busy;
  logic [DIES-1:0] queue_busy;
  logic            idle;

  // Synchronize each reset pin in its own domain
  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .rst_n     (rst_n)
  );

  reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_pin_n (rst_reg_n),
    .rst_n     (reg_rst_n)
  );

  // Registers
  reg_bridge u_reg_bridge (
    .clk               (clk_reg),
    .rst_n             (reg_rst_n),
    .reg_req           (reg_req),
    .reg_write         (reg_write),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_wdata     (request_wdata),
    .acknowledge_async (acknowledge),
    .read_data         (read_data)
  );

  csr u_csr (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .request_async   (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .enable          (enable),
    .frustum_enable  (frustum_enable),
    .cone_enable     (cone_enable),
    .gate_open       (gate_open),
    .die_enable      (die_enable),
    .credit          (credit),
    .watermark       (watermark),
    .error_event     (error_event),
    .error_beat      (error_beat),
    .group_taken     (group_valid & group_ready),
    .meshlets        (meshlets),
    .survivors       (survivors),
    .sent            (sent),
    .level           (level),
    .sets_in_use     (sets_in_use),
    .idle            (idle)
  );

  // Input stage
  desc_input u_desc_input (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .enable       (enable),
    .desc_valid   (desc_valid),
    .desc_ready   (desc_ready),
    .desc_kind    (desc_kind),
    .desc_data    (desc_data),
    .draw_valid   (draw_valid),
    .draw_ready   (draw_ready),
    .draw_planes  (draw_planes),
    .draw_camera  (draw_camera),
    .draw_id      (draw_id),
    .group_valid  (group_valid),
    .group_ready  (group_ready),
    .group_origin (group_origin),
    .group_scale  (group_scale),
    .group_count  (group_count),
    .beat_valid   (beat_valid),
    .beat_ready   (beat_ready),
    .beat_data    (beat_data),
    .beat_count   (beat_count),
    .beat_last    (beat_last),
    .error_event  (error_event),
    .error_beat   (error_beat),
    .busy         (input_busy)
  );

  // Descriptor buffer
  desc_buffer u_desc_buffer (
    .clk        (clk_core),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .beat_valid (beat_valid),
    .beat_ready (beat_ready),
    .beat_data  (beat_data),
    .beat_count (beat_count),
    .beat_last  (beat_last),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_count (head_count),
    .head_last  (head_last),
    .head_pop   (head_pop),
    .empty      (buffer_empty)
  );

  // Rebase unit
  rebase u_rebase (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .gate_open      (gate_open),
    .scan_en        (scan_en),
    .frustum_enable (frustum_enable),
    .cone_enable    (cone_enable),
    .die_enable     (die_enable),
    .draw_valid     (draw_valid),
    .draw_ready     (draw_ready),
    .draw_planes    (draw_planes),
    .draw_camera    (draw_camera),
    .draw_id        (draw_id),
    .group_valid    (group_valid),
    .group_ready    (group_ready),
    .group_origin   (group_origin),
    .group_scale    (group_scale),
    .group_count    (group_count),
    .set_done       (set_done),
    .set_release    (set_release),
    .read_index     (read_index),
    .read_set       (read_set),
    .sets_in_use    (sets_in_use),
    .busy           (rebase_busy)
  );

  // Lane feeder
  lane_feeder u_lane_feeder (
    .clk              (clk_core),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_count       (head_count),
    .head_last        (head_last),
    .head_pop         (head_pop),
    .set_done         (set_done),
    .set_release      (set_release),
    .read_index       (read_index),
    .read_set         (read_set),
    .sent             (sent),
    .return_valid     (return_valid),
    .return_amount    (return_amount),
    .released         (released),
    .issue_start      (issue_start),
    .issue_valid      (issue_valid),
    .issue_descriptor (issue_descriptor),
    .issue_set        (issue_set),
    .issue_tag        (issue_tag),
    .busy             (feeder_busy)
  );

  // Culling lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    cull_lane u_cull_lane (
      .clk        (clk_core),
      .rst_n      (rst_n),
      .gate_open  (gate_open),
      .scan_en    (scan_en),
      .start      (issue_start[lane]),
      .valid      (issue_valid[lane]),
      .descriptor (issue_descriptor[lane]),
      .planes     (issue_set),
      .tag        (issue_tag[lane]),
      .out_start  (lane_start[lane]),
      .out_result (lane_result[lane]),
      .out_tag    (lane_tag[lane])
    );
  end

  // Compactor
  compactor u_compactor (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .lane_start    (lane_start),
    .lane_result   (lane_result),
    .lane_tag      (lane_tag),
    .write_count   (write_count),
    .write_entry   (write_entry),
    .done_valid    (done_valid),
    .done_count    (done_count),
    .return_valid  (return_valid),
    .return_amount (return_amount),
    .meshlets      (meshlets),
    .survivors     (survivors),
    .busy          (compactor_busy)
  );

  // Die queues
  assign port_ready = {die3_ready, die2_ready, die1_ready, die0_ready};

  for (genvar die = 0; die < DIES; die++) begin : g_die
    die_queue u_die_queue (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .gate_open       (gate_open),
      .scan_en         (scan_en),
      .write_count     (write_count[die]),
      .write_entry     (write_entry[die]),
      .release_pointer (release_pointer[die]),
      .read_pointer    (read_pointer[die]),
      .level           (level[die]),
      .sent            (sent[die]),
      .port_valid      (port_valid[die]),
      .port_ready      (port_ready[die]),
      .port_data       (port_data[die]),
      .busy            (queue_busy[die])
    );
  end

  assign die0_valid = port_valid[0];
  assign die0_data = port_data[0];
  assign die1_valid = port_valid[1];
  assign die1_data = port_data[1];
  assign die2_valid = port_valid[2];
  assign die2_data = port_data[2];
  assign die3_valid = port_valid[3];
  assign die3_data = port_data[3];

  // Retire unit
  retire u_retire (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .done_valid      (done_valid),
    .done_count      (done_count),
    .credit          (credit),
    .read_pointer    (read_pointer),
    .release_pointer (release_pointer),
    .released        (released),
    .busy            (retire_busy)
  );

  // Idle when no unit holds anything and every queue is empty
  assign idle = !(input_busy || rebase_busy || feeder_busy || compactor_busy || retire_busy
                  || |queue_busy || !buffer_empty);

  // Tie the scan outputs low until the chains are stitched
  assign scan_out = '0;

endmodule
