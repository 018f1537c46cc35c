// Microcode pipeline: fetch, context store, execute stages and directory.
module he_pipeline
  import he_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // SELECTION AND ALLOCATION
  input  logic                  sel_valid,
  input  logic [CTX_BITS-1:0]   sel_ctx,
  input  logic [PC_BITS-1:0]    sel_pc,
  input  logic                  alloc_try,
  input  logic                  alloc_valid,
  input  logic [CTX_BITS-1:0]   alloc_ctx,
  input  logic [63:0]           alloc_header,

  // ID
  output logic [CTX_BITS-1:0]   id_ctx,
  input  logic [3:0]            id_reply_flags,
  input  logic [7:0]            id_ack_count,
  input  logic [NODE_BITS-1:0]  id_replier,

  // EX
  output logic                  ex_commit,
  output logic [CTX_BITS-1:0]   ex_ctx,
  output logic                  ex_release,
  output logic [PC_BITS-1:0]    ex_next_pc,
  output logic                  ex_wait,
  output logic [2:0]            ex_wait_cond,
  output logic [PC_BITS-1:INDEX_BITS] ex_wait_base,
  output logic                  ex_end,
  output logic                  ex_unlock,
  output logic [1:0]            ex_unlock_entry,
  output logic                  ex_clrf,
  output logic [3:0]            ex_clrf_mask,
  output logic                  ex_ack,
  output logic [7:0]            ex_ack_add,
  output logic                  ex_send_req,
  output logic                  ex_send_vc,
  output logic [63:0]           ex_send_header,
  output logic                  ex_send_data,
  output logic                  ex_send_multicast,
  output logic [63:0]           ex_send_mask,
  input  logic                  send_ready,
  output logic                  ex_mem_req,
  output logic                  ex_mem_write,
  output logic [ADDR_BITS-1:0]  ex_mem_address,
  input  logic                  mem_cmd_ready,
  output logic                  ex_lb_req,
  output logic                  ex_lb_write,
  output logic [2:0]            ex_lb_word,
  output logic [63:0]           ex_lb_wdata,
  output logic [7:0]            ex_lb_wmask,
  input  logic                  lb_ready,
  output logic                  ex_lock_req,
  output logic [ADDR_BITS-1:0]  ex_lock_address,
  input  logic                  lock_ready,
  input  logic [4:0]            lock_result,
  input  logic                  end_ready,
  input  logic                  ex_wb_flag,

  // MEM
  input  logic [63:0]           lb_rdata,

  // WB
  output logic                  mem_release,
  output logic [CTX_BITS-1:0]   mem_ctx,
  output logic [PC_BITS-1:0]    mem_next_pc,
  output logic                  mem_park,

  // DIRECTORY STATE
  output logic                  init_done,

  // CORE REGISTERS
  input  logic                  ucode_write,
  input  logic [8:0]            ucode_write_pair,
  input  logic [127:0]          ucode_write_data,
  input  logic [7:0]            inject_a,
  input  logic [7:0]            inject_b,
  output logic                  inject_done,
  output logic                  error_report,
  output logic                  correction,
  output logic [SET_BITS-1:0]   error_set,
  output logic [2:0]            error_way,
  output logic [CTX_BITS-1:0]   error_ctx,
  output logic                  issue_pulse
);

  // FETCH
  logic [63:0] if_instruction;

  he_fetch u_fetch (
    .clk              (clk),
    .scan_en          (scan_en),
    .sel_valid        (sel_valid),
    .sel_pc           (sel_pc),
    .ucode_write      (ucode_write),
    .ucode_write_pair (ucode_write_pair),
    .ucode_write_data (ucode_write_data),
    .if_instruction   (if_instruction)
  );

  // CONTEXT STORE
  logic [6:0][63:0]    if_registers;
  logic [63:0]         if_header;
  logic [6:0]          store_bank;
  logic [6:0]          store_second;
  logic [CTX_BITS-1:0] store_ctx;
  logic [63:0]         store_data;
  logic [63:0]         store_second_data;

  he_context_store u_context_store (
    .clk               (clk),
    .scan_en           (scan_en),
    .sel_valid         (sel_valid),
    .sel_ctx           (sel_ctx),
    .if_registers      (if_registers),
    .if_header         (if_header),
    .alloc_try         (alloc_try),
    .alloc_valid       (alloc_valid),
    .alloc_ctx         (alloc_ctx),
    .alloc_header      (alloc_header),
    .write_bank        (store_bank),
    .write_second      (store_second),
    .write_ctx         (store_ctx),
    .write_data        (store_data),
    .write_second_data (store_second_data)
  );

  // EXECUTE
  logic                 dir_ready;
  logic                 dir_claim_valid;
  logic                 dir_read;
  logic                 dir_write;
  logic                 dir_write_done;
  logic [ADDR_BITS-1:0] dir_address;
  logic [2:0]           dir_way;
  logic [1:0]           dir_state;
  logic [NODE_BITS-1:0] dir_owner;
  logic [63:0]          dir_sharers;
  logic                 dir_error;
  logic                 dir_uncorrectable;
  logic [63:0]          dir_status;
  logic [63:0]          dir_status_sharers;

  he_execute u_execute (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .sel_valid          (sel_valid),
    .sel_ctx            (sel_ctx),
    .sel_pc             (sel_pc),
    .if_instruction     (if_instruction),
    .if_registers       (if_registers),
    .if_header          (if_header),
    .id_ctx             (id_ctx),
    .id_reply_flags     (id_reply_flags),
    .id_ack_count       (id_ack_count),
    .id_replier         (id_replier),
    .ex_commit          (ex_commit),
    .ex_ctx             (ex_ctx),
    .ex_release         (ex_release),
    .ex_next_pc         (ex_next_pc),
    .ex_wait            (ex_wait),
    .ex_wait_cond       (ex_wait_cond),
    .ex_wait_base       (ex_wait_base),
    .ex_end             (ex_end),
    .ex_unlock          (ex_unlock),
    .ex_unlock_entry    (ex_unlock_entry),
    .ex_clrf            (ex_clrf),
    .ex_clrf_mask       (ex_clrf_mask),
    .ex_ack             (ex_ack),
    .ex_ack_add         (ex_ack_add),
    .ex_send_req        (ex_send_req),
    .ex_send_vc         (ex_send_vc),
    .ex_send_header     (ex_send_header),
    .ex_send_data       (ex_send_data),
    .ex_send_multicast  (ex_send_multicast),
    .ex_send_mask       (ex_send_mask),
    .send_ready         (send_ready),
    .ex_mem_req         (ex_mem_req),
    .ex_mem_write       (ex_mem_write),
    .ex_mem_address     (ex_mem_address),
    .mem_cmd_ready      (mem_cmd_ready),
    .ex_lb_req          (ex_lb_req),
    .ex_lb_write        (ex_lb_write),
    .ex_lb_word         (ex_lb_word),
    .ex_lb_wdata        (ex_lb_wdata),
    .ex_lb_wmask        (ex_lb_wmask),
    .lb_ready           (lb_ready),
    .ex_lock_req        (ex_lock_req),
    .ex_lock_address    (ex_lock_address),
    .lock_ready         (lock_ready),
    .lock_result        (lock_result),
    .end_ready          (end_ready),
    .ex_wb_flag         (ex_wb_flag),
    .dir_ready          (dir_ready),
    .dir_claim_valid    (dir_claim_valid),
    .dir_read           (dir_read),
    .dir_write          (dir_write),
    .dir_write_done     (dir_write_done),
    .dir_address        (dir_address),
    .dir_way            (dir_way),
    .dir_state          (dir_state),
    .dir_owner          (dir_owner),
    .dir_sharers        (dir_sharers),
    .lb_rdata           (lb_rdata),
    .dir_error          (dir_error),
    .dir_uncorrectable  (dir_uncorrectable),
    .mem_release        (mem_release),
    .mem_ctx            (mem_ctx),
    .mem_next_pc        (mem_next_pc),
    .dir_status         (dir_status),
    .dir_status_sharers (dir_status_sharers),
    .store_bank         (store_bank),
    .store_second       (store_second),
    .store_ctx          (store_ctx),
    .store_data         (store_data),
    .store_second_data  (store_second_data),
    .issue_pulse        (issue_pulse)
  );

  // DIRECTORY
  he_directory u_directory (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .ex_read           (dir_read),
    .ex_write          (dir_write),
    .ex_write_done     (dir_write_done),
    .ex_ctx            (ex_ctx),
    .ex_address        (dir_address),
    .ex_way            (dir_way),
    .ex_state          (dir_state),
    .ex_owner          (dir_owner),
    .ex_sharers        (dir_sharers),
    .ex_ready          (dir_ready),
    .ex_claim_valid    (dir_claim_valid),
    .mem_error         (dir_error),
    .mem_uncorrectable (dir_uncorrectable),
    .wb_status         (dir_status),
    .wb_sharers        (dir_status_sharers),
    .inject_a          (inject_a),
    .inject_b          (inject_b),
    .inject_done       (inject_done),
    .error_report      (error_report),
    .correction        (correction),
    .error_set         (error_set),
    .error_way         (error_way),
    .error_ctx         (error_ctx),
    .init_done         (init_done)
  );

  // The uncorrectable read that parks its context is the one that the error report names.
  assign mem_park = error_report;

endmodule
