// Address-lock table: one entry per context and four victim entries, one lookup a cycle.
module he_lock_table
  import he_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // LOOKUP
  input  logic                      lookup_request,   // request at the head of the request buffer
  input  logic                      lookup_putx,      // first beat of a PUTX at the head of the response buffer
  input  logic                      lookup_lock,      // LOCK in EX
  input  logic [ADDR_BITS-1:0]      head_address,
  input  logic [ADDR_BITS-1:0]      ex_lock_address,

  // ALLOCATION FROM THE HEAD
  input  logic [CONTEXTS-1:0]       address_load,     // one-hot free entry that takes the head address
  input  logic                      alloc_take,
  input  logic [CONTEXTS-1:0]       alloc_candidate,  // one-hot
  input  logic [CTX_BITS-1:0]       alloc_ctx,

  // PIPELINE
  input  logic                      ex_commit,
  input  logic [CTX_BITS-1:0]       ex_ctx,
  input  logic                      ex_end,
  input  logic                      ex_unlock,
  input  logic [1:0]                ex_unlock_entry,

  // RESULTS
  output logic [CONTEXTS-1:0]       context_valid,
  output logic                      any_match,
  output logic                      holder_freeing,   // the matching holder ends this cycle
  output logic                      alloc_holder,     // the allocated entry starts as holder
  output logic [CTX_BITS-1:0]       holder_ctx,       // context that owns the matching holder entry
  output logic                      promote_valid,
  output logic [CTX_BITS-1:0]       promote_ctx,
  output logic [4:0]                lock_result
);

  localparam int VICTIM_BASE = CONTEXTS;

  logic [LOCK_ENTRIES-1:0]   valid_q;
  logic [LOCK_ENTRIES-1:0]   holder_q;
  logic [LOCK_ENTRIES-1:0]   tail_q;
  logic [LOCK_ENTRIES-1:0]   successor_valid_q;
  logic [CTX_BITS-1:0]       successor_q [LOCK_ENTRIES];
  logic [ADDR_BITS-1:0]      address_q [LOCK_ENTRIES];
  logic [CTX_BITS-1:0]       owner_q [VICTIM_ENTRIES];

  logic [ADDR_BITS-1:0]      lookup_address;
  logic [LOCK_ENTRIES-1:0]   match;
  logic [LOCK_ENTRIES-1:0]   tail_match;
  logic [LOCK_ENTRIES-1:0]   holder_match;
  logic [LOCK_ENTRIES-1:0]   freed_onehot;
  logic [LOCK_ENTRIES-1:0]   freed;
  logic [LOCK_ENTRIES-1:0]   free_hit;
  logic [LOCK_ENTRIES-1:0]   alloc_hit;
  logic [LOCK_ENTRIES-1:0]   link_hit;
  logic [LOCK_ENTRIES-1:0]   promote_hit;
  logic [LOCK_ENTRIES-1:0]   load;
  logic                      end_hits_tail;
  logic [CTX_BITS-1:0]       freed_entry;
  logic [VICTIM_ENTRIES-1:0] victim_candidate;
  logic                      victim_free;
  logic                      lock_take;

  assign context_valid = valid_q[CONTEXTS-1:0];

  // MATCH
  assign lookup_address = lookup_lock ? ex_lock_address : head_address;

  for (genvar e = 0; e < LOCK_ENTRIES; e++) begin : g_match
    assign match[e] = valid_q[e] & (address_q[e] == lookup_address);
  end

  assign any_match = |match;
  assign tail_match = match & tail_q;
  assign holder_match = match & holder_q;

  // FREE
  // END frees the context's own entry and UNLOCK a victim entry. One instruction in EX does
  // at most one of them. The entry is chosen by ex_unlock, which keeps ex_end and its FLAG_WB
  // term off the index.
  assign freed_entry = ex_unlock ? CTX_BITS'(VICTIM_BASE) | CTX_BITS'(ex_unlock_entry) : ex_ctx;
  assign freed_onehot = LOCK_ENTRIES'(1) << freed_entry;
  assign freed = {LOCK_ENTRIES{ex_end | ex_unlock}} & freed_onehot;
  assign free_hit = {LOCK_ENTRIES{ex_commit}} & freed;

  assign end_hits_tail = |(tail_match & free_hit);
  assign holder_freeing = |(holder_match & free_hit);
  assign alloc_holder = lookup_putx | ~any_match | end_hits_tail;

  // The successor is read only from an entry that an END or UNLOCK in EX frees and that has
  // one. Otherwise ex_ctx may be unknown or name no entry, and the read would pass the end of
  // the table or return a successor that was never written.
  always_comb begin
    promote_valid = 1'b0;
    promote_ctx = '0;
    for (int e = 0; e < LOCK_ENTRIES; e++) begin
      promote_valid = promote_valid | (freed[e] & successor_valid_q[e]);
      promote_ctx = promote_ctx | ({CTX_BITS{freed[e] & successor_valid_q[e]}} & successor_q[e]);
    end
    promote_valid = promote_valid & ex_commit;
  end
  assign promote_hit = {LOCK_ENTRIES{promote_valid}} & (LOCK_ENTRIES'(1) << promote_ctx);

  // HOLDER OF THE MATCH
  always_comb begin
    holder_ctx = '0;
    for (int e = 0; e < CONTEXTS; e++) begin
      holder_ctx = holder_ctx | ({CTX_BITS{holder_match[e]}} & CTX_BITS'(e));
    end
    for (int v = 0; v < VICTIM_ENTRIES; v++) begin
      holder_ctx = holder_ctx | ({CTX_BITS{holder_match[VICTIM_BASE+v]}} & owner_q[v]);
    end
  end

  // VICTIM ENTRIES
  he_first_one #(.WIDTH(VICTIM_ENTRIES)) u_victim (
    .request (~valid_q[LOCK_ENTRIES-1:VICTIM_BASE]),
    .first   (victim_candidate),
    .prefix  (),
    .any     (victim_free)
  );

  always_comb begin
    if (any_match) begin
      lock_result = 5'(LOCK_TAKEN);
    end else if (!victim_free) begin
      lock_result = 5'(LOCK_FULL);
    end else begin
      lock_result = {2'b00,
                     victim_candidate[3],
                     victim_candidate[1] | victim_candidate[2],
                     victim_candidate[0] | victim_candidate[2]};
    end
  end

  assign lock_take = lookup_lock & ex_commit & ~any_match & victim_free;

  // UPDATES
  // Allocation, link, promotion and free of one cycle all land at its end.
  assign alloc_hit = {({VICTIM_ENTRIES{lock_take}} & victim_candidate),
                      ({CONTEXTS{alloc_take}} & alloc_candidate)};
  assign link_hit = {LOCK_ENTRIES{alloc_take & lookup_request}} & tail_match;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~free_hit) | alloc_hit;
    end
  end

  for (genvar e = 0; e < LOCK_ENTRIES; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc_hit[e]) begin
        holder_q[e] <= (e >= VICTIM_BASE) ? 1'b1 : alloc_holder;
        tail_q[e] <= 1'b1;
        successor_valid_q[e] <= 1'b0;
      end else begin
        holder_q[e] <= holder_q[e] | promote_hit[e];
        tail_q[e] <= tail_q[e] & ~link_hit[e];
        successor_valid_q[e] <= successor_valid_q[e] | link_hit[e];
      end
      if (link_hit[e]) begin
        successor_q[e] <= alloc_ctx;
      end
    end
  end

  // ADDRESSES
  // A free entry's address does not matter, so the candidate entry takes the looked-up
  // address whenever the lookup could allocate it. This keeps the match out of the gate enable.
  assign load = {({VICTIM_ENTRIES{lookup_lock}} & victim_candidate), address_load};

  for (genvar e = 0; e < LOCK_ENTRIES; e++) begin : g_address
    logic                 address_clk;
    logic [ADDR_BITS-1:0] value_q;

    he_clock_gate u_gate (
      .clk     (clk),
      .enable  (load[e]),
      .scan_en (scan_en),
      .gclk    (address_clk)
    );

    if (e < VICTIM_BASE) begin : g_context
      always_ff @(posedge address_clk) begin
        value_q <= head_address;
      end
    end else begin : g_victim
      logic [CTX_BITS-1:0] owner_value_q;

      always_ff @(posedge address_clk) begin
        value_q <= ex_lock_address;
        owner_value_q <= ex_ctx;
      end

      assign owner_q[e-VICTIM_BASE] = owner_value_q;
    end

    assign address_q[e] = value_q;
  end

  // CHECKS
  one_tail : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(tail_match));
  one_holder : assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(holder_match));
  putx_holder_stays : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    lookup_putx & holder_freeing |-> ex_unlock);
  alloc_free_entry : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(alloc_take && |(alloc_candidate & valid_q[CONTEXTS-1:0])));

endmodule
