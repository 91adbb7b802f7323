// Sizes, field layouts and partition link formats of the extent read-cache index.
package erc_pkg;

  // SIZES
  localparam int WAYS       = 8;
  localparam int SETS       = 256;
  localparam int SET_W      = 8;
  localparam int BANKS      = 4;
  localparam int FILLS      = 24;
  localparam int FILL_W     = 5;
  localparam int MAX_COUNT  = 32;
  localparam int MAX_PIECES = 2 * WAYS + 1;

  // SCAN CHAINS
  localparam int BANK_CHAINS       = 10;
  localparam int SEQ_CHAINS        = 14;
  localparam int TOP_CORE_CHAINS   = 14;
  localparam int TOP_FABRIC_CHAINS = 1;
  localparam int SEQ_CHAIN_BASE    = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN_BASE    = SEQ_CHAIN_BASE + SEQ_CHAINS;
  localparam int SCAN_CHAINS       = TOP_CHAIN_BASE + TOP_CORE_CHAINS + TOP_FABRIC_CHAINS;

  // LINK BUFFER DEPTHS
  // Each is the receiver's buffer size and the sender's credit count after reset.
  localparam int LOOKUP_DEPTH     = 4;   // bank lookup input
  localparam int UPDATE_DEPTH     = 2;   // bank update input
  localparam int BEAT_DEPTH       = 4;   // hub piece buffer, one per bank
  localparam int SEQ_BEAT_DEPTH   = 6;   // sequencer piece input
  localparam int CMD_INFO_DEPTH   = 16;  // sequencer command records
  localparam int SEQ_UPDATE_DEPTH = 4;   // sequencer update input
  localparam int DESC_DEPTH       = 5;   // west-edge descriptor buffer, in pairs

  // DESCRIPTOR KINDS
  localparam logic [1:0] KIND_HIT     = 2'd0;
  localparam logic [1:0] KIND_MISS    = 2'd1;
  localparam logic [1:0] KIND_PENDING = 2'd2;
  localparam logic [1:0] KIND_ERROR   = 2'd3;

  // ERROR CAUSES, in the slot field of an error descriptor
  localparam int CAUSE_RESERVED = 0;  // a reserved command bit is set
  localparam int CAUSE_COUNT    = 1;  // count is 0 or over 32
  localparam int CAUSE_WRAP     = 2;  // the read runs past region 0xFFFFFFFF

  // INDEX ENTRY, one way of one set
  typedef struct packed {
    logic [10:0] parity;    // [127:117]
    logic [7:0]  epoch;     // [116:109]
    logic [27:0] slot;      // [108:81]
    logic [7:0]  len_m1;    // [80:73]
    logic [7:0]  start;     // [72:65]
    logic [31:0] region;    // [64:33]
    logic [31:0] volume;    // [32:1]
    logic        valid;     // [0]
  } entry_t;

  // COMMAND PORT
  typedef struct packed {
    logic [64:0] reserved;  // [159:95]
    logic        no_alloc;  // [94]
    logic [5:0]  count;     // [93:88]
    logic [7:0]  offset;    // [87:80]
    logic [31:0] region;    // [79:48]
    logic [31:0] volume;    // [47:16]
    logic [15:0] tag;       // [15:0]
  } cmd_t;

  // DESCRIPTOR PORT, one lane
  typedef struct packed {
    logic [5:0]  reserved;  // [63:58]
    logic        last;      // [57]
    logic [27:0] slot;      // [56:29]
    logic [5:0]  length;    // [28:23]
    logic [4:0]  offset;    // [22:18]
    logic [15:0] tag;       // [17:2]
    logic [1:0]  kind;      // [1:0]
  } desc_t;

  // BACKEND PORT
  typedef struct packed {
    logic [12:0] reserved;  // [127:115]
    logic        tag_valid; // [114]
    logic [4:0]  fill_tag;  // [113:109]
    logic [27:0] slot;      // [108:81]
    logic [7:0]  len_m1;    // [80:73]
    logic [7:0]  start;     // [72:65]
    logic [31:0] region;    // [64:33]
    logic [31:0] volume;    // [32:1]
    logic        op;        // [0], 0 install, 1 invalidate
  } bk_t;

  // HUB TO BANK: LOOKUP
  typedef struct packed {
    logic [7:0]  set;
    logic [31:0] volume;
    logic [31:0] region;
    logic [7:0]  first;     // first block offset in the region
    logic [7:0]  last;      // last block offset in the region
  } lookup_t;

  // HUB TO BANK: INSTALL OR INVALIDATE
  typedef struct packed {
    logic        invalidate;
    logic        write;     // install: write the index
    logic        token;     // install: return a release token for fill_tag
    logic [4:0]  fill_tag;
    logic [7:0]  set;
    logic [27:0] slot;
    logic [7:0]  len_m1;
    logic [7:0]  start;
    logic [31:0] region;
    logic [31:0] volume;
  } bank_update_t;

  // PIECE
  // The offset counts from the lookup's first block on the bank's output and
  // from the command's first block on the sequencer's input.
  typedef struct packed {
    logic        hit;
    logic [4:0]  offset;
    logic [5:0]  length;    // 1 to 32
    logic [27:0] slot;      // hit: slot of the piece's first block
  } piece_t;

  // PIECE BEAT, bank to hub and hub to sequencer
  // The token, if any, takes effect after the beat's pieces. done marks the
  // last piece of a lookup (bank) or of a command (hub).
  typedef struct packed {
    logic        token_valid;
    logic [4:0]  token_tag;
    logic        done;
    logic [1:0]  count;     // pieces in the beat, 0 to 2, piece0 first
    piece_t      piece1;
    piece_t      piece0;
  } beat_t;

  // HUB TO SEQUENCER: COMMAND RECORD, one per accepted command
  typedef struct packed {
    logic        error;     // malformed: one error descriptor, no pieces
    logic [2:0]  cause;
    logic        no_alloc;
    logic [15:0] tag;
    logic [31:0] volume;
    logic [31:0] region;    // region of the first block
    logic [7:0]  first;     // first block offset
    logic [5:0]  count;
  } cmd_info_t;

  // HUB TO SEQUENCER: INSTALL OR INVALIDATE, for the fill table
  typedef struct packed {
    logic        invalidate;
    logic        tag_valid;
    logic [4:0]  fill_tag;
    logic [31:0] volume;
    logic [31:0] region;
    logic [7:0]  start;
    logic [7:0]  last;
  } seq_update_t;

  // SEQUENCER TO HUB: VERDICT, one per update, in order
  typedef struct packed {
    logic write;
    logic token;
  } verdict_t;

  // HASH
  function automatic logic [1:0] bank_of(logic [31:0] volume, logic [31:0] region);
    logic [1:0] fold;
    fold = '0;
    for (int i = 0; i < 16; i++) fold ^= volume[2*i +: 2];
    return region[1:0] ^ fold;
  endfunction

  function automatic logic [7:0] set_of(logic [31:0] volume, logic [31:0] region);
    logic [31:0] upper;
    upper = {2'b00, region[31:2]};
    return volume[7:0] ^ volume[15:8] ^ volume[23:16] ^ volume[31:24]
         ^ upper[7:0] ^ upper[15:8] ^ upper[23:16] ^ upper[31:24];
  endfunction

  // PARITY over bits 116 to 1 of an entry, bit i of parity covering every bit j with (j - 1) mod 11 == i
  function automatic logic [10:0] parity_of(entry_t entry);
    logic [127:0] bits;
    logic [10:0]  parity;
    bits   = entry;
    parity = '0;
    for (int j = 1; j <= 116; j++) parity[(j - 1) % 11] ^= bits[j];
    return parity;
  endfunction

endpackage
