// Memory port: request queue with write data, output registers, read return and link state.
module he_memory_port
  import he_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // MEMORY
  output logic                 mem_req_valid,
  input  logic                 mem_req_ready,
  output logic [63:0]          mem_req,
  output logic [BEAT_BITS-1:0] mem_wdata,
  output logic [31:0]          mem_wmask,
  input  logic                 mem_rvalid,
  input  logic [CTX_BITS-1:0]  mem_rtag,
  input  logic                 mem_rbeat,
  input  logic [BEAT_BITS-1:0] mem_rdata,
  output logic                 mem_link_up,
  input  logic                 mem_link_clear,
  input  logic                 init_done,
  input  logic                 engine_enable,

  // STATION 2
  input  logic                 east_valid,
  input  logic                 east_stream,
  input  logic                 east_write,
  input  logic                 east_beat,
  input  logic [ADDR_BITS-1:0] east_address,
  input  logic [CTX_BITS-1:0]  east_ctx,
  input  logic [BEAT_BITS-1:0] east_data,
  output logic                 room_return,

  // LINE BUFFER
  output logic                 fill_valid,
  output logic [CTX_BITS-1:0]  fill_ctx,
  output logic                 fill_beat,
  output logic [BEAT_BITS-1:0] fill_data,
  output logic                 fetch_request,
  output logic [CTX_BITS-1:0]  fetch_ctx,
  output logic                 fetch_beat,
  input  logic                 fetch_grant,
  input  logic [BEAT_BITS-1:0] line_data,

  // PIPELINE
  output logic [CONTEXTS-1:0]  line_busy         // a MEMWR has still to read this context's line
);

  localparam int SLOTS = FIFO_DEPTH;

  logic                 link_up_q;
  logic                 fill_valid_q;
  logic [CTX_BITS-1:0]  fill_ctx_q;
  logic                 fill_beat_q;
  logic [BEAT_BITS-1:0] fill_data_q;
  logic                 fill_clk;

  logic [SLOTS-1:0]     slot_valid_q;
  logic [SLOTS-1:0]     slot_ready_q;   // data present, or none needed
  logic [SLOTS-1:0]     slot_fetch_q;   // line-buffer read not yet issued
  logic [SLOTS-1:0]     slot_write_q;
  logic [SLOTS-1:0]     slot_beat_q;
  logic [ADDR_BITS-1:0] slot_address_q [SLOTS];
  logic [CTX_BITS-1:0]  slot_ctx_q [SLOTS];
  logic [BEAT_BITS-1:0] slot_data_q [SLOTS];
  logic [1:0]           head_q;
  logic [1:0]           tail_q;
  logic                 pending_q;      // a line-buffer read lands this cycle
  logic [SLOTS-1:0]     pending_slot_q;

  logic                 req_valid_q;
  logic [63:0]          req_q;
  logic [BEAT_BITS-1:0] wdata_q;
  logic                 wmask_q;
  logic                 out_clk;
  logic                 room_return_q;

  // LINK
  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
    end else if (init_done & engine_enable & mem_link_clear) begin
      link_up_q <= 1'b1;
    end
  end

  assign mem_link_up = link_up_q;

  // READ RETURN
  he_clock_gate u_fill_gate (
    .clk     (clk),
    .enable  (mem_rvalid & link_up_q),
    .scan_en (scan_en),
    .gclk    (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_ctx_q <= mem_rtag;
    fill_beat_q <= mem_rbeat;
    fill_data_q <= mem_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_valid_q <= 1'b0;
    end else begin
      fill_valid_q <= mem_rvalid & link_up_q;
    end
  end

  assign fill_valid = fill_valid_q;
  assign fill_ctx = fill_ctx_q;
  assign fill_beat = fill_beat_q;
  assign fill_data = fill_data_q;

  // QUEUE WRITES
  // A MEMWR from station 2 takes two slots at once, so its beats stay together on the port.
  logic             east_pair;
  logic [SLOTS-1:0] first_hit;
  logic [SLOTS-1:0] second_hit;

  assign east_pair = east_valid & east_write & ~east_stream;
  assign first_hit = {SLOTS{east_valid}} & (SLOTS'(1) << tail_q);
  assign second_hit = {SLOTS{east_pair}} & (SLOTS'(1) << (tail_q + 2'd1));

  // LINE-BUFFER FETCH
  // The oldest slot of a MEMWR whose read has not been issued asks for the read port.
  logic [SLOTS-1:0] fetch_wanted;
  logic [SLOTS-1:0] fetch_slot;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      fetch_wanted[k] = slot_fetch_q[head_q + 2'(k)];
    end
  end

  always_comb begin
    fetch_slot = '0;
    for (int k = SLOTS - 1; k >= 0; k--) begin
      if (fetch_wanted[k]) begin
        fetch_slot = SLOTS'(1) << (head_q + 2'(k));
      end
    end
  end

  assign fetch_request = |slot_fetch_q;

  // LINE READS STILL QUEUED
  // A MEMWR has its line still to read while it is in station 2 and until its slots win the
  // read port.
  always_comb begin
    line_busy = '0;
    if (east_pair)
      line_busy[east_ctx] = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot_fetch_q[s])
        line_busy[slot_ctx_q[s]] = 1'b1;
    end
  end

  always_comb begin
    fetch_ctx = '0;
    fetch_beat = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      fetch_ctx = fetch_ctx | ({CTX_BITS{fetch_slot[s]}} & slot_ctx_q[s]);
      fetch_beat = fetch_beat | (fetch_slot[s] & slot_beat_q[s]);
    end
  end

  // OUTPUT
  logic [SLOTS-1:0] head_slot;
  logic             out_load;

  assign head_slot = SLOTS'(1) << head_q;
  assign out_load = |(head_slot & slot_valid_q & slot_ready_q) & link_up_q & (~req_valid_q | mem_req_ready);

  // SLOTS
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic                 data_load;
    logic                 data_clk;
    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid_q[s] <= 1'b0;
      end else if (first_hit[s] | second_hit[s]) begin
        slot_valid_q[s] <= 1'b1;
      end else if (out_load & head_slot[s]) begin
        slot_valid_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_fetch_q[s] <= 1'b0;
      end else if (first_hit[s] | second_hit[s]) begin
        slot_fetch_q[s] <= east_pair;
      end else if (fetch_grant & fetch_slot[s]) begin
        slot_fetch_q[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_hit[s] | second_hit[s]) begin
        slot_ready_q[s] <= ~east_pair;
        slot_write_q[s] <= east_write;
        slot_beat_q[s] <= east_beat | second_hit[s];
        slot_address_q[s] <= east_address;
        slot_ctx_q[s] <= east_ctx;
      end else if (pending_q & pending_slot_q[s]) begin
        slot_ready_q[s] <= 1'b1;
      end
    end

    assign data_load = (first_hit[s] & east_stream) | (pending_q & pending_slot_q[s]);

    he_clock_gate u_data_gate (
      .clk     (clk),
      .enable  (data_load),
      .scan_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= (pending_q & pending_slot_q[s]) ? line_data : east_data;
    end

    assign slot_data_q[s] = data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= '0;
      tail_q <= '0;
      pending_q <= 1'b0;
    end else begin
      if (out_load) begin
        head_q <= head_q + 2'd1;
      end
      if (east_valid) begin
        tail_q <= tail_q + (east_pair ? 2'd2 : 2'd1);
      end
      pending_q <= fetch_grant;
    end
  end

  always_ff @(posedge clk) begin
    pending_slot_q <= fetch_slot;
  end

  // OUTPUT REGISTERS
  mem_request_t head_request;
  logic [BEAT_BITS-1:0] head_data;

  always_comb begin
    head_request = '0;
    head_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_slot[s]) begin
        head_request.write = slot_write_q[s];
        head_request.beat = slot_beat_q[s];
        head_request.tag = slot_write_q[s] ? '0 : slot_ctx_q[s];
        head_request.address = slot_address_q[s];
      end
      head_data = head_data | ({BEAT_BITS{head_slot[s]}} & slot_data_q[s]);
    end
  end

  he_clock_gate u_out_gate (
    .clk     (clk),
    .enable  (out_load),
    .scan_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    req_q <= head_request;
    wdata_q <= head_data;
    wmask_q <= head_request.write;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid_q <= 1'b0;
      room_return_q <= 1'b0;
    end else begin
      req_valid_q <= out_load | (req_valid_q & ~mem_req_ready);
      room_return_q <= out_load;
    end
  end

  assign mem_req_valid = req_valid_q;
  assign mem_req = req_q;
  assign mem_wdata = wdata_q;
  assign mem_wmask = {32{wmask_q}};
  assign room_return = room_return_q;

  // CHECKS
  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    ((first_hit | second_hit) & slot_valid_q) == '0);

endmodule
