package hnsf_pkg;

  // sizes
  localparam int CLUSTERS = 32;
  localparam int BANKS = 4;
  localparam int WAYS = 8;
  localparam int SETS = 256;
  localparam int TAG_BITS = 26;
  localparam int LINE_ADDR_BITS = 42;
  localparam int TT_DEPTH_MAX = 32;
  localparam int VICTIMS_PER_BANK = 4;
  localparam int VICTIMS = BANKS * VICTIMS_PER_BANK;
  localparam int COMPACK_ENTRIES = 16;

  // fixed mesh node ids
  localparam logic [5:0] MEMORY_ID = 6'h20;

  // entry states
  localparam logic [1:0] ST_I = 2'd0;
  localparam logic [1:0] ST_S = 2'd1;
  localparam logic [1:0] ST_E = 2'd2;
  localparam logic [1:0] ST_M = 2'd3;

  // bank operations
  localparam logic [2:0] OP_LOOKUP = 3'd0;
  localparam logic [2:0] OP_ADD_SHARER = 3'd1;
  localparam logic [2:0] OP_MAKE_UNIQUE = 3'd2;
  localparam logic [2:0] OP_REMOVE_SHARER = 3'd3;
  localparam logic [2:0] OP_SET_PRESENCE = 3'd4;

  // way entry fields
  localparam int ENT_PRES_LSB = 0;
  localparam int ENT_TAG_LSB = 32;
  localparam int ENT_STATE_LSB = 58;
  localparam int ENT_PARITY_LSB = 60;

  // every channel: opcode 0 returns a link credit
  localparam logic [3:0] OPC_LCRD_RETURN = 4'd0;

  // REQ in
  localparam logic [3:0] REQ_READ_SHARED = 4'd1;
  localparam logic [3:0] REQ_READ_UNIQUE = 4'd2;
  localparam logic [3:0] REQ_EVICT = 4'd3;
  localparam logic [3:0] REQ_WRITE_BACK_FULL = 4'd4;
  localparam logic [3:0] REQ_WRITE_UNIQUE_FULL_STASH = 4'd5;

  // SNP out
  localparam logic [3:0] SNP_SHARED = 4'd1;
  localparam logic [3:0] SNP_UNIQUE = 4'd2;
  localparam logic [3:0] SNP_MAKE_INVALID = 4'd3;
  localparam logic [3:0] SNP_STASH_OFFER = 4'd4;

  // RSP out
  localparam logic [3:0] RSP_COMP = 4'd1;
  localparam logic [3:0] RSP_COMP_DBID = 4'd2;
  localparam logic [3:0] RSP_DBID = 4'd3;
  localparam logic [3:0] RSP_MEM_READ = 4'd4;
  localparam logic [3:0] RSP_MEM_WRITE = 4'd5;

  // RSP in
  localparam logic [3:0] RSP_SNP_RESP = 4'd1;
  localparam logic [3:0] RSP_COMP_ACK = 4'd2;
  localparam logic [3:0] RSP_STASH_ACCEPT = 4'd3;
  localparam logic [3:0] RSP_STASH_DECLINE = 4'd4;
  localparam logic [3:0] RSP_MEM_WRITE_ACK = 4'd5;

  // DAT in
  localparam logic [3:0] DAT_SNP_RESP_DATA = 4'd1;
  localparam logic [3:0] DAT_COPY_BACK_WR_DATA = 4'd2;
  localparam logic [3:0] DAT_NON_COPY_BACK_WR_DATA = 4'd3;

  // DAT out
  localparam logic [3:0] DAT_COMP_DATA = 4'd1;
  localparam logic [3:0] DAT_STASH_DATA = 4'd2;
  localparam logic [3:0] DAT_MEM_WR_DATA = 4'd3;

  // resp field
  localparam logic [2:0] RESP_I = 3'd0;
  localparam logic [2:0] RESP_SC = 3'd1;
  localparam logic [2:0] RESP_UC = 3'd2;
  localparam logic [2:0] RESP_UD = 3'd3;

  // REQ flit fields
  localparam int REQ_OPCODE_LSB = 0;
  localparam int REQ_TXN_LSB = 4;
  localparam int REQ_SRC_LSB = 12;
  localparam int REQ_ADDR_LSB = 18;
  localparam int REQ_STASH_TGT_LSB = 66;

  // SNP flit fields
  localparam int SNP_OPCODE_LSB = 0;
  localparam int SNP_TXN_LSB = 4;
  localparam int SNP_TGT_LSB = 12;
  localparam int SNP_ADDR_LSB = 18;

  // RSP flit fields
  localparam int RSP_OPCODE_LSB = 0;
  localparam int RSP_TXN_LSB = 4;
  localparam int RSP_ID_LSB = 12;
  localparam int RSP_RESP_LSB = 18;
  localparam int RSP_ADDR_LSB = 21;
  localparam int RSP_DBID_LSB = 21;

  // DAT flit fields
  localparam int DAT_OPCODE_LSB = 0;
  localparam int DAT_TXN_LSB = 4;
  localparam int DAT_ID_LSB = 12;
  localparam int DAT_RESP_LSB = 18;
  localparam int DAT_BEAT_LSB = 21;
  localparam int DAT_DATA_LSB = 32;

  // stash data and its CompAck carry this bit in TxnID
  localparam logic [7:0] STASH_TXN_FLAG = 8'h80;

  // error kinds
  localparam logic [2:0] ERR_TAG_PARITY = 3'd1;
  localparam logic [2:0] ERR_PRESENCE_PARITY = 3'd2;
  localparam logic [2:0] ERR_HOME_MISMATCH = 3'd3;
  localparam logic [2:0] ERR_PROTOCOL = 3'd4;

  // modes
  localparam logic [1:0] MODE_BROADCAST = 2'd0;
  localparam logic [1:0] MODE_TRACKING = 2'd1;
  localparam logic [1:0] MODE_FILTERED = 2'd2;

endpackage
