// Line buffers: one line per context in four lane macros, with one read and one write port.
module he_line_buffer
  import he_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,

  // MEMORY READ RETURN
  input  logic                 fill_valid,
  input  logic [CTX_BITS-1:0]  fill_ctx,
  input  logic                 fill_beat,
  input  logic [BEAT_BITS-1:0] fill_data,

  // RESPONSE HEAD
  input  logic                 inbound_write,
  input  logic [CTX_BITS-1:0]  inbound_ctx,
  input  logic                 inbound_beat,
  input  logic [BEAT_BITS-1:0] inbound_data,
  output logic                 inbound_grant,

  // OUTBOUND AND MEMORY READS
  input  logic                 send_read,
  input  logic [CTX_BITS-1:0]  send_ctx,
  input  logic                 send_beat,
  input  logic                 fetch_request,
  input  logic [CTX_BITS-1:0]  fetch_ctx,
  input  logic                 fetch_beat,
  output logic                 fetch_grant,
  output logic [BEAT_BITS-1:0] line_data,

  // PIPELINE
  input  logic                 ex_commit,
  input  logic [CTX_BITS-1:0]  ex_ctx,
  input  logic                 ex_lb_req,
  input  logic                 ex_lb_write,
  input  logic [2:0]           ex_lb_word,
  input  logic [63:0]          ex_lb_wdata,
  input  logic [7:0]           ex_lb_wmask,
  output logic                 lb_ready,
  output logic [63:0]          lb_rdata
);

  localparam int LANES = 4;

  logic                read_port_busy;
  logic                write_port_busy;
  logic                read_enable;
  logic [6:0]          read_address;
  logic                word_write;
  logic [6:0]          write_address;
  logic [63:0]         word_mask;
  logic [1:0]          lane_q;
  logic [63:0]         lane_data [LANES];

  // PORT PRIORITY
  // Both busy terms come from registers, so lb_ready does not wait for the grants.
  assign read_port_busy = send_read | fetch_request;
  assign write_port_busy = fill_valid | inbound_write;
  assign lb_ready = ex_lb_write ? ~write_port_busy : ~read_port_busy;
  assign inbound_grant = ~fill_valid;
  assign fetch_grant = fetch_request & ~send_read;

  // READ PORT
  // A word read from the pipeline needs no commit, because it only fills the read register.
  assign read_enable = read_port_busy | (ex_lb_req & ~ex_lb_write);

  always_comb begin
    if (send_read) begin
      read_address = {send_ctx, send_beat};
    end else if (fetch_request) begin
      read_address = {fetch_ctx, fetch_beat};
    end else begin
      read_address = {ex_ctx, ex_lb_word[2]};
    end
  end

  always_ff @(posedge clk) begin
    lane_q <= ex_lb_word[1:0];
  end

  assign lb_rdata = lane_data[lane_q];

  // WRITE PORT
  assign word_write = ex_lb_req & ex_lb_write & ex_commit & ~write_port_busy;

  always_comb begin
    if (fill_valid) begin
      write_address = {fill_ctx, fill_beat};
    end else if (inbound_write) begin
      write_address = {inbound_ctx, inbound_beat};
    end else begin
      write_address = {ex_ctx, ex_lb_word[2]};
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_mask
    assign word_mask[8*b+7:8*b] = {8{ex_lb_wmask[b]}};
  end

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_write;
    logic [63:0] lane_wdata;
    logic [63:0] lane_wmask;

    assign lane_write = write_port_busy | (word_write & (ex_lb_word[1:0] == 2'(l)));

    always_comb begin
      if (fill_valid) begin
        lane_wdata = fill_data[64*l+63:64*l];
        lane_wmask = '1;
      end else if (inbound_write) begin
        lane_wdata = inbound_data[64*l+63:64*l];
        lane_wmask = '1;
      end else begin
        lane_wdata = ex_lb_wdata;
        lane_wmask = word_mask;
      end
    end

    he_sram_128x64 u_lane (
      .clk                (clk),
      .scan_en            (scan_en),
      .read_clock_enable  (read_enable),
      .read               (read_enable),
      .raddr              (read_address),
      .rdata              (lane_data[l]),
      .write_clock_enable (lane_write),
      .write              (lane_write),
      .waddr              (write_address),
      .wdata              (lane_wdata),
      .wmask              (lane_wmask)
    );

    assign line_data[64*l+63:64*l] = lane_data[l];
  end

endmodule
