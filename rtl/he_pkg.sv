// Shared types and encodings of the home-slice coherence engine.
package he_pkg;

  // SIZES
  localparam int CONTEXTS = 48;               // handler contexts, 0 to CONTEXTS-1
  localparam int RESERVED_CONTEXT = CONTEXTS - 1;  // kept for unlocked write-backs
  localparam int VICTIM_ENTRIES = 4;
  localparam int LOCK_ENTRIES = CONTEXTS + VICTIM_ENTRIES;
  localparam int CTX_BITS = 6;
  localparam int NODE_BITS = 6;
  localparam int ADDR_BITS = 40;              // line address
  localparam int SET_BITS = 8;
  localparam int TAG_BITS = ADDR_BITS - SET_BITS;
  localparam int WAYS = 8;
  localparam int PC_BITS = 10;
  localparam int FIFO_DEPTH = 4;              // flits per virtual channel, each direction
  localparam int FLIT_BITS = 320;
  localparam int HEADER_BITS = 64;
  localparam int BEAT_BITS = 256;

  // VIRTUAL CHANNELS
  localparam logic VC_REQUEST = 1'b0;
  localparam logic VC_RESPONSE = 1'b1;

  // MESSAGE TYPES
  typedef enum logic [3:0] {
    MSG_NONE        = 4'd0,
    MSG_GETS        = 4'd1,   // node to home, request channel
    MSG_GETX        = 4'd2,   // node to home, request channel
    MSG_PUTX        = 4'd3,   // node to home, response channel, two beats
    MSG_INV_ACK     = 4'd4,   // node to home, response channel
    MSG_RECALL_DATA = 4'd5,   // node to home, response channel, two beats
    MSG_RECALL_RACE = 4'd6,   // node to home, response channel
    MSG_INV         = 4'd8,   // home to node, request channel
    MSG_RECALL_S    = 4'd9,   // home to node, request channel
    MSG_RECALL_X    = 4'd10,  // home to node, request channel
    MSG_DATA_S      = 4'd11,  // home to node, response channel, two beats
    MSG_DATA_X      = 4'd12,  // home to node, response channel, two beats
    MSG_WB_ACK      = 4'd13   // home to node, response channel
  } msg_type_t;

  // FLIT HEADER
  typedef struct packed {
    logic                 reserved;   // [63]
    logic                 beat;       // [62]
    logic [ADDR_BITS-1:0] address;    // [61:22]
    logic [CTX_BITS-1:0]  context_id; // [21:16]
    logic [NODE_BITS-1:0] destination;// [15:10]
    logic [NODE_BITS-1:0] source;     // [9:4]
    logic [3:0]           msg;        // [3:0]
  } header_t;

  // MEMORY REQUEST WORD
  typedef struct packed {
    logic [15:0]          reserved;   // [63:48]
    logic                 write;      // [47]
    logic                 beat;       // [46]
    logic [CTX_BITS-1:0]  tag;        // [45:40]
    logic [ADDR_BITS-1:0] address;    // [39:0]
  } mem_request_t;

  // DIRECTORY ENTRY
  typedef enum logic [1:0] {
    DIR_I = 2'd0,
    DIR_S = 2'd1,
    DIR_M = 2'd2,
    DIR_T = 2'd3
  } dir_state_t;

  typedef struct packed {
    logic [7:0]           check;      // [127:120] SEC-DED check bits
    logic [15:0]          spare;      // [119:104] zero
    logic [NODE_BITS-1:0] owner;      // [103:98]
    dir_state_t           state;      // [97:96]
    logic [TAG_BITS-1:0]  tag;        // [95:64]
    logic [63:0]          sharers;    // [63:0]
  } dir_entry_t;

  // Status word that DIRRD writes and that DIRWR takes its way, state and owner from.
  typedef struct packed {
    logic [ADDR_BITS-1:0] address;    // [63:24] line address held by the way
    logic [8:0]           spare;      // [23:15]
    logic [NODE_BITS-1:0] owner;      // [14:9]
    logic                 state_high; // [8]
    dir_state_t           state;      // [7:6]
    logic [2:0]           way;        // [5:3]
    logic                 none;       // [2] miss, no free way and no victim
    logic                 free;       // [1] miss, way is invalid
    logic                 hit;        // [0]
  } dir_status_t;

  // MICROINSTRUCTION
  typedef enum logic [5:0] {
    OP_NOP    = 6'h00,
    OP_ADD    = 6'h01,
    OP_SUB    = 6'h02,
    OP_AND    = 6'h03,
    OP_OR     = 6'h04,
    OP_XOR    = 6'h05,
    OP_ANDN   = 6'h06,
    OP_SHL    = 6'h07,
    OP_SHR    = 6'h08,
    OP_SETB   = 6'h09,
    OP_CLRB   = 6'h0A,
    OP_EXT    = 6'h0B,
    OP_INS    = 6'h0C,
    OP_FNS    = 6'h0D,
    OP_BEQ    = 6'h10,
    OP_BNE    = 6'h11,
    OP_BBS    = 6'h12,
    OP_BBC    = 6'h13,
    OP_JMP    = 6'h14,
    OP_BLTU   = 6'h15,
    OP_JIDX   = 6'h16,
    OP_RDS    = 6'h18,
    OP_DIRRD  = 6'h20,
    OP_DIRWR  = 6'h21,
    OP_LBRD   = 6'h22,
    OP_LBWR   = 6'h23,
    OP_LOCK   = 6'h24,
    OP_UNLOCK = 6'h25,
    OP_SEND   = 6'h28,
    OP_MEMRD  = 6'h29,
    OP_MEMWR  = 6'h2A,
    OP_CLRF   = 6'h2C,
    OP_ACK    = 6'h2D,
    OP_WAIT   = 6'h30,
    OP_END    = 6'h31
  } opcode_t;

  typedef struct packed {
    opcode_t     opcode;  // [63:58]
    logic [2:0]  rd;      // [57:55] destination, or third source of DIRWR
    logic [2:0]  ra;      // [54:52]
    logic [2:0]  rb;      // [51:49]
    logic        b_imm;   // [48] second operand is the immediate
    logic [5:0]  pos;     // [47:42] bit position
    logic [5:0]  len;     // [41:36] field length minus one
    logic [3:0]  aux;     // [35:32] message type, flag mask, wait condition, special selector
    logic [31:0] imm;     // [31:0] sign-extended immediate; [9:0] branch target or resume base
  } uinst_t;

  // Special operands of RDS (aux)
  localparam logic [3:0] SPECIAL_HEADER  = 4'd0;  // request header of the context
  localparam logic [3:0] SPECIAL_ADDRESS = 4'd1;  // line address of the request
  localparam logic [3:0] SPECIAL_SOURCE  = 4'd2;  // requesting node
  localparam logic [3:0] SPECIAL_REPLY   = 4'd3;  // reply record: flags and acknowledgement count
  localparam logic [3:0] SPECIAL_REPLIER = 4'd4;  // source node of the last data, race or write-back reply
  localparam logic [3:0] SPECIAL_CONTEXT = 4'd5;  // own context number

  // SEND flags (pos field)
  localparam int SEND_END = 0;        // the context also ends
  localparam int SEND_COUNT = 1;      // the acknowledgement count is raised by one
  localparam int SEND_OWNER = 2;      // the destination is the owner field of rd
  localparam int SEND_MULTICAST = 3;  // b is a node mask
  localparam int SEND_EXCEPT = 4;     // the requester's bit is cleared from the mask

  // Wait after SEND, MEMRD and MEMWR (pos field), with the conditions in len. WAIT with
  // this bit falls through on the expected flags as the commands do.
  localparam int COMMAND_WAIT = 5;

  // DIRRD and DIRWR
  localparam int DIRRD_CASE = 0;       // aux: continue at the case of the status
  localparam int DIRWR_IMMEDIATE = 5;  // pos: state from pos[1:0], owner from pos[4]
  localparam int DIRWR_REQUESTER = 4;  // pos: the requester is the owner

  // DIRWR sharer modes (len[1:0]); mode 0 writes b
  localparam logic [1:0] SHARERS_ADD = 2'd1;        // b and the requester
  localparam logic [1:0] SHARERS_REQUESTER = 2'd2;  // the requester alone
  localparam logic [1:0] SHARERS_OWNER = 2'd3;      // the owner of rd and the requester

  // Reply flags (CLRF mask, WAIT index)
  localparam int FLAG_MEM  = 0;  // both beats of a memory read are in the line buffer
  localparam int FLAG_WB   = 1;  // a locked PUTX was delivered, both beats in the line buffer
  localparam int FLAG_RACE = 2;  // RECALL_RACE received
  localparam int FLAG_DATA = 3;  // both beats of RECALL_DATA are in the line buffer

  // Wait conditions (WAIT aux); every named condition must hold
  localparam int WAIT_ACKS   = 0;  // acknowledgement count is zero
  localparam int WAIT_MEM    = 1;  // FLAG_MEM
  localparam int WAIT_RECALL = 2;  // FLAG_DATA, or FLAG_RACE and FLAG_WB

  // A resume table holds one entry for every reply index, and the assembler aligns its base
  // to the table, so a wake joins the base and the index without an adder.
  localparam int INDEX_BITS = 4;

  // Flags that a wait expects at its wake, where it falls through: the recall's data and the
  // memory read.
  function automatic logic [3:0] expected_flags(input logic [2:0] condition);
    expected_flags = 4'd0;
    expected_flags[FLAG_DATA] = condition[WAIT_RECALL];
    expected_flags[FLAG_MEM] = condition[WAIT_MEM];
  endfunction

  // Handler entry points
  localparam logic [PC_BITS-1:0] ENTRY_GETS = 10'h010;
  localparam logic [PC_BITS-1:0] ENTRY_GETX = 10'h020;
  localparam logic [PC_BITS-1:0] ENTRY_PUTX = 10'h030;

  // LOCK results
  localparam logic [63:0] LOCK_TAKEN = 64'd0;   // the line is locked already
  localparam logic [63:0] LOCK_FULL  = 64'h10;  // every victim entry is busy

  // RING
  localparam logic [1:0] RING_WRITE = 2'b01;
  localparam logic [1:0] RING_READ = 2'b10;
  localparam logic [1:0] RING_RESPONSE = 2'b11;
  localparam logic [1:0] RING_OK = 2'b00;
  localparam logic [1:0] RING_NOT_READY = 2'b01;
  localparam logic [1:0] RING_NO_REGISTER = 2'b10;

endpackage
