// Shared sizes, field positions and table hashes of the memory steering unit.
package msu_pkg;

  // GROUP SHAPE
  localparam int GROUP_SIZE = 8;
  localparam int MEM_SLOTS = 4;
  localparam int CLUSTERS = 8;
  localparam int UOP_W = 64;
  localparam int STEER_W = 80;
  localparam int FIELDS_W = STEER_W - UOP_W;
  localparam int GROUP_W = GROUP_SIZE * UOP_W;
  localparam int MAP_W = GROUP_SIZE * 3;

  // DISPATCH MICRO-OP
  localparam int UOP_VALID = 0;
  localparam int UOP_KIND = 1;          // [2:1]
  localparam int UOP_ROB_TAG = 3;       // [11:3]
  localparam int UOP_LSQ_SLOT = 12;     // [18:12]
  localparam int UOP_REG_CLUSTER = 19;  // [21:19]
  localparam int UOP_PC = 22;           // [35:22]
  localparam int UOP_PAYLOAD = 36;      // [63:36]

  localparam logic [1:0] KIND_LOAD = 2'd1;
  localparam logic [1:0] KIND_STORE = 2'd2;

  // STEERED FIELDS, RELATIVE TO BIT 64
  localparam int FIELD_CLUSTER = 0;     // [2:0]
  localparam int FIELD_PRED_VALID = 3;
  localparam int FIELD_PRED_TAG = 4;    // [12:4]
  localparam int FIELD_FWD = 13;
  localparam int FIELD_SOURCE = 14;     // [15:14]

  localparam logic [1:0] SOURCE_REGISTER = 2'd0;
  localparam logic [1:0] SOURCE_STORE_SET = 2'd1;
  localparam logic [1:0] SOURCE_SLICE = 2'd2;
  localparam logic [1:0] SOURCE_FALLBACK = 2'd3;

  // SLICE REPORT
  localparam int RPT_KIND = 0;          // [1:0]
  localparam int RPT_LSQ_SLOT = 2;      // [8:2]
  localparam int RPT_ROB_TAG = 9;       // [17:9]
  localparam int RPT_STORE_PC = 18;     // [31:18]

  localparam logic [1:0] RPT_VIOLATION = 2'd1;
  localparam logic [1:0] RPT_MISFORWARD = 2'd2;

  // ENABLE BITS
  localparam int ENABLE_PREDICTION = 0;
  localparam int ENABLE_FORWARDING = 1;
  localparam int ENABLE_SLICE = 2;
  localparam int ENABLE_TRAINING = 3;

  // TABLE WORDS
  localparam int SSIT_ENTRY_W = 8;      // bit 7 valid, [6:0] set ID
  localparam int SP_ENTRY_W = 4;        // bit 3 valid, [2:0] slice
  localparam int TABLE_WORDS = 256;

  // IN-FLIGHT LOAD ENTRY
  localparam int ILT_ROB_TAG = 0;       // [8:0]
  localparam int ILT_PC = 9;            // [22:9]
  localparam int ILT_PRED_TAG = 23;     // [31:23]
  localparam int ILT_PRED_VALID = 32;
  localparam int ILT_SSID_VALID = 33;
  localparam int ILT_SSID = 34;         // [40:34]
  localparam int ILT_CLUSTER = 41;      // [43:41]
  localparam int ILT_FWD = 44;
  localparam int ILT_ENTRY_W = 45;
  localparam int ILT_ROW_W = 46;

  // HASHES
  function automatic logic [9:0] ssit_index(input logic [13:0] pc, input logic [15:0] seed);
    return pc[9:0] ^ {6'b0, pc[13:10]} ^ seed[9:0];
  endfunction

  function automatic logic [10:0] sp_index(input logic [13:0] pc, input logic [15:0] seed);
    return pc[10:0] ^ {8'b0, pc[13:11]} ^ seed[10:0];
  endfunction

endpackage
