// Sanaga-OAM shared types

package oam_pkg;

  // sizes
  localparam int PATHS_PER_LANE = 512;
  localparam int GROUPS = 2048;
  localparam int GROUP_BITS = 11;
  localparam int ENTRY_BITS = 9;

  // G-ACh channel types
  localparam logic [15:0] ACH_BFD_CC = 16'h0022;
  localparam logic [15:0] ACH_PSC = 16'h0024;
  localparam logic [15:0] ACH_RPS = 16'h002A;
  localparam logic [15:0] ACH_FAULT = 16'h0058;

  // PSC request codes
  localparam logic [3:0] PSC_NR = 4'd0;
  localparam logic [3:0] PSC_DNR = 4'd1;
  localparam logic [3:0] PSC_RR = 4'd2;
  localparam logic [3:0] PSC_EXER = 4'd3;
  localparam logic [3:0] PSC_WTR = 4'd4;
  localparam logic [3:0] PSC_MS = 4'd5;
  localparam logic [3:0] PSC_SD = 4'd7;
  localparam logic [3:0] PSC_SF = 4'd10;
  localparam logic [3:0] PSC_FS = 4'd12;
  localparam logic [3:0] PSC_SFP = 4'd14;
  localparam logic [3:0] PSC_LO = 4'd15;

  // RPS request codes
  localparam logic [3:0] RPS_NR = 4'd0;
  localparam logic [3:0] RPS_WTR = 4'd5;
  localparam logic [3:0] RPS_MS = 4'd7;
  localparam logic [3:0] RPS_SF = 4'd11;
  localparam logic [3:0] RPS_FS = 4'd13;
  localparam logic [3:0] RPS_LP = 4'd15;

  // frame record kinds
  localparam logic [2:0] FRAME_NONE = 3'd0;
  localparam logic [2:0] FRAME_CC = 3'd1;
  localparam logic [2:0] FRAME_PSC = 3'd2;
  localparam logic [2:0] FRAME_RPS = 3'd3;
  localparam logic [2:0] FRAME_AIS = 3'd4;
  localparam logic [2:0] FRAME_LKR = 3'd5;

  // Frame and event data. A CC record carries the RDI flag in bit 0, a PSC or RPS record the request
  // in bits 3:0 and, for PSC, a non-zero Path field in bit 4.
  localparam int DATA_BITS = 5;

  // parser to lane
  typedef struct packed {
    logic [2:0] kind;
    logic [8:0] entry;
    logic [DATA_BITS-1:0] data;
  } frame_record_t;

  // path-bank word
  typedef struct packed {
    logic enable;
    logic role;
    logic [2:0] interval;
    logic [10:0] group;
    logic [5:0] stamp;
    logic loc;
    logic rdi;
    logic [1:0] integ;
    logic pending;
    logic [3:0] fault;
    logic spare;
  } path_word_t;

  // event kinds
  localparam logic [2:0] EV_DEFECT = 3'd0;
  localparam logic [2:0] EV_PSC = 3'd1;
  localparam logic [2:0] EV_RPS = 3'd2;
  localparam logic [2:0] EV_TIMER = 3'd3;
  localparam logic [2:0] EV_SOFT = 3'd4;
  localparam logic [2:0] EV_OWED = 3'd5;

  // software operations on a group
  localparam logic [1:0] SOFT_WRITE = 2'd0;
  localparam logic [1:0] SOFT_READ = 2'd1;
  localparam logic [1:0] SOFT_READ_SWITCH = 2'd2;
  localparam logic [1:0] SOFT_COMMAND = 2'd3;

  // lane, timer, software and owed scan to engine
  typedef struct packed {
    logic [2:0] kind;
    logic [1:0] op;
    logic [10:0] group;
    logic role;
    logic [DATA_BITS-1:0] data;
  } event_t;

  // group-table word
  localparam logic [2:0] ST_NORMAL = 3'd0;
  localparam logic [2:0] ST_UNAVAILABLE = 3'd1;
  localparam logic [2:0] ST_PROTECT_FAIL = 3'd2;
  localparam logic [2:0] ST_PROTECT_ADMIN = 3'd3;
  localparam logic [2:0] ST_WTR = 3'd4;
  localparam logic [2:0] ST_DNR = 3'd5;

  localparam logic [2:0] RING_IDLE = 3'd0;
  localparam logic [2:0] RING_SWITCH = 3'd1;
  localparam logic [2:0] RING_PASS = 3'd2;
  localparam logic [2:0] RING_PENDING = 3'd3;

  localparam logic [1:0] ADMIN_NONE = 2'd0;
  localparam logic [1:0] ADMIN_MS = 2'd1;
  localparam logic [1:0] ADMIN_FS = 2'd2;
  localparam logic [1:0] ADMIN_LO = 2'd3;

  typedef struct packed {
    logic enable;
    logic ring;
    logic revertive;
    logic [2:0] state;
    logic sf_work;
    logic sf_prot;
    logic [1:0] admin;
    logic [3:0] remote;
    logic remote_path;
    logic [1:0] repeats;
    logic [14:0] wtr;
  } group_word_t;

  // switchover-table byte
  typedef struct packed {
    logic [2:0] spare;
    logic message_owed;
    logic update_owed;
    logic east_forward;
    logic west_forward;
    logic selected;
  } switch_byte_t;

  // engine to update unit
  typedef struct packed {
    logic ring;
    logic [10:0] group;
    logic selected;
    logic west_forward;
    logic east_forward;
    logic [2:0] state;
    logic [3:0] local_request;
    logic [3:0] remote_request;
  } update_record_t;

  typedef struct packed {
    logic ring;
    logic [10:0] group;
    logic direction;
    logic [3:0] request;
    logic fpath;
    logic path;
    logic revertive;
  } message_record_t;

endpackage
