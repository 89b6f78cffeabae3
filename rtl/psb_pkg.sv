// Shared sizes, field positions and codes
package psb_pkg;

  localparam int STATIONS = 256;
  localparam int STA_W = 8;
  localparam int NODES = 1024;
  localparam int NODE_W = 10;
  localparam int POOL_CAPACITY = 768;
  localparam int COUNT_W = 10;
  localparam int BYTES_W = 24;
  localparam int DESC_W = 128;
  localparam int LEN_W = 16;
  localparam int TSF_W = 64;
  localparam int BUDGET_W = 28;
  localparam int SCAN_CHAINS = 17;

  // descriptor fields
  localparam int DESC_LINK_LSB = 118;
  localparam int DESC_AC_LSB = 116;
  localparam int DESC_LEN_LSB = 64;

  // release outcome
  typedef enum logic [1:0] {
    REL_GRANTED = 2'd0,
    REL_EMPTY = 2'd1,
    REL_NO_SP = 2'd2,
    REL_OVER_BUDGET = 2'd3
  } rel_status_t;

  // host operations on the queue pipeline
  typedef enum logic [0:0] {
    HOP_FLUSH = 1'b0,
    HOP_READ = 1'b1
  } hop_kind_t;

  // requests on the active table
  typedef enum logic [1:0] {
    ARM_SCHEDULED = 2'd0,
    ARM_TRIGGER = 2'd1,
    ARM_CLOSE = 2'd2
  } arm_kind_t;

endpackage
