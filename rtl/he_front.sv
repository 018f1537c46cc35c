// Front of the home engine: crossbar and memory ports, lock table, dispatcher and line buffers.
module he_front
  import he_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // CROSSBAR INBOUND
  input  logic                  xbar_in_valid,
  input  logic                  xbar_in_vc,
  input  logic [319:0]          xbar_in_flit,
  output logic [1:0]            xbar_in_credit,
  output logic                  xbar_link_up,
  input  logic                  xbar_link_clear,

  // CROSSBAR OUTBOUND
  output logic                  xbar_out_valid,
  output logic                  xbar_out_vc,
  output logic [319:0]          xbar_out_flit,
  input  logic [1:0]            xbar_out_credit,

  // MEMORY
  output logic                  mem_req_valid,
  input  logic                  mem_req_ready,
  output logic [63:0]           mem_req,
  output logic [255:0]          mem_wdata,
  output logic [31:0]           mem_wmask,
  input  logic                  mem_rvalid,
  input  logic [5:0]            mem_rtag,
  input  logic                  mem_rbeat,
  input  logic [255:0]          mem_rdata,
  output logic                  mem_link_up,
  input  logic                  mem_link_clear,

  // CORE REGISTERS
  input  logic                  engine_enable,
  input  logic                  init_done,
  input  logic                  fetch_block,
  output logic                  handler_start,

  // SELECTION AND ALLOCATION
  output logic                  sel_valid,
  output logic [CTX_BITS-1:0]   sel_ctx,
  output logic [PC_BITS-1:0]    sel_pc,
  output logic                  alloc_try,
  output logic                  alloc_valid,
  output logic [CTX_BITS-1:0]   alloc_ctx,
  output logic [63:0]           alloc_header,

  // ID
  input  logic [CTX_BITS-1:0]   id_ctx,
  output logic [3:0]            id_reply_flags,
  output logic [7:0]            id_ack_count,
  output logic [NODE_BITS-1:0]  id_replier,

  // EX
  input  logic                  ex_commit,
  input  logic [CTX_BITS-1:0]   ex_ctx,
  input  logic                  ex_release,
  input  logic [PC_BITS-1:0]    ex_next_pc,
  input  logic                  ex_wait,
  input  logic [2:0]            ex_wait_cond,
  input  logic [PC_BITS-1:INDEX_BITS] ex_wait_base,
  input  logic                  ex_end,
  input  logic                  ex_unlock,
  input  logic [1:0]            ex_unlock_entry,
  input  logic                  ex_clrf,
  input  logic [3:0]            ex_clrf_mask,
  input  logic                  ex_ack,
  input  logic [7:0]            ex_ack_add,
  input  logic                  ex_send_req,
  input  logic                  ex_send_vc,
  input  logic [63:0]           ex_send_header,
  input  logic                  ex_send_data,
  input  logic                  ex_send_multicast,
  input  logic [63:0]           ex_send_mask,
  output logic                  send_ready,
  input  logic                  ex_mem_req,
  input  logic                  ex_mem_write,
  input  logic [ADDR_BITS-1:0]  ex_mem_address,
  output logic                  mem_cmd_ready,
  input  logic                  ex_lb_req,
  input  logic                  ex_lb_write,
  input  logic [2:0]            ex_lb_word,
  input  logic [63:0]           ex_lb_wdata,
  input  logic [7:0]            ex_lb_wmask,
  output logic                  lb_ready,
  output logic [63:0]           lb_rdata,
  input  logic                  ex_lock_req,
  input  logic [ADDR_BITS-1:0]  ex_lock_address,
  output logic                  lock_ready,
  output logic [4:0]            lock_result,
  output logic                  end_ready,
  output logic                  ex_wb_flag,

  // WB
  input  logic                  mem_release,
  input  logic [CTX_BITS-1:0]   mem_ctx,
  input  logic [PC_BITS-1:0]    mem_next_pc,
  input  logic                  mem_park
);

  // INBOUND HEADS
  logic                             request_valid;
  logic [HEADER_BITS-1:0]           request_header;
  logic                             request_pop;
  logic                             response_valid;
  logic [HEADER_BITS-1:0]           response_header;
  logic [BEAT_BITS-1:0]             response_payload;
  logic                             response_pop;
  logic                             response_look_pop;
  logic [HEADER_BITS-1:0]           request_next_header;
  logic                             response_next_valid;
  logic [HEADER_BITS-1:0]           response_next_header;

  // LOCK TABLE
  logic                             lookup_request;
  logic                             lookup_putx;
  logic                             lookup_lock;
  logic [ADDR_BITS-1:0]             head_address;
  logic [CONTEXTS-1:0]              address_load;
  logic                             alloc_take;
  logic [CONTEXTS-1:0]              alloc_candidate;
  logic [CONTEXTS-1:0]              context_valid;
  logic                             any_match;
  logic                             holder_freeing;
  logic                             alloc_holder;
  logic [CTX_BITS-1:0]              holder_ctx;
  logic                             promote_valid;
  logic [CTX_BITS-1:0]              promote_ctx;

  // SCHEDULER
  logic [CONTEXTS-1:0]              ready;
  logic [CONTEXTS-1:0][PC_BITS-1:0] pc;
  logic [CONTEXTS-1:0]              sel_grant;

  // WRITE-BACK STREAM
  logic                             room_ok;
  logic                             room_return;
  logic                             stream_load;
  logic                             stream_take;
  logic                             stream_beat;
  logic                             east_valid;
  logic                             east_stream;
  logic                             east_write;
  logic                             east_beat;
  logic [ADDR_BITS-1:0]             east_address;
  logic [CTX_BITS-1:0]              east_ctx;
  logic [BEAT_BITS-1:0]             east_data;

  // LINE BUFFER
  logic                             inbound_write;
  logic [CTX_BITS-1:0]              inbound_ctx;
  logic                             inbound_beat;
  logic                             inbound_grant;
  logic                             fill_valid;
  logic [CTX_BITS-1:0]              fill_ctx;
  logic                             fill_beat;
  logic [BEAT_BITS-1:0]             fill_data;
  logic                             send_read;
  logic [CTX_BITS-1:0]              send_ctx;
  logic                             send_beat;
  logic                             fetch_request;
  logic [CTX_BITS-1:0]              fetch_ctx;
  logic                             fetch_beat;
  logic                             fetch_grant;
  logic [BEAT_BITS-1:0]             line_data;
  logic [CONTEXTS-1:0]              send_line_busy;
  logic [CONTEXTS-1:0]              write_line_busy;

  he_inbound u_inbound (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .xbar_in_valid        (xbar_in_valid),
    .xbar_in_vc           (xbar_in_vc),
    .xbar_in_flit         (xbar_in_flit),
    .xbar_in_credit       (xbar_in_credit),
    .xbar_link_up         (xbar_link_up),
    .xbar_link_clear      (xbar_link_clear),
    .init_done            (init_done),
    .engine_enable        (engine_enable),
    .request_valid        (request_valid),
    .request_header       (request_header),
    .request_pop          (request_pop),
    .response_valid       (response_valid),
    .response_header      (response_header),
    .response_payload     (response_payload),
    .response_pop         (response_pop),
    .response_look_pop    (response_look_pop),
    .request_next_header  (request_next_header),
    .response_next_valid  (response_next_valid),
    .response_next_header (response_next_header)
  );

  he_lock_table u_lock_table (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .lookup_request  (lookup_request),
    .lookup_putx     (lookup_putx),
    .lookup_lock     (lookup_lock),
    .head_address    (head_address),
    .ex_lock_address (ex_lock_address),
    .address_load    (address_load),
    .alloc_take      (alloc_take),
    .alloc_candidate (alloc_candidate),
    .alloc_ctx       (alloc_ctx),
    .ex_commit       (ex_commit),
    .ex_ctx          (ex_ctx),
    .ex_end          (ex_end),
    .ex_unlock       (ex_unlock),
    .ex_unlock_entry (ex_unlock_entry),
    .context_valid   (context_valid),
    .any_match       (any_match),
    .holder_freeing  (holder_freeing),
    .alloc_holder    (alloc_holder),
    .holder_ctx      (holder_ctx),
    .promote_valid   (promote_valid),
    .promote_ctx     (promote_ctx),
    .lock_result     (lock_result)
  );

  he_dispatcher u_dispatcher (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .request_valid        (request_valid),
    .request_header       (request_header),
    .request_pop          (request_pop),
    .response_valid       (response_valid),
    .response_header      (response_header),
    .response_pop         (response_pop),
    .response_look_pop    (response_look_pop),
    .request_next_header  (request_next_header),
    .response_next_valid  (response_next_valid),
    .response_next_header (response_next_header),
    .lookup_request       (lookup_request),
    .lookup_putx          (lookup_putx),
    .lookup_lock          (lookup_lock),
    .head_address         (head_address),
    .address_load         (address_load),
    .alloc_take           (alloc_take),
    .alloc_candidate      (alloc_candidate),
    .context_valid        (context_valid),
    .any_match            (any_match),
    .holder_freeing       (holder_freeing),
    .alloc_holder         (alloc_holder),
    .holder_ctx           (holder_ctx),
    .promote_valid        (promote_valid),
    .promote_ctx          (promote_ctx),
    .room_ok              (room_ok),
    .stream_load          (stream_load),
    .stream_take          (stream_take),
    .stream_beat          (stream_beat),
    .inbound_write        (inbound_write),
    .inbound_ctx          (inbound_ctx),
    .inbound_beat         (inbound_beat),
    .inbound_grant        (inbound_grant),
    .fill_valid           (fill_valid),
    .fill_ctx             (fill_ctx),
    .fill_beat            (fill_beat),
    .line_busy            (send_line_busy | write_line_busy),
    .ready                (ready),
    .pc                   (pc),
    .sel_valid            (sel_valid),
    .sel_grant            (sel_grant),
    .alloc_try            (alloc_try),
    .alloc_valid          (alloc_valid),
    .alloc_ctx            (alloc_ctx),
    .alloc_header         (alloc_header),
    .handler_start        (handler_start),
    .id_ctx               (id_ctx),
    .id_reply_flags       (id_reply_flags),
    .id_ack_count         (id_ack_count),
    .id_replier           (id_replier),
    .ex_commit            (ex_commit),
    .ex_ctx               (ex_ctx),
    .ex_release           (ex_release),
    .ex_next_pc           (ex_next_pc),
    .ex_wait              (ex_wait),
    .ex_wait_cond         (ex_wait_cond),
    .ex_wait_base         (ex_wait_base),
    .ex_clrf              (ex_clrf),
    .ex_clrf_mask         (ex_clrf_mask),
    .ex_ack               (ex_ack),
    .ex_ack_add           (ex_ack_add),
    .ex_lock_req          (ex_lock_req),
    .lock_ready           (lock_ready),
    .end_ready            (end_ready),
    .ex_wb_flag           (ex_wb_flag),
    .mem_release          (mem_release),
    .mem_ctx              (mem_ctx),
    .mem_next_pc          (mem_next_pc),
    .mem_park             (mem_park)
  );

  he_scheduler u_scheduler (
    .clk         (clk),
    .rst         (rst),
    .ready       (ready),
    .pc          (pc),
    .fetch_block (fetch_block),
    .sel_valid   (sel_valid),
    .sel_ctx     (sel_ctx),
    .sel_pc      (sel_pc),
    .sel_grant   (sel_grant)
  );

  he_writeback u_writeback (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .stream_load    (stream_load),
    .stream_take    (stream_take),
    .stream_beat    (stream_beat),
    .stream_address (response_header[61:22]),
    .stream_data    (response_payload),
    .putx_lookup    (lookup_putx),
    .room_ok        (room_ok),
    .ex_commit      (ex_commit),
    .ex_ctx         (ex_ctx),
    .ex_mem_req     (ex_mem_req),
    .ex_mem_write   (ex_mem_write),
    .ex_mem_address (ex_mem_address),
    .mem_cmd_ready  (mem_cmd_ready),
    .room_return    (room_return),
    .east_valid     (east_valid),
    .east_stream    (east_stream),
    .east_write     (east_write),
    .east_beat      (east_beat),
    .east_address   (east_address),
    .east_ctx       (east_ctx),
    .east_data      (east_data)
  );

  he_line_buffer u_line_buffer (
    .clk           (clk),
    .scan_en       (scan_en),
    .fill_valid    (fill_valid),
    .fill_ctx      (fill_ctx),
    .fill_beat     (fill_beat),
    .fill_data     (fill_data),
    .inbound_write (inbound_write),
    .inbound_ctx   (inbound_ctx),
    .inbound_beat  (inbound_beat),
    .inbound_data  (response_payload),
    .inbound_grant (inbound_grant),
    .send_read     (send_read),
    .send_ctx      (send_ctx),
    .send_beat     (send_beat),
    .fetch_request (fetch_request),
    .fetch_ctx     (fetch_ctx),
    .fetch_beat    (fetch_beat),
    .fetch_grant   (fetch_grant),
    .line_data     (line_data),
    .ex_commit     (ex_commit),
    .ex_ctx        (ex_ctx),
    .ex_lb_req     (ex_lb_req),
    .ex_lb_write   (ex_lb_write),
    .ex_lb_word    (ex_lb_word),
    .ex_lb_wdata   (ex_lb_wdata),
    .ex_lb_wmask   (ex_lb_wmask),
    .lb_ready      (lb_ready),
    .lb_rdata      (lb_rdata)
  );

  he_outbound u_outbound (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .link_up         (xbar_link_up),
    .ucode_write     (fetch_block),
    .xbar_out_valid  (xbar_out_valid),
    .xbar_out_vc     (xbar_out_vc),
    .xbar_out_flit   (xbar_out_flit),
    .xbar_out_credit (xbar_out_credit),
    .ex_commit       (ex_commit),
    .ex_ctx          (ex_ctx),
    .ex_send_req     (ex_send_req),
    .ex_send_vc      (ex_send_vc),
    .ex_send_header  (ex_send_header),
    .ex_send_data    (ex_send_data),
    .ex_send_multicast (ex_send_multicast),
    .ex_send_mask    (ex_send_mask),
    .send_ready      (send_ready),
    .line_busy       (send_line_busy),
    .send_read       (send_read),
    .send_ctx        (send_ctx),
    .send_beat       (send_beat),
    .line_data       (line_data)
  );

  he_memory_port u_memory_port (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .mem_req_valid  (mem_req_valid),
    .mem_req_ready  (mem_req_ready),
    .mem_req        (mem_req),
    .mem_wdata      (mem_wdata),
    .mem_wmask      (mem_wmask),
    .mem_rvalid     (mem_rvalid),
    .mem_rtag       (mem_rtag),
    .mem_rbeat      (mem_rbeat),
    .mem_rdata      (mem_rdata),
    .mem_link_up    (mem_link_up),
    .mem_link_clear (mem_link_clear),
    .init_done      (init_done),
    .engine_enable  (engine_enable),
    .east_valid     (east_valid),
    .east_stream    (east_stream),
    .east_write     (east_write),
    .east_beat      (east_beat),
    .east_address   (east_address),
    .east_ctx       (east_ctx),
    .east_data      (east_data),
    .room_return    (room_return),
    .fill_valid     (fill_valid),
    .fill_ctx       (fill_ctx),
    .fill_beat      (fill_beat),
    .fill_data      (fill_data),
    .fetch_request  (fetch_request),
    .fetch_ctx      (fetch_ctx),
    .fetch_beat     (fetch_beat),
    .fetch_grant    (fetch_grant),
    .line_data      (line_data),
    .line_busy      (write_line_busy)
  );

  // CHECKS
  end_when_ready : assert property (@(posedge clk) disable iff (rst !== 1'b0) ex_end & ex_commit |-> end_ready);

endmodule
