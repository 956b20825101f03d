// ============================================================================
// jdir_pkg.sv : sizes, opcodes and field positions
// ============================================================================

package jdir_pkg;

  // ---------------------------------------------------------------- sizing
  localparam int SUBBANKS       = 2;
  localparam int BANKS          = 4;
  localparam int TOTAL_SUBBANKS = BANKS * SUBBANKS;
  localparam int SUBBANK_BITS   = (TOTAL_SUBBANKS > 4) ? 3 : 2;
  localparam int CHIPLETS       = 8;
  localparam int PORTS          = 8;

  // ---------------------------------------------------------------- address
  localparam int ADDR_BITS      = 48;
  localparam int LINE_ADDR_BITS = 42;   // address bits 47:6
  localparam int REGION_BITS    = 38;   // address bits 47:10
  localparam int SET_BITS       = 8;
  localparam int REGION_TAG_BITS = 30;  // address bits 47:18
  localparam int LINE_TAG_BITS  = 34;   // address bits 47:14
  localparam int LINE_SET_BITS  = 8;    // address bits 13:6

  // ---------------------------------------------------------------- tables
  localparam int INFLIGHT_ENTRIES = 16;
  localparam int INFLIGHT_BITS    = 4;
  localparam int OUTSTANDING_ENTRIES = 256;
  localparam int OUTSTANDING_BITS    = 8;
  localparam int SUBBANK_QUEUE_DEPTH = 8;   // request credits, top to sub-bank
  localparam int RSP_BUFFER_DEPTH    = 4;   // rsp credits, sub-bank to top
  localparam int INV_BUFFER_DEPTH    = 4;   // inv credits, sub-bank to top
  localparam int RX_REQUEST_CREDITS  = 8;
  localparam int RX_ACK_CREDITS      = 4;

  // ---------------------------------------------------------------- entries
  localparam int ENTRY_DATA_BITS  = 57;
  localparam int ENTRY_CHECK_BITS = 7;
  localparam int ENTRY_BITS       = 64;

  // Region entry: {tag[29:0], state[2:0], sharers[7:0], present[15:0]}
  localparam int RE_PRESENT_LSB = 0;
  localparam int RE_SHARERS_LSB = 16;
  localparam int RE_STATE_LSB   = 24;
  localparam int RE_TAG_LSB     = 27;

  localparam logic [2:0] REGION_INVALID   = 3'd0;
  localparam logic [2:0] REGION_SHARED    = 3'd1;
  localparam logic [2:0] REGION_EXCLUSIVE = 3'd2;
  localparam logic [2:0] REGION_SPLIT     = 3'd3;

  // Line entry: {spare[11:0] = 0, tag[33:0], state[2:0], sharers[7:0]}
  localparam int LE_SHARERS_LSB = 0;
  localparam int LE_STATE_LSB   = 8;
  localparam int LE_TAG_LSB     = 11;

  localparam logic [2:0] LINE_INVALID   = 3'd0;
  localparam logic [2:0] LINE_SHARED    = 3'd1;
  localparam logic [2:0] LINE_EXCLUSIVE = 3'd2;

  // ---------------------------------------------------------------- flits
  localparam int FLIT_BITS = 96;

  // Common fields of ingress and egress flits
  localparam int FLIT_OPCODE_LSB = 92;   // [95:92]
  localparam int FLIT_TAG_LSB    = 84;   // [91:84] transaction id or table index
  localparam int FLIT_ADDR_LSB   = 42;   // [83:42] line address, bits 47:6
  localparam int FLIT_CFG_REG_LSB = 76;  // [83:76] configuration register
  localparam int FLIT_SCOPE_BIT  = 40;   // invalidation scope, 1 = region
  localparam int FLIT_SHARERS_LSB = 32;  // [39:32] sharer vector of an I/O read
  localparam int FLIT_STATE_LSB  = 40;   // [41:40] line state of an I/O read
  localparam int FLIT_DATA_LSB   = 0;    // [31:0] configuration data
  localparam int FLIT_PRESENT_LSB = 0;   // [15:0] lines of a region invalidation

  // Ingress opcodes; opcode[3] selects the acknowledgment class
  localparam logic [3:0] OP_READ      = 4'h1;
  localparam logic [3:0] OP_WRITE     = 4'h2;
  localparam logic [3:0] OP_EVICT     = 4'h3;
  localparam logic [3:0] OP_IOREAD    = 4'h4;
  localparam logic [3:0] OP_CFG_WRITE = 4'h5;
  localparam logic [3:0] OP_CFG_READ  = 4'h6;
  localparam logic [3:0] OP_ACK       = 4'h8;

  // Egress opcodes
  localparam logic [3:0] OP_GRANT_SHARED    = 4'h1;
  localparam logic [3:0] OP_GRANT_EXCLUSIVE = 4'h2;
  localparam logic [3:0] OP_EVICT_DONE      = 4'h3;
  localparam logic [3:0] OP_IO_DATA         = 4'h4;
  localparam logic [3:0] OP_CFG_WRITE_ACK   = 4'h5;
  localparam logic [3:0] OP_CFG_READ_DATA   = 4'h6;
  localparam logic [3:0] OP_ERROR           = 4'h7;
  localparam logic [3:0] OP_INVALIDATE      = 4'h9;

  // ---------------------------------------------------------------- partition channels
  // req: {op[2:0], chiplet[2:0], txn[7:0], line_addr[41:0]}
  localparam int REQ_BITS        = 56;
  localparam int REQ_ADDR_LSB    = 0;
  localparam int REQ_TXN_LSB     = 42;
  localparam int REQ_CHIPLET_LSB = 50;
  localparam int REQ_OP_LSB      = 53;

  localparam logic [2:0] REQ_READ   = 3'd1;
  localparam logic [2:0] REQ_WRITE  = 3'd2;
  localparam logic [2:0] REQ_EVICT  = 3'd3;
  localparam logic [2:0] REQ_IOREAD = 3'd4;

  // rsp: {op[3:0], chiplet[2:0], txn[7:0], line_addr[41:0], state[1:0],
  //       sharers[7:0], index[3:0]}
  localparam int RSP_BITS        = 71;
  localparam int RSP_INDEX_LSB   = 0;
  localparam int RSP_SHARERS_LSB = 4;
  localparam int RSP_STATE_LSB   = 12;
  localparam int RSP_ADDR_LSB    = 14;
  localparam int RSP_TXN_LSB     = 56;
  localparam int RSP_CHIPLET_LSB = 64;
  localparam int RSP_OP_LSB      = 67;

  // inv: {grant, op[3:0], chiplet[2:0], txn[7:0], line_addr[41:0],
  //       targets[7:0], scope, present[15:0], index[3:0]}
  localparam int INV_BITS        = 87;
  localparam int INV_INDEX_LSB   = 0;
  localparam int INV_PRESENT_LSB = 4;
  localparam int INV_SCOPE_BIT   = 20;
  localparam int INV_TARGETS_LSB = 21;
  localparam int INV_ADDR_LSB    = 29;
  localparam int INV_TXN_LSB     = 71;
  localparam int INV_CHIPLET_LSB = 79;
  localparam int INV_OP_LSB      = 82;
  localparam int INV_GRANT_BIT   = 86;

  // cfg_inject: {double, store, subbank[2:0]}, valid for one cycle
  localparam int INJECT_BITS        = 5;
  localparam int INJECT_SUBBANK_LSB = 0;
  localparam int INJECT_STORE_BIT   = 3;   // 0 region store, 1 line store
  localparam int INJECT_DOUBLE_BIT  = 4;

  // ---------------------------------------------------------------- configuration registers
  localparam logic [7:0] CFG_ID            = 8'h00;
  localparam logic [7:0] CFG_STATUS        = 8'h01;
  localparam logic [7:0] CFG_ECC_CORRECTED = 8'h02;
  localparam logic [7:0] CFG_ECC_UNCORRECTABLE = 8'h03;
  localparam logic [7:0] CFG_PROTOCOL_ERRORS   = 8'h04;
  localparam logic [7:0] CFG_INJECT        = 8'h05;
  localparam logic [7:0] CFG_SCRATCH       = 8'h06;
  localparam logic [31:0] ID_VALUE         = 32'h4A44_4952;

  // ---------------------------------------------------------------- test
  localparam int SCAN_GROUPS        = 5;
  localparam int CHAINS_PER_GROUP   = 12;
  localparam int TOP_CHAINS         = 16;
  localparam int SCAN_CHAINS        = TOP_CHAINS + BANKS * CHAINS_PER_GROUP;
  localparam int TEST_REGISTER_BITS = 8;

  // ---------------------------------------------------------------- sub-bank pipeline
  // Operation kinds carried down the lookup pipeline
  localparam logic [2:0] KIND_REQUEST = 3'd0;
  localparam logic [2:0] KIND_INSTALL = 3'd1;   // split: write one line entry
  localparam logic [2:0] KIND_CHECK   = 3'd2;   // merge: read one line entry
  localparam logic [2:0] KIND_DELETE  = 3'd3;   // merge or split victim: delete one line entry
  localparam logic [2:0] KIND_MERGE   = 3'd4;   // merge: rewrite the region entry
  localparam logic [2:0] KIND_FINISH  = 3'd5;   // split victim: send the region invalidation

  // Split/merge engine jobs
  localparam logic [1:0] JOB_SPLIT  = 2'd0;
  localparam logic [1:0] JOB_MERGE  = 2'd1;
  localparam logic [1:0] JOB_VICTIM = 2'd2;

  localparam int OUTPUT_QUEUE_DEPTH = 4;    // per channel, behind the stage-8 decision
  localparam int SETS               = 256;

endpackage
