// Four-entry flit buffer of one virtual channel whose head is the input register while it is empty.
module he_flit_fifo
  import he_pkg::*;
#(
  parameter int WIDTH = FLIT_BITS
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             in_valid,  // the input register holds a flit of this channel
  input  logic [WIDTH-1:0] in_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,

  // NEXT HEAD
  input  logic                   next_pop,    // the pop without its late terms
  input  logic                   pin_valid,   // a flit of this channel is at the pins
  input  logic [HEADER_BITS-1:0] pin_header,
  output logic                   next_valid,  // head after this edge
  output logic [HEADER_BITS-1:0] next_header
);

  logic [FIFO_DEPTH-1:0] write_slot_q;  // one-hot
  logic [FIFO_DEPTH-1:0] read_slot_q;   // one-hot
  logic [2:0]            count_q;
  logic [WIDTH-1:0]      entry_q [FIFO_DEPTH];
  logic                  empty;
  logic                  push;
  logic                  take;
  logic [WIDTH-1:0]      stored;

  assign empty = (count_q == 3'd0);
  assign head_valid = ~empty | in_valid;

  // A flit that is popped while it is the head in the input register never enters the buffer.
  assign push = in_valid & ~(empty & pop);
  assign take = pop & ~empty;

  // HEAD
  always_comb begin
    stored = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      stored = stored | ({WIDTH{read_slot_q[i]}} & entry_q[i]);
    end
  end

  assign head_data = empty ? in_data : stored;

  // NEXT HEAD
  // The pop picks between two candidates at the end.
  logic [FIFO_DEPTH-1:0]  second_slot;
  logic [HEADER_BITS-1:0] second_header;
  logic                   stay_valid;
  logic [HEADER_BITS-1:0] stay_header;
  logic                   moved_valid;
  logic [HEADER_BITS-1:0] moved_header;

  assign second_slot = {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};

  always_comb begin
    second_header = '0;
    for (int i = 0; i < FIFO_DEPTH; i++) begin
      second_header = second_header | ({HEADER_BITS{second_slot[i]}} & entry_q[i][HEADER_BITS-1:0]);
    end
  end

  assign stay_valid = head_valid | pin_valid;
  assign stay_header = head_valid ? head_data[HEADER_BITS-1:0] : pin_header;

  always_comb begin
    if (count_q >= 3'd2) begin
      moved_valid = 1'b1;
      moved_header = second_header;
    end else if ((count_q == 3'd1) & in_valid) begin
      moved_valid = 1'b1;
      moved_header = in_data[HEADER_BITS-1:0];
    end else begin
      moved_valid = pin_valid;
      moved_header = pin_header;
    end
  end

  assign next_valid = next_pop ? moved_valid : stay_valid;
  assign next_header = next_pop ? moved_header : stay_header;

  // ENTRIES
  // The slot under the write pointer is free, so it is loaded with every flit of the channel
  // and the pointer moves only when the flit stays.
  for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] value_q;

    he_clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid & write_slot_q[i]),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value_q <= in_data;
    end

    assign entry_q[i] = value_q;
  end

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot_q <= FIFO_DEPTH'(1);
      read_slot_q <= FIFO_DEPTH'(1);
      count_q <= '0;
    end else begin
      if (push) begin
        write_slot_q <= {write_slot_q[FIFO_DEPTH-2:0], write_slot_q[FIFO_DEPTH-1]};
      end
      if (take) begin
        read_slot_q <= {read_slot_q[FIFO_DEPTH-2:0], read_slot_q[FIFO_DEPTH-1]};
      end
      count_q <= count_q + 3'(push) - 3'(take);
    end
  end

  no_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(in_valid && count_q == 3'(FIFO_DEPTH)));

endmodule
