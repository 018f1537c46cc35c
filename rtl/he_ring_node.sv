// Ring node: forwards passing packets, holds the ring registers and starts core register accesses.
module he_ring_node
  import he_pkg::RING_WRITE, he_pkg::RING_READ, he_pkg::RING_RESPONSE, he_pkg::RING_OK,
         he_pkg::RING_NOT_READY, he_pkg::RING_NO_REGISTER;
(
  input  logic         ring_clk,
  input  logic         ring_rst,

  // RING
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  // HANDSHAKE TO THE CORE REGISTERS
  output logic         request,
  output logic [7:0]   request_address,
  output logic         request_write,
  output logic [8:0]   request_data,
  output logic [127:0] staging,            // UCODE_DATA0 in bits 15:0
  input  logic         acknowledge,        // clk domain
  input  logic [15:0]  read_data,          // clk domain, stable while acknowledge is high
  input  logic         core_ready,         // clk domain
  output logic         core_ready_seen     // returned to the core, which waits for it to fall after a reset
);

  // REGISTER MAP
  localparam logic [7:0]  ADDRESS_ID = 8'h00;
  localparam logic [4:0]  ADDRESS_STAGING = 5'b00010;   // 0x10 to 0x17
  localparam logic [15:0] BLOCK_ID = 16'h4845;

  typedef enum logic [2:0] {
    IDLE,
    LAUNCH,
    WAIT,
    HEADER,
    DATA
  } state_t;

  state_t      state;
  logic [1:0]  status;
  logic [15:0] response_data;

  // INPUT REGISTER
  logic        in_valid;
  logic [15:0] in_word;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_word <= ring_in_data;
  end

  // PACKET FRAMING
  logic       header_last;   // the word before this one was a header
  logic       taken_last;    // and it was addressed to this node
  logic       is_header;
  logic       is_data;
  logic [1:0] in_kind;
  logic [3:0] in_hops;
  logic       in_request;
  logic       take;
  logic       accept;
  logic       forward;
  logic [15:0] forward_word;

  assign is_header = in_valid & ~header_last;
  assign is_data = in_valid & header_last;
  assign in_kind = in_word[15:14];
  assign in_hops = in_word[13:10];
  assign in_request = (in_kind == RING_WRITE) | (in_kind == RING_READ);
  assign take = is_header & in_request & (in_hops == 4'd0);
  assign accept = is_data & taken_last & (state == IDLE);
  assign forward = in_valid & ~take & ~(is_data & taken_last);

  always_comb begin
    forward_word = in_word;
    if (is_header & in_request) begin
      forward_word[13:10] = in_hops - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      header_last <= 1'b0;
      taken_last <= 1'b0;
    end else begin
      header_last <= is_header;
      taken_last <= take;
    end
  end

  // HELD REQUEST
  // These registers cross to the core and change only while no handshake is up. Address and
  // direction are reset, so that the core's decode of them is known from the ring reset on.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request_address <= '0;
      request_write <= 1'b0;
    end else if (take & (state == IDLE)) begin
      request_address <= in_word[7:0];
      request_write <= (in_kind == RING_WRITE);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      request_data <= in_word[8:0];
    end
  end

  // ADDRESS DECODE
  logic is_id;
  logic is_staging;
  logic core_readable;
  logic core_writable;
  logic known;
  logic core_access;

  assign is_id = (request_address == ADDRESS_ID);
  assign is_staging = (request_address[7:3] == ADDRESS_STAGING);

  always_comb begin
    case (request_address)
      8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08,
      8'h20, 8'h21, 8'h22, 8'h23: core_readable = 1'b1;
      default: core_readable = 1'b0;
    endcase
  end

  always_comb begin
    case (request_address)
      8'h01, 8'h05, 8'h06, 8'h08, 8'h18: core_writable = 1'b1;
      default: core_writable = 1'b0;
    endcase
  end

  assign core_access = request_write ? core_writable : core_readable;
  assign known = core_access | is_staging | (is_id & ~request_write);

  // STAGING WORD
  // A ring reset clears the staging word one cycle after it drops the request. A commit that
  // the core still takes from the synchronized request then reads a stable word, as long as
  // the core acts within two ring cycles of the request edge (three clk cycles at 900 MHz).
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (~request) begin
        staging <= '0;
      end
    end else if (accept & request_write & is_staging) begin
      // The slices are constant, because Yosys writes a variable slice on the left as a
      // part-select of in_word with a negative base, which Verilator reads from bit 0.
      for (int word = 0; word < 8; word++) begin
        if (request_address[2:0] == 3'(word)) begin
          staging[16*word +: 16] <= in_word;
        end
      end
    end
  end

  // SYNCHRONIZERS
  logic acknowledge_seen;

  he_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  he_sync u_core_ready_sync (
    .clk (ring_clk),
    .d   (core_ready),
    .q   (core_ready_seen)
  );

  // ACCESS CONTROL
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      state <= IDLE;
      request <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            if (~known | ~core_access | ~core_ready_seen) begin
              state <= HEADER;
            end else if (acknowledge_seen) begin
              state <= LAUNCH;
            end else begin
              request <= 1'b1;
              state <= WAIT;
            end
          end
        end

        LAUNCH: begin
          if (~core_ready_seen) begin
            state <= HEADER;
          end else if (~acknowledge_seen) begin
            request <= 1'b1;
            state <= WAIT;
          end
        end

        // The core acknowledge wins over a falling core-ready, because it means the access was done.
        WAIT: begin
          if (acknowledge_seen | ~core_ready_seen) begin
            request <= 1'b0;
            state <= HEADER;
          end
        end

        HEADER: begin
          if (~forward) begin
            state <= DATA;
          end
        end

        DATA: begin
          if (~forward) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // RESPONSE STATUS AND DATA
  always_ff @(posedge ring_clk) begin
    case (state)
      IDLE: begin
        if (accept) begin
          status <= RING_OK;
          response_data <= '0;
          if (~known) begin
            status <= RING_NO_REGISTER;
          end else if (core_access & ~core_ready_seen) begin
            status <= RING_NOT_READY;
          end else if (request_write) begin
            response_data <= in_word;
          end else if (is_id) begin
            response_data <= BLOCK_ID;
          end else if (is_staging) begin
            response_data <= staging[{request_address[2:0], 4'd0} +: 16];
          end
        end
      end

      LAUNCH: begin
        if (~core_ready_seen) begin
          status <= RING_NOT_READY;
          response_data <= '0;
        end
      end

      WAIT: begin
        if (acknowledge_seen) begin
          if (~request_write) begin
            response_data <= read_data;
          end
        end else if (~core_ready_seen) begin
          status <= RING_NOT_READY;
          response_data <= '0;
        end
      end

      default: begin
      end
    endcase
  end

  // OUTPUT REGISTER
  // Forwarded words take the output first, and a response waits for a free cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= forward | (state == HEADER) | (state == DATA);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= forward_word;
    end else if (state == HEADER) begin
      ring_out_data <= {RING_RESPONSE, 4'd0, status, request_address};
    end else begin
      ring_out_data <= response_data;
    end
  end

endmodule
