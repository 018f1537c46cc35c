package he_ref_pkg;

  // MESSAGE TYPES
  localparam bit [3:0] MSG_GETS        = 4'd1;
  localparam bit [3:0] MSG_GETX        = 4'd2;
  localparam bit [3:0] MSG_PUTX        = 4'd3;
  localparam bit [3:0] MSG_INV_ACK     = 4'd4;
  localparam bit [3:0] MSG_RECALL_DATA = 4'd5;
  localparam bit [3:0] MSG_RECALL_RACE = 4'd6;
  localparam bit [3:0] MSG_INV         = 4'd8;
  localparam bit [3:0] MSG_RECALL_S    = 4'd9;
  localparam bit [3:0] MSG_RECALL_X    = 4'd10;
  localparam bit [3:0] MSG_DATA_S      = 4'd11;
  localparam bit [3:0] MSG_DATA_X      = 4'd12;
  localparam bit [3:0] MSG_WB_ACK      = 4'd13;

  // NODE LINE STATES
  localparam byte NODE_I  = 0;
  localparam byte NODE_S  = 1;
  localparam byte NODE_M  = 2;
  localparam byte NODE_WB = 3;

  localparam int NODES = 64;

  typedef struct {
    bit [3:0]   kind;
    bit [5:0]   source;
    bit [5:0]   destination;
    bit [5:0]   context_id;
    bit [39:0]  address;
    bit [511:0] data;
  } message_t;

  longint unsigned cycle = 0;      // core clock edges since time 0

  function automatic void fail(string text);
    $display("BENCH FAIL cycle %0d: %s", cycle, text);
    $error("%s", text);
    $finish;
  endfunction

  // MESSAGE CODING
  function automatic string kind_name(bit [3:0] kind);
    case (kind)
      MSG_GETS:        return "GETS";
      MSG_GETX:        return "GETX";
      MSG_PUTX:        return "PUTX";
      MSG_INV_ACK:     return "INV_ACK";
      MSG_RECALL_DATA: return "RECALL_DATA";
      MSG_RECALL_RACE: return "RECALL_RACE";
      MSG_INV:         return "INV";
      MSG_RECALL_S:    return "RECALL_S";
      MSG_RECALL_X:    return "RECALL_X";
      MSG_DATA_S:      return "DATA_S";
      MSG_DATA_X:      return "DATA_X";
      MSG_WB_ACK:      return "WB_ACK";
      default:         return $sformatf("type %0d", kind);
    endcase
  endfunction

  function automatic bit carries_data(bit [3:0] kind);
    return kind inside {MSG_PUTX, MSG_RECALL_DATA, MSG_DATA_S, MSG_DATA_X};
  endfunction

  // Request channel 0, response channel 1.
  function automatic bit channel_of(bit [3:0] kind);
    return !(kind inside {MSG_GETS, MSG_GETX, MSG_INV, MSG_RECALL_S, MSG_RECALL_X});
  endfunction

  function automatic bit [63:0] header(message_t message, bit beat);
    bit [63:0] word;
    word[3:0]   = message.kind;
    word[9:4]   = message.source;
    word[15:10] = message.destination;
    word[21:16] = message.context_id;
    word[61:22] = message.address;
    word[62]    = beat;
    word[63]    = 1'b0;
    return word;
  endfunction

  // DATA PATTERNS
  function automatic bit [63:0] mix(bit [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic bit [511:0] memory_pattern(bit [39:0] address);
    bit [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = mix({21'h0A5A5, address, 3'(word)});
    return value;
  endfunction

  function automatic bit [511:0] written_pattern(bit [39:0] address, int unsigned version, int node);
    bit [511:0] value;
    for (int word = 0; word < 8; word++)
      value[64*word +: 64] = mix({address, 3'(word), 6'(node), 15'(version)});
    return value;
  endfunction

  // LINE RECORD
  class he_line;
    bit [39:0]       address;
    bit [511:0]      value;            // latest value of the line
    int unsigned     version;
    bit              parked;           // held by a context parked on a directory error
    // nodes
    byte             state[NODES];
    byte             pending[NODES];   // outstanding request, 0 for none
    longint unsigned since[NODES];     // cycle the request or write-back started
    bit              raced[NODES];     // answered a recall with RECALL_RACE while in WB
    bit              reply_due[NODES]; // an INV or recall awaits the node's answer
    bit              use_once[NODES];  // answered INV while its GETS was outstanding
    bit [3:0]        deferred[NODES];  // recall that overtook the node's DATA_X
    bit [5:0]        deferred_context[NODES];
    // home's view, in the order the home sends and receives
    bit [63:0]       sharers;          // nodes the home must invalidate, silent drops included
    bit [63:0]       maybe_sharers;    // DATA_S that left after an INV to the same node
    int              owner;
    bit              early_inv[NODES]; // INV sent while the node's DATA_S was still queued
    bit [3:0]        early_recall[NODES];
    bit [5:0]        early_context[NODES];
    bit              answered[NODES];  // DATA sent, not yet arrived
    bit              inv_owed[NODES];  // INV sent, INV_ACK not yet received by the home
    bit [3:0]        recall_owed[NODES];
    bit              putx_in[NODES];   // PUTX data reached the home, WB_ACK not yet sent

    function new(bit [39:0] address, bit [511:0] value);
      this.address = address;
      this.value = value;
      owner = -1;
    endfunction

    function void clear();
      for (int node = 0; node < NODES; node++) begin
        state[node] = NODE_I;
        pending[node] = 0;
        raced[node] = 0;
        reply_due[node] = 0;
        use_once[node] = 0;
        deferred[node] = 0;
        answered[node] = 0;
        early_inv[node] = 0;
        early_recall[node] = 0;
        inv_owed[node] = 0;
        recall_owed[node] = 0;
        putx_in[node] = 0;
      end
      sharers = 0;
      maybe_sharers = 0;
      owner = -1;
      parked = 0;
    endfunction
  endclass

  // REFERENCE MODEL
  // Home messages are checked twice: against the home's view of the directory when the
  // home sends them, and against the node's own state when they arrive. The crossbar may
  // deliver a request-channel message ahead of an earlier response-channel one.
  class he_ref_model;
    he_line      lines[bit [39:0]];
    bit          enabled = 1;          // off for test microcode that is not the protocol
    int unsigned answered;             // DATA_S and DATA_X delivered
    int unsigned writebacks_acked;     // WB_ACK of write-backs that no recall met
    int unsigned messages_checked;
    int unsigned outstanding;          // requests not yet answered
    bit          pending_set[bit [45:0]];
    bit          writeback_set[bit [45:0]];
    int unsigned faulty[bit [7:0]];    // bits inverted in the corrupted word of a set
    bit          corrected;            // STATUS.corrected as the next read must return it
    bit          corrected_known = 1;  // low while an abandoned read may have cleared it

    function he_line line(bit [39:0] address, bit [511:0] memory_value);
      if (!lines.exists(address))
        lines[address] = new(address, memory_value);
      return lines[address];
    endfunction

    function string where(he_line record, int node);
      return $sformatf("line %h node %0d (state %0d, pending %0d, sharers %h, owner %0d)", record.address,
                       node, record.state[node], record.pending[node], record.sharers, record.owner);
    endfunction

    // NODE SIDE
    function void record_request(he_line record, int node, bit [3:0] kind);
      record.pending[node] = kind;
      record.since[node] = cycle;
      outstanding++;
      pending_set[{record.address, 6'(node)}] = 1;
    endfunction

    function void start_writeback(he_line record, int node, bit [511:0] value);
      record.state[node] = NODE_WB;
      record.since[node] = cycle;
      record.raced[node] = 0;
      record.version++;
      record.value = value;
      writeback_set[{record.address, 6'(node)}] = 1;
    endfunction

    function void recall_data(he_line record, int node, bit exclusive, bit [511:0] value);
      record.version++;
      record.value = value;
      record.state[node] = exclusive ? NODE_I : NODE_S;
    endfunction

    // HOME SENDS
    function void home_sends(he_line record, bit [3:0] kind, int node, bit [5:0] context_id);
      messages_checked++;
      if (!enabled)
        return;
      case (kind)
        // A SEND into the request queue can overtake an earlier DATA still queued for the
        // response channel, so an INV or recall may precede the answer it logically follows.
        MSG_INV: begin
          if (record.sharers[node] || record.maybe_sharers[node]) begin
            record.sharers[node] = 0;
            record.maybe_sharers[node] = 0;
          end else if (record.pending[node] == MSG_GETS && !record.answered[node] && !record.early_inv[node]) begin
            record.early_inv[node] = 1;
            record.early_context[node] = context_id;
          end else begin
            fail($sformatf("INV to a node that is not a sharer: %s", where(record, node)));
          end
          if (record.inv_owed[node])
            fail($sformatf("second INV before the INV_ACK: %s", where(record, node)));
          record.inv_owed[node] = 1;
        end
        MSG_RECALL_S, MSG_RECALL_X: begin
          if (record.owner != node) begin
            if (record.pending[node] == MSG_GETX && !record.answered[node] && record.early_recall[node] == 0) begin
              record.early_recall[node] = kind;
              record.early_context[node] = context_id;
            end else
              fail($sformatf("%s to a node that is not the owner: %s", kind_name(kind), where(record, node)));
          end
          if (record.recall_owed[node] != 0)
            fail($sformatf("second recall before the answer: %s", where(record, node)));
          record.recall_owed[node] = kind;
        end
        MSG_DATA_S, MSG_DATA_X: begin
          if (record.pending[node] != (kind == MSG_DATA_S ? MSG_GETS : MSG_GETX) || record.answered[node])
            fail($sformatf("%s without an unanswered %s: %s", kind_name(kind),
                           kind == MSG_DATA_S ? "GETS" : "GETX", where(record, node)));
          if (record.owner >= 0 && record.owner != node && !record.putx_in[record.owner])
            fail($sformatf("%s before the owner's data came back: %s", kind_name(kind), where(record, node)));
          if ((record.early_inv[node] || record.early_recall[node] != 0) && record.early_context[node] == context_id)
            fail($sformatf("%s after its own handler invalidated or recalled the node: %s", kind_name(kind),
                           where(record, node)));
          if (kind == MSG_DATA_X) begin
            if ((record.sharers & ~(64'd1 << node)) != 0)
              fail($sformatf("DATA_X without INV to every sharer: %s", where(record, node)));
            for (int other = 0; other < NODES; other++)
              if (other != node && record.inv_owed[other])
                fail($sformatf("DATA_X before the INV_ACK of node %0d: %s", other, where(record, node)));
            record.sharers = 0;
            record.maybe_sharers = 0;
            record.owner = node;
            record.early_recall[node] = 0;
          end else if (record.early_inv[node]) begin
            record.maybe_sharers[node] = 1;
            record.early_inv[node] = 0;
          end else begin
            record.sharers[node] = 1;
          end
          record.answered[node] = 1;
        end
        MSG_WB_ACK: begin
          if (!record.putx_in[node])
            fail($sformatf("WB_ACK before the node's PUTX reached the home: %s", where(record, node)));
          record.putx_in[node] = 0;
          if (record.owner == node)
            record.owner = -1;
        end
        default:
          fail($sformatf("%s is not a message from the home", kind_name(kind)));
      endcase
    endfunction

    function void check_beat(he_line record, bit [3:0] kind, int node, bit beat, bit [255:0] payload);
      bit [255:0] expected;
      if (!enabled)
        return;
      expected = record.value[256*beat +: 256];
      if (payload != expected) begin
        for (int word = 0; word < 4; word++)
          if (payload[64*word +: 64] != expected[64*word +: 64])
            $display("  word %0d: got %h expected %h", 4*beat + word, payload[64*word +: 64],
                     expected[64*word +: 64]);
        fail($sformatf("%s beat %0d to node %0d is not the latest value of line %h", kind_name(kind), beat,
                       node, record.address));
      end
    endfunction

    // HOME RECEIVES
    function void home_receives(he_line record, bit [3:0] kind, int node);
      if (!enabled)
        return;
      case (kind)
        MSG_INV_ACK:
          record.inv_owed[node] = 0;
        MSG_RECALL_DATA: begin
          if (record.recall_owed[node] == MSG_RECALL_S)
            record.sharers[node] = 1;
          record.recall_owed[node] = 0;
          record.owner = -1;
        end
        MSG_RECALL_RACE:
          record.recall_owed[node] = 0;
        MSG_PUTX:
          record.putx_in[node] = 1;
        default: ;
      endcase
    endfunction

    // NODE RECEIVES
    function void node_receives(he_line record, message_t message);
      int node;
      node = message.destination;
      case (message.kind)
        MSG_INV:
          if (record.state[node] inside {NODE_M, NODE_WB})
            fail($sformatf("INV to a node in M or WB: %s", where(record, node)));
        MSG_RECALL_S, MSG_RECALL_X:
          if (!(record.state[node] inside {NODE_M, NODE_WB}) && record.pending[node] != MSG_GETX)
            fail($sformatf("%s to a node in I or S: %s", kind_name(message.kind), where(record, node)));
        MSG_DATA_S: begin
          if (record.pending[node] != MSG_GETS)
            fail($sformatf("DATA_S without an outstanding GETS: %s", where(record, node)));
          for (int other = 0; other < NODES; other++)
            if (record.state[other] == NODE_M)
              fail($sformatf("DATA_S while node %0d holds M: %s", other, where(record, node)));
          complete(record, node);
        end
        MSG_DATA_X: begin
          if (record.pending[node] != MSG_GETX)
            fail($sformatf("DATA_X without an outstanding GETX: %s", where(record, node)));
          for (int other = 0; other < NODES; other++)
            if (other != node && record.state[other] inside {NODE_S, NODE_M})
              fail($sformatf("DATA_X while node %0d still holds a copy: %s", other, where(record, node)));
          complete(record, node);
        end
        MSG_WB_ACK: begin
          if (record.state[node] != NODE_WB)
            fail($sformatf("WB_ACK to a node that is not in WB: %s", where(record, node)));
          if (!record.raced[node])
            writebacks_acked++;
          writeback_set.delete({record.address, 6'(node)});
        end
        default:
          fail($sformatf("%s is not a message from the home", kind_name(message.kind)));
      endcase
    endfunction

    function void complete(he_line record, int node);
      if (record.parked)
        fail($sformatf("answer to node %0d on line %h, held by a parked context", node, record.address));
      if (enabled && !record.answered[node])
        fail($sformatf("answer arrived that the home never sent: %s", where(record, node)));
      record.pending[node] = 0;
      record.answered[node] = 0;
      answered++;
      outstanding--;
      pending_set.delete({record.address, 6'(node)});
    endfunction

    // A context parked on an uncorrectable directory error keeps its line and its requests.
    function void park(bit [39:0] address);
      he_line record;
      record = lines[address];
      record.parked = 1;
      for (int node = 0; node < NODES; node++)
        if (record.pending[node] != 0 && pending_set.exists({address, 6'(node)})) begin
          pending_set.delete({address, 6'(node)});
          outstanding--;
        end
    endfunction

    // MEMORY WRITES
    // A write beat must carry the latest value, since memory holds the line whenever the
    // directory state is I or S and every legal write stores a returned or recalled line.
    function void memory_write(he_line record, bit beat, bit [255:0] data, bit [31:0] mask);
      bit [255:0] expected;
      if (!enabled)
        return;
      expected = record.value[256*beat +: 256];
      for (int byte_index = 0; byte_index < 32; byte_index++)
        if (mask[byte_index] && data[8*byte_index +: 8] != expected[8*byte_index +: 8])
          fail($sformatf("memory write of line %h beat %0d byte %0d is %h, latest value %h",
                         record.address, beat, byte_index, data[8*byte_index +: 8],
                         expected[8*byte_index +: 8]));
    endfunction

    // LIVENESS
    function void check_liveness(longint unsigned bound);
      foreach (pending_set[key]) begin
        he_line record;
        int node;
        record = lines[key[45:6]];
        node = key[5:0];
        if (cycle - record.since[node] > bound)
          fail($sformatf("%s from node %0d to line %h unanswered for %0d cycles",
                         kind_name(record.pending[node]), node, record.address, cycle - record.since[node]));
      end
      foreach (writeback_set[key]) begin
        he_line record;
        int node;
        record = lines[key[45:6]];
        node = key[5:0];
        if (!record.parked && cycle - record.since[node] > bound)
          fail($sformatf("PUTX from node %0d to line %h without WB_ACK for %0d cycles",
                         node, record.address, cycle - record.since[node]));
      end
    endfunction

    // Memory must hold the latest value of every line that no node holds in M or WB.
    function void check_memory(ref bit [511:0] memory[bit [39:0]]);
      foreach (lines[address]) begin
        he_line record;
        bit held;
        bit [511:0] stored;
        record = lines[address];
        held = 0;
        for (int node = 0; node < NODES; node++)
          held |= record.state[node] inside {NODE_M, NODE_WB};
        stored = memory_pattern(address);
        if (memory.exists(address))
          stored = memory[address];
        if (!held && !record.parked && stored != record.value)
          fail($sformatf("memory holds a stale value of line %h", address));
      end
    endfunction

    // DIRECTORY ERRORS
    // The bench tells the model which write took the armed bits and which read came next.
    function void directory_written(bit [7:0] set, int unsigned inverted);
      faulty[set] = inverted;
    endfunction

    function void directory_read(bit [7:0] set);
      if (!faulty.exists(set) || faulty[set] != 1)
        return;
      faulty.delete(set);
      corrected = 1;
      corrected_known = 1;
    endfunction

    // A write to the set may drop the correction of this read, so that only the bench can
    // tell from the timing whether it was written.
    function void correction_unknown(bit [7:0] set);
      faulty.delete(set);
      if (!corrected)
        corrected_known = 0;
    endfunction

    // STATUS READS
    function void status_read(bit [15:0] value, string what);
      if (value[15:5] != 0)
        fail($sformatf("STATUS reads %h %s, bits 15:5 are not zero", value, what));
      if (corrected_known && value[4] != corrected)
        fail($sformatf("STATUS reads %h %s, corrected should be %0d", value, what, corrected));
      corrected = 0;
      corrected_known = 1;
    endfunction

    // The correction of the set is written close to the edge at which the read samples
    // STATUS. Written before it, it is returned now. Written at that edge or later, it is
    // kept for the next read, since set wins over clear.
    function void status_read_racing(bit [7:0] set, bit [15:0] value, string what);
      if (value[15:5] != 0)
        fail($sformatf("STATUS reads %h %s, bits 15:5 are not zero", value, what));
      if (corrected_known && corrected && !value[4])
        fail($sformatf("STATUS reads %h %s, corrected should be 1", value, what));
      faulty.delete(set);
      if (!value[4]) begin
        corrected = 1;
        corrected_known = 1;
      end else if (corrected || !corrected_known) begin
        corrected_known = 0;
      end else begin
        corrected = 0;
      end
    endfunction

    // A ring reset abandoned a read of STATUS, whose core side may have cleared the bit.
    function void status_lost();
      if (corrected)
        corrected_known = 0;
    endfunction

    function void core_reset();
      faulty.delete();
      corrected = 0;
      corrected_known = 1;
    endfunction

    // A core reset ends the session: nodes drop every copy and memory is the truth.
    function void restart(ref bit [511:0] memory[bit [39:0]]);
      foreach (lines[address]) begin
        lines[address].clear();
        lines[address].value = memory_pattern(address);
        if (memory.exists(address))
          lines[address].value = memory[address];
      end
      pending_set.delete();
      writeback_set.delete();
      outstanding = 0;
    endfunction
  endclass

  // PIPELINE PROGRAM
  // Expected INV addresses of the directed pipeline microcode, one handler per request.
  function automatic bit [63:0] insert_field(bit [63:0] a, bit [63:0] b, int pos, int len);
    bit [63:0] mask;
    mask = (len == 63) ? '1 : ((64'd1 << (len + 1)) - 1);
    return (a & ~(mask << pos)) | ((b & mask) << pos);
  endfunction

  function automatic bit [63:0] extract_field(bit [63:0] a, int pos, int len);
    bit [63:0] mask;
    mask = (len == 63) ? '1 : ((64'd1 << (len + 1)) - 1);
    return (a >> pos) & mask;
  endfunction

  function automatic bit [63:0] find_next_sharer(bit [63:0] a);
    for (int index = 0; index < 64; index++)
      if (a[index])
        return index;
    return 64;
  endfunction

  // Values that the directed pipeline microcode sends as INV line addresses, in order, for
  // one request header; the last one is the context number.
  function automatic void pipeline_expected(bit [63:0] head, bit [5:0] context_id, ref bit [39:0] values[$]);
    bit [63:0] r1, r2, r3, r4, r5, r6, r7;
    bit [63:0] line_word;
    values.delete();
    r1 = head;
    r2 = head[9:4];

    // ALU and bit-field chain
    r3 = r1 + 64'h0000_0000_3C5A_9E17;
    r4 = r3 ^ r1;
    r5 = r4 << 11;
    values.push_back(r5[39:0]);
    r6 = r5 - r3;
    r7 = r6 >> r2[5:0];
    r3 = extract_field(r7, 13, 35);
    r4 = insert_field(r3, r6, 20, 15);
    values.push_back(r4[39:0]);
    r5 = r4 & ~r1;
    r6 = r5 | 64'hFFFF_FFFF_FFFF_F00F;
    r7 = r6 & r4;
    r3 = find_next_sharer(r7);
    r4 = r7 | (64'd1 << r3[5:0]);
    r5 = r4 & ~(64'd1 << 37);
    values.push_back(r5[39:0]);
    values.push_back(r3[39:0]);

    // branches on fresh results
    r6 = r5 + r3;
    r7 = r6[4] ? 64'h222 : 64'h111;
    values.push_back(r7[39:0]);
    r6 = r6 ^ r7;
    r7 = (r6 < r5) ? r7 + 64'h1000 : r7 - 1;
    values.push_back(r7[39:0]);

    // loop on the sign of a counter, then compares of register pairs
    r4 = r6;
    for (int turn = 0; turn < 5; turn++)
      r4 = (r4 << 1) ^ r1;
    if (r4 != r6)
      r4 = r4 ^ 64'h5A5;
    values.push_back(r4[39:0]);

    // directory write, read back by the request's own line, find-next-sharer on the read
    r3 = extract_field(r1, 22, 39);
    r5 = (r6 << r2[5:0]) | (64'd1 << 33);
    r4 = find_next_sharer(r5);
    values.push_back(r4[39:0]);
    r5 = 64'h41 | ({61'd0, r2[2:0]} << 3) | ({58'd0, r2[5:0]} << 8);
    values.push_back(r5[39:0]);
    r7 = (r6 << r2[5:0]) | (64'd1 << 33);
    values.push_back(r7[39:0]);
    r7 = r7 >> 24;
    values.push_back(r7[39:0]);

    // line buffer write, partial write, read
    line_word = {r1[63:32], r5[31:0]};
    values.push_back(line_word[39:0]);

    // register 0 as the requesting node and as the line, then an indexed jump
    r7 = r5 + r2;
    values.push_back(r7[39:0]);
    values.push_back(r3[39:0]);
    r7 = 64'hA0 + ((line_word >> 3) & 64'd3);
    values.push_back(r7[39:0]);
    values.push_back({34'd0, context_id});
  endfunction

  // Line that the line-write microcode sends and writes back: the memory value with four
  // words partly overwritten from the request header.
  function automatic bit [511:0] line_written(bit [511:0] value, bit [63:0] head);
    bit [63:0] inverted;
    bit [63:0] sum;
    inverted = ~head;
    sum = head + 64'h0123_4567;
    value[63:0] = head;
    value[5*64 +: 32] = inverted[31:0];
    value[6*64 + 32 +: 32] = sum[63:32];
    value[3*64 +: 8] = inverted[7:0];
    value[3*64 + 56 +: 8] = inverted[63:56];
    return value;
  endfunction

endpackage
