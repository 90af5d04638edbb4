// Hacksaw-LSC package
package lsc_pkg;

  // Sizes
  parameter int SNOOP_ENTRIES = 32;
  parameter int SNOOP_INDEX_W = $clog2(SNOOP_ENTRIES);
  parameter int FIFO_DEPTH = 128;
  parameter int FIFO_PTR_W = $clog2(FIFO_DEPTH);
  parameter int CREDIT_MAX = 15;
  parameter int CREDIT_TURNAROUND = 8;

  // Flit widths
  parameter int REQ_W = 128;
  parameter int RSP_W = 64;
  parameter int DAT_W = 624;
  parameter int LINE_W = 512;
  parameter int BE_W = 64;
  parameter int HDR_W = 48;
  parameter int TXNID_W = 12;
  parameter int FILL_W = 288;

  // Flit fields
  parameter int REQ_OPCODE_LSB = 12;
  parameter int REQ_OPCODE_W = 7;
  parameter int RSP_OPCODE_LSB = 12;
  parameter int RSP_OPCODE_W = 5;
  parameter int DAT_BE_LSB = 512;
  parameter int DAT_HDR_LSB = 576;
  parameter int DAT_TXNID_LSB = 576;
  parameter int DAT_OPCODE_LSB = 588;
  parameter int DAT_OPCODE_W = 4;

  // Opcodes
  parameter logic [REQ_OPCODE_W-1:0] REQ_LCRD_RETURN = 7'h00;
  parameter logic [RSP_OPCODE_W-1:0] RSP_LCRD_RETURN = 5'h00;
  parameter logic [RSP_OPCODE_W-1:0] RSP_SNP_RESP = 5'h01;
  parameter logic [DAT_OPCODE_W-1:0] DAT_LCRD_RETURN = 4'h0;
  parameter logic [DAT_OPCODE_W-1:0] DAT_SNP_RESP_DATA = 4'h1;
  parameter logic [DAT_OPCODE_W-1:0] DAT_COPYBACK_WR = 4'h2;
  parameter logic [DAT_OPCODE_W-1:0] DAT_NONCOPYBACK_WR = 4'h3;

  // Fault causes
  parameter int FAULT_CAUSES = 11;
  parameter int CAUSE_REQ_MISMATCH = 0;
  parameter int CAUSE_DAT_MISMATCH = 1;
  parameter int CAUSE_SNOOP_HEADER = 2;
  parameter int CAUSE_CRC_COPIES = 3;
  parameter int CAUSE_CRC_READOUT = 4;
  parameter int CAUSE_SNOOP_TIMEOUT = 5;
  parameter int CAUSE_COLLISION = 6;
  parameter int CAUSE_SKEW_WATCHDOG = 7;
  parameter int CAUSE_TRAIL_AHEAD = 8;
  parameter int CAUSE_PROTOCOL = 9;
  parameter int CAUSE_BIST = 10;

  // Control word defaults
  parameter logic [11:0] SKEW_LIMIT_DEFAULT = 12'd128;
  parameter logic [11:0] SNOOP_TIMEOUT_DEFAULT = 12'd256;

  // Macros
  parameter int MACROS = 22;
  parameter int REQ_MACROS = 2;
  parameter int DAT_MACROS = 10;
  parameter int SNOOP_MACROS = 10;

  // BIST broadcast command: {clear, valid, write, data, address}
  parameter int BIST_ADDR_W = 7;
  parameter int BIST_CMD_W = 4 + BIST_ADDR_W;
  parameter int BIST_CMD_CLEAR = 10;
  parameter int BIST_CMD_VALID = 9;
  parameter int BIST_CMD_WRITE = 8;
  parameter int BIST_CMD_DATA = 7;

endpackage
