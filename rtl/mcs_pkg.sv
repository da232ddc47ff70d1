// Mullein-MCS shared types

package mcs_pkg;

  // Sizes
  localparam int LANES = 2;
  localparam int PLANES = 8;
  localparam int FRUSTUM_PLANES = 6;
  localparam int DIES = 4;
  localparam int PLANE_SETS = 8;
  localparam int RETIRE_DEPTH = 8;
  localparam int MAX_COUNT = 32;
  localparam int QUEUE_DEPTH = 1024;
  localparam int BUFFER_DEPTH = 64;
  localparam int LANE_LATENCY = 5;

  // Beat kinds
  localparam logic [1:0] KIND_DESC = 2'd0;
  localparam logic [1:0] KIND_GROUP = 2'd1;
  localparam logic [1:0] KIND_DRAW0 = 2'd2;
  localparam logic [1:0] KIND_DRAW1 = 2'd3;

  // Error bits
  localparam int ERR_ORPHAN = 0;
  localparam int ERR_EARLY_CLOSE = 1;
  localparam int ERR_BAD_COUNT = 2;
  localparam int ERR_LONE_SECOND = 3;
  localparam int ERR_SHORT_DRAW = 4;
  localparam int ERR_NO_DRAW = 5;
  localparam int ERRORS = 6;

  // Descriptor as carried in a beat, 128 bits
  typedef struct packed {
    logic [15:0] reserved;
    logic signed [7:0] cutoff;
    logic signed [7:0] axis_z;
    logic signed [7:0] axis_y;
    logic signed [7:0] axis_x;
    logic [11:0] radius;
    logic signed [11:0] centre_z;
    logic signed [11:0] centre_y;
    logic signed [11:0] centre_x;
    logic [31:0] index;
  } descriptor_t;

  // Plane as carried in a draw header, 80 bits
  typedef struct packed {
    logic signed [31:0] distance;
    logic signed [15:0] normal_z;
    logic signed [15:0] normal_y;
    logic signed [15:0] normal_x;
  } plane_t;

  typedef struct packed {
    logic signed [15:0] z;
    logic signed [15:0] y;
    logic signed [15:0] x;
  } normal_t;

  // Rebased plane set of one group
  typedef struct packed {
    logic [5:0] count;
    logic [23:0] draw_id;
    logic [3:0] die_enable;
    logic cone_enable;
    logic frustum_enable;
    logic cone_in_range;
    logic signed [23:0] camera_z;
    logic signed [23:0] camera_y;
    logic signed [23:0] camera_x;
    logic [1:0] split_inexact;
    logic [PLANES-1:0][29:0] distance;
    normal_t [PLANES-1:0] normal;
  } plane_set_t;

  // Side information that travels with each lane slot
  typedef struct packed {
    logic group_first;
    logic group_end;
    logic [5:0] count;
    logic [23:0] draw_id;
  } slot_tag_t;

  // Lane result
  typedef struct packed {
    logic valid;
    logic survive;
    logic [3:0] die_mask;
    logic cone_skipped;
    logic [31:0] index;
  } lane_result_t;

  // Queue entry and die port word, 64 bits
  typedef struct packed {
    logic [4:0] reserved;
    logic cone_skipped;
    logic multi_die;
    logic group_first;
    logic [23:0] draw_id;
    logic [31:0] index;
  } entry_t;

endpackage
