// Crossbar outbound port: request and response queues, credit counters and the output register.
module he_outbound
  import he_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   link_up,
  input  logic                   ucode_write,      // a microcode pair is written this cycle

  // CROSSBAR
  output logic                   xbar_out_valid,
  output logic                   xbar_out_vc,
  output logic [FLIT_BITS-1:0]   xbar_out_flit,
  input  logic [1:0]             xbar_out_credit,

  // PIPELINE
  input  logic                   ex_commit,
  input  logic [CTX_BITS-1:0]    ex_ctx,
  input  logic                   ex_send_req,
  input  logic                   ex_send_vc,
  input  logic [HEADER_BITS-1:0] ex_send_header,
  input  logic                   ex_send_data,
  input  logic                   ex_send_multicast,
  input  logic [63:0]            ex_send_mask,
  output logic                   send_ready,
  output logic [CONTEXTS-1:0]    line_busy,        // a queued beat still has to read this context's line

  // LINE BUFFER
  output logic                   send_read,
  output logic [CTX_BITS-1:0]    send_ctx,
  output logic                   send_beat,
  input  logic [BEAT_BITS-1:0]   line_data
);

  localparam int SLOTS = FIFO_DEPTH;
  localparam int BEAT_BIT = 62;  // beat field of the header
  localparam int DESTINATION_BIT = 10;

  logic [HEADER_BITS-1:0] entry_header_q [2][SLOTS];
  logic [CTX_BITS-1:0]    entry_ctx_q [2][SLOTS];
  logic [SLOTS-1:0]       entry_data_q [2];
  logic [SLOTS-1:0]       entry_reading_q [2];  // a data beat that has still to read its line
  logic [1:0]             read_q [2];
  logic [1:0]             write_q [2];
  logic [2:0]             count_q [2];
  logic [2:0]             credit_q [2];
  logic [1:0]             credit_in_q;

  logic                   launch_valid_q;  // a data beat whose payload is read this cycle
  logic                   launch_vc_q;     // channel of the last launch
  logic [HEADER_BITS-1:0] launch_header_q;
  logic                   pair_valid_q;    // the second beat of the last launch is due
  logic                   launch_turn_q;
  logic                   request_turn_q;  // the request channel has the next free output cycle

  logic                   out_valid_q;
  logic                   out_vc_q;
  logic [HEADER_BITS-1:0] out_header_q;
  logic [BEAT_BITS-1:0]   out_payload_q;
  logic                   payload_clk;

  logic                   multicast_active_q;
  logic [63:0]            multicast_rest_q;  // nodes still to be sent, while active
  logic [63:0]            multicast_first;
  logic [63:0]            multicast_after;
  logic [NODE_BITS-1:0]   multicast_node;
  logic [1:0]             multicast_head;    // by channel, the request channel alone
  logic                   multicast_request;
  logic                   multicast_load;
  logic                   multicast_take;
  logic                   multicast_clk;

  // HEADS
  // A multicast is the head of the request channel while it is under way. Its header waits in
  // the free request slot under the pointers, since the queue was empty when it started and no
  // other request can enter, and each flit takes its destination from the lowest node left.
  logic [1:0]             head_valid;
  logic [1:0]             head_data;
  logic [1:0]             has_credit;
  logic [HEADER_BITS-1:0] head_header [2];
  logic [CTX_BITS-1:0]    head_ctx [2];

  assign multicast_head = {1'b0, multicast_active_q};

  for (genvar v = 0; v < 2; v++) begin : g_head
    logic [HEADER_BITS-1:0] slot_header;

    assign slot_header = entry_header_q[v][read_q[v]];
    assign head_valid[v] = (count_q[v] != 3'd0) | multicast_head[v];
    assign head_data[v] = entry_data_q[v][read_q[v]];
    assign head_header[v] = multicast_head[v]
                          ? {slot_header[HEADER_BITS-1:DESTINATION_BIT+NODE_BITS], multicast_node, slot_header[DESTINATION_BIT-1:0]}
                          : slot_header;
    assign head_ctx[v] = entry_ctx_q[v][read_q[v]];
    assign has_credit[v] = (credit_q[v] != 3'd0);
  end

  // A request flit that holds a credit goes ahead of response flits when it has priority, so
  // that data messages and bypassed replies cannot keep it from the output register.
  logic request_ready;
  logic request_first;

  assign request_ready = head_valid[VC_REQUEST] & ~head_data[VC_REQUEST] & has_credit[VC_REQUEST];
  assign request_first = request_turn_q & request_ready;

  // LAUNCH OF DATA BEATS
  // A data beat is launched one cycle ahead of the output register, so that its payload can
  // be read from the line buffer in between. The second beat of a message goes next.
  logic [1:0] launch_ok;
  logic       launch_prefer;
  logic       launch_vc;
  logic       launch_any;
  logic [1:0] launch_take;

  assign launch_ok = head_valid & head_data & has_credit;
  assign launch_prefer = pair_valid_q ? launch_vc_q : launch_turn_q;
  assign launch_vc = launch_ok[launch_prefer] ? launch_prefer : ~launch_prefer;
  assign launch_any = (|launch_ok) & ~(request_first & ~pair_valid_q);
  assign launch_take = {launch_any & launch_vc, launch_any & ~launch_vc};

  assign send_read = launch_any;
  assign send_ctx = head_ctx[launch_vc];
  assign send_beat = head_header[launch_vc][BEAT_BIT];

  always_ff @(posedge clk) begin
    if (rst) begin
      launch_valid_q <= 1'b0;
      pair_valid_q <= 1'b0;
      launch_turn_q <= 1'b0;
    end else begin
      launch_valid_q <= launch_any;
      if (launch_any) begin
        pair_valid_q <= ~head_header[launch_vc][BEAT_BIT];
        launch_turn_q <= ~launch_vc;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_any) begin
      launch_vc_q <= launch_vc;
    end
    launch_header_q <= head_header[launch_vc];
  end

  // OUTPUT SELECTION
  // A launched beat owns the output register. Next comes a SEND without data from EX whose
  // queue is empty, so that it leaves at the end of EX, then queued messages without data.
  // Every flit that leaves gives priority to the other channel, and a request flit with
  // priority goes first. It then waits at most for the second beat of a launched message.
  logic       bypass;
  logic       bypass_take;
  logic [1:0] queued_ok;
  logic       turn_vc;
  logic       queued_vc;
  logic [1:0] queued_take;
  logic       out_load;
  logic       out_vc;

  assign bypass = ex_send_req
                & ~ex_send_multicast
                & ~ex_send_data
                & ~head_valid[ex_send_vc]
                & has_credit[ex_send_vc]
                & ~launch_valid_q
                & ~request_first;
  assign bypass_take = bypass & ex_commit;

  assign queued_ok = head_valid & ~head_data & has_credit & {2{~launch_valid_q & ~bypass}};
  assign turn_vc = request_turn_q ? VC_REQUEST : VC_RESPONSE;
  assign queued_vc = queued_ok[turn_vc] ? turn_vc : ~turn_vc;
  assign queued_take = {queued_ok[1] & queued_vc, queued_ok[0] & ~queued_vc};

  assign out_load = launch_valid_q | bypass_take | (|queued_take);
  assign out_vc = launch_valid_q ? launch_vc_q : bypass ? ex_send_vc : queued_vc;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
      request_turn_q <= 1'b1;
    end else begin
      out_valid_q <= out_load;
      if (out_load) begin
        request_turn_q <= (out_vc == VC_RESPONSE);
      end
    end
  end

  always_ff @(posedge clk) begin
    out_vc_q <= out_vc;
    if (launch_valid_q) begin
      out_header_q <= launch_header_q;
    end else if (bypass) begin
      out_header_q <= ex_send_header;
    end else begin
      out_header_q <= head_header[queued_vc];
    end
  end

  he_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (launch_valid_q),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    out_payload_q <= line_data;
  end

  assign xbar_out_valid = out_valid_q;
  assign xbar_out_vc = out_vc_q;
  assign xbar_out_flit = {out_payload_q, out_header_q};

  // LINE READS STILL QUEUED
  // A data beat reads its line when it launches, which may be long after the SEND. Its slot
  // flags it until then, and the context is not given to a new handler before.
  always_comb begin
    line_busy = '0;
    for (int v = 0; v < 2; v++) begin
      for (int s = 0; s < SLOTS; s++) begin
        if (entry_reading_q[v][s])
          line_busy[entry_ctx_q[v][s]] = 1'b1;
      end
    end
  end

  // MULTICAST
  // One flit a cycle leaves for the lowest node of the mask as the request channel wins the
  // output register. A multicast starts only on an empty request queue, and no other request
  // is ready while it is under way, so request messages leave in the order of their SENDs.
  he_first_one #(.WIDTH(64)) u_multicast_first (
    .request (multicast_rest_q),
    .first   (multicast_first),
    .prefix  (),
    .any     ()
  );

  always_comb begin
    multicast_node = '0;
    for (int node = 0; node < 64; node++)
      multicast_node = multicast_node | ({NODE_BITS{multicast_first[node]}} & NODE_BITS'(node));
  end

  assign multicast_after = multicast_rest_q & ~multicast_first;
  assign multicast_request = ex_send_req & ex_send_multicast;
  assign multicast_load = multicast_request & ex_commit;
  assign multicast_take = queued_take[VC_REQUEST] & multicast_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      multicast_active_q <= 1'b0;
    end else if (multicast_active_q) begin
      multicast_active_q <= ~(multicast_take & (multicast_after == 64'd0));
    end else begin
      multicast_active_q <= multicast_load & (ex_send_mask != 64'd0);
    end
  end

  // The mask loads whenever a multicast is offered to an idle unit, and counts only once the
  // SEND commits.
  he_clock_gate u_multicast_gate (
    .clk     (clk),
    .enable  (multicast_take | (multicast_request & ~multicast_active_q)),
    .scan_en (scan_en),
    .gclk    (multicast_clk)
  );

  always_ff @(posedge multicast_clk) begin
    multicast_rest_q <= multicast_active_q ? multicast_after : ex_send_mask;
  end

  // REQUEST TURN
  // A refused multicast takes the turn when no turn is held, and every request SEND refused
  // while a turn is held, single or multicast, joins the order behind it. The holder alone
  // may send on the request channel: its single once the queue has room, its multicast once
  // the queue is empty, in either case with no multicast under way. Its acceptance passes
  // the turn to the next context in the order. A context keeps its place when it is refused
  // again, since a refusal leaves its program counter on the SEND.
  logic                turn_valid_q;                  // a refused request SEND holds the turn
  logic [CTX_BITS-1:0] turn_ctx_q;                    // its context
  logic [CTX_BITS-1:0] turn_tail_q;                   // last context in the order
  logic [CONTEXTS-1:0] turn_waiting_q;                // contexts behind the holder
  logic [CTX_BITS-1:0] turn_next_q [CONTEXTS];        // the context behind each
  logic [1:0]          write_delay_q;
  logic                multicast_empty;
  logic                request_send;
  logic                turn_clear;
  logic                turn_holder;
  logic                turn_join;
  logic                turn_pass;
  logic                turn_more;
  logic [CTX_BITS-1:0] turn_successor;
  logic                ex_waiting;                    // the context in EX is in the order

  // An empty mask sends nothing, so it neither waits nor takes the turn.
  assign multicast_empty = (ex_send_mask == 64'd0);
  assign request_send = ex_send_req & (ex_send_vc == VC_REQUEST) & ~(ex_send_multicast & multicast_empty);

  // A microcode write clears the turn and the order, and no SEND joins until every instruction
  // fetched before the write has left EX. A context in the order may have left its SEND for
  // the new word, and would otherwise hold the request channel for good.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_delay_q <= '0;
    end else begin
      write_delay_q <= {write_delay_q[0], ucode_write};
    end
  end

  assign turn_clear = ucode_write | (|write_delay_q);
  assign turn_holder = turn_valid_q & (ex_ctx == turn_ctx_q);
  assign turn_join = request_send & ~send_ready & ~turn_holder & ~ex_waiting
                   & (ex_send_multicast | turn_valid_q) & ~turn_clear;
  assign turn_pass = request_send & ex_commit & turn_holder;
  assign turn_more = |turn_waiting_q;

  // A context number has 64 codes for 48 contexts, so the order is read by matching each
  // entry's number, and a code past the last context reads nothing.
  always_comb begin
    ex_waiting = 1'b0;
    turn_successor = '0;
    for (int entry = 0; entry < CONTEXTS; entry++) begin
      if (ex_ctx == CTX_BITS'(entry)) begin
        ex_waiting = turn_waiting_q[entry];
      end
      if (turn_ctx_q == CTX_BITS'(entry)) begin
        turn_successor = turn_next_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | turn_clear) begin
      turn_valid_q <= 1'b0;
      turn_waiting_q <= '0;
    end else if (turn_pass) begin
      turn_valid_q <= turn_more;
      if (turn_more) begin
        turn_waiting_q[turn_successor] <= 1'b0;
      end
    end else if (turn_join) begin
      turn_valid_q <= 1'b1;
      if (turn_valid_q) begin
        turn_waiting_q[ex_ctx] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (turn_pass) begin
      turn_ctx_q <= turn_successor;
    end else if (turn_join) begin
      if (!turn_valid_q) begin
        turn_ctx_q <= ex_ctx;
      end else begin
        turn_next_q[turn_tail_q] <= ex_ctx;
      end
      turn_tail_q <= ex_ctx;
    end
  end

  // QUEUES AND CREDITS
  logic [2:0] room_limit;
  logic       request_open;

  assign room_limit = ex_send_data ? 3'(SLOTS - 2) : ex_send_multicast ? 3'd0 : 3'(SLOTS - 1);
  assign request_open = ~multicast_active_q & (~turn_valid_q | turn_holder);
  assign send_ready = (ex_send_multicast & multicast_empty)
                    | ((count_q[ex_send_vc] <= room_limit) & ((ex_send_vc == VC_RESPONSE) | request_open));

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_in_q <= '0;
    end else begin
      credit_in_q <= xbar_out_credit & {2{link_up}};
    end
  end

  for (genvar v = 0; v < 2; v++) begin : g_queue
    logic       mine;
    logic       enqueue;
    logic [2:0] added;
    logic       pop;
    logic       used;

    // A multicast writes its header into the slot under the write pointer but leaves the
    // pointers, and its flits use credits without a pop.
    assign mine = ex_send_req & (ex_send_vc == 1'(v));
    assign enqueue = mine & ex_commit & ~bypass & ~ex_send_multicast;
    assign added = enqueue ? (ex_send_data ? 3'd2 : 3'd1) : 3'd0;
    assign pop = launch_take[v] | (queued_take[v] & ~multicast_head[v]);
    assign used = launch_take[v] | queued_take[v] | (bypass_take & (ex_send_vc == 1'(v)));

    always_ff @(posedge clk) begin
      if (rst) begin
        count_q[v] <= '0;
        read_q[v] <= '0;
        write_q[v] <= '0;
        credit_q[v] <= '0;
      end else begin
        count_q[v] <= count_q[v] + added - 3'(pop);
        read_q[v] <= read_q[v] + 2'(pop);
        write_q[v] <= write_q[v] + added[1:0];
        credit_q[v] <= credit_q[v] + 3'(credit_in_q[v]) - 3'(used);
      end
    end

    // The free slots under the write pointer take every SEND that has room, and only a commit
    // moves the pointer. While a multicast is under way or the request queue is full, the slot
    // under the pointer holds the multicast's header or the queue's head, and the only request
    // SEND that can be ready is a multicast with an empty mask, which sends nothing. No request
    // slot is written then.
    logic slot_write;

    assign slot_write = mine & send_ready & ~((1'(v) == VC_REQUEST) & (multicast_active_q | (count_q[v] >= 3'(SLOTS))));

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      logic                   first;
      logic                   second;
      logic                   entry_clk;
      logic [HEADER_BITS-1:0] slot_header;
      logic [HEADER_BITS-1:0] header_q;
      logic [CTX_BITS-1:0]    ctx_q;
      logic                   data_q;
      logic                   reading_q;

      assign first = (write_q[v] == 2'(s));
      assign second = ex_send_data & (write_q[v] + 2'd1 == 2'(s));
      assign slot_header = {ex_send_header[HEADER_BITS-1:BEAT_BIT+1], second, ex_send_header[BEAT_BIT-1:0]};

      he_clock_gate u_gate (
        .clk     (clk),
        .enable  (slot_write & (first | second)),
        .scan_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        header_q <= slot_header;
        ctx_q <= ex_ctx;
        data_q <= ex_send_data;
      end

      // A slot that holds a queued entry, or the header of the multicast under way, is never
      // written.
      logic occupied;

      assign occupied = ({1'b0, 2'(2'(s) - read_q[v])} < count_q[v]) | (multicast_head[v] & (read_q[v] == 2'(s)));

      slot_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(slot_write && (first || second) && occupied));

      assign entry_header_q[v][s] = header_q;
      assign entry_ctx_q[v][s] = ctx_q;
      assign entry_data_q[v][s] = data_q;

      always_ff @(posedge clk) begin
        if (rst) begin
          reading_q <= 1'b0;
        end else if (enqueue & ex_send_data & (first | second)) begin
          reading_q <= 1'b1;
        end else if (launch_take[v] & (read_q[v] == 2'(s))) begin
          reading_q <= 1'b0;
        end
      end

      assign entry_reading_q[v][s] = reading_q;
    end

    no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) count_q[v] <= 3'(SLOTS));
    credit_held : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(used && credit_q[v] == 3'd0));
  end

  // MULTICAST CHECKS
  multicast_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    multicast_load && !multicast_empty |-> !multicast_active_q && count_q[VC_REQUEST] == 3'd0);
  multicast_request_channel : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    multicast_request |-> ex_send_vc == VC_REQUEST && !ex_send_data);
  multicast_in_order : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    multicast_active_q |-> count_q[VC_REQUEST] == 3'd0 && !launch_take[VC_REQUEST]
                           && !(bypass_take && ex_send_vc == VC_REQUEST)
                           && !(ex_commit && ex_send_req && ex_send_vc == VC_REQUEST
                                && !(ex_send_multicast && multicast_empty)));
  multicast_nodes_left : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    multicast_active_q |-> multicast_rest_q != 64'd0);
  turn_taken : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    request_send && !send_ready && (ex_send_multicast || turn_valid_q) && !turn_clear |=> turn_valid_q);
  turn_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    turn_valid_q && ex_commit && request_send |-> turn_holder);
  turn_holder_apart : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    turn_valid_q |-> !turn_waiting_q[turn_ctx_q]);
  turn_in_place : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ex_commit && !turn_clear |-> !turn_waiting_q[ex_ctx] && !(turn_holder && !request_send));

  // The header of a multicast under way stays in its slot until its last flit has left, with
  // its context and its data flag, which chooses between the launch and the queued path.
  multicast_header_held : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    multicast_active_q && $past(multicast_active_q)
    |-> $stable(entry_header_q[VC_REQUEST][read_q[VC_REQUEST]]) && $stable(entry_ctx_q[VC_REQUEST][read_q[VC_REQUEST]])
        && $stable(entry_data_q[VC_REQUEST][read_q[VC_REQUEST]]));

  // OUTPUT PRIORITY CHECK
  // A request flit that holds a credit at the head leaves within three cycles.
  request_served : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    $past(request_ready && !queued_take[VC_REQUEST], 3) && $past(request_ready && !queued_take[VC_REQUEST], 2)
    && $past(request_ready && !queued_take[VC_REQUEST]) |-> !(request_ready && !queued_take[VC_REQUEST]));

endmodule
