package he_tb_pkg;
  import he_ref_pkg::*;

  // A refused SEND is back in EX within one selection of each of the 47 other contexts and
  // the three stages after its own selection.
  localparam int TURN_RETRY = 51;

  // PORT SAMPLES AND DRIVES
  typedef struct packed {
    bit         rst_n;
    bit [1:0]   xbar_in_credit;
    bit         xbar_link_up;
    bit         xbar_out_valid;
    bit         xbar_out_vc;
    bit [319:0] xbar_out_flit;
    bit         mem_req_valid;
    bit [63:0]  mem_req;
    bit [255:0] mem_wdata;
    bit [31:0]  mem_wmask;
    bit         mem_link_up;
  } core_sample_t;

  typedef struct packed {
    bit         xbar_in_valid;
    bit         xbar_in_vc;
    bit [319:0] xbar_in_flit;
    bit         xbar_link_clear;
    bit [1:0]   xbar_out_credit;
    bit         mem_req_ready;
    bit         mem_rvalid;
    bit [5:0]   mem_rtag;
    bit         mem_rbeat;
    bit [255:0] mem_rdata;
    bit         mem_link_clear;
  } core_drive_t;

  typedef struct {
    int        node;
    bit [3:0]  request;               // INV, RECALL_S or RECALL_X being answered
    bit [39:0] address;
    bit [5:0]  context_id;
    int        session;
  } reply_t;

  typedef struct {
    bit        writeback;             // PUTX instead of a request
    int        node;
    bit [39:0] address;
    bit [3:0]  kind;
  } action_t;

  typedef struct {
    longint unsigned due;             // edge at which the engine samples the beat
    bit [5:0]        tag;
    bit              beat;
    bit [255:0]      data;
  } read_return_t;

  // RANDOM SOURCE
  // A private generator keeps runs identical across simulators.
  class he_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = mix(seed);
      if (state == 0)
        state = 1;
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next() % limit;
      return int'(value);
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // NODE
  class he_node;
    int          id;
    int unsigned latency_low = 240;   // INV and recall answer latency
    int unsigned latency_high = 240;
    int unsigned requests;

    function new(int id);
      this.id = id;
    endfunction
  endclass

  // HOME MEMORY
  class he_memory;
    bit [511:0]      content[bit [39:0]];
    read_return_t    returns[$];
    longint unsigned next_free;
    bit              tag_busy[64];
    bit              write_open;
    bit [39:0]       write_address;
    int unsigned     latency = 240;
    int unsigned     stall_per_mille;
    bit              ready;            // mem_req_ready as driven for the cycle being sampled
    bit              link_up;
    bit              clear;
    int              session;
    int unsigned     reads;
    int unsigned     writes;
    longint unsigned write_seen[bit [39:0]];
    longint unsigned read_seen[bit [39:0]];
    bit              corrupt_next;

    // A line never written holds its pattern. The stored value is read only where it exists:
    // one simulator evaluates both arms of a conditional, and its index read creates a zero entry.
    function bit [511:0] read(bit [39:0] address);
      if (content.exists(address))
        return content[address];
      return memory_pattern(address);
    endfunction

    function void end_session();
      session++;
      returns.delete();
      next_free = 0;
      write_open = 0;
      clear = 0;
      for (int tag = 0; tag < 64; tag++)
        tag_busy[tag] = 0;
    endfunction

    function void request(bit [63:0] word, bit [255:0] data, bit [31:0] mask, he_ref_model reference);
      bit [39:0]  address;
      bit [5:0]   tag;
      bit         beat;
      bit [511:0] line_value;
      address = word[39:0];
      tag = word[45:40];
      beat = word[46];
      if (word[63:48] != 0)
        fail($sformatf("memory request %h has reserved bits set", word));
      if (word[47]) begin
        if (tag != 0)
          fail($sformatf("memory write %h carries a tag", word));
        if (!write_open) begin
          if (beat)
            fail($sformatf("memory write of line %h starts with beat 1", address));
          write_open = 1;
          write_address = address;
          write_seen[address] = cycle;
        end else begin
          if (!beat || address != write_address)
            fail($sformatf("memory write beat 1 of line %h does not follow beat 0 of line %h", address,
                           write_address));
          write_open = 0;
        end
        if (reference.lines.exists(address))
          reference.memory_write(reference.lines[address], beat, data, mask);
        else
          reference.memory_write(reference.line(address, read(address)), beat, data, mask);
        line_value = read(address);
        for (int byte_index = 0; byte_index < 32; byte_index++)
          if (mask[byte_index])
            line_value[256*beat + 8*byte_index +: 8] = data[8*byte_index +: 8];
        content[address] = line_value;
        writes++;
      end else begin
        longint unsigned due;
        if (write_open)
          fail($sformatf("memory read of line %h between the beats of a write", address));
        if (beat)
          fail($sformatf("memory read %h has the beat bit set", word));
        if (tag_busy[tag])
          fail($sformatf("second memory read outstanding for context %0d", tag));
        tag_busy[tag] = 1;
        read_seen[address] = cycle;
        line_value = read(address);
        if (corrupt_next) begin
          line_value[100] ^= 1'b1;
          corrupt_next = 0;
        end
        due = cycle + latency;
        if (due < next_free)
          due = next_free;
        returns.push_back('{due, tag, 1'b0, line_value[255:0]});
        returns.push_back('{due + 1, tag, 1'b1, line_value[511:256]});
        next_free = due + 2;
        reads++;
      end
    endfunction

    function bit idle();
      return returns.size() == 0 && !write_open;
    endfunction
  endclass

  // CROSSBAR
  class he_crossbar;
    // node to home
    message_t        inbound[2][$];
    bit              mid_message[2];
    int              credits[2];
    bit              link_up;
    bit              clear;
    int              session;
    longint unsigned up_edge;
    longint unsigned first_credit_edge;
    longint unsigned first_flit_edge;
    int unsigned     gap_per_mille;
    // home to node
    bit [319:0]      buffer[2][$];     // order is kept within a channel only
    longint unsigned arrived[2][$];
    int unsigned     overtake_per_mille = 300;
    longint unsigned hold_until[2];     // a channel is not drained before this cycle
    bit              credit_stop[2];    // credits of a channel are held back while set
    int unsigned     request_period;    // the request channel drains only once in so many cycles
    int unsigned     drought_per_10k;   // chance per cycle that a channel stops for a while
    int              occupancy[2];
    int              owed[2];
    int unsigned     stall_per_mille;
    bit [255:0]      first_payload[2];
    // beat order of the home's data messages
    bit              beat_open[2];
    bit [63:0]       beat_header[2];
    bit              must_follow[2];
    int              pulses_driven[2];
    int              pulses_seen_by[2][8];
    int              flits_received[2];

    function void end_session();
      session++;
      for (int vc = 0; vc < 2; vc++) begin
        inbound[vc].delete();
        mid_message[vc] = 0;
        credits[vc] = 0;
        occupancy[vc] = 0;
        owed[vc] = 0;
        beat_open[vc] = 0;
        must_follow[vc] = 0;
        pulses_driven[vc] = 0;
        flits_received[vc] = 0;
        for (int index = 0; index < 8; index++)
          pulses_seen_by[vc][index] = 0;
      end
      buffer[0].delete();
      buffer[1].delete();
      hold_until[0] = 0;
      hold_until[1] = 0;
      arrived[0].delete();
      arrived[1].delete();
      clear = 0;
      link_up = 0;
    endfunction

    function bit idle();
      return inbound[0].size() == 0 && inbound[1].size() == 0 && buffer[0].size() == 0 && buffer[1].size() == 0;
    endfunction
  endclass

  // TRAFFIC
  class he_traffic;
    bit          enabled;
    int unsigned target = 100;         // requests kept outstanding
    int unsigned attempts = 2;         // tries per cycle
    int unsigned gets_per_mille = 700;
    int unsigned upgrade_per_mille = 300;
    int unsigned drop_per_mille = 20;
    int unsigned putx_per_mille = 30;  // chance per cycle of an owner write-back
    int unsigned min_hold = 40;        // cycles in M before a write-back
    int unsigned junk_per_mille;
    int unsigned hot_per_mille;
    bit [39:0]   pool[$];
    bit [39:0]   hot[$];
    int unsigned node_low = 0;
    int unsigned node_high = NODES - 1;
  endclass

  // RING MASTER
  class he_ring_master;
    localparam bit [1:0] KIND_WRITE    = 2'd1;
    localparam bit [1:0] KIND_READ     = 2'd2;
    localparam bit [1:0] KIND_RESPONSE = 2'd3;

    virtual he_ring_if ring;
    longint unsigned ring_cycle;
    int unsigned     reset_edges;
    bit [15:0]       words[$];
    realtime         word_times[$];
    bit              listening;
    int unsigned     accesses;
    int unsigned     worst_ring_latency;
    int unsigned     worst_core_latency;
    bit              core_clock_held;   // the bench stops clk during the access, so its time is not bounded
    realtime         done_at = -1;      // end of the last access, just after the edge that sampled its response

    function new(virtual he_ring_if ring);
      this.ring = ring;
      ring.in_valid = 0;
      ring.in_data = '0;
    endfunction

    // RECEIVE
    task automatic monitor();
      forever begin
        @(posedge ring.ring_clk);
        ring_cycle++;
        if (!ring.ring_rst_n)
          reset_edges++;
        else
          reset_edges = 0;
        if (reset_edges >= 4 && ring.out_valid !== 1'b0)
          fail("ring_out_valid is not low while the ring node is in reset");
        if (ring_cycle > 8 && ring.ring_rst_n && reset_edges == 0 && $isunknown(ring.out_valid))
          fail("ring_out_valid is unknown");
        // An abandoned access may still answer in the edges before the node enters reset.
        if (ring.out_valid === 1'b1 && (listening || ring.ring_rst_n)) begin
          if (!listening)
            fail($sformatf("unexpected ring word %h", ring.out_data));
          words.push_back(ring.out_data);
          word_times.push_back($realtime);
        end
      end
    endtask

    function bit core_register(bit [7:0] register);
      return !(register == 8'h00 || register inside {[8'h10:8'h17]});
    endfunction

    // ONE ACCESS
    // The header is driven a skew after a ring edge, so the node samples it one edge later
    // and the data word one edge after that. An access that follows another starts in the
    // cycle in which the last response word was sampled. A ring reset abandons the access.
    task automatic access(input bit [1:0] kind, input bit [3:0] hops, input bit [7:0] register,
                          input bit [15:0] data, output bit [1:0] status, output bit [15:0] value,
                          output bit answered);
      realtime         data_time;
      int              edges;
      int unsigned     waited;
      bit [15:0]       head;
      head = {kind, hops, 2'b00, register};
      status = 0;
      value = 0;
      answered = 0;
      words.delete();
      word_times.delete();
      listening = 1;
      if ($realtime != done_at) begin
        @(posedge ring.ring_clk);
        #1ns;
      end
      ring.in_valid = 1;
      ring.in_data = head;
      @(posedge ring.ring_clk);
      #1ns;
      ring.in_data = data;
      @(posedge ring.ring_clk);
      data_time = $realtime;
      #1ns;
      ring.in_valid = 0;
      ring.in_data = '0;
      waited = 0;
      while (words.size() < 2 && waited < 40 && ring.ring_rst_n) begin
        @(posedge ring.ring_clk);
        #1ns;
        waited++;
      end
      done_at = $realtime;
      listening = 0;
      accesses++;
      if (!ring.ring_rst_n)
        return;
      if (words.size() < 2)
        fail($sformatf("no ring response to %s of register %h", kind == KIND_WRITE ? "write" : "read", register));
      if (word_times[1] - word_times[0] > 15ns)
        fail("ring response words are not in consecutive cycles");
      edges = int'((word_times[0] - data_time) / 10ns);
      if (hops != 0) begin
        if (words[0] != {kind, hops - 4'd1, 2'b00, register} || words[1] != data)
          fail($sformatf("forwarded packet %h %h differs from %h %h with hops decremented", words[0],
                         words[1], head, data));
        // sampled by the node one edge after it was driven, sampled back two edges later
        if (edges != 1)
          fail($sformatf("forwarded header came back %0d edges after the data word was sampled", edges));
        answered = 1;
        return;
      end
      if (words[0][15:14] != KIND_RESPONSE || words[0][7:0] != register)
        fail($sformatf("ring response header %h does not answer register %h", words[0], register));
      status = words[0][9:8];
      value = words[1];
      answered = 1;
      // Forwarding takes one edge, so a response after n cycles of work arrives n + 1 edges
      // after the data word.
      if (core_register(register)) begin
        if (edges > 11 && !core_clock_held)
          fail($sformatf("core register %h answered %0d edges after the data word", register, edges));
        if (edges > worst_core_latency && !core_clock_held)
          worst_core_latency = edges;
      end else begin
        if (edges < 3 || edges > 5)
          fail($sformatf("ring register %h answered %0d edges after the data word", register, edges));
        if (edges > worst_ring_latency)
          worst_ring_latency = edges;
      end
      if (status != 0 && value != 0)
        fail($sformatf("ring response with status %0d carries data %h", status, value));
      if (status == 0 && kind == KIND_WRITE && value != data)
        fail($sformatf("ring write response of register %h carries %h, not the written %h", register, value, data));
    endtask

    // The ring side may still see the core in reset for a few cycles after it left, so an
    // access answered not ready is tried again a few times.
    task automatic write(input bit [7:0] register, input bit [15:0] data);
      bit [1:0]  status;
      bit [15:0] value;
      bit        answered;
      for (int attempt = 0; attempt < 6; attempt++) begin
        access(KIND_WRITE, 0, register, data, status, value, answered);
        if (!(answered && status == 1))
          break;
      end
      if (answered && status != 0)
        fail($sformatf("ring write of register %h answered status %0d", register, status));
    endtask

    task automatic read(input bit [7:0] register, output bit [15:0] value);
      bit [1:0]  status;
      bit        answered;
      for (int attempt = 0; attempt < 6; attempt++) begin
        access(KIND_READ, 0, register, 0, status, value, answered);
        if (!(answered && status == 1))
          break;
      end
      if (answered && status != 0)
        fail($sformatf("ring read of register %h answered status %0d", register, status));
    endtask

    task automatic expect_status(input bit [1:0] kind, input bit [7:0] register, input bit [15:0] data,
                                 input bit [1:0] expected);
      bit [1:0]  status;
      bit [15:0] value;
      bit        answered;
      access(kind, 0, register, data, status, value, answered);
      if (!answered)
        fail($sformatf("ring access of register %h abandoned", register));
      if (status != expected)
        fail($sformatf("ring access of register %h answered status %0d, expected %0d", register, status, expected));
    endtask
  endclass

  // ENVIRONMENT
  class he_env;
    he_random        rng;
    he_ref_model     reference;
    he_memory        memory;
    he_crossbar      xbar;
    he_traffic       traffic;
    he_node          nodes[NODES];
    reply_t          replies[longint unsigned][$];
    bit [45:0]       owned[$];
    core_drive_t     drive;
    bit              core_in_reset;
    bit              reset_acted;       // the core reset has reached the logic once
    int unsigned     reset_edges;
    longint unsigned liveness_bound = 60000;
    bit              raw;               // test microcode: log home messages, answer INV only
    message_t        raw_log[$];
    string           fault;
    bit              trace;
    bit              fault_done;
    longint unsigned seen_in[bit [43:0]];   // {type, address}: edge that sampled beat 0
    longint unsigned seen_out[bit [43:0]];
    int unsigned     flits_in;
    int unsigned     flits_out;
    int unsigned     junk_sent;
    int unsigned     inv_received;
    action_t         timed[longint unsigned][$];
    message_t        arrivals[$];      // last beats driven this edge, received by the home at the next
    bit              putx_on_recall[NODES];
    bit              putx_on_data[NODES];
    bit              victim_watch;
    bit [7:0]        victim_set;
    bit              victim_hooked[bit [39:0]];
    int unsigned     victims;
    int unsigned     data_overtaken;   // INV answered before the node's DATA_S arrived
    int unsigned     recalls_held;     // recall held until the node's DATA_X arrived
    bit [39:0]       read_line[int];   // by context: line of its last memory read in this handler
    longint unsigned read_edge[int];
    int unsigned     multicast_bound;  // cycles from that read to the handler's first INV, 0 for unchecked
    int unsigned     multicast_worst;
    // Multicasts served in turn: INVs expected for each watched line, the edge of its memory
    // read, the bound on its first INV and the INVs seen so far.
    int unsigned     turn_flits[bit [39:0]];
    bit              turn_on_request[bit [39:0]];  // timed from the sampling of its request instead
    longint unsigned turn_read[bit [39:0]];
    longint unsigned turn_bound[bit [39:0]];
    int unsigned     turn_sent[bit [39:0]];
    int unsigned     turn_recalls;     // recalls sent so far
    int unsigned     turn_recalls_at[bit [39:0]];
    int unsigned     turn_period;      // cycles per request credit that the bound assumes
    longint          turn_slack;       // least margin under the bound
    int unsigned     turn_checked;

    function new(bit [63:0] seed);
      rng = new(seed);
      reference = new;
      memory = new;
      xbar = new;
      traffic = new;
      for (int node = 0; node < NODES; node++)
        nodes[node] = new(node);
    endfunction

    function he_line line(bit [39:0] address);
      return reference.line(address, memory.read(address));
    endfunction

    // NODE ACTIONS
    function void send(message_t message);
      xbar.inbound[channel_of(message.kind)].push_back(message);
    endfunction

    function message_t make(bit [3:0] kind, int node, bit [39:0] address, bit [5:0] context_id);
      message_t message;
      message.kind = kind;
      message.source = node;
      message.destination = 0;
      message.context_id = context_id;
      message.address = address;
      message.data = '0;
      return message;
    endfunction

    function bit request(int node, bit [39:0] address, bit [3:0] kind);
      he_line record;
      record = line(address);
      if (record.pending[node] != 0 || record.state[node] inside {NODE_M, NODE_WB})
        return 0;
      if (kind == MSG_GETS && record.state[node] == NODE_S)
        return 0;
      reference.record_request(record, node, kind);
      nodes[node].requests++;
      send(make(kind, node, address, 0));
      return 1;
    endfunction

    // Test microcode runs take requests that the reference model does not track.
    function void raw_request(int node, bit [39:0] address, bit [3:0] kind);
      nodes[node].requests++;
      send(make(kind, node, address, 0));
    endfunction

    function void at(longint unsigned when, bit writeback, int node, bit [39:0] address, bit [3:0] kind);
      action_t action;
      action.writeback = writeback;
      action.node = node;
      action.address = address;
      action.kind = kind;
      timed[when].push_back(action);
    endfunction

    function bit writeback(int node, bit [39:0] address);
      he_line record;
      message_t message;
      record = line(address);
      if (record.state[node] != NODE_M)
        return 0;
      message = make(MSG_PUTX, node, address, 0);
      message.data = written_pattern(address, record.version + 1, node);
      reference.start_writeback(record, node, message.data);
      send(message);
      return 1;
    endfunction

    function void drop(int node, bit [39:0] address);
      he_line record;
      record = line(address);
      if (record.state[node] == NODE_S)
        record.state[node] = NODE_I;
    endfunction

    function void schedule(int node, bit [3:0] request, bit [39:0] address, bit [5:0] context_id);
      reply_t reply;
      longint unsigned due;
      reply.node = node;
      reply.request = request;
      reply.address = address;
      reply.context_id = context_id;
      reply.session = xbar.session;
      due = cycle + rng.range(nodes[node].latency_low, nodes[node].latency_high);
      replies[due].push_back(reply);
    endfunction

    function void answer(reply_t reply);
      he_line record;
      message_t message;
      if (reply.session != xbar.session)
        return;
      if (raw) begin
        send(make(MSG_INV_ACK, reply.node, reply.address, reply.context_id));
        return;
      end
      record = line(reply.address);
      record.reply_due[reply.node] = 0;
      if (reply.request == MSG_INV) begin
        if (record.state[reply.node] inside {NODE_M, NODE_WB})
          fail($sformatf("node %0d reached M or WB on line %h while it owed INV_ACK", reply.node,
                         reply.address));
        // Data still on its way for this GETS may be older than the INV, so it is used once.
        if (record.pending[reply.node] == MSG_GETS) begin
          record.use_once[reply.node] = 1;
          data_overtaken++;
        end
        record.state[reply.node] = NODE_I;
        if (fault == "skip_ack" && !fault_done) begin
          fault_done = 1;
          return;
        end
        send(make(MSG_INV_ACK, reply.node, reply.address, reply.context_id));
      end else if (record.state[reply.node] == NODE_M) begin
        message = make(MSG_RECALL_DATA, reply.node, reply.address, reply.context_id);
        message.data = written_pattern(reply.address, record.version + 1, reply.node);
        reference.recall_data(record, reply.node, reply.request == MSG_RECALL_X, message.data);
        send(message);
      end else if (record.state[reply.node] == NODE_WB) begin
        record.raced[reply.node] = 1;
        send(make(MSG_RECALL_RACE, reply.node, reply.address, reply.context_id));
      end else begin
        fail($sformatf("node %0d left M on line %h while it owed a recall answer", reply.node,
                       reply.address));
      end
    endfunction

    // A whole message from the home reaches its node.
    function void receive(message_t message);
      he_line record;
      int node;
      node = message.destination;
      if (message.kind == MSG_INV)
        inv_received++;
      if (raw) begin
        raw_log.push_back(message);
        if (message.kind == MSG_INV)
          schedule(node, MSG_INV, message.address, message.context_id);
        return;
      end
      record = line(message.address);
      reference.node_receives(record, message);
      case (message.kind)
        MSG_INV: begin
          record.reply_due[node] = 1;
          schedule(node, MSG_INV, message.address, message.context_id);
          if (victim_watch && message.address[7:0] == victim_set && !victim_hooked.exists(message.address))
            hook_victim(message);
        end
        MSG_RECALL_S, MSG_RECALL_X: begin
          if (record.state[node] inside {NODE_M, NODE_WB})
            recall(record, node, message.kind, message.context_id);
          else begin
            record.deferred[node] = message.kind;
            record.deferred_context[node] = message.context_id;
            recalls_held++;
          end
          if (victim_watch && message.address[7:0] == victim_set && message.kind == MSG_RECALL_X &&
              !victim_hooked.exists(message.address))
            hook_victim(message);
        end
        MSG_DATA_S: begin
          record.state[node] = record.use_once[node] ? NODE_I : NODE_S;
          record.use_once[node] = 0;
        end
        MSG_DATA_X: begin
          record.state[node] = NODE_M;
          record.since[node] = cycle;
          owned.push_back({message.address, 6'(node)});
          if (record.deferred[node] != 0) begin
            recall(record, node, record.deferred[node], record.deferred_context[node]);
            record.deferred[node] = 0;
          end
          if (putx_on_data[node]) begin
            putx_on_data[node] = 0;
            void'(writeback(node, message.address));
          end
        end
        MSG_WB_ACK: begin
          record.state[node] = NODE_I;
          record.raced[node] = 0;
        end
        default: ;
      endcase
    endfunction

    function void recall(he_line record, int node, bit [3:0] kind, bit [5:0] context_id);
      record.reply_due[node] = 1;
      schedule(node, kind, record.address, context_id);
      if (putx_on_recall[node] && record.state[node] == NODE_M) begin
        putx_on_recall[node] = 0;
        void'(writeback(node, record.address));
      end
    endfunction

    // A request and, for an owner, a crossing PUTX meet the victim while it is recalled.
    function void hook_victim(message_t message);
      int other_node;
      victim_hooked[message.address] = 1;
      victims++;
      other_node = (message.destination + 32) % NODES;
      if (message.kind == MSG_RECALL_X) begin
        void'(writeback(message.destination, message.address));
        void'(request(other_node, message.address, MSG_GETS));
      end else begin
        void'(request(other_node, message.address, MSG_GETX));
      end
    endfunction

    // HOME TO NODE
    function void sample_outbound(bit vc, bit [319:0] flit);
      bit [63:0] head;
      bit [3:0]  kind;
      head = flit[63:0];
      kind = head[3:0];
      flits_out++;
      if (trace)
        $display("%0d out vc%0d %s node %0d context %0d line %h beat %0d", cycle, vc, kind_name(kind),
                 head[15:10], head[21:16], head[61:22], head[62]);
      if (!(kind inside {MSG_INV, MSG_RECALL_S, MSG_RECALL_X, MSG_DATA_S, MSG_DATA_X, MSG_WB_ACK}))
        fail($sformatf("home sent %s (header %h)", kind_name(kind), head));
      if (channel_of(kind) != vc)
        fail($sformatf("home sent %s on virtual channel %0d", kind_name(kind), vc));
      if (head[63] || head[9:4] != 0)
        fail($sformatf("home message header %h has source or reserved bits set", head));
      if (xbar.occupancy[vc] >= 4)
        fail($sformatf("home sent on virtual channel %0d without a credit", vc));
      for (int channel = 0; channel < 2; channel++)
        if (xbar.must_follow[channel] && !(channel == vc && carries_data(kind) && head[62]))
          fail($sformatf("second beat of %s on channel %0d not sent in the next cycle although credits were held",
                         kind_name(xbar.beat_header[channel][3:0]), channel));
      xbar.must_follow[0] = 0;
      xbar.must_follow[1] = 0;
      if (xbar.beat_open[vc]) begin
        if (head != (xbar.beat_header[vc] | 64'h4000_0000_0000_0000))
          fail($sformatf("flit %h comes between the beats of %h on channel %0d", head, xbar.beat_header[vc], vc));
        xbar.beat_open[vc] = 0;
      end else if (carries_data(kind)) begin
        int available;
        if (head[62])
          fail($sformatf("%s beat 1 without beat 0 (header %h)", kind_name(kind), head));
        xbar.beat_open[vc] = 1;
        xbar.beat_header[vc] = head;
        // A credit pulse sampled by the home four edges before this beat is sampled here had
        // reached its counter when the beat left the queue (pin register, counter, launch,
        // output register). Only credits held then for both beats bind the second one.
        available = xbar.pulses_seen_by[vc][(cycle - 4) % 8] - xbar.flits_received[vc];
        xbar.must_follow[vc] = cycle > 8 && available >= 2;
      end else if (head[62]) begin
        fail($sformatf("%s with the beat bit set", kind_name(kind)));
      end
      xbar.flits_received[vc]++;
      if (!head[62]) begin
        seen_out[{kind, head[61:22]}] = cycle;
        watch_multicast(kind, head[21:16], head[61:22]);
        if (kind inside {MSG_INV, MSG_RECALL_S, MSG_RECALL_X})
          watch_turn(kind, head[61:22]);
        if (kind inside {MSG_RECALL_S, MSG_RECALL_X})
          turn_recalls++;
      end
      if (!raw) begin
        he_line record;
        bit [255:0] payload;
        record = line(head[61:22]);
        if (!head[62])
          reference.home_sends(record, kind, head[15:10], head[21:16]);
        if (carries_data(kind)) begin
          payload = flit[319:64];
          if (fault == "payload" && !fault_done) begin
            payload[7] ^= 1'b1;
            fault_done = 1;
          end
          reference.check_beat(record, kind, head[15:10], head[62], payload);
        end
      end
      xbar.occupancy[vc]++;
      xbar.buffer[vc].push_back(flit);
      xbar.arrived[vc].push_back(cycle);
    endfunction

    // A handler that hits in S reads memory and then multicasts INV for the same line. The
    // wait from that read to the first INV is held to multicast_bound. A response message of
    // the context ends its handler, so a later eviction's INV is never timed from it.
    function void watch_multicast(bit [3:0] kind, bit [5:0] context_id, bit [39:0] address);
      longint unsigned waited;
      if (!read_line.exists(context_id))
        return;
      if (kind == MSG_INV && read_line[context_id] == address) begin
        waited = cycle - read_edge[context_id];
        read_line.delete(context_id);
        if (waited > multicast_worst)
          multicast_worst = waited;
        if (multicast_bound != 0 && waited > multicast_bound)
          fail($sformatf("first INV of context %0d for line %h %0d cycles after its memory read, bound %0d",
                         context_id, address, waited, multicast_bound));
      end else if (channel_of(kind)) begin
        read_line.delete(context_id);
      end
    endfunction

    // The bound of the specification, taken from the memory read that comes before the GETX
    // handler's DIRWR and multicast SEND. The SEND first tries within two retry intervals, and
    // is refused behind at most four single messages and every watched message that started
    // before it and has not sent its last flit. Each of these takes its flits at one per
    // credit period and one more retry interval. The first flit then waits for one credit.
    // A recall is timed from the edge that samples its request, and gets 8 more cycles for
    // the allocation of its context and the directory read's release from WB. Recalls that
    // leave in between were in the queue or ahead in the order, and each beyond the four of
    // the queue adds one place of one flit when the first flit is judged.
    function void turn_limit(bit [39:0] address, longint unsigned start, int unsigned lead);
      longint unsigned limit;
      int unsigned     period;
      period = turn_period > 4 ? turn_period : 4;
      limit = lead + 2 * TURN_RETRY + (4 * period + TURN_RETRY + 6) + (period + 8);
      foreach (turn_read[other])
        if (turn_sent[other] < turn_flits[other])
          limit += turn_flits[other] * period + TURN_RETRY + 6;
      turn_read[address] = start;
      turn_bound[address] = limit;
      turn_sent[address] = 0;
      turn_recalls_at[address] = turn_recalls;
    endfunction

    function void watch_turn(bit [3:0] kind, bit [39:0] address);
      longint waited;
      if (!turn_read.exists(address))
        return;
      turn_sent[address]++;
      if (turn_sent[address] != 1)
        return;
      waited = cycle - turn_read[address];
      if (turn_recalls - turn_recalls_at[address] > 4)
        turn_bound[address] += (turn_recalls - turn_recalls_at[address] - 4)
                               * ((turn_period > 4 ? turn_period : 4) + TURN_RETRY + 6);
      turn_checked++;
      $display("%0d first %s for line %h, started at %0d, %0d cycles after it (bound %0d)", cycle, kind_name(kind),
               address, turn_read[address], waited, turn_bound[address]);
      if (turn_checked == 1 || turn_bound[address] - waited < turn_slack)
        turn_slack = turn_bound[address] - waited;
      if (waited > turn_bound[address])
        fail($sformatf("first %s for line %h %0d cycles after its start, bound %0d", kind_name(kind), address,
                       waited, turn_bound[address]));
    endfunction

    function void drain();
      bit [319:0] flit;
      bit [63:0]  head;
      bit         vc;
      message_t   message;
      bit         ready[2];

      // A drought stops one channel or both, so that credits run out and messages on the
      // other channel overtake.
      if (xbar.drought_per_10k != 0 && cycle >= xbar.hold_until[0] && cycle >= xbar.hold_until[1] &&
          rng.below(10000) < xbar.drought_per_10k) begin
        int channels;
        int length;
        channels = rng.below(3);
        length = rng.range(100, 600);
        if (channels != 1)
          xbar.hold_until[0] = cycle + length;
        if (channels != 0)
          xbar.hold_until[1] = cycle + length;
      end
      for (int channel = 0; channel < 2; channel++)
        ready[channel] = xbar.buffer[channel].size() != 0 && cycle >= xbar.hold_until[channel];
      if (xbar.request_period != 0 && cycle % xbar.request_period != 0)
        ready[0] = 0;
      if (!(ready[0] || ready[1]) || rng.chance(xbar.stall_per_mille))
        return;

      // the older head goes first, unless the other channel overtakes it
      if (!ready[0])
        vc = 1;
      else if (!ready[1])
        vc = 0;
      else
        vc = (xbar.arrived[1][0] < xbar.arrived[0][0]) ^ rng.chance(xbar.overtake_per_mille);
      flit = xbar.buffer[vc].pop_front();
      void'(xbar.arrived[vc].pop_front());
      head = flit[63:0];
      xbar.occupancy[vc]--;
      xbar.owed[vc]++;
      if (carries_data(head[3:0]) && !head[62]) begin
        xbar.first_payload[vc] = flit[319:64];
        return;
      end
      message.kind = head[3:0];
      message.source = head[9:4];
      message.destination = head[15:10];
      message.context_id = head[21:16];
      message.address = head[61:22];
      message.data = carries_data(message.kind) ? {flit[319:64], xbar.first_payload[vc]} : '0;
      if (fault == "drop_inv" && !fault_done && message.kind == MSG_INV) begin
        // The lost INV is acknowledged as if the home had never counted it.
        fault_done = 1;
        send(make(MSG_INV_ACK, message.destination, message.address, message.context_id));
        return;
      end
      receive(message);
    endfunction

    // NODE TO HOME
    function bit [319:0] next_flit(output bit vc, output bit valid);
      message_t message;
      bit       beat;
      bit       ready[2];
      bit [319:0] flit;
      valid = 0;
      vc = 0;
      flit = '0;
      for (int channel = 0; channel < 2; channel++)
        ready[channel] = xbar.inbound[channel].size() != 0 && xbar.credits[channel] > 0;
      if (!(ready[0] || ready[1]) || (xbar.gap_per_mille != 0 && rng.chance(xbar.gap_per_mille)))
        return flit;
      if (ready[0] && ready[1])
        vc = rng.below(2);
      else
        vc = ready[1];
      message = xbar.inbound[vc][0];
      beat = xbar.mid_message[vc];
      flit[63:0] = header(message, beat);
      flit[319:64] = message.data[256*beat +: 256];
      // The unlocked write-back handler may answer once the first beat of the PUTX is in.
      if (carries_data(message.kind) && !beat) begin
        xbar.mid_message[vc] = 1;
        if (message.kind == MSG_PUTX)
          arrivals.push_back(message);
      end else begin
        xbar.mid_message[vc] = 0;
        void'(xbar.inbound[vc].pop_front());
        if (message.kind != MSG_PUTX)
          arrivals.push_back(message);
      end
      if (!beat)
        seen_in[{message.kind, message.address}] = cycle + 1;
      if (!beat && turn_on_request.exists(message.address) && !turn_read.exists(message.address))
        turn_limit(message.address, cycle + 1, 8);
      if (trace)
        $display("%0d in vc%0d %s node %0d context %0d line %h beat %0d", cycle + 1, vc, kind_name(message.kind),
                 message.source, message.context_id, message.address, beat);
      if (xbar.first_flit_edge == 0)
        xbar.first_flit_edge = cycle + 1;
      xbar.credits[vc]--;
      flits_in++;
      valid = 1;
      return flit;
    endfunction

    // Unknown codes, home-to-node codes, and node codes on the wrong channel, all dropped.
    function void junk();
      message_t message;
      bit [3:0] codes[8] = '{4'd0, 4'd7, 4'd14, 4'd15, MSG_INV, MSG_DATA_S, MSG_WB_ACK, MSG_RECALL_X};
      bit [3:0] wrong[4] = '{MSG_GETS, MSG_GETX, MSG_INV_ACK, MSG_RECALL_RACE};
      bit [3:0] kind;
      int       node;
      bit [7:0] set;
      bit [5:0] context_id;
      bit       vc;
      bit       unknown;

      // one draw per statement, so every simulator draws in the same order
      unknown = rng.chance(500);
      kind = unknown ? codes[rng.below(8)] : wrong[rng.below(4)];
      node = rng.below(NODES);
      set = rng.below(256);
      context_id = rng.below(48);
      vc = unknown ? rng.below(2) : !channel_of(kind);
      message = make(kind, node, {32'hFFFF_0000, set}, context_id);
      xbar.inbound[vc].push_back(message);
      junk_sent++;
    endfunction

    // TRAFFIC
    function void generate_traffic();
      for (int attempt = 0; attempt < traffic.attempts; attempt++) begin
        bit [39:0] address;
        int        node;
        he_line    record;
        if (reference.outstanding >= traffic.target)
          break;
        if (traffic.hot.size() != 0 && rng.chance(traffic.hot_per_mille))
          address = traffic.hot[rng.below(traffic.hot.size())];
        else
          address = traffic.pool[rng.below(traffic.pool.size())];
        node = rng.range(traffic.node_low, traffic.node_high);
        record = line(address);
        if (record.pending[node] != 0)
          continue;
        case (record.state[node])
          NODE_I:
            void'(request(node, address, rng.chance(traffic.gets_per_mille) ? MSG_GETS : MSG_GETX));
          NODE_S:
            if (rng.chance(traffic.drop_per_mille))
              drop(node, address);
            else if (rng.chance(traffic.upgrade_per_mille))
              void'(request(node, address, MSG_GETX));
          default: ;
        endcase
      end
      if (owned.size() != 0 && rng.chance(traffic.putx_per_mille)) begin
        int        index;
        bit [45:0] key;
        he_line    record;
        index = rng.below(owned.size());
        key = owned[index];
        record = line(key[45:6]);
        if (record.state[key[5:0]] != NODE_M) begin
          owned[index] = owned[owned.size() - 1];
          void'(owned.pop_back());
        end else if (cycle - record.since[key[5:0]] >= traffic.min_hold) begin
          void'(writeback(key[5:0], key[45:6]));
          owned[index] = owned[owned.size() - 1];
          void'(owned.pop_back());
        end
      end
      if (traffic.junk_per_mille != 0 && rng.chance(traffic.junk_per_mille))
        junk();
    endfunction

    // SESSIONS
    function void end_session();
      xbar.end_session();
      arrivals.delete();
      reference.restart(memory.content);
      owned.delete();
      raw_log.delete();
      read_line.delete();
    endfunction

    // ONE CORE CLOCK EDGE
    function void edge_sample(core_sample_t sample);
      cycle++;

      // reset and links
      if (!sample.rst_n)
        reset_edges++;
      else
        reset_edges = 0;
      core_in_reset = reset_edges >= 4;
      if (core_in_reset)
        reference.core_reset();

      // Registers start at any value, so no output is judged before the first reset has
      // passed the synchronizer and reached the logic.
      if (core_in_reset)
        reset_acted = 1;
      if (!reset_acted) begin
        plan_drive();
        return;
      end
      if (core_in_reset && (sample.xbar_link_up || sample.mem_link_up || sample.xbar_out_valid ||
                            sample.mem_req_valid || sample.xbar_in_credit != 0))
        fail("an output is active while the core is in reset");
      if (!sample.xbar_link_up && (sample.xbar_out_valid || sample.xbar_in_credit != 0))
        fail("crossbar flit or credit while xbar_link_up is low");
      if (!sample.mem_link_up && sample.mem_req_valid)
        fail("memory request while mem_link_up is low");
      if (xbar.link_up && !sample.xbar_link_up)
        end_session();
      if (!xbar.link_up && sample.xbar_link_up) begin
        if (!xbar.clear)
          fail("xbar_link_up rose before xbar_link_clear");
        xbar.link_up = 1;
        xbar.up_edge = cycle;
        xbar.first_credit_edge = 0;
        xbar.first_flit_edge = 0;
        xbar.owed[0] = 4;
        xbar.owed[1] = 4;
      end
      if (memory.link_up && !sample.mem_link_up)
        memory.end_session();
      if (!memory.link_up && sample.mem_link_up && !memory.clear)
        fail("mem_link_up rose before mem_link_clear");
      memory.link_up = sample.mem_link_up;

      // inbound credits
      for (int vc = 0; vc < 2; vc++) begin
        xbar.pulses_seen_by[vc][cycle % 8] = xbar.pulses_driven[vc];
        if (xbar.link_up && cycle > xbar.up_edge && cycle <= xbar.up_edge + 4 && !sample.xbar_in_credit[vc])
          fail($sformatf("credit %0d missing in cycle %0d after xbar_link_up rose", vc, cycle - xbar.up_edge));
        if (sample.xbar_in_credit[vc]) begin
          xbar.credits[vc]++;
          if (xbar.first_credit_edge == 0)
            xbar.first_credit_edge = cycle;
          if (xbar.credits[vc] > 4)
            fail($sformatf("engine returned a fifth credit on virtual channel %0d", vc));
        end
      end

      // outbound flit and memory request
      if (sample.xbar_out_valid)
        sample_outbound(sample.xbar_out_vc, sample.xbar_out_flit);
      else
        for (int vc = 0; vc < 2; vc++) begin
          if (xbar.must_follow[vc])
            fail($sformatf("second beat of %s on channel %0d not sent in the next cycle although credits were held",
                           kind_name(xbar.beat_header[vc][3:0]), vc));
        end
      if (trace && sample.mem_req_valid && memory.ready)
        $display("%0d memory %s line %h tag %0d beat %0d", cycle, sample.mem_req[47] ? "write" : "read",
                 sample.mem_req[39:0], sample.mem_req[45:40], sample.mem_req[46]);
      if (sample.mem_req_valid && memory.ready) begin
        bit [255:0] data;
        data = sample.mem_wdata;
        if (fault == "memory_write" && !fault_done && sample.mem_req[47]) begin
          data[200] ^= 1'b1;
          fault_done = 1;
        end
        memory.request(sample.mem_req, data, sample.mem_wmask, reference);
        if (!sample.mem_req[47]) begin
          read_line[sample.mem_req[45:40]] = sample.mem_req[39:0];
          read_edge[sample.mem_req[45:40]] = cycle;
          if (turn_flits.exists(sample.mem_req[39:0]) && !turn_on_request.exists(sample.mem_req[39:0])
              && !turn_read.exists(sample.mem_req[39:0]))
            turn_limit(sample.mem_req[39:0], cycle, 0);
        end
      end

      // messages the home sampled at this edge
      foreach (arrivals[index])
        if (!raw && arrivals[index].kind inside {MSG_PUTX, MSG_INV_ACK, MSG_RECALL_DATA, MSG_RECALL_RACE})
          reference.home_receives(line(arrivals[index].address), arrivals[index].kind, arrivals[index].source);
      arrivals.delete();

      // timed node actions, then node answers due now
      if (timed.exists(cycle)) begin
        foreach (timed[cycle][index])
          if (timed[cycle][index].writeback)
            void'(writeback(timed[cycle][index].node, timed[cycle][index].address));
          else if (raw)
            raw_request(timed[cycle][index].node, timed[cycle][index].address, timed[cycle][index].kind);
          else if (!request(timed[cycle][index].node, timed[cycle][index].address, timed[cycle][index].kind))
            fail($sformatf("timed request of node %0d to line %h is not legal in its state",
                           timed[cycle][index].node, timed[cycle][index].address));
        timed.delete(cycle);
      end
      if (replies.exists(cycle)) begin
        foreach (replies[cycle][index])
          answer(replies[cycle][index]);
        replies.delete(cycle);
      end

      if (traffic.enabled && xbar.link_up)
        generate_traffic();
      drain();
      if (cycle % 1024 == 0)
        reference.check_liveness(liveness_bound);

      plan_drive();
    endfunction

    function void plan_drive();
      bit vc;
      bit valid;
      drive.xbar_in_flit = next_flit(vc, valid);
      drive.xbar_in_valid = valid;
      drive.xbar_in_vc = vc;
      drive.xbar_link_clear = xbar.clear;
      for (int channel = 0; channel < 2; channel++) begin
        drive.xbar_out_credit[channel] = xbar.link_up && xbar.owed[channel] > 0 && !xbar.credit_stop[channel];
        if (drive.xbar_out_credit[channel]) begin
          xbar.owed[channel]--;
          xbar.pulses_driven[channel]++;
        end
      end
      memory.ready = !(memory.stall_per_mille != 0 && rng.chance(memory.stall_per_mille));
      drive.mem_req_ready = memory.ready;
      drive.mem_rvalid = 0;
      drive.mem_rtag = 0;
      drive.mem_rbeat = 0;
      drive.mem_rdata = '0;
      if (memory.returns.size() != 0 && memory.returns[0].due <= cycle + 1) begin
        read_return_t beat;
        beat = memory.returns.pop_front();
        drive.mem_rvalid = 1;
        drive.mem_rtag = beat.tag;
        drive.mem_rbeat = beat.beat;
        drive.mem_rdata = beat.data;
        if (beat.beat)
          memory.tag_busy[beat.tag] = 0;
      end
      drive.mem_link_clear = memory.clear;
    endfunction

    // Nothing outstanding anywhere in the bench.
    function bit idle();
      return reference.outstanding == 0 && reference.writeback_set.size() == 0 && xbar.idle() &&
             memory.idle() && replies.size() == 0 && timed.size() == 0;
    endfunction
  endclass

endpackage
