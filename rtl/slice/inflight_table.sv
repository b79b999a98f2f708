// ============================================================================
// inflight_table.sv: in-flight transaction table with ageing
// ============================================================================
module inflight_table #(
  parameter int INFLIGHT_ENTRIES = 32
) (
  input  logic              core_clk,
  input  logic              core_rst_n,
  input  logic              scan_en,
  input  logic              armed,
  input  logic [7:0]        age_limit,

  // Issue notices
  input  logic [7:0]        notice_valid,
  input  logic [7:0][1:0]   notice_opcode,
  input  logic [7:0][2:0]   notice_slot,
  input  logic [7:0][7:0]   notice_row,
  input  logic [7:0][12:0]  notice_sequence,

  // S1 lookup
  input  logic              lookup_valid,
  input  logic [2:0]        lookup_kind,
  input  logic              lookup_tagged,
  input  logic [2:0]        lookup_agent,
  input  logic [2:0]        lookup_slot,
  input  logic [7:0]        lookup_row,
  input  logic [15:0]       lookup_token,
  output logic              tag_matched,
  output logic              own_token_matched,
  output logic              taken_matched,
  output logic              row_token_matched,

  // Pipeline notice
  input  logic              s3_notice,
  input  logic [5:0]        s3_tag,

  // Expiry
  output logic              expire_strobe,
  output logic [41:0]       expired_event,

  // Completion notice and occupancy
  output logic              done_valid,
  output logic [5:0]        done_tag,
  output logic [5:0]        valid_count
);

  localparam int PER_AGENT = INFLIGHT_ENTRIES / 8;

  localparam logic [1:0] OPCODE_RD   = 2'd0;
  localparam logic [1:0] OPCODE_RFO  = 2'd1;
  localparam logic [1:0] OPCODE_WB   = 2'd2;
  localparam logic [1:0] OPCODE_FL   = 2'd3;

  localparam logic [2:0] KIND_SNOOP_INV  = 3'd2;
  localparam logic [2:0] KIND_SNOOP_DOWN = 3'd3;
  localparam logic [2:0] KIND_BACK_INV   = 3'd4;
  localparam logic [2:0] KIND_CMP_RD     = 3'd5;
  localparam logic [2:0] KIND_CMP_WR     = 3'd6;
  localparam logic [2:0] KIND_CMP_FL     = 3'd7;

  logic [INFLIGHT_ENTRIES-1:0]       valid;
  logic [INFLIGHT_ENTRIES-1:0][1:0]  opcode;
  logic [INFLIGHT_ENTRIES-1:0][2:0]  slot;
  logic [INFLIGHT_ENTRIES-1:0][7:0]  row;
  logic [INFLIGHT_ENTRIES-1:0][12:0] write_sequence;
  logic [INFLIGHT_ENTRIES-1:0]       write_entry;
  logic [INFLIGHT_ENTRIES-1:0]       tag_match;
  logic [INFLIGHT_ENTRIES-1:0]       token_match;
  logic [INFLIGHT_ENTRIES-1:0]       row_token_match;
  logic [INFLIGHT_ENTRIES-1:0]       taken;
  logic [INFLIGHT_ENTRIES-1:0]       at_limit;
  logic [INFLIGHT_ENTRIES-1:0]       expire_select;
  logic [INFLIGHT_ENTRIES-1:0]       expired_index;

  logic [7:0]                        partition_at_limit;
  logic [7:0][PER_AGENT-1:0]         partition_select;
  logic [7:0][2:0]                   partition_slot;
  logic [7:0][1:0]                   partition_opcode;
  logic [7:0][7:0]                   partition_row;
  logic [7:0][12:0]                  partition_sequence;

  logic        lookup_read;
  logic        lookup_write;
  logic        lookup_flush;
  logic        lookup_completion;
  logic        lookup_takes_data;
  logic [3:0]  prescaler;
  logic        age_tick;
  logic        age_clk;
  logic        ageing_on;

  logic        s4_notice;
  logic [5:0]  s4_tag;
  logic        expiry_load;
  logic        expiry_held;
  logic        expired_live;
  logic        expired_hit;
  logic        expired_clk;
  logic [2:0]  expired_agent;
  logic [2:0]  expired_slot;
  logic [1:0]  expired_opcode;
  logic [7:0]  expired_row;
  logic [12:0] expired_sequence;
  logic [2:0]  expired_agent_next;
  logic [2:0]  expired_slot_next;
  logic [1:0]  expired_opcode_next;
  logic [7:0]  expired_row_next;
  logic [12:0] expired_sequence_next;
  logic        expired_write;
  logic [2:0]  expired_kind;
  logic [15:0] expired_token;

  // ==========================================================================
  // Lookup decode
  // ==========================================================================

  assign lookup_read       = lookup_kind == KIND_CMP_RD;
  assign lookup_write      = lookup_kind == KIND_CMP_WR;
  assign lookup_flush      = lookup_kind == KIND_CMP_FL;
  assign lookup_completion = lookup_valid && lookup_tagged && (lookup_read || lookup_write || lookup_flush);

  // Snoop that takes the data of a writeback in flight
  assign lookup_takes_data = lookup_valid && lookup_token != '0
                             && (lookup_kind == KIND_SNOOP_INV || lookup_kind == KIND_SNOOP_DOWN
                                 || lookup_kind == KIND_BACK_INV);

  // ==========================================================================
  // Ageing
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      prescaler <= '0;
    end else begin
      prescaler <= prescaler + 4'd1;
    end
  end

  assign age_tick  = &prescaler;
  assign ageing_on = |age_limit;

  clock_gate u_age_gate (
    .clk       (core_clk),
    .enable    (age_tick || |write_entry),
    .scan_en   (scan_en),
    .gated_clk (age_clk)
  );

  // ==========================================================================
  // Entries, one partition per agent
  // ==========================================================================

  for (genvar agent = 0; agent < 8; agent++) begin : g_agent
    localparam int FIRST = agent * PER_AGENT;

    logic [PER_AGENT-1:0] free;

    // Lowest free entry
    assign free                            = ~valid[FIRST +: PER_AGENT];
    assign write_entry[FIRST +: PER_AGENT] = notice_valid[agent] ? free & (~free + PER_AGENT'(1)) : '0;

    for (genvar index = 0; index < PER_AGENT; index++) begin : g_entry
      localparam int ENTRY = FIRST + index;

      logic        entry_clk;
      logic [1:0]  entry_opcode;
      logic [2:0]  entry_slot;
      logic [7:0]  entry_row;
      logic [12:0] entry_sequence;
      logic [7:0]  entry_age;
      logic        entry_at_limit;
      logic        entry_taken;
      logic        entry_expired;
      logic        entry_write;
      logic        kind_match;

      clock_gate u_gate (
        .clk       (core_clk),
        .enable    (write_entry[ENTRY]),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_opcode   <= notice_opcode[agent];
        entry_slot     <= notice_slot[agent];
        entry_row      <= notice_row[agent];
        entry_sequence <= notice_sequence[agent];
      end

      // Age stops at the limit, so an entry that waits for the expiry register
      // still fires. The limit flag is registered to keep age_limit off the
      // expiry select.
      always_ff @(posedge age_clk) begin
        if (write_entry[ENTRY]) begin
          entry_age      <= '0;
          entry_at_limit <= 1'b0;
        end else if (age_tick && valid[ENTRY] && ageing_on && !entry_at_limit) begin
          entry_age      <= entry_age + 8'd1;
          entry_at_limit <= entry_age + 8'd1 == age_limit;
        end
      end

      // Flags
      // Taken marks a write whose data a snoop has already committed. An
      // expired entry stays until its completion, and its flag keeps it from
      // expiring a second time.
      always_ff @(posedge core_clk) begin
        if (write_entry[ENTRY]) begin
          entry_taken   <= 1'b0;
          entry_expired <= 1'b0;
        end else begin
          entry_taken   <= entry_taken || (lookup_takes_data && row_token_match[ENTRY]);
          entry_expired <= entry_expired || (expire_strobe && expired_index[ENTRY]);
        end
      end

      assign opcode[ENTRY]         = entry_opcode;
      assign slot[ENTRY]           = entry_slot;
      assign row[ENTRY]            = entry_row;
      assign write_sequence[ENTRY] = entry_sequence;

      // Matches
      assign entry_write = entry_opcode == OPCODE_RFO || entry_opcode == OPCODE_WB;
      assign kind_match  = (lookup_read && entry_opcode == OPCODE_RD)
                           || (lookup_write && entry_write)
                           || (lookup_flush && entry_opcode == OPCODE_FL);

      assign tag_match[ENTRY]       = lookup_completion && valid[ENTRY] && kind_match
                                      && lookup_agent == 3'(agent) && lookup_slot == entry_slot
                                      && lookup_row == entry_row;
      assign token_match[ENTRY]     = lookup_token[15:13] == 3'(agent) && lookup_token[12:0] == entry_sequence;
      assign row_token_match[ENTRY] = valid[ENTRY] && entry_write && lookup_row == entry_row
                                      && token_match[ENTRY];
      assign taken[ENTRY]           = entry_taken;
      assign at_limit[ENTRY]        = valid[ENTRY] && entry_at_limit && !entry_expired;
    end
  end

  assign tag_matched       = |tag_match;
  assign own_token_matched = |(tag_match & token_match);
  assign taken_matched     = |(tag_match & taken);
  // A taken write was committed at its snoop and may since have been
  // replaced, so a read of its token no longer counts as in flight.
  assign row_token_matched = |(row_token_match & ~taken);

  // ==========================================================================
  // Expiry
  // ==========================================================================

  // Lowest entry at the limit, found within each partition and then over
  // the partitions, to keep the select shallow
  for (genvar agent = 0; agent < 8; agent++) begin : g_partition_select
    localparam int FIRST = agent * PER_AGENT;

    always_comb begin
      partition_select[agent]   = '0;
      partition_slot[agent]     = '0;
      partition_opcode[agent]   = '0;
      partition_row[agent]      = '0;
      partition_sequence[agent] = '0;
      for (int index = PER_AGENT - 1; index >= 0; index--) begin
        if (at_limit[FIRST + index]) begin
          partition_select[agent]   = PER_AGENT'(1) << index;
          partition_slot[agent]     = slot[FIRST + index];
          partition_opcode[agent]   = opcode[FIRST + index];
          partition_row[agent]      = row[FIRST + index];
          partition_sequence[agent] = write_sequence[FIRST + index];
        end
      end
    end

    assign partition_at_limit[agent] = |at_limit[FIRST +: PER_AGENT];
  end

  always_comb begin
    expire_select         = '0;
    expired_agent_next    = '0;
    expired_slot_next     = '0;
    expired_opcode_next   = '0;
    expired_row_next      = '0;
    expired_sequence_next = '0;
    for (int agent = 7; agent >= 0; agent--) begin
      if (partition_at_limit[agent]) begin
        expire_select         = INFLIGHT_ENTRIES'(partition_select[agent]) << (agent * PER_AGENT);
        expired_agent_next    = 3'(agent);
        expired_slot_next     = partition_slot[agent];
        expired_opcode_next   = partition_opcode[agent];
        expired_row_next      = partition_row[agent];
        expired_sequence_next = partition_sequence[agent];
      end
    end
  end

  // Expiry register
  // It takes a candidate when free and fires it in a later cycle, which keeps
  // the select over all entries out of the table update.
  assign expiry_load = !expiry_held && |at_limit;

  clock_gate u_expired_gate (
    .clk       (core_clk),
    .enable    (expiry_load),
    .scan_en   (scan_en),
    .gated_clk (expired_clk)
  );

  always_ff @(posedge expired_clk) begin
    expired_index    <= expire_select;
    expired_agent    <= expired_agent_next;
    expired_slot     <= expired_slot_next;
    expired_opcode   <= expired_opcode_next;
    expired_row      <= expired_row_next;
    expired_sequence <= expired_sequence_next;
  end

  assign expired_write = expired_opcode == OPCODE_RFO || expired_opcode == OPCODE_WB;
  assign expired_live  = |(expired_index & valid);

  // The S1 record frees the held entry itself, so the entry does not expire
  assign expired_hit = lookup_completion && lookup_agent == expired_agent && lookup_slot == expired_slot
                       && lookup_row == expired_row
                       && ((lookup_read && expired_opcode == OPCODE_RD)
                           || (lookup_write && expired_write)
                           || (lookup_flush && expired_opcode == OPCODE_FL));

  assign expire_strobe = armed && expiry_held && expired_live && !expired_hit;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      expiry_held <= 1'b0;
    end else begin
      expiry_held <= expiry_load || (expiry_held && expired_live && !expire_strobe);
    end
  end

  // Valid bits
  // Only completions free an entry, so an expired one still matches
  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      valid <= '0;
    end else begin
      valid <= (valid & ~tag_match) | write_entry;
    end
  end

  // Event image for the error capture
  always_comb begin
    case (expired_opcode)
      OPCODE_RD: expired_kind = KIND_CMP_RD;
      OPCODE_FL: expired_kind = KIND_CMP_FL;
      default:   expired_kind = KIND_CMP_WR;
    endcase
  end

  assign expired_token = expired_write ? {expired_agent, expired_sequence} : '0;
  assign expired_event = {2'd0, expired_agent, expired_slot, 1'b1, expired_token, expired_row, 6'd0, expired_kind};

  // ==========================================================================
  // Completion notices
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n || !armed) begin
      s4_notice  <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      s4_notice  <= s3_notice;
      done_valid <= s4_notice;
    end
  end

  always_ff @(posedge core_clk) begin
    s4_tag <= s3_tag;
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      done_tag <= '0;
    end else if (s4_notice) begin
      done_tag <= s4_tag;
    end
  end

  // ==========================================================================
  // Occupancy
  // ==========================================================================

  always_comb begin
    valid_count = '0;
    for (int entry = 0; entry < INFLIGHT_ENTRIES; entry++) begin
      valid_count += 6'(valid[entry]);
    end
  end

endmodule
