package bpe_pkg;

  // hash fields
  localparam int HASH_W   = 32;
  localparam int BANK_W   = 2;
  localparam int BUCKET_W = 9;
  localparam int TAG_W    = 12;
  localparam int TAG_LSB  = BANK_W + BUCKET_W;

  // log positions in 4-byte words
  localparam int OFFSET_W     = 19;
  localparam int UNIT_WORDS   = 1024;
  localparam int UNIT_BEATS   = 256;
  localparam int ZONE_W       = 4;
  localparam int ZONE_LSB     = OFFSET_W - ZONE_W;
  localparam logic [15:0] UNIT_MAGIC = 16'hB9E1;
  localparam logic [15:0] NO_RECORD  = 16'hFFFF;

  // index slot: valid, tag, offset
  localparam int SLOT_W   = 32;
  localparam int SLOTS    = 4;
  localparam int BUCKET_BITS = SLOT_W * SLOTS;

  // batch limits
  localparam int MAX_PUTS   = 64;
  localparam int MAX_KEY    = 64;
  localparam int MAX_VALUE  = 2048;

  // lookup ids and credits
  localparam int LOOKUP_ID_W   = 5;
  localparam int BANK_CREDITS  = 8;
  localparam int REC_CREDITS   = 8;
  localparam int RREC_CREDITS  = 8;

  // bank operations
  typedef enum logic [2:0] {
    OP_NONE     = 3'd0,
    OP_UPDATE   = 3'd1,
    OP_LOOKUP   = 3'd2,
    OP_COMMIT   = 3'd3,
    OP_ROLLBACK = 3'd4,
    OP_CLEAR    = 3'd5,
    OP_SCRUB    = 3'd6
  } op_e;

  // record stream beats into the packer
  typedef enum logic [1:0] {
    REC_HEAD = 2'd0,
    REC_BODY = 2'd1,
    REC_END  = 2'd2,
    REC_CMD  = 2'd3
  } rec_e;

  // packer commands
  typedef enum logic [3:0] {
    CMD_NONE        = 4'd0,
    CMD_OPEN_LOG    = 4'd1,
    CMD_RECOVER     = 4'd2,
    CMD_SET_TIMEOUT = 4'd3
  } cmd_e;

  // recovered items out of the packer
  typedef enum logic [1:0] {
    RREC_RECORD   = 2'd0,
    RREC_COMMIT   = 2'd1,
    RREC_ROLLBACK = 2'd2,
    RREC_DONE     = 2'd3
  } rrec_e;

  // log record types, word 1 bits 27:24
  typedef enum logic [3:0] {
    RT_PAD     = 4'd0,
    RT_PUT     = 4'd1,
    RT_COMMIT  = 4'd2,
    RT_ABORT   = 4'd3,
    RT_RESTART = 4'd4
  } record_e;

  // packer states
  typedef enum logic [1:0] {
    LOG_CLOSED     = 2'd0,
    LOG_OPEN       = 2'd1,
    LOG_RECOVERING = 2'd2
  } log_state_e;

  // ring register addresses
  localparam logic [6:0] REG_ID                = 7'h00;
  localparam logic [6:0] REG_CONTROL           = 7'h01;
  localparam logic [6:0] REG_FIRST_SEQUENCE    = 7'h02;
  localparam logic [6:0] REG_IDLE_TIMEOUT      = 7'h03;
  localparam logic [6:0] REG_STATUS            = 7'h04;
  localparam logic [6:0] REG_NEXT_SEQUENCE     = 7'h05;
  localparam logic [6:0] REG_WRITE_OFFSET      = 7'h06;
  localparam logic [6:0] REG_DURABLE_OFFSET    = 7'h07;
  localparam logic [6:0] REG_BATCHES_COMMITTED = 7'h08;
  localparam logic [6:0] REG_BATCHES_ABORTED   = 7'h09;
  localparam logic [6:0] REG_RECOVERED_BATCHES = 7'h0A;
  localparam logic [6:0] REG_LAST_COMMIT       = 7'h0B;
  localparam logic [6:0] REG_REPLACEMENTS_LOW  = 7'h0C;
  localparam logic [6:0] REG_REPLACEMENTS_HIGH = 7'h0D;
  localparam logic [31:0] ENGINE_ID            = 32'h42504531;
  localparam logic [31:0] IDLE_TIMEOUT_RESET   = 32'd1024;

  // CRC-32C, reflected
  localparam logic [31:0] CRC32C_POLY = 32'h82F63B78;
  localparam logic [31:0] CRC32C_INIT = 32'hFFFFFFFF;

endpackage
