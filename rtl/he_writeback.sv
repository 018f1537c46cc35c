// Write-back stream stations from the west to the memory port, and the memory queue credits.
module he_writeback
  import he_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // RESPONSE HEAD
  input  logic                 stream_load,
  input  logic                 stream_take,
  input  logic                 stream_beat,
  input  logic [ADDR_BITS-1:0] stream_address,
  input  logic [BEAT_BITS-1:0] stream_data,
  input  logic                 putx_lookup,
  output logic                 room_ok,

  // PIPELINE COMMANDS
  input  logic                 ex_commit,
  input  logic [CTX_BITS-1:0]  ex_ctx,
  input  logic                 ex_mem_req,
  input  logic                 ex_mem_write,
  input  logic [ADDR_BITS-1:0] ex_mem_address,
  output logic                 mem_cmd_ready,

  // EAST
  input  logic                 room_return,
  output logic                 east_valid,
  output logic                 east_stream,   // a PUTX beat with its data
  output logic                 east_write,
  output logic                 east_beat,
  output logic [ADDR_BITS-1:0] east_address,
  output logic [CTX_BITS-1:0]  east_ctx,
  output logic [BEAT_BITS-1:0] east_data
);

  logic                 first_valid_q;
  logic                 first_beat_q;
  logic [ADDR_BITS-1:0] first_address_q;
  logic [BEAT_BITS-1:0] first_data_q;
  logic                 first_clk;
  logic                 second_valid_q;
  logic                 second_stream_q;
  logic                 second_write_q;
  logic                 second_beat_q;
  logic [ADDR_BITS-1:0] second_address_q;
  logic [CTX_BITS-1:0]  second_ctx_q;
  logic [BEAT_BITS-1:0] second_data_q;
  logic                 second_clk;
  logic                 second_data_clk;
  logic                 stream_open_q;  // a first beat has passed and its second has not
  logic [2:0]           room_q;         // free memory queue entries
  logic                 command_take;
  logic [2:0]           room_used;

  // STATION 1
  he_clock_gate u_first_gate (
    .clk     (clk),
    .enable  (stream_load),
    .scan_en (scan_en),
    .gclk    (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_beat_q <= stream_beat;
    first_address_q <= stream_address;
    first_data_q <= stream_data;
  end

  // STATION 2
  // A pipeline command joins the stream here when station 1 is empty. The stream never waits.
  assign command_take = ex_mem_req & ex_commit;

  he_clock_gate u_second_gate (
    .clk     (clk),
    .enable  (first_valid_q | ex_mem_req),
    .scan_en (scan_en),
    .gclk    (second_clk)
  );

  always_ff @(posedge second_clk) begin
    if (first_valid_q) begin
      second_stream_q <= 1'b1;
      second_write_q <= 1'b1;
      second_beat_q <= first_beat_q;
      second_address_q <= first_address_q;
      second_ctx_q <= '0;
    end else begin
      second_stream_q <= 1'b0;
      second_write_q <= ex_mem_write;
      second_beat_q <= 1'b0;
      second_address_q <= ex_mem_address;
      second_ctx_q <= ex_ctx;
    end
  end

  he_clock_gate u_second_data_gate (
    .clk     (clk),
    .enable  (first_valid_q),
    .scan_en (scan_en),
    .gclk    (second_data_clk)
  );

  always_ff @(posedge second_data_clk) begin
    second_data_q <= first_data_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_q <= 1'b0;
      second_valid_q <= 1'b0;
      stream_open_q <= 1'b0;
    end else begin
      first_valid_q <= stream_take;
      second_valid_q <= first_valid_q | command_take;
      if (stream_take) begin
        stream_open_q <= ~stream_beat;
      end
    end
  end

  assign east_valid = second_valid_q;
  assign east_stream = second_stream_q;
  assign east_write = second_write_q;
  assign east_beat = second_beat_q;
  assign east_address = second_address_q;
  assign east_ctx = second_ctx_q;
  assign east_data = second_data_q;

  // MEMORY QUEUE CREDITS
  // A PUTX at the lookup may take two entries in the same cycle as a command, so a command
  // then needs all four entries free.
  always_comb begin
    room_used = '0;
    if (stream_take & ~stream_beat) begin
      room_used = 3'd2;
    end
    if (command_take) begin
      room_used = room_used + (ex_mem_write ? 3'd2 : 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 3'(FIFO_DEPTH);
    end else begin
      room_q <= room_q + 3'(room_return) - room_used;
    end
  end

  assign room_ok = (room_q >= 3'd2);
  assign mem_cmd_ready = ~first_valid_q
                       & ~stream_open_q
                       & (putx_lookup ? (room_q == 3'(FIFO_DEPTH)) : room_ok);

  no_room_overflow : assert property (@(posedge clk) disable iff (rst !== 1'b0) room_q <= 3'(FIFO_DEPTH));
  stream_alone : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(first_valid_q && command_take));

endmodule
