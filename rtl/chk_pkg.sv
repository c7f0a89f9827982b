// Thaw-CHK shared types

package chk_pkg;

  // Sizing
  localparam int LANES = 3;
  localparam int PIPES = 2;
  localparam int XLEN = 64;
  localparam int PA_BITS = 40;
  localparam int SETS = 64;
  localparam int WAYS = 4;
  localparam int TAG_BITS = 28;
  localparam int LINE_BITS = PA_BITS - 6;
  localparam int FILL_BITS = 256;

  // Verdict causes
  typedef enum logic [2:0] {
    CAUSE_NONE     = 3'd0,
    CAUSE_VALUE    = 3'd1,
    CAUSE_CHECK    = 3'd2,
    CAUSE_OPERAND  = 3'd3,
    CAUSE_PC       = 3'd4,
    CAUSE_WATCHDOG = 3'd5,
    CAUSE_RESYNC   = 3'd6
  } cause_t;

  // One retired instruction as it arrives on the retire bus
  typedef struct packed {
    logic [63:0] pc;
    logic [31:0] insn;
    logic [63:0] src1;
    logic [63:0] src2;
    logic [63:0] result;
    logic [63:0] sdata;
    logic [39:0] addr;
    logic        redirect;
  } lane_t;

  // Lane check results, registered at the end of S2
  typedef struct packed {
    logic        valid;
    logic [63:0] src1;
    logic [63:0] src2;
    logic [63:0] result;
    logic [4:0]  rs1;
    logic        uses_rs1;
    logic [4:0]  rs2;
    logic        uses_rs2;
    logic [4:0]  rd;
    logic        writes_rd;
    logic        mark_unknown;
    logic [63:0] value;
    logic        value_fail;
    logic        check_fail;
    logic        pc_fail;
    logic [63:0] pc;
    logic [63:0] expected_pc;
    logic [63:0] next_pc;
    logic        is_mem;
    logic        unchecked;
    logic        skip_continuity;
  } lane_res_t;

  // Memory check results, registered at the end of S3
  typedef struct packed {
    logic        valid;
    logic        load;
    logic [63:0] load_value;
    logic        load_fail;
    logic        amo_fail;
    logic        io;
  } mem_res_t;

  // Lane state held in S5
  typedef struct packed {
    logic [4:0]  rd;
    logic        writes_rd;
    logic        mark_unknown;
    logic [63:0] value;
    logic        value_fail;
    logic        check_fail;
    logic        pc_fail;
    logic        operand_fail;
    logic [63:0] pc;
    logic [63:0] expected_pc;
    logic [63:0] next_pc;
    logic        skip_continuity;
    logic        unchecked;
    logic        io;
  } wb_lane_t;

  // Register-file write port, one per lane
  typedef struct packed {
    logic        write;
    logic        mark_unknown;
    logic [4:0]  rd;
    logic [63:0] data;
  } rf_write_t;

  // Verdict and correction outputs, with the PC expected after them
  typedef struct packed {
    logic             valid;
    logic [LANES-1:0] commit;
    logic             last;
    logic             flush;
    cause_t           cause;
    logic             fix_valid;
    logic [4:0]       fix_rd;
    logic [63:0]      fix_data;
    logic             restart_valid;
    logic [63:0]      restart_pc;
    logic [63:0]      resume_pc;
    logic             resume_known;
  } verdict_t;

endpackage
