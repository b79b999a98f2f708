// ============================================================================
// stress_engine.sv: coherence directory stress engine top level
// ============================================================================
module stress_engine (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  output logic        req0_valid,
  output logic [95:0] req0_data,
  input  logic        req0_ready,
  output logic        req1_valid,
  output logic [95:0] req1_data,
  input  logic        req1_ready,
  output logic        req2_valid,
  output logic [95:0] req2_data,
  input  logic        req2_ready,
  output logic        req3_valid,
  output logic [95:0] req3_data,
  input  logic        req3_ready,
  output logic        req4_valid,
  output logic [95:0] req4_data,
  input  logic        req4_ready,
  output logic        req5_valid,
  output logic [95:0] req5_data,
  input  logic        req5_ready,
  output logic        req6_valid,
  output logic [95:0] req6_data,
  input  logic        req6_ready,
  output logic        req7_valid,
  output logic [95:0] req7_data,
  input  logic        req7_ready,
  input  logic        trace0_valid,
  input  logic [71:0] trace0_data,
  output logic        trace0_ready,
  input  logic        trace1_valid,
  input  logic [71:0] trace1_data,
  output logic        trace1_ready,
  input  logic        trace2_valid,
  input  logic [71:0] trace2_data,
  output logic        trace2_ready,
  input  logic        trace3_valid,
  input  logic [71:0] trace3_data,
  output logic        trace3_ready,
  output logic        err_trigger,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [6:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [6:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic       core_reset_request_n;
  logic       core_reset_n;
  logic       ring_reset_n;
  logic       slice_core_reset_n;
  logic       slice_ring_reset_n;
  logic [7:0] request_open;
  logic [3:0] trace_open;

  // Both edges of the core reset are taken through plain flops, so no
  // asynchronous path reaches the logic or the port gates below.
  synchronizer #(
    .STAGES (2)
  ) u_core_reset (
    .clk      (core_clk),
    .reset_n  (1'b1),
    .data_in  (core_rst_n),
    .data_out (core_reset_request_n)
  );

  reset_synchronizer u_ring_reset (
    .clk         (ring_clk),
    .reset_in_n  (ring_rst_n),
    .reset_out_n (ring_reset_n)
  );

  // Top's reset register, and the slices' copy one edge behind it
  always_ff @(posedge core_clk) begin
    core_reset_n       <= core_reset_request_n;
    slice_core_reset_n <= core_reset_n;
  end

  always_ff @(posedge ring_clk) begin
    slice_ring_reset_n <= ring_reset_n;
  end

  // Port gates
  // Each port has a flop of its own, so that it can stand beside its pin, and
  // keep stops synthesis from merging the twelve flops, which share one input.
  // A gate opens only with every reset stage high, so a short reset pulse
  // cannot open it while the slices are still going into reset.
  for (genvar port = 0; port < 8; port++) begin : g_request_open
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_request_n) begin
        request_open[port] <= 1'b0;
      end else begin
        request_open[port] <= core_reset_n && slice_core_reset_n;
      end
    end
  end

  for (genvar stream = 0; stream < 4; stream++) begin : g_trace_open
    (* keep *)
    always_ff @(posedge core_clk) begin
      if (!core_reset_request_n) begin
        trace_open[stream] <= 1'b0;
      end else begin
        trace_open[stream] <= core_reset_n && slice_core_reset_n;
      end
    end
  end

  // ==========================================================================
  // Request ports
  // ==========================================================================

  logic [7:0]        request_valid;
  logic [7:0][95:0]  request_data;
  logic [7:0]        request_ready;

  assign req0_valid = request_valid[0] && request_open[0];
  assign req1_valid = request_valid[1] && request_open[1];
  assign req2_valid = request_valid[2] && request_open[2];
  assign req3_valid = request_valid[3] && request_open[3];
  assign req4_valid = request_valid[4] && request_open[4];
  assign req5_valid = request_valid[5] && request_open[5];
  assign req6_valid = request_valid[6] && request_open[6];
  assign req7_valid = request_valid[7] && request_open[7];

  assign req0_data  = request_data[0];
  assign req1_data  = request_data[1];
  assign req2_data  = request_data[2];
  assign req3_data  = request_data[3];
  assign req4_data  = request_data[4];
  assign req5_data  = request_data[5];
  assign req6_data  = request_data[6];
  assign req7_data  = request_data[7];

  assign request_ready[0] = req0_ready;
  assign request_ready[1] = req1_ready;
  assign request_ready[2] = req2_ready;
  assign request_ready[3] = req3_ready;
  assign request_ready[4] = req4_ready;
  assign request_ready[5] = req5_ready;
  assign request_ready[6] = req6_ready;
  assign request_ready[7] = req7_ready;

  // ==========================================================================
  // Trace streams
  // ==========================================================================

  logic [3:0]        trace_valid;
  logic [3:0][71:0]  trace_data;
  logic [3:0]        trace_ready;

  assign trace_valid[0] = trace0_valid;
  assign trace_valid[1] = trace1_valid;
  assign trace_valid[2] = trace2_valid;
  assign trace_valid[3] = trace3_valid;

  assign trace_data[0]  = trace0_data;
  assign trace_data[1]  = trace1_data;
  assign trace_data[2]  = trace2_data;
  assign trace_data[3]  = trace3_data;

  assign trace0_ready = trace_ready[0] && trace_open[0];
  assign trace1_ready = trace_ready[1] && trace_open[1];
  assign trace2_ready = trace_ready[2] && trace_open[2];
  assign trace3_ready = trace_ready[3] && trace_open[3];

  // ==========================================================================
  // Registers and configuration
  // ==========================================================================

  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_address;
  logic [31:0]       access_write_data;
  logic [31:0]       access_read_data;
  logic [1:0]        access_status;
  logic              top_ring_valid;
  logic [7:0]        top_ring_data;

  logic [1:0]        run_state;
  logic              run_armed;
  logic              run_idle;
  logic              slice_armed;
  logic              trigger_clear;
  logic [7:0]        age_limit;
  logic [19:0]       region;
  logic [7:0][11:0]  set_index;
  logic [7:0]        set_valid;
  logic [7:0][2:0]   set_key_slot;
  logic [7:0]        agent_enable;
  logic [7:0]        agent_random_gap;
  logic [7:0][7:0]   agent_gap;
  logic [7:0][2:0]   agent_slot_mask;
  logic [7:0][7:0]   agent_alias_mask;
  logic [7:0][31:0]  agent_mix;
  logic [7:0][15:0]  agent_seed;
  logic [2:0]        accepted_count;
  logic [2:0]        untracked_count;
  logic [7:0][31:0]  agent_issued;
  logic [7:0][3:0]   agent_outstanding;
  logic [31:0]       cycle_count;

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .node_id           (4'd8),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (top_ring_valid),
    .ring_out_data     (top_ring_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status)
  );

  top_registers u_registers (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status),
    .run_state         (run_state),
    .slice_armed       (slice_armed),
    .err_trigger       (err_trigger),
    .trigger_clear     (trigger_clear),
    .age_limit         (age_limit),
    .region            (region),
    .set_index         (set_index),
    .set_valid         (set_valid),
    .agent_enable      (agent_enable),
    .agent_random_gap  (agent_random_gap),
    .agent_gap         (agent_gap),
    .agent_slot_mask   (agent_slot_mask),
    .agent_alias_mask  (agent_alias_mask),
    .agent_mix         (agent_mix),
    .agent_seed        (agent_seed),
    .accepted_count    (accepted_count),
    .untracked_count   (untracked_count),
    .agent_issued      (agent_issued),
    .agent_outstanding (agent_outstanding),
    .cycle_count       (cycle_count)
  );

  assign run_armed = run_state == 2'd1;
  assign run_idle  = run_state == 2'd0;

  // ==========================================================================
  // Request agents
  // ==========================================================================

  // Line key slot of each set slot, shared by the agents: the lowest valid
  // slot whose set index matches, as the router keys a record (interface
  // section 3.3); a slot that no valid slot matches keys with itself.
  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      set_key_slot[slot] = 3'(slot);
      for (int match = 7; match >= 0; match--) begin
        if (set_valid[match] && (set_index[match] == set_index[slot])) begin
          set_key_slot[slot] = 3'(match);
        end
      end
    end
  end

  logic [7:0]        agent_issue_valid;
  logic [7:0][28:0]  agent_issue_data;
  logic [7:0]        agent_done_valid;
  logic [7:0][5:0]   agent_done_tag;

  request_agent #(
    .AGENT (3'd0)
  ) u_agent0 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[0]),
    .random_gap     (agent_random_gap[0]),
    .gap            (agent_gap[0]),
    .slot_mask      (agent_slot_mask[0]),
    .alias_mask     (agent_alias_mask[0]),
    .opcode_mix     (agent_mix[0]),
    .seed           (agent_seed[0]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[0]),
    .request_data   (request_data[0]),
    .request_ready  (request_ready[0]),
    .issue_valid    (agent_issue_valid[0]),
    .issue_data     (agent_issue_data[0]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[0]),
    .issued_count   (agent_issued[0])
  );

  request_agent #(
    .AGENT (3'd1)
  ) u_agent1 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[1]),
    .random_gap     (agent_random_gap[1]),
    .gap            (agent_gap[1]),
    .slot_mask      (agent_slot_mask[1]),
    .alias_mask     (agent_alias_mask[1]),
    .opcode_mix     (agent_mix[1]),
    .seed           (agent_seed[1]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[1]),
    .request_data   (request_data[1]),
    .request_ready  (request_ready[1]),
    .issue_valid    (agent_issue_valid[1]),
    .issue_data     (agent_issue_data[1]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[1]),
    .issued_count   (agent_issued[1])
  );

  request_agent #(
    .AGENT (3'd2)
  ) u_agent2 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[2]),
    .random_gap     (agent_random_gap[2]),
    .gap            (agent_gap[2]),
    .slot_mask      (agent_slot_mask[2]),
    .alias_mask     (agent_alias_mask[2]),
    .opcode_mix     (agent_mix[2]),
    .seed           (agent_seed[2]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[2]),
    .request_data   (request_data[2]),
    .request_ready  (request_ready[2]),
    .issue_valid    (agent_issue_valid[2]),
    .issue_data     (agent_issue_data[2]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[2]),
    .issued_count   (agent_issued[2])
  );

  request_agent #(
    .AGENT (3'd3)
  ) u_agent3 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[3]),
    .random_gap     (agent_random_gap[3]),
    .gap            (agent_gap[3]),
    .slot_mask      (agent_slot_mask[3]),
    .alias_mask     (agent_alias_mask[3]),
    .opcode_mix     (agent_mix[3]),
    .seed           (agent_seed[3]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[3]),
    .request_data   (request_data[3]),
    .request_ready  (request_ready[3]),
    .issue_valid    (agent_issue_valid[3]),
    .issue_data     (agent_issue_data[3]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[3]),
    .issued_count   (agent_issued[3])
  );

  request_agent #(
    .AGENT (3'd4)
  ) u_agent4 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[4]),
    .random_gap     (agent_random_gap[4]),
    .gap            (agent_gap[4]),
    .slot_mask      (agent_slot_mask[4]),
    .alias_mask     (agent_alias_mask[4]),
    .opcode_mix     (agent_mix[4]),
    .seed           (agent_seed[4]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[4]),
    .request_data   (request_data[4]),
    .request_ready  (request_ready[4]),
    .issue_valid    (agent_issue_valid[4]),
    .issue_data     (agent_issue_data[4]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[4]),
    .issued_count   (agent_issued[4])
  );

  request_agent #(
    .AGENT (3'd5)
  ) u_agent5 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[5]),
    .random_gap     (agent_random_gap[5]),
    .gap            (agent_gap[5]),
    .slot_mask      (agent_slot_mask[5]),
    .alias_mask     (agent_alias_mask[5]),
    .opcode_mix     (agent_mix[5]),
    .seed           (agent_seed[5]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[5]),
    .request_data   (request_data[5]),
    .request_ready  (request_ready[5]),
    .issue_valid    (agent_issue_valid[5]),
    .issue_data     (agent_issue_data[5]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[5]),
    .issued_count   (agent_issued[5])
  );

  request_agent #(
    .AGENT (3'd6)
  ) u_agent6 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[6]),
    .random_gap     (agent_random_gap[6]),
    .gap            (agent_gap[6]),
    .slot_mask      (agent_slot_mask[6]),
    .alias_mask     (agent_alias_mask[6]),
    .opcode_mix     (agent_mix[6]),
    .seed           (agent_seed[6]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[6]),
    .request_data   (request_data[6]),
    .request_ready  (request_ready[6]),
    .issue_valid    (agent_issue_valid[6]),
    .issue_data     (agent_issue_data[6]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[6]),
    .issued_count   (agent_issued[6])
  );

  request_agent #(
    .AGENT (3'd7)
  ) u_agent7 (
    .clk            (core_clk),
    .reset_n        (core_reset_n),
    .scan_en        (scan_en),
    .run_armed      (run_armed),
    .run_idle       (run_idle),
    .enable         (agent_enable[7]),
    .random_gap     (agent_random_gap[7]),
    .gap            (agent_gap[7]),
    .slot_mask      (agent_slot_mask[7]),
    .alias_mask     (agent_alias_mask[7]),
    .opcode_mix     (agent_mix[7]),
    .seed           (agent_seed[7]),
    .region         (region),
    .set_index      (set_index),
    .set_key_slot   (set_key_slot),
    .cycle_count    (cycle_count),
    .request_valid  (request_valid[7]),
    .request_data   (request_data[7]),
    .request_ready  (request_ready[7]),
    .issue_valid    (agent_issue_valid[7]),
    .issue_data     (agent_issue_data[7]),
    .done_valid     (agent_done_valid),
    .done_tag       (agent_done_tag),
    .outstanding    (agent_outstanding[7]),
    .issued_count   (agent_issued[7])
  );

  // ==========================================================================
  // Notice bus
  // ==========================================================================

  logic [7:0]        slice_issue_valid;
  logic [7:0][28:0]  slice_issue_data;
  logic [7:0]        slice_done_valid;
  logic [7:0][5:0]   slice_done_tag;

  notice_bus u_notice_bus (
    .clk               (core_clk),
    .reset_n           (core_reset_n),
    .scan_en           (scan_en),
    .agent_issue_valid (agent_issue_valid),
    .agent_issue_data  (agent_issue_data),
    .slice_issue_valid (slice_issue_valid),
    .slice_issue_data  (slice_issue_data),
    .slice_done_valid  (slice_done_valid),
    .slice_done_tag    (slice_done_tag),
    .agent_done_valid  (agent_done_valid),
    .agent_done_tag    (agent_done_tag)
  );

  // ==========================================================================
  // Event router
  // ==========================================================================

  logic [7:0]        evt_valid;
  logic [7:0][41:0]  evt_data;

  event_router u_router (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .slices_reset_n  (slice_core_reset_n),
    .region          (region),
    .set_index       (set_index),
    .set_valid       (set_valid),
    .trace_valid     (trace_valid),
    .trace_data      (trace_data),
    .trace_ready     (trace_ready),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .accepted_count  (accepted_count),
    .untracked_count (untracked_count)
  );

  // ==========================================================================
  // Error trigger
  // ==========================================================================

  logic [7:0] err_pulse;

  error_collector u_collector (
    .clk           (core_clk),
    .reset_n       (core_reset_n),
    .err_pulse     (err_pulse),
    .trigger_clear (trigger_clear),
    .err_trigger   (err_trigger)
  );

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [8:0]        ring_valid;
  logic [8:0][7:0]   ring_data;
  logic [8:0][3:0]   scan_chain;

  assign ring_valid[0] = top_ring_valid;
  assign ring_data[0]  = top_ring_data;
  assign scan_chain[0] = scan_in[3:0];

  shadow_slice u_slice0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd0),
    .evt_valid      (evt_valid[0]),
    .evt_data       (evt_data[0]),
    .err_pulse      (err_pulse[0]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[0]),
    .done_tag       (slice_done_tag[0]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[0]),
    .ring_in_data   (ring_data[0]),
    .ring_out_valid (ring_valid[1]),
    .ring_out_data  (ring_data[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1])
  );

  shadow_slice u_slice1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd1),
    .evt_valid      (evt_valid[1]),
    .evt_data       (evt_data[1]),
    .err_pulse      (err_pulse[1]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[1]),
    .done_tag       (slice_done_tag[1]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[1]),
    .ring_in_data   (ring_data[1]),
    .ring_out_valid (ring_valid[2]),
    .ring_out_data  (ring_data[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2])
  );

  shadow_slice u_slice2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd2),
    .evt_valid      (evt_valid[2]),
    .evt_data       (evt_data[2]),
    .err_pulse      (err_pulse[2]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[2]),
    .done_tag       (slice_done_tag[2]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[2]),
    .ring_in_data   (ring_data[2]),
    .ring_out_valid (ring_valid[3]),
    .ring_out_data  (ring_data[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3])
  );

  shadow_slice u_slice3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd3),
    .evt_valid      (evt_valid[3]),
    .evt_data       (evt_data[3]),
    .err_pulse      (err_pulse[3]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[3]),
    .done_tag       (slice_done_tag[3]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[3]),
    .ring_in_data   (ring_data[3]),
    .ring_out_valid (ring_valid[4]),
    .ring_out_data  (ring_data[4]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4])
  );

  shadow_slice u_slice4 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd4),
    .evt_valid      (evt_valid[4]),
    .evt_data       (evt_data[4]),
    .err_pulse      (err_pulse[4]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[4]),
    .done_tag       (slice_done_tag[4]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[4]),
    .ring_in_data   (ring_data[4]),
    .ring_out_valid (ring_valid[5]),
    .ring_out_data  (ring_data[5]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[4]),
    .scan_out       (scan_chain[5])
  );

  shadow_slice u_slice5 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd5),
    .evt_valid      (evt_valid[5]),
    .evt_data       (evt_data[5]),
    .err_pulse      (err_pulse[5]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[5]),
    .done_tag       (slice_done_tag[5]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[5]),
    .ring_in_data   (ring_data[5]),
    .ring_out_valid (ring_valid[6]),
    .ring_out_data  (ring_data[6]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[5]),
    .scan_out       (scan_chain[6])
  );

  shadow_slice u_slice6 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd6),
    .evt_valid      (evt_valid[6]),
    .evt_data       (evt_data[6]),
    .err_pulse      (err_pulse[6]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[6]),
    .done_tag       (slice_done_tag[6]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[6]),
    .ring_in_data   (ring_data[6]),
    .ring_out_valid (ring_valid[7]),
    .ring_out_data  (ring_data[7]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[6]),
    .scan_out       (scan_chain[7])
  );

  shadow_slice u_slice7 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (slice_core_reset_n),
    .ring_rst_n     (slice_ring_reset_n),
    .slice_id       (3'd7),
    .evt_valid      (evt_valid[7]),
    .evt_data       (evt_data[7]),
    .err_pulse      (err_pulse[7]),
    .issue_valid    (slice_issue_valid),
    .issue_data     (slice_issue_data),
    .done_valid     (slice_done_valid[7]),
    .done_tag       (slice_done_tag[7]),
    .armed          (slice_armed),
    .age_limit      (age_limit),
    .ring_in_valid  (ring_valid[7]),
    .ring_in_data   (ring_data[7]),
    .ring_out_valid (ring_valid[8]),
    .ring_out_data  (ring_data[8]),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[7]),
    .scan_out       (scan_chain[8])
  );

  assign ring_out_valid = ring_valid[8];
  assign ring_out_data  = ring_data[8];

  // ==========================================================================
  // Scan
  // ==========================================================================

  // Chains 4 to 6 hold the top's own flops and are stitched after
  // synthesis, so their pins are tied off here.
  assign scan_out[3:0] = scan_chain[8];
  assign scan_out[6:4] = 3'd0;

endmodule
