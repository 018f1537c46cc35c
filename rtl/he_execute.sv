// Bypass, decode, operand and execute stages of the pipeline, with the tracking of MEM and WB.
module he_execute
  import he_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // SEL
  input  logic                  sel_valid,
  input  logic [CTX_BITS-1:0]   sel_ctx,
  input  logic [PC_BITS-1:0]    sel_pc,

  // IF
  input  logic [63:0]           if_instruction,
  input  logic [6:0][63:0]      if_registers,
  input  logic [63:0]           if_header,

  // ID
  output logic [CTX_BITS-1:0]   id_ctx,
  input  logic [3:0]            id_reply_flags,
  input  logic [7:0]            id_ack_count,
  input  logic [NODE_BITS-1:0]  id_replier,

  // EX
  output logic                  ex_commit,
  output logic [CTX_BITS-1:0]   ex_ctx,
  output logic                  ex_release,
  output logic [PC_BITS-1:0]    ex_next_pc,
  output logic                  ex_wait,
  output logic [2:0]            ex_wait_cond,
  output logic [PC_BITS-1:INDEX_BITS] ex_wait_base,
  output logic                  ex_end,
  output logic                  ex_unlock,
  output logic [1:0]            ex_unlock_entry,
  output logic                  ex_clrf,
  output logic [3:0]            ex_clrf_mask,
  output logic                  ex_ack,
  output logic [7:0]            ex_ack_add,
  output logic                  ex_send_req,
  output logic                  ex_send_vc,
  output logic [63:0]           ex_send_header,
  output logic                  ex_send_data,
  output logic                  ex_send_multicast,
  output logic [63:0]           ex_send_mask,
  input  logic                  send_ready,
  output logic                  ex_mem_req,
  output logic                  ex_mem_write,
  output logic [ADDR_BITS-1:0]  ex_mem_address,
  input  logic                  mem_cmd_ready,
  output logic                  ex_lb_req,
  output logic                  ex_lb_write,
  output logic [2:0]            ex_lb_word,
  output logic [63:0]           ex_lb_wdata,
  output logic [7:0]            ex_lb_wmask,
  input  logic                  lb_ready,
  output logic                  ex_lock_req,
  output logic [ADDR_BITS-1:0]  ex_lock_address,
  input  logic                  lock_ready,
  input  logic [4:0]            lock_result,
  input  logic                  end_ready,
  input  logic                  ex_wb_flag,

  // DIRECTORY ACCESS IN EX
  input  logic                  dir_ready,
  input  logic                  dir_claim_valid,     // claim of ex_ctx
  output logic                  dir_read,
  output logic                  dir_write,
  output logic                  dir_write_done,      // a DIRWR takes effect, written or failed
  output logic [ADDR_BITS-1:0]  dir_address,
  output logic [2:0]            dir_way,
  output logic [1:0]            dir_state,
  output logic [NODE_BITS-1:0]  dir_owner,
  output logic [63:0]           dir_sharers,

  // MEM
  input  logic [63:0]           lb_rdata,
  input  logic                  dir_error,           // nonzero syndrome in the ways just read
  input  logic                  dir_uncorrectable,

  // WB
  output logic                  mem_release,
  output logic [CTX_BITS-1:0]   mem_ctx,
  output logic [PC_BITS-1:0]    mem_next_pc,
  input  logic [63:0]           dir_status,
  input  logic [63:0]           dir_status_sharers,
  output logic [6:0]            store_bank,          // bank k holds r(k+1)
  output logic [6:0]            store_second,
  output logic [CTX_BITS-1:0]   store_ctx,
  output logic [63:0]           store_data,
  output logic [63:0]           store_second_data,
  output logic                  issue_pulse
);

  // SEL TO IF
  logic                if_valid;
  logic [CTX_BITS-1:0] if_ctx;
  logic [PC_BITS-1:0]  if_pc;

  always_ff @(posedge clk) begin
    if (rst)
      if_valid <= 1'b0;
    else
      if_valid <= sel_valid;
  end

  always_ff @(posedge clk) begin
    if_ctx <= sel_ctx;
    if_pc <= sel_pc;
  end

  // BYPASS
  // The macros sampled their read address at the same edge as, or before, the last two result
  // writes, so the WB write of this cycle and the write of the cycle before are forwarded.
  logic [6:0]          last_bank;
  logic [6:1]          last_second;      // r1 never takes the second word
  logic [CTX_BITS-1:0] last_ctx;
  logic [63:0]         last_data;
  logic [63:0]         last_second_data;
  logic [6:0]          last_second_bank;
  logic [6:0][63:0]    if_bypassed;

  assign last_second_bank = {last_second, 1'b0};

  for (genvar bank = 0; bank < 7; bank++) begin : g_bypass
    logic        wb_hit;
    logic        last_hit;
    logic [63:0] forward;

    assign wb_hit = store_bank[bank] && store_ctx == if_ctx;
    assign last_hit = last_bank[bank] && last_ctx == if_ctx;
    assign forward = wb_hit ? (store_second[bank] ? store_second_data : store_data)
                            : (last_second_bank[bank] ? last_second_data : last_data);
    assign if_bypassed[bank] = (wb_hit || last_hit) ? forward : if_registers[bank];
  end

  // IF TO ID
  logic                id_valid;
  logic [PC_BITS-1:0]  id_pc;
  logic [63:0]         id_instruction;
  logic [6:0][63:0]    id_registers;
  logic [63:0]         id_header;
  logic                if_gclk;

  he_clock_gate u_if_gate (
    .clk     (clk),
    .enable  (if_valid),
    .scan_en (scan_en),
    .gclk    (if_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      id_valid <= 1'b0;
    else
      id_valid <= if_valid;
  end

  always_ff @(posedge if_gclk) begin
    id_ctx <= if_ctx;
    id_pc <= if_pc;
    id_instruction <= if_instruction;
    id_registers <= if_bypassed;
    id_header <= if_header;
  end

  // DECODE
  uinst_t      id_fields;
  logic        a_request;
  logic        b_invert;
  logic        b_bit;
  logic        b_field;
  logic        b_special;
  logic [63:0] field_mask;
  logic [63:0] result_mask;
  logic        left_from_b;
  logic        left_by_pos;
  logic        right_by_pos;
  logic        branch_equal;
  logic        branch_not_equal;
  logic        branch_bit_set;
  logic        branch_bit_clear;
  logic        branch_always;
  logic        branch_below;
  logic        jump_indexed;
  logic        result_sum;
  logic        result_and;
  logic        result_or;
  logic        result_xor;
  logic        result_left;
  logic        result_right;
  logic        result_first;
  logic        result_b;
  logic        result_lock;
  logic        subtract;
  logic        write_rd;
  logic        op_dirrd;
  logic        op_dirwr;
  logic        op_lbrd;
  logic        op_lbwr;
  logic        op_lock;
  logic        op_unlock;
  logic        op_send;
  logic        op_memrd;
  logic        op_memwr;
  logic        op_clrf;
  logic        op_ack;
  logic        op_end;
  logic        send_response;
  logic        send_data;
  logic        send_end;
  logic        send_count;
  logic        send_multicast;
  logic        node_from_register;
  logic        node_from_owner;
  logic        dirrd_case;
  logic        state_immediate;
  logic        owner_requester;
  logic        bit_from_directory;
  logic        add_requester;
  logic        clear_requester;
  logic        wait_after;
  logic        wait_table;
  logic [2:0]  wait_condition;

  assign id_fields = uinst_t'(id_instruction);

  he_decode u_decode (
    .instruction        (id_instruction),
    .a_request          (a_request),
    .b_invert           (b_invert),
    .b_bit              (b_bit),
    .b_field            (b_field),
    .b_special          (b_special),
    .field_mask         (field_mask),
    .result_mask        (result_mask),
    .left_from_b        (left_from_b),
    .left_by_pos        (left_by_pos),
    .right_by_pos       (right_by_pos),
    .branch_equal       (branch_equal),
    .branch_not_equal   (branch_not_equal),
    .branch_bit_set     (branch_bit_set),
    .branch_bit_clear   (branch_bit_clear),
    .branch_always      (branch_always),
    .branch_below       (branch_below),
    .jump_indexed       (jump_indexed),
    .result_sum         (result_sum),
    .result_and         (result_and),
    .result_or          (result_or),
    .result_xor         (result_xor),
    .result_left        (result_left),
    .result_right       (result_right),
    .result_first       (result_first),
    .result_b           (result_b),
    .result_lock        (result_lock),
    .subtract           (subtract),
    .write_rd           (write_rd),
    .op_dirrd           (op_dirrd),
    .op_dirwr           (op_dirwr),
    .op_lbrd            (op_lbrd),
    .op_lbwr            (op_lbwr),
    .op_lock            (op_lock),
    .op_unlock          (op_unlock),
    .op_send            (op_send),
    .op_memrd           (op_memrd),
    .op_memwr           (op_memwr),
    .op_clrf            (op_clrf),
    .op_ack             (op_ack),
    .op_end             (op_end),
    .send_response      (send_response),
    .send_data          (send_data),
    .send_end           (send_end),
    .send_count         (send_count),
    .send_multicast     (send_multicast),
    .node_from_register (node_from_register),
    .node_from_owner    (node_from_owner),
    .dirrd_case         (dirrd_case),
    .state_immediate    (state_immediate),
    .owner_requester    (owner_requester),
    .bit_from_directory (bit_from_directory),
    .add_requester      (add_requester),
    .clear_requester    (clear_requester),
    .wait_after         (wait_after),
    .wait_table         (wait_table),
    .wait_condition     (wait_condition)
  );

  // OPERANDS
  // Register 0 names the request's line address as a of the commands that take a line, and
  // the requesting node as b of every instruction. Elsewhere it reads zero. The branch
  // condition takes a_register and id_b, which need no opcode decode; the line address and
  // the rb of SEND with end, which no branch uses, join on the way to EX.
  logic [63:0]      request_address;
  logic [63:0]      request_node;
  logic [7:0][63:0] register_file;
  logic [7:0][63:0] b_file;
  logic [63:0]      a_register;
  logic [63:0]      b_register;
  logic             a_own_line;
  logic [63:0]      id_a;
  logic [63:0]      id_b;
  logic [63:0]      id_c;
  logic [63:0]      special;
  logic [63:0]      requester_bit;
  logic [63:0]      requester_set;
  logic [63:0]      requester_clear;
  logic [5:0]       bit_index;
  logic [63:0]      node_mask;
  logic [63:0]      b_shaped;
  logic [63:0]      b_operand;
  logic [5:0]       send_node;

  assign request_address = {24'd0, id_header[61:22]};
  assign request_node = {58'd0, id_header[9:4]};
  assign register_file = {id_registers, 64'd0};
  assign b_file = {id_registers, request_node};
  assign a_register = register_file[id_fields.ra];
  assign b_register = b_file[id_fields.rb];
  assign a_own_line = a_request & (id_fields.ra == 3'd0);
  assign id_a = a_own_line ? request_address : a_register;
  assign id_c = register_file[id_fields.rd];
  assign id_b = id_fields.b_imm ? {{32{id_fields.imm[31]}}, id_fields.imm} : b_register;

  always_comb begin
    case (id_fields.aux)
      SPECIAL_HEADER:  special = id_header;
      SPECIAL_ADDRESS: special = request_address;
      SPECIAL_SOURCE:  special = request_node;
      SPECIAL_REPLY:   special = {48'd0, id_ack_count, 4'd0, id_reply_flags};
      SPECIAL_REPLIER: special = {58'd0, id_replier};
      SPECIAL_CONTEXT: special = {58'd0, id_ctx};
      default:         special = 64'd0;
    endcase
  end

  // REQUESTER IN THE SHARERS AND NODE MASK
  // The requester's bit is set or cleared on the arms of b that DIRWR and SEND use, which
  // keeps it off the special operand, whose record lookup arrives last.
  assign requester_bit = 64'd1 << id_header[9:4];
  assign requester_set = {64{add_requester}} & requester_bit;
  assign requester_clear = {64{clear_requester}} & requester_bit;
  assign bit_index = bit_from_directory ? (id_fields.len[1:0] == SHARERS_OWNER ? id_c[14:9] : id_header[9:4]) : id_b[5:0];
  assign node_mask = id_b & ~requester_clear;

  always_comb begin
    if (b_bit)
      b_shaped = (64'd1 << bit_index) | requester_set;
    else if (b_field)
      b_shaped = id_b & field_mask;
    else if (b_special)
      b_shaped = special;
    else
      b_shaped = node_mask | requester_set;
  end

  assign b_operand = b_invert ? ~b_shaped : b_shaped;
  assign send_node = node_from_owner ? id_c[14:9] : b_register[5:0];

  // NODES OF A MULTICAST
  // The count is taken here from the operands, so that EX adds a register to the
  // acknowledgement count as it does for ACK.
  logic [6:0] node_count;

  always_comb begin
    node_count = 7'd0;
    for (int node = 0; node < 64; node++)
      node_count = node_count + 7'(node_mask[node]);
  end

  // BRANCH CONDITION
  logic id_taken;

  assign id_taken = branch_always
                  | (branch_equal & (a_register == id_b))
                  | (branch_not_equal & (a_register != id_b))
                  | (branch_bit_set & a_register[id_fields.pos])
                  | (branch_bit_clear & ~a_register[id_fields.pos])
                  | (branch_below & (a_register < id_b));

  // ID TO EX
  logic                 ex_valid;
  logic [PC_BITS-1:0]   ex_pc;
  logic [PC_BITS-1:0]   ex_pc_next;
  logic [2:0]           ex_rd;
  logic [3:0]           ex_aux;
  logic [15:0]          ex_imm;
  logic [63:0]          ex_a;
  logic [63:0]          ex_b;
  logic [2:0]           ex_c_way;
  logic [1:0]           ex_c_state;
  logic [NODE_BITS-1:0] ex_c_owner;
  logic [63:0]          ex_mask;
  logic [5:0]           ex_left_amount;
  logic [5:0]           ex_right_amount;
  logic                 ex_left_from_b;
  logic                 ex_taken;
  logic                 ex_jump_indexed;
  logic                 ex_result_sum;
  logic                 ex_result_and;
  logic                 ex_result_or;
  logic                 ex_result_xor;
  logic                 ex_result_left;
  logic                 ex_result_right;
  logic                 ex_result_first;
  logic                 ex_result_b;
  logic                 ex_result_lock;
  logic                 ex_subtract;
  logic                 ex_write_rd;
  logic                 ex_op_dirrd;
  logic                 ex_op_dirwr;
  logic                 ex_op_lbrd;
  logic                 ex_op_lbwr;
  logic                 ex_op_lock;
  logic                 ex_op_unlock;
  logic                 ex_op_send;
  logic                 ex_op_memrd;
  logic                 ex_op_memwr;
  logic                 ex_op_clrf;
  logic                 ex_op_ack;
  logic                 ex_op_end;
  logic                 ex_send_response;
  logic                 ex_send_with_data;
  logic                 ex_send_end;
  logic                 ex_send_count;
  logic                 ex_send_nodes;
  logic [7:0]           ex_ack_amount;
  logic                 ex_dirrd_case;
  logic                 ex_wait_after;
  logic [2:0]           ex_wait_condition;
  logic                 id_gclk;

  he_clock_gate u_id_gate (
    .clk     (clk),
    .enable  (id_valid),
    .scan_en (scan_en),
    .gclk    (id_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      ex_valid <= 1'b0;
    else
      ex_valid <= id_valid;
  end

  // NEXT PROGRAM COUNTER
  // A DIRRD with case leaves its table base, which WB completes. A wait keeps the next
  // program counter while it waits: the instruction after it, where it falls through, or for
  // WAIT without fall-through the resume entry of the expected flags, where the table would
  // lead.
  logic [PC_BITS-1:0] id_pc_next;

  always_comb begin
    if (dirrd_case)
      id_pc_next = {id_fields.imm[PC_BITS-1:5], 5'd0};
    else if (wait_table)
      id_pc_next = {id_fields.imm[PC_BITS-1:INDEX_BITS], expected_flags(wait_condition)};
    else
      id_pc_next = id_pc + 10'd1;
  end

  always_ff @(posedge id_gclk) begin
    ex_ctx <= id_ctx;
    ex_pc <= id_pc;
    ex_pc_next <= id_pc_next;
    ex_rd <= id_fields.rd;
    ex_aux <= id_fields.aux;
    ex_imm <= id_fields.imm[15:0];
    ex_a <= id_a;
    ex_b <= {b_operand[63:NODE_BITS], (node_from_owner | node_from_register) ? send_node : b_operand[NODE_BITS-1:0]};
    ex_c_way <= id_c[5:3];
    ex_c_state <= state_immediate ? id_fields.pos[1:0] : id_c[7:6];
    ex_c_owner <= owner_requester ? id_header[9:4] : state_immediate ? 6'd0 : id_c[14:9];
    ex_mask <= result_mask;
    ex_left_amount <= left_by_pos ? id_fields.pos : id_b[5:0];
    ex_right_amount <= right_by_pos ? id_fields.pos : id_b[5:0];
    ex_left_from_b <= left_from_b;
    ex_taken <= id_taken;
    ex_jump_indexed <= jump_indexed;
    ex_result_sum <= result_sum;
    ex_result_and <= result_and;
    ex_result_or <= result_or;
    ex_result_xor <= result_xor;
    ex_result_left <= result_left;
    ex_result_right <= result_right;
    ex_result_first <= result_first;
    ex_result_b <= result_b;
    ex_result_lock <= result_lock;
    ex_subtract <= subtract;
    ex_write_rd <= write_rd;
    ex_op_dirrd <= op_dirrd;
    ex_op_dirwr <= op_dirwr;
    ex_op_lbrd <= op_lbrd;
    ex_op_lbwr <= op_lbwr;
    ex_op_lock <= op_lock;
    ex_op_unlock <= op_unlock;
    ex_op_send <= op_send;
    ex_op_memrd <= op_memrd;
    ex_op_memwr <= op_memwr;
    ex_op_clrf <= op_clrf;
    ex_op_ack <= op_ack;
    ex_op_end <= op_end;
    ex_send_response <= send_response;
    ex_send_with_data <= send_data;
    ex_send_end <= send_end;
    ex_send_count <= send_count;
    ex_send_nodes <= send_multicast;
    ex_ack_amount <= op_ack ? id_b[7:0] : send_multicast ? {1'b0, node_count} : 8'd1;
    ex_dirrd_case <= dirrd_case;
    ex_wait_after <= wait_after;
    ex_wait_condition <= wait_condition;
  end

  // ALU, BIT FIELDS, FIND-NEXT-SHARER
  logic [63:0] sum;
  logic [63:0] conjunction;
  logic [63:0] disjunction;
  logic [63:0] difference;
  logic [63:0] inserted;
  logic [63:0] extracted;
  logic [6:0]  first_sharer;
  logic [63:0] ex_result;

  he_alu u_alu (
    .a           (ex_a),
    .b           (ex_b),
    .carry_in    (ex_subtract),
    .sum         (sum),
    .conjunction (conjunction),
    .disjunction (disjunction),
    .difference  (difference)
  );

  he_bit_field u_bit_field (
    .a            (ex_a),
    .b            (ex_b),
    .left_from_b  (ex_left_from_b),
    .left_amount  (ex_left_amount),
    .right_amount (ex_right_amount),
    .mask         (ex_mask),
    .inserted     (inserted),
    .extracted    (extracted)
  );

  he_find_sharer u_find_sharer (
    .mask  (ex_a),
    .index (first_sharer)
  );

  logic       lock_stale;
  logic [4:0] lock_answer;

  assign ex_result = ({64{ex_result_sum}} & sum)
                   | ({64{ex_result_and}} & conjunction)
                   | ({64{ex_result_or}} & disjunction)
                   | ({64{ex_result_xor}} & difference)
                   | ({64{ex_result_left}} & inserted)
                   | ({64{ex_result_right}} & extracted)
                   | ({64{ex_result_first}} & {57'd0, first_sharer})
                   | ({64{ex_result_b}} & ex_b)
                   | ({64{ex_result_lock}} & {59'd0, lock_answer});

  // COMMIT AND RELEASE
  // The directory controls leave from registers and the claim lookup, never through ex_commit,
  // because the unit readies of the front reach ex_commit late.
  logic               ending;
  logic               end_failed;
  logic               units_ready;
  logic               claim_failed;
  logic [PC_BITS-1:0] indexed_target;

  assign ending = ex_op_end | ex_send_end;
  assign end_failed = ending & ex_wb_flag;
  assign units_ready = (~ex_op_send | send_ready)
                     & (~(ex_op_memrd | ex_op_memwr) | mem_cmd_ready)
                     & (~(ex_op_lbrd | ex_op_lbwr) | lb_ready)
                     & (~ex_op_lock | lock_ready)
                     & (~(ex_op_dirrd | ex_op_dirwr) | dir_ready)
                     & (~ending | end_ready);
  assign ex_commit = ex_valid & units_ready;
  assign claim_failed = ex_op_dirwr & ex_aux[0] & ~dir_claim_valid;

  // A LOCK after a write to the set has reached it since the context's DIRRD answers
  // taken: the victim it names may be stale, and a write-back delivered through its entry
  // would be lost at the UNLOCK that follows a failed claim.
  assign lock_stale = ex_op_lock & ~dir_claim_valid;
  assign lock_answer = lock_stale ? 5'd0 : lock_result;
  // A command with wait is released like any other when its unit cannot take it, and waits
  // once it commits. WAIT always commits.
  assign ex_release = ex_valid & ~ex_op_dirrd & ~(ex_wait_after & units_ready) & ~(ending & ~ex_wb_flag & units_ready);

  // JIDX reads its field from the EXT datapath.
  assign indexed_target = ex_imm[PC_BITS-1:0] + extracted[PC_BITS-1:0];

  always_comb begin
    if (!units_ready)
      ex_next_pc = ex_pc;
    else if (ex_jump_indexed)
      ex_next_pc = indexed_target;
    else if (ex_taken || claim_failed || end_failed)
      ex_next_pc = ex_imm[PC_BITS-1:0];
    else
      ex_next_pc = ex_pc_next;
  end

  // COMMANDS
  header_t send_header;

  assign send_header.reserved = 1'b0;
  assign send_header.beat = 1'b0;
  assign send_header.address = ex_a[ADDR_BITS-1:0];
  assign send_header.context_id = ex_ctx;
  assign send_header.destination = ex_b[NODE_BITS-1:0];
  assign send_header.source = '0;
  assign send_header.msg = ex_aux;

  assign ex_wait = ex_valid & ex_wait_after;
  assign ex_wait_cond = ex_wait_condition;
  assign ex_wait_base = ex_imm[PC_BITS-1:INDEX_BITS];
  assign ex_end = ex_valid & ending & ~ex_wb_flag;
  assign ex_unlock = ex_valid & ex_op_unlock;
  assign ex_unlock_entry = ex_a[1:0] - 2'd1;
  assign ex_clrf = ex_valid & ex_op_clrf;
  assign ex_clrf_mask = ex_aux;
  assign ex_ack = ex_valid & (ex_op_ack | ex_send_count | ex_send_nodes);
  assign ex_ack_add = ex_ack_amount;
  assign ex_send_req = ex_valid & ex_op_send;
  assign ex_send_vc = ex_send_response ? VC_RESPONSE : VC_REQUEST;
  assign ex_send_header = send_header;
  assign ex_send_data = ex_send_with_data;
  assign ex_send_multicast = ex_send_nodes;
  assign ex_send_mask = ex_b;
  assign ex_mem_req = ex_valid & (ex_op_memrd | ex_op_memwr);
  assign ex_mem_write = ex_op_memwr;
  assign ex_mem_address = ex_a[ADDR_BITS-1:0];
  assign ex_lb_req = ex_valid & (ex_op_lbrd | ex_op_lbwr);
  assign ex_lb_write = ex_op_lbwr;
  assign ex_lb_word = ex_imm[2:0];
  assign ex_lb_wdata = ex_a;
  assign ex_lb_wmask = ex_imm[15:8];
  assign ex_lock_req = ex_valid & ex_op_lock & ~lock_stale;
  assign ex_lock_address = ex_a[ADDR_BITS-1:0];

  // DIRECTORY ACCESS
  assign dir_read = ex_valid & ex_op_dirrd & dir_ready;
  assign dir_write_done = ex_valid & ex_op_dirwr & dir_ready;
  assign dir_write = dir_write_done & ~claim_failed;
  assign dir_address = ex_a[ADDR_BITS-1:0];
  assign dir_way = ex_c_way;
  assign dir_state = ex_c_state;
  assign dir_owner = ex_c_owner;
  assign dir_sharers = ex_b;

  // EX TO MEM
  logic                mem_valid;
  logic [CTX_BITS-1:0] mem_ctx_q;
  logic [PC_BITS-1:0]  mem_pc;
  logic [PC_BITS-1:0]  mem_pc_next;
  logic [2:0]          mem_rd;
  logic                mem_dirrd;
  logic                mem_case;
  logic [NODE_BITS-1:0] mem_requester;
  logic                mem_dir_cancel;
  logic                mem_lbrd;
  logic                mem_write;
  logic                mem_complete;
  logic [63:0]         mem_result;
  logic                ex_gclk;

  he_clock_gate u_ex_gate (
    .clk     (clk),
    .enable  (ex_valid),
    .scan_en (scan_en),
    .gclk    (ex_gclk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      mem_valid <= 1'b0;
    else
      mem_valid <= ex_valid;
  end

  always_ff @(posedge ex_gclk) begin
    mem_ctx_q <= ex_ctx;
    mem_pc <= ex_pc;
    mem_pc_next <= ex_pc_next;
    mem_rd <= ex_rd;
    mem_dirrd <= ex_op_dirrd;
    mem_case <= ex_dirrd_case;
    mem_requester <= ex_c_owner;
    mem_dir_cancel <= ~dir_ready;
    mem_lbrd <= ex_op_lbrd;
    mem_write <= ex_commit & ex_write_rd;
    mem_complete <= ex_commit & ~ex_op_dirrd;
    mem_result <= ex_result;
  end

  // DIRRD OUTCOME
  logic dirrd_cancelled;
  logic dirrd_done;

  assign dirrd_cancelled = mem_dir_cancel | dir_error;
  assign dirrd_done = mem_valid & mem_dirrd & ~dirrd_cancelled;

  // MEM TO WB
  // A DIRRD writes the status word into rd and the sharers into rd+1.
  logic [6:0]  first_bank;
  logic [6:0]  second_bank;
  logic        mem_writes;
  logic [6:0]  wb_bank;
  logic [6:1]  wb_second;
  logic        wb_from_directory;
  logic        wb_complete;
  logic [CTX_BITS-1:0] wb_ctx;
  logic [63:0] wb_result;
  logic        wb_release;
  logic [PC_BITS-1:0] wb_release_pc;
  logic        wb_case;
  logic [NODE_BITS-1:0] wb_requester;
  logic        mem_gclk;

  assign first_bank = (mem_rd == 3'd0) ? 7'd0 : 7'(1 << (mem_rd - 3'd1));
  assign second_bank = (dirrd_done && mem_rd != 3'd7) ? first_bank << 1 : 7'd0;
  assign mem_writes = mem_valid & (mem_write | dirrd_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      wb_bank <= 7'd0;
      wb_second <= 6'd0;
      wb_complete <= 1'b0;
      wb_release <= 1'b0;
    end else begin
      wb_bank <= mem_writes ? first_bank | second_bank : 7'd0;
      wb_second <= second_bank[6:1];
      wb_complete <= mem_valid & (mem_complete | dirrd_done);
      wb_release <= mem_valid & mem_dirrd & ~dir_uncorrectable;
    end
  end

  he_clock_gate u_mem_gate (
    .clk     (clk),
    .enable  (mem_valid),
    .scan_en (scan_en),
    .gclk    (mem_gclk)
  );

  always_ff @(posedge mem_gclk) begin
    wb_ctx <= mem_ctx_q;
    wb_from_directory <= mem_dirrd;
    wb_result <= mem_lbrd ? lb_rdata : mem_result;
    wb_release_pc <= dirrd_cancelled ? mem_pc : mem_pc_next;
    wb_case <= mem_case & ~dirrd_cancelled;
    wb_requester <= mem_requester;
  end

  // DIRRD CASE
  // The case joins the registered status word and the requester, and fills bits 4:2 of the
  // table base that EX has left in the release program counter.
  dir_status_t wb_status;
  logic        state_owned;
  logic        owner_is_requester;
  logic [2:0]  case_index;

  assign wb_status = dir_status_t'(dir_status);
  assign state_owned = wb_status.state == DIR_M;
  assign owner_is_requester = wb_status.owner == wb_requester;
  assign case_index = wb_status.hit ? {1'b1, state_owned, wb_status.state == DIR_T || (state_owned && owner_is_requester)}
                                    : {1'b0, wb_status.none, wb_status.free};

  // DIRRD RELEASE
  // The release leaves from the WB registers, which keeps the syndromes off the ports. The
  // context is selectable after WB, when its results are in the context store.
  assign mem_release = wb_release;
  assign mem_ctx = wb_ctx;
  assign mem_next_pc = {wb_release_pc[PC_BITS-1:5], wb_release_pc[4:2] | ({3{wb_case}} & case_index), wb_release_pc[1:0]};

  // CONTEXT-STORE WRITE
  assign store_bank = wb_bank;
  assign store_second = {wb_second, 1'b0};
  assign store_ctx = wb_ctx;
  assign store_data = wb_from_directory ? dir_status : wb_result;
  assign store_second_data = dir_status_sharers;
  assign issue_pulse = wb_complete;

  // LAST WRITE
  logic last_gclk;

  always_ff @(posedge clk) begin
    if (rst)
      last_bank <= 7'd0;
    else
      last_bank <= store_bank;
  end

  he_clock_gate u_last_gate (
    .clk     (clk),
    .enable  (|store_bank),
    .scan_en (scan_en),
    .gclk    (last_gclk)
  );

  always_ff @(posedge last_gclk) begin
    last_second <= wb_second;
    last_ctx <= store_ctx;
    last_data <= store_data;
    last_second_data <= store_second_data;
  end

  // CHECKS
  // A context has one instruction in flight, so no two of ID, EX, MEM and WB hold the same one.
  a_one_in_flight_id_ex: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    id_valid && ex_valid |-> id_ctx != ex_ctx);
  a_one_in_flight_id_mem: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    id_valid && mem_valid |-> id_ctx != mem_ctx_q);
  a_one_in_flight_ex_mem: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_valid && mem_valid |-> ex_ctx != mem_ctx_q);
  a_one_in_flight_ex_wb: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_valid && |wb_bank |-> ex_ctx != wb_ctx);

  // A multicast ends no context, since its acknowledgements would reach the next handler of
  // that context. Decode drops end, count and owner from it, whatever the word holds.
  a_multicast_form: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    id_valid && send_multicast |-> !send_response && !send_count && !node_from_owner && !send_end);
  a_wait_without_end: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    id_valid && send_end |-> !wait_after);
  a_case_produced: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    wb_release && wb_case |-> case_index != 3'd3);

  // The count raised in EX is the number of nodes that the multicast unit receives.
  a_multicast_count: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_valid && ex_send_nodes |-> ex_ack_amount == 8'($countones(ex_b)));

endmodule
