// Core registers: control, status, error capture, injection, counters and microcode commit.
module he_core_registers
  import he_pkg::CONTEXTS;
(
  input  logic         clk,
  input  logic         rst,

  // HANDSHAKE FROM THE RING NODE
  input  logic         request,            // ring_clk domain
  input  logic [7:0]   request_address,    // ring_clk domain, stable while request is high
  input  logic         request_write,
  input  logic [8:0]   request_data,
  input  logic [127:0] staging,
  output logic         acknowledge,
  output logic [15:0]  read_data,
  output logic         core_ready,
  input  logic         core_ready_seen,    // ring_clk domain, core_ready as the ring node sees it

  // ENGINE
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

  // REGISTER MAP
  localparam logic [7:0] ADDRESS_CONTROL = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS = 8'h02;
  localparam logic [7:0] ADDRESS_ERROR = 8'h03;
  localparam logic [7:0] ADDRESS_ERROR_CONTEXT = 8'h04;
  localparam logic [7:0] ADDRESS_INJECT_A = 8'h05;
  localparam logic [7:0] ADDRESS_INJECT_B = 8'h06;
  localparam logic [7:0] ADDRESS_CONFIG = 8'h07;
  localparam logic [7:0] ADDRESS_UCODE_ADDRESS = 8'h08;
  localparam logic [7:0] ADDRESS_UCODE_COMMIT = 8'h18;
  localparam logic [7:0] ADDRESS_ISSUED_LOW = 8'h20;
  localparam logic [7:0] ADDRESS_ISSUED_HIGH = 8'h21;
  localparam logic [7:0] ADDRESS_HANDLERS_LOW = 8'h22;
  localparam logic [7:0] ADDRESS_HANDLERS_HIGH = 8'h23;

  // HANDSHAKE
  logic request_seen;
  logic ready_returned;
  logic access;
  logic write;
  logic read;

  he_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  he_sync u_ready_return_sync (
    .clk (clk),
    .d   (core_ready_seen),
    .q   (ready_returned)
  );

  // After a core reset, core_ready rises only once the ring node has seen it low and holds no
  // request. An access that the ring node answers not ready is then never performed later.
  assign access = request_seen & ~acknowledge & core_ready;
  assign write = access & request_write;
  assign read = access & ~request_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      core_ready <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      if (~request_seen & ~ready_returned) begin
        core_ready <= 1'b1;
      end
      if (access) begin
        acknowledge <= 1'b1;
      end else if (~request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // CONTROL AND INJECTION
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_enable <= 1'b0;
    end else if (write & (request_address == ADDRESS_CONTROL)) begin
      engine_enable <= request_data[0];
    end
  end

  // A ring write in the cycle of inject_done arms the new value, which no directory write has used yet.
  always_ff @(posedge clk) begin
    if (rst) begin
      inject_a <= '0;
      inject_b <= '0;
    end else begin
      if (write & (request_address == ADDRESS_INJECT_A)) begin
        inject_a <= request_data[7:0];
      end else if (inject_done) begin
        inject_a[7] <= 1'b0;
      end
      if (write & (request_address == ADDRESS_INJECT_B)) begin
        inject_b <= request_data[7:0];
      end else if (inject_done) begin
        inject_b[7] <= 1'b0;
      end
    end
  end

  // MICROCODE COMMIT
  logic       commit;
  logic [8:0] ucode_address;

  assign commit = write & (request_address == ADDRESS_UCODE_COMMIT);

  always_ff @(posedge clk) begin
    if (rst) begin
      ucode_address <= '0;
      ucode_write <= 1'b0;
    end else begin
      ucode_write <= commit;
      if (write & (request_address == ADDRESS_UCODE_ADDRESS)) begin
        ucode_address <= request_data[8:0];
      end else if (commit) begin
        ucode_address <= ucode_address + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      ucode_write_pair <= ucode_address;
      ucode_write_data <= staging;
    end
  end

  // ERROR CAPTURE
  logic       error_parked;
  logic [7:0] first_set;
  logic [2:0] first_way;
  logic [5:0] first_context;

  always_ff @(posedge clk) begin
    if (rst) begin
      error_parked <= 1'b0;
      first_set <= '0;
      first_way <= '0;
      first_context <= '0;
    end else if (error_report & ~error_parked) begin
      error_parked <= 1'b1;
      first_set <= error_set;
      first_way <= error_way;
      first_context <= error_ctx;
    end
  end

  // CORRECTION REPORT
  // A correction in the cycle of the clearing read wins, so that the next read still shows it.
  logic corrected;
  logic status_read;

  assign status_read = read & (request_address == ADDRESS_STATUS);

  always_ff @(posedge clk) begin
    if (rst) begin
      corrected <= 1'b0;
    end else if (correction) begin
      corrected <= 1'b1;
    end else if (status_read) begin
      corrected <= 1'b0;
    end
  end

  // COUNTERS
  logic [31:0] issued;
  logic [31:0] handlers;
  logic [15:0] issued_high;        // copied when ISSUED_LOW is read
  logic [15:0] handlers_high;      // copied when HANDLERS_LOW is read

  always_ff @(posedge clk) begin
    if (rst) begin
      issued <= '0;
      handlers <= '0;
    end else begin
      if (issue_pulse) begin
        issued <= issued + 32'd1;
      end
      if (handler_start) begin
        handlers <= handlers + 32'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_high <= '0;
      handlers_high <= '0;
    end else begin
      if (read & (request_address == ADDRESS_ISSUED_LOW)) begin
        issued_high <= issued[31:16];
      end
      if (read & (request_address == ADDRESS_HANDLERS_LOW)) begin
        handlers_high <= handlers[31:16];
      end
    end
  end

  // READ DATA
  logic [15:0] read_value;

  always_comb begin
    case (request_address)
      ADDRESS_CONTROL:       read_value = {15'd0, engine_enable};
      ADDRESS_STATUS:        read_value = {11'd0, corrected, error_parked, mem_link_up, xbar_link_up, init_done};
      ADDRESS_ERROR:         read_value = {5'd0, first_way, first_set};
      ADDRESS_ERROR_CONTEXT: read_value = {10'd0, first_context};
      ADDRESS_INJECT_A:      read_value = {8'd0, inject_a};
      ADDRESS_INJECT_B:      read_value = {8'd0, inject_b};
      ADDRESS_CONFIG:        read_value = 16'(CONTEXTS);
      ADDRESS_UCODE_ADDRESS: read_value = {7'd0, ucode_address};
      ADDRESS_ISSUED_LOW:    read_value = issued[15:0];
      ADDRESS_ISSUED_HIGH:   read_value = issued_high;
      ADDRESS_HANDLERS_LOW:  read_value = handlers[15:0];
      ADDRESS_HANDLERS_HIGH: read_value = handlers_high;
      default:               read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (read) begin
      read_data <= read_value;
    end
  end

endmodule
