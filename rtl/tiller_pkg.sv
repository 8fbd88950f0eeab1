// Sizes, codes and fixed lane timing shared by every Tiller-ITE unit.
package tiller_pkg;

  // SIZES
  localparam int ENGINES = 3;                 // engines in a lane, set by the first synthesis
  localparam int LANES = 4;
  localparam int SLOTS = LANES * ENGINES;
  localparam int TABLE_ENTRIES = 32;          // in-flight table, one entry a slot
  localparam int FIFO_WORDS = 64;

  // INGRESS PACKET KINDS (s_axis_tuser)
  localparam logic [2:0] PKT_VERIFY = 3'd0;
  localparam logic [2:0] PKT_UPDATE = 3'd1;
  localparam logic [2:0] PKT_NODE_FETCH = 3'd2;
  localparam logic [2:0] PKT_PIN_FILL = 3'd3;
  localparam logic [2:0] PKT_CONFIG = 3'd4;
  localparam logic [2:0] PKT_COMMAND = 3'd5;

  // COMMANDS
  localparam logic [3:0] CMD_FLUSH = 4'd1;
  localparam logic [3:0] CMD_EPOCH_SWAP = 4'd2;

  // JOB KINDS (verdicts and admission)
  localparam logic [1:0] KIND_VERIFY = 2'd0;
  localparam logic [1:0] KIND_UPDATE = 2'd1;
  localparam logic [1:0] KIND_PIN_FILL = 2'd2;

  // EGRESS MESSAGE KINDS (m_axis_tuser and word 0 bits 63:62)
  localparam logic [1:0] MSG_VERDICT = 2'd0;
  localparam logic [1:0] MSG_WRITE_BACK = 2'd1;
  localparam logic [1:0] MSG_RELEASE = 2'd2;
  localparam logic [1:0] MSG_FLUSH_DONE = 2'd3;

  // JOB BUS TRANSFER KINDS
  localparam logic [2:0] JOB_STAGE_DATA = 3'd0;
  localparam logic [2:0] JOB_STAGE_SIB = 3'd1;
  localparam logic [2:0] JOB_HOLD = 3'd2;
  localparam logic [2:0] JOB_SWAP = 3'd3;
  localparam logic [2:0] JOB_LOAD = 3'd4;
  localparam logic [2:0] JOB_BLOCK = 3'd5;
  localparam logic [2:0] JOB_NODE = 3'd6;
  localparam logic [2:0] JOB_PASS = 3'd7;

  // NODE OPERAND SOURCES
  localparam logic [1:0] SRC_OWN = 2'd0;
  localparam logic [1:0] SRC_HELD = 2'd1;
  localparam logic [1:0] SRC_DATA = 2'd2;
  localparam logic [1:0] SRC_STAGED = 2'd3;

  // RESULT TAGS (job_tag and res_tag[2:0])
  localparam logic [2:0] TAG_LEAF = 3'd0;
  localparam logic [2:0] TAG_NODE = 3'd1;
  localparam logic [2:0] TAG_ECHO = 3'd2;
  localparam logic [2:0] TAG_OLD_PATH = 3'd3;
  localparam logic [2:0] TAG_NEW_PATH = 3'd4;
  localparam logic [2:0] TAG_PIN_CHECK = 3'd5;
  localparam logic [2:0] TAG_PIN_RIGHT = 3'd6;
  localparam logic [2:0] TAG_ROOT = 3'd7;

  // COMMAND KINDS (dispatcher to ordering controller)
  localparam logic [1:0] COMMAND_FLUSH = 2'd1;
  localparam logic [1:0] COMMAND_ROOT = 2'd2;

  // FIXED LANE TIMING, in cycles from the lane's west pins
  localparam int LAT_NODE = 134;              // node result on res_
  localparam int LAT_PASS = 4;                // pass and echo results on res_
  localparam int BLOCK_CYCLES = 65;           // block to the engine's next block
  localparam int RESULT_SPACING = 8;          // least gap between results of all lanes

  // SHA-256
  localparam logic [255:0] SHA256_IV = {
    32'h6a09e667, 32'hbb67ae85, 32'h3c6ef372, 32'ha54ff53a,
    32'h510e527f, 32'h9b05688c, 32'h1f83d9ab, 32'h5be0cd19
  };

endpackage
