// Field widths, message layouts and the records passed between partition units.
package obr_pkg;

  // WIDTHS
  localparam int ID_W = 48;
  localparam int NODE_W = 9;
  localparam int LEVEL_W = 8;
  localparam int QTY_W = 32;
  localparam int TOTAL_W = 41;
  localparam int SEQ_W = 48;
  localparam int TAG_W = 13;
  localparam int PRICE_W = 32;

  // FEED EVENT
  typedef enum logic [1:0] {
    EV_ADD = 2'd0,
    EV_DELETE = 2'd1,
    EV_EXECUTE = 2'd2,
    EV_REPLACE = 2'd3
  } ev_type_e;

  typedef struct packed {
    logic [7:0] reserved_hi;
    logic [QTY_W-1:0] quantity;
    logic [PRICE_W-1:0] price;
    logic [ID_W-1:0] id;
    logic reserved_lo;
    logic side;
    logic [2:0] symbol;
    logic pair;
    ev_type_e kind;
  } feed_event_t;

  // OWN ORDER
  typedef enum logic [1:0] {
    OWN_NEW = 2'd0,
    OWN_MODIFY = 2'd1,
    OWN_CANCEL = 2'd2,
    OWN_RESERVED = 2'd3
  } own_op_e;

  typedef struct packed {
    logic [12:0] reserved;
    logic [QTY_W-1:0] quantity;
    logic [4:0] offset;
    logic side;
    logic [2:0] symbol;
    logic [4:0] slot;
    logic [2:0] venue;
    own_op_e op;
  } own_order_t;

  // POSITION UPDATE
  typedef enum logic [2:0] {
    RSN_NEW = 3'd0,
    RSN_RESIZE = 3'd1,
    RSN_REQUEUE = 3'd2,
    RSN_CANCEL = 3'd3,
    RSN_AHEAD = 3'd4,
    RSN_REJECT = 3'd5
  } reason_e;

  typedef struct packed {
    logic [TAG_W-1:0] tag;
    logic [31:0] ahead;
    logic [LEVEL_W-1:0] level;
    reason_e reason;
    logic [4:0] slot;
    logic [2:0] venue;
  } update_t;

  // SRAM WORDS
  typedef struct packed {
    logic valid;
    logic [ID_W-1:0] id;
    logic [NODE_W-1:0] node;
  } hash_way_t;

  typedef struct packed {
    logic [5:0] unused;
    hash_way_t way1;
    logic [5:0] unused0;
    hash_way_t way0;
  } hash_word_t;

  typedef struct packed {
    logic [19:0] unused;
    logic valid;
    logic side;
    logic [LEVEL_W-1:0] level;
    logic [QTY_W-1:0] quantity;
    logic [SEQ_W-1:0] seq;
    logic [NODE_W-1:0] prev;
    logic [NODE_W-1:0] next;
  } node_word_t;

  typedef struct packed {
    logic [3:0] unused;
    logic nonempty;
    logic [TOTAL_W-1:0] total;
    logic [NODE_W-1:0] tail;
    logic [NODE_W-1:0] head;
  } level_word_t;

  // BOOK QUEUE OPERATION (front end to back end)
  typedef enum logic [2:0] {
    OP_ADD = 3'd0,        // node = F from the free list, level = new level
    OP_DELETE = 3'd1,     // node = X
    OP_EXECUTE = 3'd2,    // node = X, quantity = executed quantity
    OP_REPLACE = 3'd3,    // node = X, level, side, quantity = new values, all in window
    OP_OWN = 3'd4,        // own order in own
    OP_BOOK_READ = 3'd5   // node[8:0] = index, side = 1 for the node table
  } op_kind_e;

  typedef struct packed {
    op_kind_e kind;
    logic [TAG_W-1:0] opnum;
    logic [NODE_W-1:0] node;
    logic [LEVEL_W-1:0] level;
    logic side;
    logic [QTY_W-1:0] quantity;
    logic [ID_W-1:0] id;
    own_order_t own;
  } book_op_t;

  // OWN TABLE RECORD (back end to own table)
  typedef struct packed {
    logic is_own;                  // 0 removal, 1 own order
    logic [TAG_W-1:0] opnum;
    logic [LEVEL_W-1:0] level;     // removal: the order's level
    logic [SEQ_W-1:0] seq;         // removal: the order's sequence; own: the counter now
    logic [TOTAL_W-1:0] amount;    // removal: quantity removed; own: the own order's level total
    own_order_t own;
  } own_record_t;

  // DROP REASONS
  typedef enum logic [1:0] {
    DROP_WINDOW = 2'd0,
    DROP_UNKNOWN = 2'd1,
    DROP_DUPLICATE = 2'd2,
    DROP_FULL = 2'd3
  } drop_e;

  // HASH FUNCTIONS
  // CRC-16 (polynomial 0x1021, initial value 0) of the ID, most significant bit first. The two
  // halves index H0 and H1; a CRC keeps IDs that differ only in a few bytes apart in both tables.
  function automatic logic [15:0] id_crc(input logic [ID_W-1:0] id);
    logic [15:0] crc;
    logic feedback;
    crc = '0;
    for (int bit_index = ID_W - 1; bit_index >= 0; bit_index--) begin
      feedback = crc[15] ^ id[bit_index];
      crc = {crc[14:0], 1'b0};
      if (feedback) crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

endpackage
