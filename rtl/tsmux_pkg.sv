// Multiplexer constants and formats

package tsmux_pkg;

  // Sizes
  // Programs at the first synthesis: 48 came nearest to 50,000 cells
  localparam int PROGRAMS_DEFAULT = 48;
  localparam int NUM_STREAMS     = 16;
  localparam int RING_SRAMS      = 8;
  localparam int RING_WORDS      = 32;
  localparam int SEGMENT_WORDS   = 8;
  localparam int INITIAL_CREDITS = 4;
  localparam int JOB_DEPTH       = 32;
  localparam int REPLY_DEPTH     = 4;
  localparam int SLOT_CYCLES     = 12;
  localparam int DUE_LAG_SLOTS   = 3;

  // Transport stream constants
  localparam int TS_BYTES        = 188;
  localparam int TS_PAYLOAD      = 184;
  localparam int PCR_FIELD_BYTES = 8;
  localparam logic [12:0] NULL_PID = 13'h1FFF;

  // Bucket charges and widths
  localparam int TB_CHARGE  = 188;
  localparam int MB_CHARGE  = 184;
  localparam int TB_BITS    = 10;
  localparam int MB_BITS    = 20;
  localparam int EB_BITS    = 22;
  localparam int FRAC_BITS  = 8;
  localparam int KEY_BITS   = 16;

  // Configuration opcodes
  localparam logic [7:0] OP_NOP        = 8'h00;
  localparam logic [7:0] OP_LOAD       = 8'h01;
  localparam logic [7:0] OP_CTX_WRITE  = 8'h02;
  localparam logic [7:0] OP_CTX_READ   = 8'h03;
  localparam logic [7:0] OP_RATE       = 8'h04;
  localparam logic [7:0] OP_STC_OFFSET = 8'h05;
  localparam logic [7:0] OP_STATUS     = 8'h06;
  localparam logic [7:0] OP_IDENTITY   = 8'h07;

  // Identity word
  localparam logic [7:0] MAJOR_REVISION = 8'h05;

  // Reply status bits
  localparam int ST_BAD_OPCODE = 0;
  localparam int ST_BAD_INDEX  = 1;
  localparam int ST_RATE_SUM   = 2;

  // Largest accepted sum of stream rates, in 1/65536 of the link
  localparam int RATE_SUM_MAX = 65408;

  // Context word fields
  localparam int CTX_PID_LSB       = 0;
  localparam int CTX_STREAM_ID_LSB = 16;
  localparam int CTX_STREAM_LSB    = 24;
  localparam int CTX_ENABLE_BIT    = 28;
  localparam int CTX_PCR_BIT       = 29;
  localparam int CTX_TB_LEAK_LSB   = 32;
  localparam int CTX_MB_LEAK_LSB   = 48;
  localparam int CTX_EB_LEAK_LSB   = 64;
  localparam int CTX_TB_SIZE_LSB   = 96;
  localparam int CTX_MB_SIZE_LSB   = 128;
  localparam int CTX_EB_SIZE_LSB   = 160;

  // Job from the scheduler to the packetizer
  typedef struct packed {
    logic [5:0]  program_number;
    logic [3:0]  stream;
    logic [12:0] pid;
    logic [7:0]  stream_id;
    logic [3:0]  cc;
    logic        start;
    logic        pcr;
    logic [2:0]  ring_sram;
    logic [7:0]  ring_addr;
    logic [3:0]  first_byte;
    logic [7:0]  chunk;
    logic        au_end;
  } job_t;

  // Release from the packetizer to the core
  typedef struct packed {
    logic [5:0]  program_number;
    logic [3:0]  stream;
    logic [3:0]  words;
    logic        start;
    logic [23:0] au_left;
    logic [3:0]  next_byte;
  } release_t;

  // Segment written by ingress
  typedef struct packed {
    logic [5:0]  program_number;
    logic [3:0]  words;
    logic        au_start;
    logic        au_end;
  } segment_t;

endpackage
