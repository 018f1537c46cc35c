// Home-slice coherence engine: crossbar ports, dispatcher, microcoded pipeline, directory and ring node.
module home_engine
  import he_pkg::*;
(
  // CLOCKS, RESETS, TEST
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // CROSSBAR INBOUND
  input  logic         xbar_in_valid,
  input  logic         xbar_in_vc,
  input  logic [319:0] xbar_in_flit,
  output logic [1:0]   xbar_in_credit,
  output logic         xbar_link_up,
  input  logic         xbar_link_clear,

  // CROSSBAR OUTBOUND
  output logic         xbar_out_valid,
  output logic         xbar_out_vc,
  output logic [319:0] xbar_out_flit,
  input  logic [1:0]   xbar_out_credit,

  // MEMORY
  output logic         mem_req_valid,
  input  logic         mem_req_ready,
  output logic [63:0]  mem_req,
  output logic [255:0] mem_wdata,
  output logic [31:0]  mem_wmask,
  input  logic         mem_rvalid,
  input  logic [5:0]   mem_rtag,
  input  logic         mem_rbeat,
  input  logic [255:0] mem_rdata,
  output logic         mem_link_up,
  input  logic         mem_link_clear,

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data
);

  // Scan chains are stitched after placement; until then the outputs are tied low.
  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic ring_rst;

  he_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .test_mode  (test_mode),
    .core_rst   (core_rst),
    .ring_rst   (ring_rst)
  );

  // FRONT AND PIPELINE INTERFACE
  logic                  sel_valid;
  logic [CTX_BITS-1:0]   sel_ctx;
  logic [PC_BITS-1:0]    sel_pc;
  logic                  alloc_try;
  logic                  alloc_valid;
  logic [CTX_BITS-1:0]   alloc_ctx;
  logic [63:0]           alloc_header;
  logic [CTX_BITS-1:0]   id_ctx;
  logic [3:0]            id_reply_flags;
  logic [7:0]            id_ack_count;
  logic [NODE_BITS-1:0]  id_replier;
  logic                  ex_commit;
  logic [CTX_BITS-1:0]   ex_ctx;
  logic                  ex_release;
  logic [PC_BITS-1:0]    ex_next_pc;
  logic                  ex_wait;
  logic [2:0]            ex_wait_cond;
  logic [PC_BITS-1:INDEX_BITS] ex_wait_base;
  logic                  ex_end;
  logic                  ex_unlock;
  logic [1:0]            ex_unlock_entry;
  logic                  ex_clrf;
  logic [3:0]            ex_clrf_mask;
  logic                  ex_ack;
  logic [7:0]            ex_ack_add;
  logic                  ex_send_req;
  logic                  ex_send_vc;
  logic [63:0]           ex_send_header;
  logic                  ex_send_data;
  logic                  ex_send_multicast;
  logic [63:0]           ex_send_mask;
  logic                  send_ready;
  logic                  ex_mem_req;
  logic                  ex_mem_write;
  logic [ADDR_BITS-1:0]  ex_mem_address;
  logic                  mem_cmd_ready;
  logic                  ex_lb_req;
  logic                  ex_lb_write;
  logic [2:0]            ex_lb_word;
  logic [63:0]           ex_lb_wdata;
  logic [7:0]            ex_lb_wmask;
  logic                  lb_ready;
  logic [63:0]           lb_rdata;
  logic                  ex_lock_req;
  logic [ADDR_BITS-1:0]  ex_lock_address;
  logic                  lock_ready;
  logic [4:0]            lock_result;
  logic                  end_ready;
  logic                  ex_wb_flag;
  logic                  mem_release;
  logic [CTX_BITS-1:0]   mem_ctx;
  logic [PC_BITS-1:0]    mem_next_pc;
  logic                  mem_park;
  logic                  init_done;
  logic                  handler_start;

  // RING AND CORE REGISTERS
  logic                  engine_enable;
  logic                  ucode_write;
  logic [8:0]            ucode_write_pair;
  logic [127:0]          ucode_write_data;
  logic [7:0]            inject_a;
  logic [7:0]            inject_b;
  logic                  inject_done;
  logic                  error_report;
  logic                  correction;
  logic [SET_BITS-1:0]   error_set;
  logic [2:0]            error_way;
  logic [CTX_BITS-1:0]   error_ctx;
  logic                  issue_pulse;

  he_front u_front (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .xbar_in_valid    (xbar_in_valid),
    .xbar_in_vc       (xbar_in_vc),
    .xbar_in_flit     (xbar_in_flit),
    .xbar_in_credit   (xbar_in_credit),
    .xbar_link_up     (xbar_link_up),
    .xbar_link_clear  (xbar_link_clear),
    .xbar_out_valid   (xbar_out_valid),
    .xbar_out_vc      (xbar_out_vc),
    .xbar_out_flit    (xbar_out_flit),
    .xbar_out_credit  (xbar_out_credit),
    .mem_req_valid    (mem_req_valid),
    .mem_req_ready    (mem_req_ready),
    .mem_req          (mem_req),
    .mem_wdata        (mem_wdata),
    .mem_wmask        (mem_wmask),
    .mem_rvalid       (mem_rvalid),
    .mem_rtag         (mem_rtag),
    .mem_rbeat        (mem_rbeat),
    .mem_rdata        (mem_rdata),
    .mem_link_up      (mem_link_up),
    .mem_link_clear   (mem_link_clear),
    .engine_enable    (engine_enable),
    .init_done        (init_done),
    .fetch_block      (ucode_write),
    .sel_valid        (sel_valid),
    .sel_ctx          (sel_ctx),
    .sel_pc           (sel_pc),
    .alloc_try        (alloc_try),
    .alloc_valid      (alloc_valid),
    .alloc_ctx        (alloc_ctx),
    .alloc_header     (alloc_header),
    .id_ctx           (id_ctx),
    .id_reply_flags   (id_reply_flags),
    .id_ack_count     (id_ack_count),
    .id_replier       (id_replier),
    .ex_commit        (ex_commit),
    .ex_ctx           (ex_ctx),
    .ex_release       (ex_release),
    .ex_next_pc       (ex_next_pc),
    .ex_wait          (ex_wait),
    .ex_wait_cond     (ex_wait_cond),
    .ex_wait_base     (ex_wait_base),
    .ex_end           (ex_end),
    .ex_unlock        (ex_unlock),
    .ex_unlock_entry  (ex_unlock_entry),
    .ex_clrf          (ex_clrf),
    .ex_clrf_mask     (ex_clrf_mask),
    .ex_ack           (ex_ack),
    .ex_ack_add       (ex_ack_add),
    .ex_send_req      (ex_send_req),
    .ex_send_vc       (ex_send_vc),
    .ex_send_header   (ex_send_header),
    .ex_send_data     (ex_send_data),
    .ex_send_multicast (ex_send_multicast),
    .ex_send_mask     (ex_send_mask),
    .send_ready       (send_ready),
    .ex_mem_req       (ex_mem_req),
    .ex_mem_write     (ex_mem_write),
    .ex_mem_address   (ex_mem_address),
    .mem_cmd_ready    (mem_cmd_ready),
    .ex_lb_req        (ex_lb_req),
    .ex_lb_write      (ex_lb_write),
    .ex_lb_word       (ex_lb_word),
    .ex_lb_wdata      (ex_lb_wdata),
    .ex_lb_wmask      (ex_lb_wmask),
    .lb_ready         (lb_ready),
    .lb_rdata         (lb_rdata),
    .ex_lock_req      (ex_lock_req),
    .ex_lock_address  (ex_lock_address),
    .lock_ready       (lock_ready),
    .lock_result      (lock_result),
    .end_ready        (end_ready),
    .ex_wb_flag       (ex_wb_flag),
    .mem_release      (mem_release),
    .mem_ctx          (mem_ctx),
    .mem_next_pc      (mem_next_pc),
    .mem_park         (mem_park),
    .handler_start    (handler_start)
  );

  he_pipeline u_pipeline (
    .clk              (clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .sel_valid        (sel_valid),
    .sel_ctx          (sel_ctx),
    .sel_pc           (sel_pc),
    .alloc_try        (alloc_try),
    .alloc_valid      (alloc_valid),
    .alloc_ctx        (alloc_ctx),
    .alloc_header     (alloc_header),
    .id_ctx           (id_ctx),
    .id_reply_flags   (id_reply_flags),
    .id_ack_count     (id_ack_count),
    .id_replier       (id_replier),
    .ex_commit        (ex_commit),
    .ex_ctx           (ex_ctx),
    .ex_release       (ex_release),
    .ex_next_pc       (ex_next_pc),
    .ex_wait          (ex_wait),
    .ex_wait_cond     (ex_wait_cond),
    .ex_wait_base     (ex_wait_base),
    .ex_end           (ex_end),
    .ex_unlock        (ex_unlock),
    .ex_unlock_entry  (ex_unlock_entry),
    .ex_clrf          (ex_clrf),
    .ex_clrf_mask     (ex_clrf_mask),
    .ex_ack           (ex_ack),
    .ex_ack_add       (ex_ack_add),
    .ex_send_req      (ex_send_req),
    .ex_send_vc       (ex_send_vc),
    .ex_send_header   (ex_send_header),
    .ex_send_data     (ex_send_data),
    .ex_send_multicast (ex_send_multicast),
    .ex_send_mask     (ex_send_mask),
    .send_ready       (send_ready),
    .ex_mem_req       (ex_mem_req),
    .ex_mem_write     (ex_mem_write),
    .ex_mem_address   (ex_mem_address),
    .mem_cmd_ready    (mem_cmd_ready),
    .ex_lb_req        (ex_lb_req),
    .ex_lb_write      (ex_lb_write),
    .ex_lb_word       (ex_lb_word),
    .ex_lb_wdata      (ex_lb_wdata),
    .ex_lb_wmask      (ex_lb_wmask),
    .lb_ready         (lb_ready),
    .lb_rdata         (lb_rdata),
    .ex_lock_req      (ex_lock_req),
    .ex_lock_address  (ex_lock_address),
    .lock_ready       (lock_ready),
    .lock_result      (lock_result),
    .end_ready        (end_ready),
    .ex_wb_flag       (ex_wb_flag),
    .mem_release      (mem_release),
    .mem_ctx          (mem_ctx),
    .mem_next_pc      (mem_next_pc),
    .mem_park         (mem_park),
    .init_done        (init_done),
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
    .issue_pulse      (issue_pulse)
  );

  he_ring u_ring (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .clk              (clk),
    .rst              (core_rst),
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
