// Directory of eight ways of 256 sets, with SEC-DED, victim choice, claims, correction and initialization.
module he_directory
  import he_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // ACCESS IN EX
  input  logic                  ex_read,
  input  logic                  ex_write,
  input  logic                  ex_write_done,   // DIRWR takes effect, written or failed
  input  logic [CTX_BITS-1:0]   ex_ctx,
  input  logic [ADDR_BITS-1:0]  ex_address,
  input  logic [2:0]            ex_way,
  input  logic [1:0]            ex_state,
  input  logic [NODE_BITS-1:0]  ex_owner,
  input  logic [63:0]           ex_sharers,
  output logic                  ex_ready,
  output logic                  ex_claim_valid,

  // MEM
  output logic                  mem_error,
  output logic                  mem_uncorrectable,

  // WB
  output logic [63:0]           wb_status,
  output logic [63:0]           wb_sharers,

  // CORE REGISTERS
  input  logic [7:0]            inject_a,        // [7] armed, [6:0] bit of the stored word
  input  logic [7:0]            inject_b,
  output logic                  inject_done,
  output logic                  error_report,
  output logic                  correction,
  output logic [SET_BITS-1:0]   error_set,
  output logic [2:0]            error_way,
  output logic [CTX_BITS-1:0]   error_ctx,
  output logic                  init_done
);

  // Syndrome of a single flipped bit at a stored index: the Hamming position for a data bit, the
  // power of two for a Hamming bit, and zero for the overall parity bit.
  function automatic int stored_position(int index);
    int count;
    if (index >= 121)
      return 1 << (index - 121);
    if (index == 120)
      return 0;
    count = 0;
    for (int position = 3; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (count == index)
          return position;
        count++;
      end
    end
    return 0;
  endfunction

  function automatic logic [7:0] first_one(logic [7:0] vector);
    return vector & (~vector + 8'd1);
  endfunction

  function automatic logic [7:0] rotate_right(logic [7:0] vector, logic [2:0] amount);
    logic [7:0] rotated;
    for (int way = 0; way < WAYS; way++)
      rotated[way] = vector[3'(way) + amount];
    return rotated;
  endfunction

  function automatic logic [7:0] rotate_left(logic [7:0] vector, logic [2:0] amount);
    logic [7:0] rotated;
    for (int way = 0; way < WAYS; way++)
      rotated[way] = vector[3'(way) - amount];
    return rotated;
  endfunction

  function automatic logic [2:0] encode_way(logic [7:0] onehot);
    logic [2:0] index;
    index = 3'd0;
    for (int way = 0; way < WAYS; way++) begin
      if (onehot[way])
        index = index | 3'(way);
    end
    return index;
  endfunction

  logic [SET_BITS-1:0] ex_set;
  logic [TAG_BITS-1:0] ex_tag;

  assign ex_set = ex_address[SET_BITS-1:0];
  assign ex_tag = ex_address[ADDR_BITS-1:SET_BITS];

  // INITIALIZATION
  logic [SET_BITS-1:0] init_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_set <= '0;
      init_done <= 1'b0;
    end else if (!init_done) begin
      init_set <= init_set + 1'b1;
      if (init_set == '1)
        init_done <= 1'b1;
    end
  end

  // WRITE WORD
  // An armed injection bit is masked in the cycle after its use, while the core registers
  // still show it armed.
  logic [119:0]  write_data;
  logic [7:0]    write_check;
  logic [127:0]  inject_mask;
  logic          armed_a;
  logic          armed_b;

  assign write_data = {16'd0, ex_owner, ex_state, ex_tag, ex_sharers};

  he_secded_encode u_encode (
    .data  (write_data),
    .check (write_check)
  );

  assign armed_a = inject_a[7] & ~inject_done;
  assign armed_b = inject_b[7] & ~inject_done;
  assign inject_mask = ({127'd0, armed_a} << inject_a[6:0]) ^ ({127'd0, armed_b} << inject_b[6:0]);

  always_ff @(posedge clk) begin
    if (rst)
      inject_done <= 1'b0;
    else
      inject_done <= ex_write & (armed_a | armed_b);
  end

  // WAY PORTS
  // Initialization comes first, then the correction in WB, then the access from EX, which the
  // execute stage holds back whenever ex_ready is low.
  logic                wb_correct;
  logic [2:0]          wb_error_way;
  logic [SET_BITS-1:0] wb_set;
  logic [127:0]        wb_corrected;
  logic [WAYS-1:0]     way_enable;
  logic                way_write;
  logic [SET_BITS-1:0] way_address;
  logic [127:0]        way_wdata;
  logic [127:0]        way_rdata [WAYS];

  assign ex_ready = init_done & ~wb_correct;

  assign way_write = ~init_done | wb_correct | ex_write;
  assign way_address = ~init_done ? init_set : wb_correct ? wb_set : ex_set;
  assign way_wdata = ~init_done ? 128'd0 : wb_correct ? wb_corrected : ({write_check, write_data} ^ inject_mask);

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    assign way_enable[way] = ~init_done
                           | (wb_correct && wb_error_way == 3'(way))
                           | ex_read
                           | (ex_write && ex_way == 3'(way));

    he_sram_256x128 u_way (
      .clk          (clk),
      .scan_en      (scan_en),
      .clock_enable (way_enable[way]),
      .enable       (way_enable[way]),
      .write        (way_write),
      .address      (way_address),
      .wdata        (way_wdata),
      .rdata        (way_rdata[way])
    );
  end

  // EX TO MEM
  logic                mem_read;
  logic [SET_BITS-1:0] mem_set;
  logic [TAG_BITS-1:0] mem_tag;
  logic [CTX_BITS-1:0] mem_ctx;
  logic                read_gclk;

  always_ff @(posedge clk) begin
    if (rst)
      mem_read <= 1'b0;
    else
      mem_read <= ex_read;
  end

  he_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (ex_read),
    .scan_en (scan_en),
    .gclk    (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    mem_set <= ex_set;
    mem_tag <= ex_tag;
    mem_ctx <= ex_ctx;
  end

  // SYNDROMES AND TAG COMPARE
  logic [WAYS-1:0] hit;
  logic [WAYS-1:0] free;
  logic [WAYS-1:0] candidate;
  logic [WAYS-1:0] single;
  logic [WAYS-1:0] multiple;
  logic [6:0]      syndrome [WAYS];

  for (genvar way = 0; way < WAYS; way++) begin : g_check
    dir_entry_t entry;
    logic       parity_error;

    assign entry = dir_entry_t'(way_rdata[way]);

    he_secded_check u_check (
      .word         (way_rdata[way]),
      .syndrome     (syndrome[way]),
      .parity_error (parity_error)
    );

    assign hit[way] = entry.state != DIR_I && entry.tag == mem_tag;
    assign free[way] = entry.state == DIR_I;
    assign candidate[way] = entry.state == DIR_S || entry.state == DIR_M;
    assign single[way] = parity_error;
    assign multiple[way] = ~parity_error & (syndrome[way] != 7'd0);
  end

  // STATUS WAY
  // The victim is the first candidate at or after the pointer, taken in a rotated copy.
  logic [2:0]      victim_pointer;
  logic [WAYS-1:0] victim;
  logic            hit_any;
  logic            free_any;
  logic            candidate_any;
  logic [WAYS-1:0] status_way;
  logic [WAYS-1:0] first_single;
  logic [WAYS-1:0] first_multiple;
  logic [WAYS-1:0] selected_way;
  logic            single_any;
  logic            multiple_any;
  logic [127:0]    selected_word;
  logic [6:0]      selected_syndrome;
  logic            victim_taken;

  assign victim = rotate_left(first_one(rotate_right(candidate, victim_pointer)), victim_pointer);

  assign hit_any = |hit;
  assign free_any = |free;
  assign candidate_any = |candidate;
  assign status_way = hit_any ? first_one(hit) : free_any ? first_one(free) : victim;

  // A single-bit error selects its way for the correction, since any error cancels the read.
  assign single_any = |single;
  assign multiple_any = |multiple;
  assign first_single = first_one(single);
  assign first_multiple = first_one(multiple);
  assign selected_way = single_any ? first_single : status_way;

  always_comb begin
    selected_word = '0;
    selected_syndrome = '0;
    for (int way = 0; way < WAYS; way++) begin
      if (selected_way[way])
        selected_word = selected_word | way_rdata[way];
      if (first_single[way])
        selected_syndrome = selected_syndrome | syndrome[way];
    end
  end

  assign mem_error = mem_read & (single_any | multiple_any);
  assign mem_uncorrectable = mem_read & multiple_any;
  assign victim_taken = mem_read & ~single_any & ~multiple_any & ~hit_any & ~free_any & candidate_any;

  always_ff @(posedge clk) begin
    if (rst)
      victim_pointer <= '0;
    else if (victim_taken)
      victim_pointer <= victim_pointer + 1'b1;
  end

  // MEM TO WB
  logic [127:0]        wb_word;
  logic [6:0]          wb_syndrome;
  logic                wb_hit;
  logic                wb_free;
  logic                wb_none;
  logic [2:0]          wb_way;
  logic [CTX_BITS-1:0] wb_ctx;
  logic                wb_uncorrectable;
  logic                wb_gclk;

  // A DIRWR to the set at the edge that ends MEM drops the correction, which would undo it.
  always_ff @(posedge clk) begin
    if (rst) begin
      wb_correct <= 1'b0;
      wb_uncorrectable <= 1'b0;
    end else begin
      wb_correct <= mem_read & single_any & ~multiple_any & ~(ex_write && ex_set == mem_set);
      wb_uncorrectable <= mem_read & multiple_any;
    end
  end

  // The way of the status word is reset, because a DIRWR takes it into the way enables of
  // the macros. It takes clk and mem_read as enable instead of the gated clock, so that the
  // reset reaches it.
  always_ff @(posedge clk) begin
    if (rst)
      wb_way <= '0;
    else if (mem_read)
      wb_way <= encode_way(status_way);
  end

  he_clock_gate u_wb_gate (
    .clk     (clk),
    .enable  (mem_read),
    .scan_en (scan_en),
    .gclk    (wb_gclk)
  );

  always_ff @(posedge wb_gclk) begin
    wb_word <= selected_word;
    wb_syndrome <= selected_syndrome;
    wb_hit <= hit_any;
    wb_free <= ~hit_any & free_any;
    wb_none <= ~hit_any & ~free_any & ~candidate_any;
    wb_error_way <= multiple_any ? encode_way(first_multiple) : encode_way(first_single);
    wb_set <= mem_set;
    wb_ctx <= mem_ctx;
  end

  // STATUS WORD
  dir_entry_t  wb_entry;
  dir_status_t status;

  assign wb_entry = dir_entry_t'(wb_word);
  assign status.address = {wb_entry.tag, wb_set};
  assign status.spare = '0;
  assign status.owner = wb_entry.owner;
  assign status.state_high = 1'b0;
  assign status.state = wb_entry.state;
  assign status.way = wb_way;
  assign status.none = wb_none;
  assign status.free = wb_free;
  assign status.hit = wb_hit;
  assign wb_status = status;
  assign wb_sharers = wb_entry.sharers;

  // CORRECTION
  for (genvar index = 0; index < 128; index++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(stored_position(index));
    assign wb_corrected[index] = wb_word[index] ^ (wb_syndrome == POSITION);
  end

  // ERROR REPORT
  assign error_report = wb_uncorrectable;
  assign correction = wb_correct;
  assign error_set = wb_set;
  assign error_way = wb_error_way;
  assign error_ctx = wb_ctx;

  // CLAIMS
  // A read records its set at the edge that ends MEM. A write to the set at that same edge
  // leaves the new claim invalid, as it does for the claims already recorded.
  logic [SET_BITS-1:0] claim_set [CONTEXTS];
  logic [CONTEXTS-1:0] claim_valid;
  logic [63:0]         claim_lookup;

  assign claim_lookup = 64'(claim_valid);
  assign ex_claim_valid = claim_lookup[ex_ctx];

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (rst)
        claim_valid[context_index] <= 1'b0;
      else if (mem_read && mem_ctx == CTX_BITS'(context_index))
        claim_valid[context_index] <= ~(ex_write && ex_set == mem_set);
      else if ((ex_write && claim_set[context_index] == ex_set)
               || (ex_write_done && ex_ctx == CTX_BITS'(context_index)))
        claim_valid[context_index] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    for (int context_index = 0; context_index < CONTEXTS; context_index++) begin
      if (mem_read && mem_ctx == CTX_BITS'(context_index))
        claim_set[context_index] <= mem_set;
    end
  end

  // CHECKS
  a_access_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (ex_read || ex_write) |-> ex_ready && !(ex_read && ex_write));

endmodule
