// Dispatcher: inbound heads, context allocation, reply records, waits and wakes.
module he_dispatcher
  import he_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // INBOUND HEADS
  input  logic                              request_valid,
  input  logic [HEADER_BITS-1:0]            request_header,
  output logic                              request_pop,
  input  logic                              response_valid,
  input  logic [HEADER_BITS-1:0]            response_header,
  output logic                              response_pop,
  output logic                              response_look_pop,
  input  logic [HEADER_BITS-1:0]            request_next_header,
  input  logic                              response_next_valid,
  input  logic [HEADER_BITS-1:0]            response_next_header,

  // LOCK TABLE
  output logic                              lookup_request,
  output logic                              lookup_putx,
  output logic                              lookup_lock,
  output logic [ADDR_BITS-1:0]              head_address,
  output logic [CONTEXTS-1:0]               address_load,
  output logic                              alloc_take,
  output logic [CONTEXTS-1:0]               alloc_candidate,
  input  logic [CONTEXTS-1:0]               context_valid,
  input  logic                              any_match,
  input  logic                              holder_freeing,
  input  logic                              alloc_holder,
  input  logic [CTX_BITS-1:0]               holder_ctx,
  input  logic                              promote_valid,
  input  logic [CTX_BITS-1:0]               promote_ctx,

  // WRITE-BACK STREAM
  input  logic                              room_ok,
  output logic                              stream_load,
  output logic                              stream_take,
  output logic                              stream_beat,

  // LINE-BUFFER WRITES FROM THE RESPONSE HEAD
  output logic                              inbound_write,
  output logic [CTX_BITS-1:0]               inbound_ctx,
  output logic                              inbound_beat,
  input  logic                              inbound_grant,

  // MEMORY READ RETURN
  input  logic                              fill_valid,
  input  logic [CTX_BITS-1:0]               fill_ctx,
  input  logic                              fill_beat,

  // LINE READS STILL QUEUED FOR EX_CTX
  input  logic [CONTEXTS-1:0]               line_busy,        // queued reads of the context's line

  // SCHEDULER
  output logic [CONTEXTS-1:0]               ready,
  output logic [CONTEXTS-1:0][PC_BITS-1:0]  pc,
  input  logic                              sel_valid,
  input  logic [CONTEXTS-1:0]               sel_grant,

  // PIPELINE
  output logic                              alloc_try,
  output logic                              alloc_valid,
  output logic [CTX_BITS-1:0]               alloc_ctx,
  output logic [HEADER_BITS-1:0]            alloc_header,
  output logic                              handler_start,
  input  logic [CTX_BITS-1:0]               id_ctx,
  output logic [3:0]                        id_reply_flags,
  output logic [7:0]                        id_ack_count,
  output logic [NODE_BITS-1:0]              id_replier,
  input  logic                              ex_commit,
  input  logic [CTX_BITS-1:0]               ex_ctx,
  input  logic                              ex_release,
  input  logic [PC_BITS-1:0]                ex_next_pc,
  input  logic                              ex_wait,
  input  logic [2:0]                        ex_wait_cond,
  input  logic [PC_BITS-1:INDEX_BITS]       ex_wait_base,
  input  logic                              ex_clrf,
  input  logic [3:0]                        ex_clrf_mask,
  input  logic                              ex_ack,
  input  logic [7:0]                        ex_ack_add,
  input  logic                              ex_lock_req,
  output logic                              lock_ready,
  output logic                              end_ready,
  output logic                              ex_wb_flag,
  input  logic                              mem_release,
  input  logic [CTX_BITS-1:0]               mem_ctx,
  input  logic [PC_BITS-1:0]                mem_next_pc,
  input  logic                              mem_park
);

  typedef enum logic [1:0] {
    PUTX_IDLE,    // the next PUTX flit is a first beat
    PUTX_STREAM,  // the second beat streams to memory
    PUTX_FIRST,   // the first beat goes to the holder's line buffer
    PUTX_SECOND   // the second beat goes to the holder's line buffer
  } putx_state_t;

  header_t                  request_head;
  header_t                  response_head;
  header_t                  request_next;
  header_t                  response_next;
  putx_state_t              putx_state_q;
  putx_state_t              putx_state_next;
  logic                     look_putx_q;     // the head lookup is a first PUTX beat
  logic                     look_request_q;  // the head lookup is the request head
  logic [ADDR_BITS-1:0]     look_request_address_q;   // address of the next request head
  logic [ADDR_BITS-1:0]     look_response_address_q;  // address of the next response head
  logic [CTX_BITS-1:0]      putx_target_q;
  logic                     putx_parked_q;   // the head lookup found no lock and waits for a context or room
  logic                     ex_wb_flag_q;
  logic                     handler_start_q;

  logic [CONTEXTS-1:0]      ready_q;
  logic [CONTEXTS-1:0]      waiting_q;
  logic [PC_BITS-1:0]       pc_q [CONTEXTS];
  logic [2:0]               condition_q [CONTEXTS];
  logic [3:0]               flags_q [CONTEXTS];
  logic [7:0]               count_q [CONTEXTS];
  logic [NODE_BITS-1:0]     replier_q [CONTEXTS];

  function automatic logic [CTX_BITS-1:0] index_of(input logic [CONTEXTS-1:0] onehot);
    index_of = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      index_of = index_of | ({CTX_BITS{onehot[i]}} & CTX_BITS'(i));
    end
  endfunction

  assign request_head = request_header;
  assign response_head = response_header;
  assign request_next = request_next_header;
  assign response_next = response_next_header;

  // REQUEST HEAD
  logic request_known;
  logic request_drop;

  assign request_known = request_valid & ((request_head.msg == MSG_GETS) | (request_head.msg == MSG_GETX));
  assign request_drop = request_valid & ~request_known;

  // RESPONSE HEAD
  logic is_putx;
  logic is_inv_ack;
  logic is_recall_data;
  logic is_recall_race;
  logic response_drop;
  logic putx_lookup;
  logic putx_second;
  logic putx_deliver;

  assign is_putx = response_valid & (response_head.msg == MSG_PUTX);
  assign is_inv_ack = response_valid & (response_head.msg == MSG_INV_ACK);
  assign is_recall_data = response_valid & (response_head.msg == MSG_RECALL_DATA);
  assign is_recall_race = response_valid & (response_head.msg == MSG_RECALL_RACE);
  assign response_drop = response_valid & ~(is_putx | is_inv_ack | is_recall_data | is_recall_race);

  // The PUTX state tells the beats apart, so the beat field of a PUTX header is not looked at.
  // A first beat at the head is known from a register loaded one cycle ahead (see LOOKUP REGISTERS).
  assign putx_lookup = look_putx_q;
  assign putx_second = is_putx & (putx_state_q == PUTX_STREAM);
  assign putx_deliver = is_putx & ((putx_state_q == PUTX_FIRST) | (putx_state_q == PUTX_SECOND));

  // LOOKUP PORT
  assign lookup_putx = putx_lookup;
  assign lock_ready = ~putx_lookup;
  assign lookup_lock = ex_lock_req & ~putx_lookup;
  assign lookup_request = request_known & look_request_q & ~ex_lock_req;
  assign head_address = look_putx_q ? look_response_address_q : look_request_address_q;

  // CONTEXT CANDIDATE
  logic [CONTEXTS-2:0] first_free;
  logic                any_free;
  logic                reserved_free;
  logic                request_take;
  logic                putx_stream;
  logic                putx_hold;

  he_first_one #(.WIDTH(CONTEXTS-1)) u_free (
    .request (~context_valid[CONTEXTS-2:0] & ~line_busy[CONTEXTS-2:0]),
    .first   (first_free),
    .prefix  (),
    .any     (any_free)
  );

  assign reserved_free = ~context_valid[RESERVED_CONTEXT] & ~line_busy[RESERVED_CONTEXT];
  assign alloc_candidate = any_free ? {1'b0, first_free} : {reserved_free, {(CONTEXTS-1){1'b0}}};
  assign address_load = ({CONTEXTS{lookup_putx}} & alloc_candidate)
                      | ({CONTEXTS{lookup_request}} & {1'b0, first_free});

  // ALLOCATION
  assign request_take = lookup_request & any_free;
  assign putx_stream = putx_lookup & ~any_match & (any_free | reserved_free) & room_ok;
  assign putx_hold = putx_lookup & any_match & ~holder_freeing;
  assign alloc_take = request_take | putx_stream;

  assign alloc_try = lookup_request | putx_lookup;
  assign alloc_valid = alloc_take;
  assign alloc_ctx = index_of(alloc_candidate);
  assign alloc_header = putx_lookup ? response_header : request_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      handler_start_q <= 1'b0;
    end else begin
      handler_start_q <= alloc_take;
    end
  end

  assign handler_start = handler_start_q;

  // POPS
  logic data_write;
  logic deliver_write;

  assign data_write = is_recall_data & inbound_grant;
  assign deliver_write = putx_deliver & inbound_grant;
  assign request_pop = request_take | request_drop;
  assign response_look_pop = is_inv_ack
                           | is_recall_race
                           | response_drop
                           | data_write
                           | putx_second
                           | deliver_write;
  assign response_pop = response_look_pop | putx_stream;

  // PUTX STATE
  always_comb begin
    putx_state_next = putx_state_q;
    case (putx_state_q)
      PUTX_IDLE: begin
        if (putx_stream) begin
          putx_state_next = PUTX_STREAM;
        end else if (putx_hold) begin
          putx_state_next = PUTX_FIRST;
        end
      end
      PUTX_STREAM: begin
        if (putx_second) begin
          putx_state_next = PUTX_IDLE;
        end
      end
      PUTX_FIRST: begin
        if (deliver_write) begin
          putx_state_next = PUTX_SECOND;
        end
      end
      default: begin
        if (deliver_write) begin
          putx_state_next = PUTX_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      putx_state_q <= PUTX_IDLE;
    end else begin
      putx_state_q <= putx_state_next;
    end
  end

  // LOOKUP REGISTERS
  // The address of each buffer's next head is registered one cycle ahead, so that the match
  // starts from flops, and look_putx_q picks one of the two. The pins reach these registers
  // through the buffers' head selects alone, and their type decode reaches only the two flags.
  // After a first PUTX beat the request head looks up one cycle later, because whether the
  // PUTX leaves is known only from the match. Without a first beat at the head the match moves
  // nothing, so the next response head and state are formed without the late terms.
  logic                 idle_next;
  logic                 putx_next;
  logic                 look_putx_next;

  assign idle_next = (putx_state_q == PUTX_IDLE)
                   | ((putx_state_q == PUTX_STREAM) & putx_second)
                   | ((putx_state_q == PUTX_SECOND) & deliver_write);
  assign putx_next = response_next_valid
                   & (response_next.msg == MSG_PUTX)
                   & idle_next;
  assign look_putx_next = putx_lookup ? (~putx_stream & ~putx_hold) : putx_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      look_putx_q <= 1'b0;
      look_request_q <= 1'b0;
    end else begin
      look_putx_q <= look_putx_next;
      look_request_q <= ~putx_lookup & ~putx_next;
    end
  end

  always_ff @(posedge clk) begin
    look_request_address_q <= request_next.address;
    look_response_address_q <= response_next.address;
  end

  always_ff @(posedge clk) begin
    if (putx_hold) begin
      putx_target_q <= holder_ctx;
    end else if (putx_stream) begin
      putx_target_q <= alloc_ctx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      putx_parked_q <= 1'b0;
    end else begin
      putx_parked_q <= putx_lookup & ~any_match & ~putx_stream;
    end
  end

  // WRITE-BACK STREAM
  // Station 1 loads the payload of every PUTX beat that may stream, and only stream_take marks it valid.
  assign stream_load = is_putx & ((putx_state_q == PUTX_IDLE) | (putx_state_q == PUTX_STREAM));
  assign stream_take = putx_stream | putx_second;
  assign stream_beat = (putx_state_q == PUTX_STREAM);

  // LINE-BUFFER WRITES
  assign inbound_write = is_recall_data | putx_deliver;
  assign inbound_ctx = putx_deliver ? putx_target_q : response_head.context_id;
  assign inbound_beat = putx_deliver ? (putx_state_q == PUTX_SECOND) : response_head.beat;

  // REPLY EVENTS
  logic [CONTEXTS-1:0] reply_hit;
  logic [CONTEXTS-1:0] target_hit;
  logic [CONTEXTS-1:0] fill_hit;
  logic [CONTEXTS-1:0] ex_hit;
  logic [CONTEXTS-1:0] mem_hit;
  logic [CONTEXTS-1:0] promote_hit;
  logic [CONTEXTS-1:0] id_hit;
  logic                data_done;
  logic                putx_done;
  logic                fill_done;

  assign reply_hit = CONTEXTS'(1) << response_head.context_id;
  assign target_hit = CONTEXTS'(1) << putx_target_q;
  assign fill_hit = CONTEXTS'(1) << fill_ctx;
  assign ex_hit = CONTEXTS'(1) << ex_ctx;
  assign mem_hit = CONTEXTS'(1) << mem_ctx;
  assign promote_hit = {CONTEXTS{promote_valid}} & (CONTEXTS'(1) << promote_ctx);
  assign id_hit = CONTEXTS'(1) << id_ctx;

  assign data_done = data_write & response_head.beat;
  assign putx_done = deliver_write & (putx_state_q == PUTX_SECOND);
  assign fill_done = fill_valid & fill_beat;

  // ACKNOWLEDGEMENT COUNT
  // ACK reads the count of the context in EX. An INV_ACK to the same context in the same cycle
  // is folded into its sum.
  logic [7:0] ex_count;
  logic [7:0] reply_count;
  logic [7:0] ack_sum;
  logic [7:0] reply_less;
  logic       inv_ack_same;

  always_comb begin
    ex_count = '0;
    reply_count = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      ex_count = ex_count | ({8{ex_hit[i]}} & count_q[i]);
      reply_count = reply_count | ({8{reply_hit[i]}} & count_q[i]);
    end
  end

  assign inv_ack_same = is_inv_ack & (response_head.context_id == ex_ctx);
  assign ack_sum = ex_count + ex_ack_add - 8'(inv_ack_same);
  assign reply_less = reply_count - 8'd1;

  // END READY
  // A delivery holds back END from its lookup until FLAG_WB shows in ex_wb_flag, so that the
  // END fails on the flag instead of losing the line. A PUTX whose lookup found no lock cannot
  // find one while it holds the port, so it lets END through; otherwise a PUTX waiting for a
  // context would keep every context from ending.
  logic delivering_to_ex;
  logic putx_may_match;

  // A write-back handler may not end before its second beat has left the head either: a
  // request to the line could overtake that beat on the other channel and read memory ahead
  // of it.
  assign delivering_to_ex = ((putx_state_q == PUTX_FIRST) | (putx_state_q == PUTX_SECOND)
                             | (putx_state_q == PUTX_STREAM))
                          & (putx_target_q == ex_ctx);
  assign putx_may_match = putx_lookup & ~putx_parked_q;
  assign end_ready = ~delivering_to_ex & ~putx_may_match;

  // ENTRY POINT
  logic [PC_BITS-1:0] entry_pc;

  always_comb begin
    if (lookup_putx) begin
      entry_pc = ENTRY_PUTX;
    end else if (request_head.msg == MSG_GETX) begin
      entry_pc = ENTRY_GETX;
    end else begin
      entry_pc = ENTRY_GETS;
    end
  end

  // CONTEXTS
  for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
    logic               prepare;
    logic               inv_ack_hit;
    logic               ack_hit;
    logic               replier_hit;
    logic [3:0]         flag_set;
    logic [3:0]         flag_clear;
    logic [3:0]         seen;
    logic               count_zero;
    logic               condition_met;
    logic               wake;
    logic               release_hit;
    logic               wait_hit;
    logic               mem_release_hit;
    logic               alloc_hit;
    logic               selected;
    logic               fall_through;
    logic               pc_load;
    logic               pc_clk;
    logic [PC_BITS-1:0] pc_next;
    logic [PC_BITS-1:0] pc_value_q;
    logic [2:0]         condition_value_q;
    logic [PC_BITS-1:INDEX_BITS] resume_q;

    // A free context is prepared whenever a head lookup could allocate it, so that
    // allocation itself only sets the state bits.
    assign prepare = address_load[i];

    assign inv_ack_hit = is_inv_ack & reply_hit[i];
    assign ack_hit = ex_ack & ex_commit & ex_hit[i];
    assign flag_set[FLAG_MEM] = fill_done & fill_hit[i];
    assign flag_set[FLAG_WB] = putx_done & target_hit[i];
    assign flag_set[FLAG_RACE] = is_recall_race & reply_hit[i];
    assign flag_set[FLAG_DATA] = data_done & reply_hit[i];
    assign flag_clear = {4{ex_clrf & ex_commit & ex_hit[i]}} & ex_clrf_mask;
    assign replier_hit = flag_set[FLAG_WB] | flag_set[FLAG_RACE] | flag_set[FLAG_DATA];

    // REPLY RECORD
    // The reset clears every record, because ex_wb_flag_q reads the record of id_ctx in every
    // cycle, also before the first instruction and before any context has been prepared.
    always_ff @(posedge clk) begin
      if (rst | prepare) begin
        flags_q[i] <= '0;
        count_q[i] <= '0;
        replier_q[i] <= '0;
      end else begin
        flags_q[i] <= (flags_q[i] & ~flag_clear) | flag_set;
        if (ack_hit) begin
          count_q[i] <= ack_sum;
        end else if (inv_ack_hit) begin
          count_q[i] <= reply_less;
        end
        if (replier_hit) begin
          replier_q[i] <= response_head.source;
        end
      end
    end

    // WAKE
    // The wake sees the replies of this cycle, which land in the record at the same edge.
    assign seen = flags_q[i] | flag_set;
    assign count_zero = inv_ack_hit ? (count_q[i] == 8'd1) : (count_q[i] == 8'd0);
    assign condition_met = (~condition_q[i][WAIT_ACKS] | count_zero)
                         & (~condition_q[i][WAIT_MEM] | seen[FLAG_MEM])
                         & (~condition_q[i][WAIT_RECALL] | seen[FLAG_DATA] | (seen[FLAG_RACE] & seen[FLAG_WB]));
    assign wake = waiting_q[i] & condition_met;
    assign fall_through = seen == expected_flags(condition_q[i]);

    // STATE
    assign release_hit = ex_release & ex_hit[i];
    assign wait_hit = ex_wait & ex_hit[i];
    assign mem_release_hit = mem_release & ~mem_park & mem_hit[i];
    assign alloc_hit = alloc_take & alloc_candidate[i];
    assign selected = sel_valid & sel_grant[i];

    always_ff @(posedge clk) begin
      if (rst) begin
        ready_q[i] <= 1'b0;
        waiting_q[i] <= 1'b0;
      end else begin
        if (alloc_hit) begin
          ready_q[i] <= alloc_holder;
        end else begin
          ready_q[i] <= (ready_q[i] & ~selected) | promote_hit[i] | release_hit | mem_release_hit | wake;
        end
        waiting_q[i] <= (waiting_q[i] & ~wake) | (wait_hit & ex_commit);
      end
    end

    // PROGRAM COUNTER
    // While a context waits its program counter holds the instruction after the wait, and a
    // wake on the expected flags leaves it there. Any other wake goes to the resume entry of
    // the flags. A command with wait that its unit cancels is released at its own program
    // counter, which EX then gives for both.
    assign pc_load = prepare | release_hit | wait_hit | mem_release_hit | (wake & ~fall_through);

    he_clock_gate u_pc_gate (
      .clk     (clk),
      .enable  (pc_load),
      .scan_en (scan_en),
      .gclk    (pc_clk)
    );

    assign pc_next = ({PC_BITS{prepare}} & entry_pc)
                   | ({PC_BITS{release_hit | wait_hit}} & ex_next_pc)
                   | ({PC_BITS{mem_release_hit}} & mem_next_pc)
                   | ({PC_BITS{wake}} & {resume_q, seen});

    always_ff @(posedge pc_clk) begin
      pc_value_q <= pc_next;
      if (wait_hit) begin
        condition_value_q <= ex_wait_cond;
        resume_q <= ex_wait_base;
      end
    end

    // A wake falls through only on the expected flags, and otherwise takes its table entry.
    wake_target : assert property (@(posedge clk) disable iff (rst !== 1'b0)
      wake |-> (pc_load ? pc_next : pc_value_q) == (fall_through ? pc_value_q : {resume_q, seen}));

    assign pc_q[i] = pc_value_q;
    assign condition_q[i] = condition_value_q;

    assign ready[i] = ready_q[i];
    assign pc[i] = pc_q[i];
  end

  // RECORD FOR ID
  always_comb begin
    id_reply_flags = '0;
    id_ack_count = '0;
    id_replier = '0;
    for (int i = 0; i < CONTEXTS; i++) begin
      id_reply_flags = id_reply_flags | ({4{id_hit[i]}} & flags_q[i]);
      id_ack_count = id_ack_count | ({8{id_hit[i]}} & count_q[i]);
      id_replier = id_replier | ({NODE_BITS{id_hit[i]}} & replier_q[i]);
    end
  end

  // FLAG_WB FOR EX
  // The flag of the context in ID is registered for EX, with a delivery that sets it in this
  // cycle. Every instruction moves from ID to EX in the next cycle, and neither CLRF nor an
  // allocation can reach a context while it is in ID, so the register equals the flag in EX.
  always_ff @(posedge clk) begin
    if (rst) begin
      ex_wb_flag_q <= 1'b0;
    end else begin
      ex_wb_flag_q <= id_reply_flags[FLAG_WB] | (putx_done & (putx_target_q == id_ctx));
    end
  end

  assign ex_wb_flag = ex_wb_flag_q;

  // CHECKS
  look_putx_agrees : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    look_putx_q == (is_putx & (putx_state_q == PUTX_IDLE)));
  look_putx_address : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    look_putx_q |-> head_address == response_head.address);
  look_request_address : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lookup_request |-> head_address == request_head.address);
  parked_without_match : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    putx_lookup & putx_parked_q |-> ~any_match);
  one_state : assert property (@(posedge clk) disable iff (rst !== 1'b0) (ready_q & waiting_q) == '0);
  ready_allocated : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (ready_q & ~context_valid) == '0);

endmodule
