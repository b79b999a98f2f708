// ============================================================================
// ring_node.sv: register ring node with core-domain access port
// ============================================================================
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_write_data,
  input  logic [31:0] access_read_data,
  input  logic [1:0]  access_status
);

  localparam logic [1:0] OPERATION_READ     = 2'd1;
  localparam logic [1:0] OPERATION_WRITE    = 2'd2;
  localparam logic [1:0] OPERATION_RESPONSE = 2'd3;
  localparam logic [1:0] STATUS_IN_RESET    = 2'd2;
  localparam logic [2:0] LAST_BYTE          = 3'd5;
  localparam logic [2:0] GUARD_BYTE         = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    RAISE,
    WAIT_ACKNOWLEDGE,
    RESPOND,
    TRANSMIT
  } ring_state_t;

  ring_state_t state;

  logic        request;
  logic        acknowledge_seen;
  logic        alive_seen;
  logic        request_seen;
  logic        acknowledge;
  logic        alive;

  logic [2:0]  byte_index;
  logic        header;
  logic        addressed;
  logic        removing;
  logic        accepting;
  logic        frame_removed;
  logic        frame_accepted;
  logic        request_complete;
  logic [40:0] request_word;

  logic        core_answered;
  logic        response_load;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [1:0]  core_status;
  logic [31:0] core_read_data;
  logic [2:0]  send_index;
  logic [31:0] send_data;
  logic [7:0]  send_byte;

  // ==========================================================================
  // Ring domain: frame parse
  // ==========================================================================

  // Byte position in frame
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !ring_in_valid || byte_index == LAST_BYTE) begin
      byte_index <= '0;
    end else begin
      byte_index <= byte_index + 3'd1;
    end
  end

  assign header    = ring_in_valid && byte_index == '0;
  assign addressed = header && ring_in_data[3:0] == node_id
                     && (ring_in_data[7:6] == OPERATION_READ || ring_in_data[7:6] == OPERATION_WRITE);

  // Requests to this node leave the ring. A frame that starts while the
  // response is going out is also removed, because it would collide with it.
  assign removing  = header ? addressed || state == TRANSMIT : frame_removed;
  assign accepting = header ? addressed && state == IDLE : frame_accepted;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_removed  <= 1'b0;
      frame_accepted <= 1'b0;
    end else begin
      frame_removed  <= ring_in_valid && removing;
      frame_accepted <= ring_in_valid && accepting;
    end
  end

  // Request capture
  // Bytes shift in from the top. Only bit 7 of the header is kept, which
  // tells a write from a read, so the word ends as {data, address, write}.
  always_ff @(posedge ring_clk) begin
    if (ring_in_valid && accepting) begin
      request_word <= {ring_in_data, request_word[40:9], request_word[8]};
    end
  end

  assign request_complete  = ring_in_valid && accepting && byte_index == LAST_BYTE;
  assign access_write      = request_word[0];
  assign access_address    = request_word[8:1];
  assign access_write_data = request_word[40:9];

  // ==========================================================================
  // Ring domain: handshake and response
  // ==========================================================================

  synchronizer u_acknowledge_sync (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  synchronizer u_alive_sync (
    .clk      (ring_clk),
    .reset_n  (ring_rst_n),
    .data_in  (alive),
    .data_out (alive_seen)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state      <= IDLE;
      request    <= 1'b0;
      send_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request_complete) begin
            state <= RAISE;
          end
        end

        RAISE: begin
          if (!alive_seen) begin
            state <= RESPOND;
          end else if (!acknowledge_seen) begin
            request <= 1'b1;
            state   <= WAIT_ACKNOWLEDGE;
          end
        end

        WAIT_ACKNOWLEDGE: begin
          if (acknowledge_seen || !alive_seen) begin
            request <= 1'b0;
            state   <= RESPOND;
          end
        end

        RESPOND: begin
          if (!ring_in_valid && !ring_out_valid) begin
            send_index <= '0;
            state      <= TRANSMIT;
          end
        end

        TRANSMIT: begin
          send_index <= send_index + 3'd1;
          if (send_index == GUARD_BYTE) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Response capture
  // Core status and data are stable while the acknowledge is up. A missing
  // core answers with status 2 and no data.
  assign core_answered = state == WAIT_ACKNOWLEDGE && acknowledge_seen;
  assign response_load = core_answered || ((state == RAISE || state == WAIT_ACKNOWLEDGE) && !alive_seen);

  always_ff @(posedge ring_clk) begin
    if (response_load) begin
      response_status <= core_answered ? core_status : STATUS_IN_RESET;
      response_data   <= core_answered ? core_read_data : '0;
    end
  end

  // Response bytes
  assign send_data = access_write ? access_write_data : response_data;

  always_comb begin
    case (send_index)
      3'd0:    send_byte = {OPERATION_RESPONSE, response_status, node_id};
      3'd1:    send_byte = access_address;
      3'd2:    send_byte = send_data[7:0];
      3'd3:    send_byte = send_data[15:8];
      3'd4:    send_byte = send_data[23:16];
      default: send_byte = send_data[31:24];
    endcase
  end

  // Ring output register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state == TRANSMIT) begin
      ring_out_valid <= send_index != GUARD_BYTE;
      ring_out_data  <= send_byte;
    end else begin
      ring_out_valid <= ring_in_valid && !removing;
      ring_out_data  <= ring_in_data;
    end
  end

  // ==========================================================================
  // Core domain: access
  // ==========================================================================

  // The request synchronizer is outside the core reset: through a core reset
  // it goes on showing the ring's standing request, so alive stays low until
  // that request falls and the access is not made a second time.
  synchronizer u_request_sync (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (request),
    .data_out (request_seen)
  );

  // Alive rises only while no request is seen. A request cut by a core reset
  // then gets status 2, or the answer held from before the reset where the
  // ring side had seen its acknowledge, and is never carried out again.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alive       <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      alive       <= alive || !request_seen;
      acknowledge <= request_seen && (acknowledge || access_valid);
    end
  end

  assign access_valid = request_seen && alive && !acknowledge;

  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      core_status    <= access_status;
      core_read_data <= access_read_data;
    end
  end

endmodule
