// Crossbar inbound port: input register, one flit buffer per virtual channel, credit return and link state.
module he_inbound
  import he_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // CROSSBAR
  input  logic                   xbar_in_valid,
  input  logic                   xbar_in_vc,
  input  logic [FLIT_BITS-1:0]   xbar_in_flit,
  output logic [1:0]             xbar_in_credit,
  output logic                   xbar_link_up,
  input  logic                   xbar_link_clear,
  input  logic                   init_done,
  input  logic                   engine_enable,

  // HEADS
  output logic                   request_valid,
  output logic [HEADER_BITS-1:0] request_header,
  input  logic                   request_pop,
  output logic                   response_valid,
  output logic [HEADER_BITS-1:0] response_header,
  output logic [BEAT_BITS-1:0]   response_payload,
  input  logic                   response_pop,
  input  logic                   response_look_pop,
  output logic [HEADER_BITS-1:0] request_next_header,
  output logic                   response_next_valid,
  output logic [HEADER_BITS-1:0] response_next_header
);

  logic                 link_up_q;
  logic                 link_set;
  logic                 in_valid_q;
  logic                 in_vc_q;
  logic [FLIT_BITS-1:0] in_flit_q;
  logic                 in_clk;
  logic [FLIT_BITS-1:0] response_head;
  logic [1:0]           pop;
  logic [2:0]           owed_q [2];  // credits still to return, per channel
  logic [1:0]           credit_q;

  // LINK
  assign link_set = init_done & engine_enable & xbar_link_clear;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up_q <= 1'b0;
    end else if (link_set) begin
      link_up_q <= 1'b1;
    end
  end

  assign xbar_link_up = link_up_q;

  // INPUT REGISTER
  he_clock_gate u_in_gate (
    .clk     (clk),
    .enable  (xbar_in_valid & link_up_q),
    .scan_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_vc_q <= xbar_in_vc;
    in_flit_q <= xbar_in_flit;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= xbar_in_valid & link_up_q;
    end
  end

  // BUFFERS
  he_flit_fifo #(.WIDTH(HEADER_BITS)) u_request_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid_q & (in_vc_q == VC_REQUEST)),
    .in_data    (in_flit_q[HEADER_BITS-1:0]),
    .pop        (request_pop),
    .head_valid (request_valid),
    .head_data  (request_header),
    .next_pop    (request_pop),
    .pin_valid   (xbar_in_valid & link_up_q & (xbar_in_vc == VC_REQUEST)),
    .pin_header  (xbar_in_flit[HEADER_BITS-1:0]),
    .next_valid  (),
    .next_header (request_next_header)
  );

  he_flit_fifo #(.WIDTH(FLIT_BITS)) u_response_fifo (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid_q & (in_vc_q == VC_RESPONSE)),
    .in_data    (in_flit_q),
    .pop        (response_pop),
    .head_valid (response_valid),
    .head_data  (response_head),
    .next_pop    (response_look_pop),
    .pin_valid   (xbar_in_valid & link_up_q & (xbar_in_vc == VC_RESPONSE)),
    .pin_header  (xbar_in_flit[HEADER_BITS-1:0]),
    .next_valid  (response_next_valid),
    .next_header (response_next_header)
  );

  assign response_header = response_head[HEADER_BITS-1:0];
  assign response_payload = response_head[FLIT_BITS-1:HEADER_BITS];

  // CREDITS
  // Four credits per channel are owed when the link rises, and one more for each pop.
  // A pop that meets an owed credit waits its turn, so at most one pulse leaves per cycle.
  assign pop = {response_pop, request_pop};

  for (genvar v = 0; v < 2; v++) begin : g_credit
    always_ff @(posedge clk) begin
      if (rst) begin
        owed_q[v] <= '0;
        credit_q[v] <= 1'b0;
      end else begin
        credit_q[v] <= (owed_q[v] != 3'd0) | pop[v];
        if (link_set & ~link_up_q) begin
          owed_q[v] <= 3'(FIFO_DEPTH);
        end else if ((owed_q[v] != 3'd0) & ~pop[v]) begin
          owed_q[v] <= owed_q[v] - 3'd1;
        end
      end
    end
  end

  assign xbar_in_credit = credit_q;

endmodule
