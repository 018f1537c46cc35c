// Register ring node and the core registers that it reaches.
module he_ring (
  // RING CLOCK DOMAIN
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // CORE CLOCK DOMAIN
  input  logic         clk,
  input  logic         rst,
  output logic         engine_enable,
  input  logic         init_done,
  input  logic         xbar_link_up,
  input  logic         mem_link_up,
  output logic         ucode_write,
  output logic [8:0]   ucode_write_pair,
  output logic [127:0] ucode_write_data,
  output logic [7:0]   inject_a,
  output logic [7:0]   inject_b,
  input  logic         inject_done,
  input  logic         error_report,
  input  logic         correction,
  input  logic [7:0]   error_set,
  input  logic [2:0]   error_way,
  input  logic [5:0]   error_ctx,
  input  logic         issue_pulse,
  input  logic         handler_start
);

  // HANDSHAKE
  logic         request;
  logic [7:0]   request_address;
  logic         request_write;
  logic [8:0]   request_data;
  logic [127:0] staging;
  logic         acknowledge;
  logic [15:0]  read_data;
  logic         core_ready;
  logic         core_ready_seen;

  he_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .staging         (staging),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready),
    .core_ready_seen (core_ready_seen)
  );

  he_core_registers u_core_registers (
    .clk              (clk),
    .rst              (rst),
    .request          (request),
    .request_address  (request_address),
    .request_write    (request_write),
    .request_data     (request_data),
    .staging          (staging),
    .acknowledge      (acknowledge),
    .read_data        (read_data),
    .core_ready       (core_ready),
    .core_ready_seen  (core_ready_seen),
    .engine_enable    (engine_enable),
    .init_done        (init_done),
    .xbar_link_up     (xbar_link_up),
    .mem_link_up      (mem_link_up),
    .ucode_write      (ucode_write),
    .ucode_write_pair (ucode_write_pair),
    .ucode_write_data (ucode_write_data),
    .inject_a         (inject_a),
    .inject_b         (inject_b),
    .inject_done      (inject_done),
    .error_report     (error_report),
    .correction       (correction),
    .error_set        (error_set),
    .error_way        (error_way),
    .error_ctx        (error_ctx),
    .issue_pulse      (issue_pulse),
    .handler_start    (handler_start)
  );

endmodule
