// Decode of one microinstruction into the controls of the ID and EX stages.
module he_decode
  import he_pkg::*;
(
  input  logic [63:0] instruction,

  // OPERAND SHAPING IN ID
  output logic        a_request,        // ra = 0 reads the line address of the request
  output logic        b_invert,         // SUB, ANDN, CLRB
  output logic        b_bit,            // SETB, CLRB: one-hot of b[5:0]; DIRWR sharer modes 2 and 3
  output logic        b_field,          // INS: b cut to len+1 bits
  output logic        b_special,        // RDS
  output logic [63:0] field_mask,       // len+1 low ones
  output logic [63:0] result_mask,
  output logic        left_from_b,
  output logic        left_by_pos,
  output logic        right_by_pos,

  // BRANCH
  output logic        branch_equal,
  output logic        branch_not_equal,
  output logic        branch_bit_set,
  output logic        branch_bit_clear,
  output logic        branch_always,
  output logic        branch_below,
  output logic        jump_indexed,     // JIDX: the target adds the field that EXT would give

  // RESULT IN EX
  output logic        result_sum,
  output logic        result_and,
  output logic        result_or,
  output logic        result_xor,
  output logic        result_left,      // SHL, INS
  output logic        result_right,     // SHR, EXT
  output logic        result_first,     // FNS
  output logic        result_b,         // RDS
  output logic        result_lock,
  output logic        subtract,
  output logic        write_rd,         // rd written from EX or, for LBRD, from MEM

  // COMMANDS
  output logic        op_dirrd,
  output logic        op_dirwr,
  output logic        op_lbrd,
  output logic        op_lbwr,
  output logic        op_lock,
  output logic        op_unlock,
  output logic        op_send,
  output logic        op_memrd,
  output logic        op_memwr,
  output logic        op_clrf,
  output logic        op_ack,
  output logic        op_end,
  output logic        send_response,
  output logic        send_data,
  output logic        send_end,
  output logic        send_count,
  output logic        send_multicast,
  output logic        node_from_register, // SEND: the node is rb, never the immediate
  output logic        node_from_owner,    // SEND: the node is the owner field of rd

  // DIRECTORY MODES
  output logic        dirrd_case,
  output logic        state_immediate,    // DIRWR: state from pos, owner from the requester or 0
  output logic        owner_requester,    // the requester goes to EX as the owner of c
  output logic        bit_from_directory, // DIRWR: the sharer bit is the requester or the owner of c
  output logic        add_requester,      // DIRWR: the requester joins the sharers
  output logic        clear_requester,    // SEND: the requester leaves the node mask

  // WAIT
  output logic        wait_after,         // WAIT, or a command that waits once it commits
  output logic        wait_table,         // a WAIT that resumes at its table on every flag
  output logic [2:0]  wait_condition
);

  uinst_t fields;
  logic   mask_field;
  logic   mask_low;
  logic   op_wait;
  logic   set_or_clear;
  logic   command_wait;

  assign fields = uinst_t'(instruction);

  // OPCODE
  always_comb begin
    b_invert = 1'b0;
    set_or_clear = 1'b0;
    b_field = 1'b0;
    b_special = 1'b0;
    left_from_b = 1'b0;
    left_by_pos = 1'b0;
    right_by_pos = 1'b0;
    mask_field = 1'b0;
    mask_low = 1'b0;
    branch_equal = 1'b0;
    branch_not_equal = 1'b0;
    branch_bit_set = 1'b0;
    branch_bit_clear = 1'b0;
    branch_always = 1'b0;
    branch_below = 1'b0;
    jump_indexed = 1'b0;
    result_sum = 1'b0;
    result_and = 1'b0;
    result_or = 1'b0;
    result_xor = 1'b0;
    result_left = 1'b0;
    result_right = 1'b0;
    result_first = 1'b0;
    result_b = 1'b0;
    result_lock = 1'b0;
    subtract = 1'b0;
    write_rd = 1'b0;
    op_dirrd = 1'b0;
    op_dirwr = 1'b0;
    op_lbrd = 1'b0;
    op_lbwr = 1'b0;
    op_lock = 1'b0;
    op_unlock = 1'b0;
    op_send = 1'b0;
    op_memrd = 1'b0;
    op_memwr = 1'b0;
    op_clrf = 1'b0;
    op_ack = 1'b0;
    op_wait = 1'b0;
    op_end = 1'b0;

    case (fields.opcode)
      OP_ADD: begin
        result_sum = 1'b1;
        write_rd = 1'b1;
      end
      OP_SUB: begin
        result_sum = 1'b1;
        subtract = 1'b1;
        b_invert = 1'b1;
        write_rd = 1'b1;
      end
      OP_AND: begin
        result_and = 1'b1;
        write_rd = 1'b1;
      end
      OP_OR: begin
        result_or = 1'b1;
        write_rd = 1'b1;
      end
      OP_XOR: begin
        result_xor = 1'b1;
        write_rd = 1'b1;
      end
      OP_ANDN: begin
        result_and = 1'b1;
        b_invert = 1'b1;
        write_rd = 1'b1;
      end
      OP_SHL: begin
        result_left = 1'b1;
        write_rd = 1'b1;
      end
      OP_SHR: begin
        result_right = 1'b1;
        write_rd = 1'b1;
      end
      OP_SETB: begin
        result_or = 1'b1;
        set_or_clear = 1'b1;
        write_rd = 1'b1;
      end
      OP_CLRB: begin
        result_and = 1'b1;
        set_or_clear = 1'b1;
        b_invert = 1'b1;
        write_rd = 1'b1;
      end
      OP_EXT: begin
        result_right = 1'b1;
        right_by_pos = 1'b1;
        mask_low = 1'b1;
        write_rd = 1'b1;
      end
      OP_INS: begin
        result_left = 1'b1;
        left_from_b = 1'b1;
        left_by_pos = 1'b1;
        b_field = 1'b1;
        mask_field = 1'b1;
        write_rd = 1'b1;
      end
      OP_FNS: begin
        result_first = 1'b1;
        write_rd = 1'b1;
      end
      OP_BEQ: branch_equal = 1'b1;
      OP_BNE: branch_not_equal = 1'b1;
      OP_BBS: branch_bit_set = 1'b1;
      OP_BBC: branch_bit_clear = 1'b1;
      OP_JMP: branch_always = 1'b1;
      OP_BLTU: branch_below = 1'b1;
      OP_JIDX: begin
        jump_indexed = 1'b1;
        right_by_pos = 1'b1;
        mask_low = 1'b1;
      end
      OP_RDS: begin
        result_b = 1'b1;
        b_special = 1'b1;
        write_rd = 1'b1;
      end
      OP_DIRRD: op_dirrd = 1'b1;
      OP_DIRWR: op_dirwr = 1'b1;
      OP_LBRD: begin
        op_lbrd = 1'b1;
        write_rd = 1'b1;
      end
      OP_LBWR: op_lbwr = 1'b1;
      OP_LOCK: begin
        op_lock = 1'b1;
        result_lock = 1'b1;
        write_rd = 1'b1;
      end
      OP_UNLOCK: op_unlock = 1'b1;
      OP_SEND: op_send = 1'b1;
      OP_MEMRD: op_memrd = 1'b1;
      OP_MEMWR: op_memwr = 1'b1;
      OP_CLRF: op_clrf = 1'b1;
      OP_ACK: op_ack = 1'b1;
      OP_WAIT: op_wait = 1'b1;
      OP_END: op_end = 1'b1;
      default: ;
    endcase
  end

  // OWN REQUEST AS OPERAND
  assign a_request = op_dirrd | op_dirwr | op_send | op_memrd | op_memwr | op_lock;

  // SEND FLAGS
  // SEND with end or wait takes its node from rb, because imm[9:0] is its target when the end
  // fails or its resume base. A multicast takes its whole mask from b, which the assembler
  // never gives the immediate. The multicast bit counts only for a request message, and a
  // multicast ignores end, count and owner, so that any microcode word keeps the request
  // channel's order and no multicast SEND is cancelled but by the outbound port.
  logic multicast_bit;

  assign multicast_bit = fields.pos[SEND_MULTICAST] & ~send_response;
  assign send_end = op_send & fields.pos[SEND_END] & ~multicast_bit;
  assign send_count = op_send & fields.pos[SEND_COUNT] & ~multicast_bit;
  assign send_multicast = op_send & multicast_bit;
  assign node_from_owner = op_send & fields.pos[SEND_OWNER] & ~multicast_bit;
  assign node_from_register = op_send & ~multicast_bit & (fields.pos[SEND_END] | fields.pos[COMMAND_WAIT]);
  assign clear_requester = send_multicast & fields.pos[SEND_EXCEPT];

  // DIRECTORY MODES
  // DIRWR sharer modes 2 and 3 take the one-hot bit of SETB from the requester or the owner.
  assign dirrd_case = op_dirrd & fields.aux[DIRRD_CASE];
  assign state_immediate = op_dirwr & fields.pos[DIRWR_IMMEDIATE];
  assign owner_requester = op_dirrd | (state_immediate & fields.pos[DIRWR_REQUESTER]);
  assign bit_from_directory = op_dirwr & (fields.len[1:0] == SHARERS_REQUESTER || fields.len[1:0] == SHARERS_OWNER);
  assign add_requester = op_dirwr & (fields.len[1:0] == SHARERS_ADD || fields.len[1:0] == SHARERS_OWNER);
  assign b_bit = set_or_clear | bit_from_directory;

  // WAIT
  // A command that waits takes its conditions from len, since aux holds its message type.
  assign command_wait = (op_send | op_memrd | op_memwr) & fields.pos[COMMAND_WAIT];
  assign wait_after = op_wait | command_wait;
  assign wait_table = op_wait & ~fields.pos[COMMAND_WAIT];
  assign wait_condition = op_wait ? fields.aux[2:0] : fields.len[2:0];

  // MESSAGE CHANNEL
  assign send_response = fields.aux == MSG_DATA_S || fields.aux == MSG_DATA_X || fields.aux == MSG_WB_ACK;
  assign send_data = fields.aux == MSG_DATA_S || fields.aux == MSG_DATA_X;

  // MASKS
  // SHL and SHR see an all-ones mask, so they share the INS and EXT datapath.
  assign field_mask = ~({{63{1'b1}}, 1'b0} << fields.len);
  assign result_mask = mask_field ? field_mask << fields.pos : mask_low ? field_mask : {64{1'b1}};

endmodule
