// ============================================================================
// shadow_slice.sv: shadow-directory slice partition top
// ============================================================================
module shadow_slice #(
  parameter int INFLIGHT_ENTRIES = 48  // 16 to 48 in steps of 8
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic [2:0]   slice_id,
  input  logic         evt_valid,
  input  logic [41:0]  evt_data,
  output logic         err_pulse,
  input  logic [7:0]   issue_valid,
  input  logic [231:0] issue_data,
  output logic         done_valid,
  output logic [5:0]   done_tag,
  input  logic         armed,
  input  logic [7:0]   age_limit,
  input  logic         ring_in_valid,
  input  logic [7:0]   ring_in_data,
  output logic         ring_out_valid,
  output logic [7:0]   ring_out_data,
  input  logic         scan_en,
  // The flow stitches the chains, so scan_in has no load in the RTL
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  // Run controls
  logic              run_armed;
  logic [7:0]        run_age_limit;

  // S1 event
  logic              event_valid;
  logic [41:0]       event_data;
  logic [2:0]        event_kind;
  logic [7:0]        event_row;
  logic [15:0]       event_token;
  logic              event_tagged;
  logic [2:0]        event_agent;
  logic [2:0]        event_slot;
  logic              event_known;

  // Issue notices
  logic [7:0]        notice_valid;
  logic [7:0][1:0]   notice_opcode;
  logic [7:0][2:0]   notice_slot;
  logic [7:0][7:0]   notice_row;
  logic [7:0][12:0]  notice_sequence;

  // Table
  logic              tag_matched;
  logic              own_token_matched;
  logic              taken_matched;
  logic              row_token_matched;
  logic              expire_strobe;
  logic [41:0]       expired_event;
  logic [5:0]        inflight;

  // Pipeline
  logic              s3_notice;
  logic              s3_valid;
  logic              s3_checked;
  logic [41:0]       s3_event;
  logic [7:0]        s3_row;
  logic              s3_tag_matched;
  logic              s3_own_token_matched;
  logic              s3_row_token_matched;
  logic [63:0]       state_sharers;
  logic [15:0]       state_token;
  logic [5:0]        state_owner;
  logic              state_owned;
  logic              state_sharer_check;
  logic              state_data_check;
  logic [1:0]        state_stream;

  // S4
  logic [5:1]        error_classes;
  logic              s4_checked;
  logic              s4_completion;
  logic              s4_dropped;
  logic [41:0]       s4_event;

  // Registers
  logic              clear;
  logic              capture_valid;
  logic [2:0]        first_class;
  logic [5:1]        classes_seen;
  logic [41:0]       captured_event;
  logic [31:0]       events;
  logic [31:0]       completions;
  logic [31:0]       dropped;
  logic [5:1][31:0]  errors;

  // Ring access
  logic              access_valid;
  logic              access_write;
  logic [7:0]        access_address;
  logic [31:0]       access_write_data;
  logic [31:0]       access_read_data;
  logic [1:0]        access_status;

  assign scan_out = '0;

  // ==========================================================================
  // Run control registers
  // ==========================================================================

  // Both inputs fan out to every table entry, so they are registered at the
  // slice edge to keep the top's wire out of the ageing compare.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      run_armed     <= 1'b0;
      run_age_limit <= '0;
    end else begin
      run_armed     <= armed;
      run_age_limit <= age_limit;
    end
  end

  // ==========================================================================
  // Input registers
  // ==========================================================================

  slice_ingress u_ingress (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
    .slice_id        (slice_id),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .issue_valid     (issue_valid),
    .issue_data      (issue_data),
    .event_valid     (event_valid),
    .event_data      (event_data),
    .event_kind      (event_kind),
    .event_row       (event_row),
    .event_token     (event_token),
    .event_tagged    (event_tagged),
    .event_agent     (event_agent),
    .event_slot      (event_slot),
    .notice_valid    (notice_valid),
    .notice_opcode   (notice_opcode),
    .notice_slot     (notice_slot),
    .notice_row      (notice_row),
    .notice_sequence (notice_sequence)
  );

  // ==========================================================================
  // In-flight table and row-known flags
  // ==========================================================================

  inflight_table #(
    .INFLIGHT_ENTRIES (INFLIGHT_ENTRIES)
  ) u_table (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .armed             (run_armed),
    .age_limit         (run_age_limit),
    .notice_valid      (notice_valid),
    .notice_opcode     (notice_opcode),
    .notice_slot       (notice_slot),
    .notice_row        (notice_row),
    .notice_sequence   (notice_sequence),
    .lookup_valid      (event_valid),
    .lookup_kind       (event_kind),
    .lookup_tagged     (event_tagged),
    .lookup_agent      (event_agent),
    .lookup_slot       (event_slot),
    .lookup_row        (event_row),
    .lookup_token      (event_token),
    .tag_matched       (tag_matched),
    .own_token_matched (own_token_matched),
    .taken_matched     (taken_matched),
    .row_token_matched (row_token_matched),
    .s3_notice         (s3_notice),
    .s3_tag            (s3_event[39:34]),
    .expire_strobe     (expire_strobe),
    .expired_event     (expired_event),
    .done_valid        (done_valid),
    .done_tag          (done_tag),
    .valid_count       (inflight)
  );

  row_state u_row_state (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .armed      (run_armed),
    .read_row   (event_row),
    .read_known (event_known),
    .set_enable (s3_checked),
    .set_row    (s3_row)
  );

  // ==========================================================================
  // Pipeline and checks
  // ==========================================================================

  state_pipeline u_pipeline (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .armed                (run_armed),
    .s1_valid             (event_valid),
    .s1_event             (event_data),
    .s1_row               (event_row),
    .s1_known             (event_known),
    .s1_tag_matched       (tag_matched),
    .s1_own_token_matched (own_token_matched),
    .s1_taken_matched     (taken_matched),
    .s1_row_token_matched (row_token_matched),
    .s3_notice            (s3_notice),
    .s3_valid             (s3_valid),
    .s3_checked           (s3_checked),
    .s3_event             (s3_event),
    .s3_row               (s3_row),
    .s3_tag_matched       (s3_tag_matched),
    .s3_own_token_matched (s3_own_token_matched),
    .s3_row_token_matched (s3_row_token_matched),
    .state_sharers        (state_sharers),
    .state_token          (state_token),
    .state_owner          (state_owner),
    .state_owned          (state_owned),
    .state_sharer_check   (state_sharer_check),
    .state_data_check     (state_data_check),
    .state_stream         (state_stream)
  );

  coherence_checker u_checker (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .scan_en              (scan_en),
    .s3_valid             (s3_valid),
    .s3_checked           (s3_checked),
    .s3_event             (s3_event),
    .s3_tag_matched       (s3_tag_matched),
    .s3_own_token_matched (s3_own_token_matched),
    .s3_row_token_matched (s3_row_token_matched),
    .state_sharers        (state_sharers),
    .state_token          (state_token),
    .state_owner          (state_owner),
    .state_owned          (state_owned),
    .state_sharer_check   (state_sharer_check),
    .state_data_check     (state_data_check),
    .state_stream         (state_stream),
    .expire_strobe        (expire_strobe),
    .error_classes        (error_classes),
    .err_pulse            (err_pulse),
    .s4_checked           (s4_checked),
    .s4_completion        (s4_completion),
    .s4_dropped           (s4_dropped),
    .s4_event             (s4_event)
  );

  // ==========================================================================
  // Capture, counters and register map
  // ==========================================================================

  error_capture u_capture (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .error_classes  (error_classes),
    .record_event   (s4_event),
    .expired_event  (expired_event),
    .capture_valid  (capture_valid),
    .first_class    (first_class),
    .classes_seen   (classes_seen),
    .captured_event (captured_event)
  );

  slice_counters u_counters (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .clear            (clear),
    .count_event      (s4_checked),
    .count_completion (s4_completion),
    .count_dropped    (s4_dropped),
    .error_classes    (error_classes),
    .events           (events),
    .completions      (completions),
    .dropped          (dropped),
    .errors           (errors)
  );

  slice_registers u_registers (
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status),
    .clear             (clear),
    .capture_valid     (capture_valid),
    .first_class       (first_class),
    .classes_seen      (classes_seen),
    .captured_event    (captured_event),
    .events            (events),
    .completions       (completions),
    .dropped           (dropped),
    .errors            (errors),
    .inflight          (inflight)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  ring_node u_ring_node (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .node_id           ({1'b0, slice_id}),
    .ring_in_valid     (ring_in_valid),
    .ring_in_data      (ring_in_data),
    .ring_out_valid    (ring_out_valid),
    .ring_out_data     (ring_out_data),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_read_data  (access_read_data),
    .access_status     (access_status)
  );

endmodule
