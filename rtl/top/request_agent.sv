// ============================================================================
// request_agent.sv: transaction generator for one request port
// ============================================================================
module request_agent #(
  parameter logic [2:0] AGENT = 3'd0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,

  input  logic              run_armed,
  input  logic              run_idle,

  input  logic              enable,
  input  logic              random_gap,
  input  logic [7:0]        gap,
  input  logic [2:0]        slot_mask,
  input  logic [7:0]        alias_mask,
  input  logic [31:0]       opcode_mix,
  input  logic [15:0]       seed,
  input  logic [19:0]       region,
  input  logic [7:0][11:0]  set_index,
  input  logic [7:0][2:0]   set_key_slot,
  input  logic [31:0]       cycle_count,

  output logic              request_valid,
  output logic [95:0]       request_data,
  input  logic              request_ready,

  output logic              issue_valid,
  output logic [28:0]       issue_data,
  input  logic [7:0]        done_valid,
  input  logic [7:0][5:0]   done_tag,

  output logic [3:0]        outstanding,
  output logic [31:0]       issued_count
);

  // This value must match the default INFLIGHT_ENTRIES of shadow_slice.
  localparam int INFLIGHT_ENTRIES = 48;
  localparam int SLICE_ENTRIES    = INFLIGHT_ENTRIES / 8;

  localparam logic [1:0]  OPCODE_RFO = 2'd1;
  localparam logic [1:0]  OPCODE_WB  = 2'd2;
  localparam logic [15:0] LFSR_TAPS  = 16'hD008;

  typedef enum logic [1:0] {
    WAIT = 2'd0,
    HOLD = 2'd1,
    SEND = 2'd2
  } phase_t;

  phase_t       phase;
  logic [7:0]   gap_count;
  logic [15:0]  lfsr;
  logic [12:0]  write_sequence;
  logic [7:0]   slot_busy;
  logic [2:0]   slot_slice [8];

  logic [1:0]   draw_opcode;
  logic [7:0]   draw_alias;
  logic [11:0]  draw_set;
  logic [2:0]   draw_slice;

  logic         draw;
  logic         load;
  logic         transfer;
  logic         draw_clk;
  logic         flit_clk;

  // ==========================================================================
  // Pseudo-random source
  // ==========================================================================

  // Galois form, shifting right, for x^16 + x^15 + x^13 + x^4 + 1
  always_ff @(posedge clk) begin
    if (run_idle) begin
      lfsr <= (seed == 16'd0) ? 16'd1 : seed;
    end else if (run_armed) begin
      lfsr <= {1'b0, lfsr[15:1]} ^ (lfsr[0] ? LFSR_TAPS : 16'd0);
    end
  end

  // ==========================================================================
  // Draw stage
  // ==========================================================================

  logic [2:0] set_slot;
  logic [7:0] line_alias;
  logic [3:0] mix_index;

  assign set_slot   = lfsr[2:0] & slot_mask;
  assign line_alias = lfsr[10:3] & alias_mask;
  assign mix_index  = lfsr[14:11];

  assign draw = (phase == WAIT) && (gap_count == 8'd0) && run_armed && enable;

  clock_gate u_draw_gate (
    .clk       (clk),
    .enable    (draw),
    .scan_en   (scan_en),
    .gated_clk (draw_clk)
  );

  // The flit carries the drawn slot's set index. The line's key is {alias,
  // key slot}, the key slot being the lowest valid slot with that set index,
  // as the router keys its records: row is the alias, slice is the folded key.
  logic [2:0] key_slot;

  assign key_slot = set_key_slot[set_slot];

  always_ff @(posedge draw_clk) begin
    draw_opcode <= opcode_mix[2 * mix_index +: 2];
    draw_alias  <= line_alias;
    draw_set    <= set_index[set_slot];
    draw_slice  <= key_slot ^ line_alias[2:0] ^ line_alias[5:3] ^ {1'b0, line_alias[7:6]};
  end

  // ==========================================================================
  // Issue stage
  // ==========================================================================

  logic [2:0]  free_slot;
  logic [3:0]  slice_load;
  logic        slot_available;
  logic        slice_available;
  logic        write_opcode;
  logic [15:0] token;

  always_comb begin
    free_slot = 3'd0;
    for (int slot = 7; slot >= 0; slot--) begin
      if (!slot_busy[slot]) begin
        free_slot = 3'(slot);
      end
    end
  end

  always_comb begin
    slice_load = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      slice_load = slice_load + 4'(slot_busy[slot] && (slot_slice[slot] == draw_slice));
    end
  end

  assign slot_available  = !(&slot_busy);
  assign slice_available = slice_load < 4'(SLICE_ENTRIES);

  assign load = (phase == HOLD) && run_armed && slot_available && slice_available;

  assign write_opcode = (draw_opcode == OPCODE_RFO) || (draw_opcode == OPCODE_WB);
  assign token        = write_opcode ? {AGENT, write_sequence} : 16'd0;

  // Issued count shares the flit's gate and is cleared through it
  clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (load || !reset_n),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    request_data <= {cycle_count, token, region, draw_alias, draw_set, AGENT, free_slot, draw_opcode};
    issue_data   <= {token[12:0], draw_alias, draw_slice, free_slot, draw_opcode};
  end

  always_ff @(posedge flit_clk) begin
    if (!reset_n) begin
      issued_count <= 32'd0;
    end else begin
      issued_count <= issued_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= load;
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  assign transfer = request_valid && request_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_valid <= 1'b0;
    end else if (load) begin
      request_valid <= 1'b1;
    end else if (transfer) begin
      request_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Sequencing
  // ==========================================================================

  // A flit already on the port stays there through a disarm, because the
  // handshake forbids taking it back.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= WAIT;
    end else begin
      case (phase)
        WAIT: begin
          if (draw) begin
            phase <= HOLD;
          end
        end
        HOLD: begin
          if (load) begin
            phase <= SEND;
          end else if (run_idle) begin
            phase <= WAIT;
          end
        end
        SEND: begin
          if (transfer) begin
            phase <= WAIT;
          end
        end
        default: begin
          phase <= WAIT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_idle) begin
      gap_count <= 8'd0;
    end else if (transfer) begin
      gap_count <= random_gap ? (lfsr[7:0] & gap) : gap;
    end else if (gap_count != 8'd0) begin
      gap_count <= gap_count - 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_idle) begin
      write_sequence <= 13'd1;
    end else if (load && write_opcode) begin
      write_sequence <= (&write_sequence) ? 13'd1 : write_sequence + 13'd1;
    end
  end

  // ==========================================================================
  // Transaction slots
  // ==========================================================================

  logic [7:0] slot_done;

  always_comb begin
    logic [5:0] tag;

    slot_done = 8'd0;
    for (int slice = 0; slice < 8; slice++) begin
      tag = done_tag[slice];
      if (done_valid[slice] && (tag[5:3] == AGENT)) begin
        slot_done[tag[2:0]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || run_idle) begin
      slot_busy <= 8'd0;
    end else begin
      slot_busy <= (slot_busy & ~slot_done) | (8'(load) << free_slot);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (load && (free_slot == 3'(slot))) begin
        slot_slice[slot] <= draw_slice;
      end
    end
  end

  always_comb begin
    outstanding = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      outstanding = outstanding + 4'(slot_busy[slot]);
    end
  end

endmodule
