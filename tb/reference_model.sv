// ============================================================================
// reference_model.sv: scoreboard of the engine's observable behaviour
// ============================================================================
`timescale 1ns/1ps
module reference_model (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [7:0]       req_valid,
  input  logic [7:0][95:0] req_data,
  input  logic [7:0]       req_ready,
  input  logic [3:0]       trace_valid,
  input  logic [3:0][71:0] trace_data,
  input  logic [3:0]       trace_ready,
  input  logic             err_trigger
);
  import bench_pkg::*;

  // Margins in core cycles. CONTENTION bounds the router wait of one record,
  // NOTICE_DELAY the path from a completion record to the agent's slot.
  localparam int CONTENTION   = 40;
  localparam int NOTICE_DELAY = 16;
  localparam int QUIET        = 64;
  localparam int HISTORY      = 64;
  localparam int FAR          = 32'h3fffffff;

  // Entries of one slice that reach the limit together expire one at a
  // time. Each one queued ahead may hold an expiry back by this many cycles,
  // and each pipeline notice by NOTICE_HOLD more.
  localparam int EXPIRY_SPACING = 4;
  localparam int NOTICE_HOLD    = 2;

  // Flits an agent may issue to other slices while its draws can still
  // reach a slice that is full, before it must have held one of them, for
  // each slice that its draws reach
  localparam int HOLD_DRAWS = 12;

  // The drain after a core reset ends within this many cycles of DRAIN_LIMIT
  // counted from the first edge at which the top runs again
  localparam int RESET_DRAIN_SLACK = 8;

  localparam int EXPECT_LOW  = 0;
  localparam int EXPECT_HIGH = 1;
  localparam int EXPECT_ANY  = 2;

  typedef struct packed {
    logic        known;
    logic [63:0] sharers;
    logic [5:0]  owner;
    logic        owned;
    logic        sharer_check;
    logic        data_check;
    logic [15:0] token;
    logic [1:0]  stream;
  } row_t;

  typedef struct {
    bit          valid;
    logic [1:0]  opcode;
    logic [2:0]  slice;
    logic [7:0]  row;
    logic [15:0] token;
    int          loaded;
    int          expiry_lo;
    int          expiry_hi;
    bit          racing;
    bit          aged;
    bit          taken;
  } transaction_t;

  typedef struct {
    event_t     captured;
    event_t     alternate;
    logic [2:0] first_class;
    int         lo;
    int         hi;
    int         stream;
  } candidate_t;

  typedef struct {
    int lo;
    int hi;
    int accepted;
    bit exact;
  } window_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  int  cycle        = 0;
  bit  checking     = 0;
  bit  in_reset     = 1;
  int  reset_take   = 0;
  int  reset_rise   = -FAR;
  bit  rise_pending = 0;

  // Core reset path: two synchronizer flops, the top's reset register, the
  // slices' reset register and the port-open registers
  bit  sync_first     = 0;
  bit  sync_second    = 0;
  bit  top_running    = 0;
  bit  slices_running = 0;
  bit  ports_open     = 0;

  layout_t     layout;
  logic [15:0] drain_limit;
  logic [7:0]  age_limit;
  logic [31:0] agent_control [8];
  logic [31:0] agent_mix     [8];
  logic [15:0] agent_seed    [8];

  int run_state     = IDLE;
  bit arming        = 0;
  int arm_lo        = FAR;
  int arm_hi        = -FAR;
  int exit_lo       = FAR;
  int exit_hi       = -FAR;
  int drain_lo      = 0;
  int drain_hi      = 0;
  bit reset_drain   = 0;
  int reset_exit_lo = FAR;
  int reset_exit_hi = -FAR;
  int last_outstanding_change = 0;

  row_t         rows          [8][256];
  transaction_t transactions  [8][8];
  int           slot_freed_at [8][8];
  int           burst_end     [8];
  int           burst_agent   [8][$];
  int           burst_slot    [8][$];
  int           burst_loaded  [8][$];
  logic [7:0]   race_slices   = '0;
  logic [7:0]   idle_emptied  = '0;
  int           race_errors   [8];
  int           races         = 0;

  logic [7:0][7:0][31:0] counts;
  logic [9:0][31:0]      top_counts;
  logic [7:0][7:0][31:0] count_history [HISTORY];
  logic [9:0][31:0]      top_history   [HISTORY];
  logic [7:0][7:0][31:0] lower_counts;
  logic [9:0][31:0]      lower_top;

  int         uncertain_events      [8];
  int         uncertain_completions [8];
  candidate_t candidates [8][$];
  logic [4:0] classes_seen [8];
  logic [4:0] classes_mark;
  int last_slice_record [8];
  int last_slice_error  [8];
  int last_table_change [8];
  int last_accept        = -FAR;
  int last_stream_accept [4];
  int last_flit          [8];
  int last_agent_change  = -FAR;

  int      trigger_expect = EXPECT_LOW;
  window_t trigger_pending [$];
  window_t recent_errors   [$];
  bit      trigger_before   = 0;
  bit      clear_open     = 0;
  int      clear_lo       = 0;
  bit      trigger_at_sent = 0;
  int      worst_latency  = 0;
  int      latencies      = 0;

  logic [12:0] sequence_next [8];
  int          last_transfer [8];
  bit          room_certain_slot [8];
  int          room_count [8][8];
  int          gap_offset  = -FAR;
  bit          issue_offset_known = 0;
  int          issue_offset = 0;
  bit          earlier_valid [8];
  logic [7:0]  earlier_valid_all = '0;
  bit          earlier_taken [8];
  flit_t       earlier_flit  [8];
  logic [255:0] aliases_seen [8];
  logic [3:0]   opcodes_seen [8];
  logic [255:0] gaps_seen    [8];
  int           draws        [8];
  int           exact_gaps   = 0;
  int           issued_total [8];
  int           enabled_cycles [8];
  int           draws_past_full [8];

  int access_sent = 0;

  initial clear_state();

  // --------------------------------------------------------------------------
  // Reset of the model
  // --------------------------------------------------------------------------
  function automatic void clear_state();
    layout      = '0;
    drain_limit = 16'd4095;
    age_limit   = 8'd255;
    run_state   = IDLE;
    arming      = 1'b0;
    arm_lo      = FAR;
    arm_hi      = -FAR;
    exit_lo     = FAR;
    exit_hi     = -FAR;
    reset_drain   = 1'b0;
    reset_exit_lo = FAR;
    reset_exit_hi = -FAR;
    for (int a = 0; a < 8; a++) begin
      agent_control[a] = '0;
      agent_mix[a]     = '0;
      agent_seed[a]    = '0;
      sequence_next[a] = 13'd1;
      last_transfer[a] = -FAR;
      last_flit[a]     = -FAR;
      earlier_valid[a]    = 1'b0;
      earlier_taken[a]    = 1'b0;
      earlier_flit[a]     = '0;
      room_certain_slot[a] = 1'b0;
      issued_total[a]      = 0;
      enabled_cycles[a]    = 0;
      draws_past_full[a]   = 0;
      clear_draw_stats(a);
      for (int s = 0; s < 8; s++) begin
        transactions[a][s] = '{default: 0};
        slot_freed_at[a][s] = -FAR;
        room_count[a][s]   = 0;
      end
    end
    for (int s = 0; s < 8; s++) begin
      for (int r = 0; r < 256; r++) rows[s][r] = '0;
      candidates[s].delete();
      uncertain_events[s]      = 0;
      uncertain_completions[s] = 0;
      classes_seen[s]      = '0;
      last_slice_record[s] = -FAR;
      last_slice_error[s]  = -FAR;
      last_table_change[s] = cycle;
      burst_end[s]         = -FAR;
      race_errors[s]       = 0;
      burst_agent[s].delete();
      burst_slot[s].delete();
      burst_loaded[s].delete();
    end
    for (int k = 0; k < 4; k++) last_stream_accept[k] = cycle;
    counts             = '0;
    top_counts         = '0;
    lower_counts       = '0;
    lower_top          = '0;
    for (int h = 0; h < HISTORY; h++) begin
      count_history[h] = '0;
      top_history[h]   = '0;
    end
    classes_mark       = '0;
    idle_emptied       = '0;
    last_accept        = -FAR;
    last_agent_change  = cycle;
    trigger_expect     = EXPECT_LOW;
    trigger_pending.delete();
    recent_errors.delete();
    trigger_before       = 1'b0;
    clear_open         = 1'b0;
    issue_offset_known = 1'b0;
  endfunction

  function automatic void clear_draw_stats(int a);
    aliases_seen[a] = '0;
    opcodes_seen[a] = '0;
    gaps_seen[a]    = '0;
    draws[a]        = 0;
  endfunction

  // --------------------------------------------------------------------------
  // Cycle by cycle
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    bit closed, top_reset;
    cycle++;

    // Reset path, from the values before this edge
    closed         = !ports_open;
    top_reset      = !top_running;
    ports_open     = sync_second && slices_running;
    slices_running = top_running;
    top_running    = sync_second;
    sync_second    = sync_first;
    sync_first     = core_rst_n;

    // Edge 1 of the rise
    if (core_rst_n && rise_pending) reset_rise = cycle;
    rise_pending = !core_rst_n;

    // Ports close one edge before the top's logic takes reset
    if (checking && closed) begin
      if (req_valid != '0) fail($sformatf("req_valid %02h while core reset holds the ports closed", req_valid));
      if (trace_ready != '0) fail($sformatf("trace_ready %01h while core reset holds the ports closed", trace_ready));
    end

    if (top_reset) begin
      if (!in_reset) begin
        in_reset   = 1'b1;
        reset_take = cycle;
        clear_state();
      end
      if (checking && err_trigger && cycle > reset_take) fail("err_trigger high during core reset");
    end else begin
      if (in_reset) leave_reset();
      if (checking) begin
        if (closed) begin
          for (int k = 0; k < 4; k++) last_stream_accept[k] = cycle;
        end else begin
          watch_ready();
          watch_requests();
          watch_trace();
        end
        ageing();
        drain_exit();
        if (run_state == ARMED)
          for (int a = 0; a < 8; a++) if (agent_control[a][0]) enabled_cycles[a]++;
        watch_trigger();
      end
    end
    if (closed || top_reset) begin
      for (int a = 0; a < 8; a++) begin
        earlier_valid[a] = 1'b0;
        earlier_taken[a] = 1'b0;
      end
      earlier_valid_all = '0;
    end
    count_history[cycle % HISTORY] = counts;
    top_history[cycle % HISTORY]   = top_counts;
  end

  // The top runs again draining, with the slices' armed input low, whatever
  // the agents held before the reset
  function automatic void leave_reset();
    in_reset    = 1'b0;
    run_state   = DRAINING;
    reset_drain = 1'b1;
    drain_lo    = cycle;
    drain_hi    = cycle;
    exit_lo     = FAR;
    exit_hi     = -FAR;
    for (int k = 0; k < 4; k++) last_stream_accept[k] = cycle;
  endfunction

  // --------------------------------------------------------------------------
  // Trace stream ready
  // --------------------------------------------------------------------------
  function automatic void watch_ready();
    int since = cycle - reset_rise;
    if (since == 8 && trace_ready != 4'hF)
      fail($sformatf("trace_ready %01h eight edges after core reset", trace_ready));
    if (since <= 8) return;
    for (int k = 0; k < 4; k++)
      if (!trace_ready[k] && cycle - last_stream_accept[k] > 32)
        fail($sformatf("trace%0d_ready low with nothing accepted for %0d cycles", k, cycle - last_stream_accept[k]));
  endfunction

  // --------------------------------------------------------------------------
  // Request ports
  // --------------------------------------------------------------------------
  function automatic void watch_requests();
    if (req_valid == '0 && earlier_valid_all == '0) return;
    for (int a = 0; a < 8; a++) begin
      flit_t flit;
      flit = flit_t'(req_data[a]);
      if (earlier_valid[a] && !earlier_taken[a]) begin
        if (!req_valid[a]) fail($sformatf("req%0d_valid fell before its transfer", a));
        else if (flit != earlier_flit[a]) fail($sformatf("req%0d_data changed before its transfer", a));
      end else if (req_valid[a]) begin
        check_flit(a, flit, cycle - 1);
      end
      if (req_valid[a] && req_ready[a]) transfer(a);
      earlier_valid[a] = req_valid[a];
      earlier_taken[a] = req_valid[a] && req_ready[a];
      earlier_flit[a]  = flit;
    end
    earlier_valid_all = req_valid;
  endfunction

  function automatic int agent_slice_count(int a, int slice, int since);
    int n = 0;
    for (int s = 0; s < 8; s++)
      if ((transactions[a][s].valid || slot_freed_at[a][s] > since) && transactions[a][s].slice == slice) n++;
    return n;
  endfunction

  function automatic void transfer(int a);
    int free_certain = 0;
    last_transfer[a] = cycle;
    for (int s = 0; s < 8; s++)
      if (!transactions[a][s].valid && slot_freed_at[a][s] <= cycle - NOTICE_DELAY) free_certain++;
    room_certain_slot[a] = free_certain > 0;
    for (int x = 0; x < 8; x++) room_count[a][x] = agent_slice_count(a, x, cycle - NOTICE_DELAY);
  endfunction

  function automatic void check_flit(int a, flit_t flit, int loaded);
    logic [31:0] control;
    logic [10:0] key;
    int slot, slice, row, count, gap, field;
    bit room, drawable;
    string who;
    who     = $sformatf("agent %0d flit %024h", a, flit);
    control = agent_control[a];
    top_counts[2 + a]++;
    issued_total[a]++;
    last_flit[a]      = loaded;
    last_agent_change = loaded;

    // Run state and enable
    if (arming) begin
      arming = 1'b0;
      arm_hi = loaded;
      enter_armed();
    end
    if (run_state != ARMED) fail($sformatf("%s issued while the run state is %0d", who, run_state));
    if (!control[0]) fail($sformatf("%s issued while disabled", who));

    // Opcode and tag
    if (!mix_has(a, flit.opcode)) fail($sformatf("%s opcode %0d is not in AGENT_MIX %08h", who, flit.opcode, agent_mix[a]));
    if (flit.tag[5:3] != a[2:0]) fail($sformatf("%s carries agent %0d in its tag", who, flit.tag[5:3]));
    slot = flit.tag[2:0];
    if (transactions[a][slot].valid) fail($sformatf("%s reuses outstanding slot %0d", who, slot));
    for (int j = 0; j < slot; j++)
      if (!transactions[a][j].valid && slot_freed_at[a][j] <= loaded - NOTICE_DELAY)
        fail($sformatf("%s takes slot %0d while slot %0d is free", who, slot, j));

    // Address
    if (flit.line[39:20] != layout.region)
      fail($sformatf("%s region %05h differs from REGION %05h", who, flit.line[39:20], layout.region));
    if (!line_key(layout, flit.line, key)) begin
      fail($sformatf("%s line %010h is not tracked", who, flit.line));
      return;
    end

    // The line is keyed by the lowest slot with its set index, but the agent
    // may have drawn any slot that holds that index
    drawable = 1'b0;
    for (int s = 0; s < 8; s++)
      if ((3'(s) & ~control[18:16]) == 3'd0 && layout.set_index[s] == flit.line[11:0]) drawable = 1'b1;
    if (!drawable)
      fail($sformatf("%s set index %03h is in no slot of slot mask %0d", who, flit.line[11:0], control[18:16]));
    if ((flit.line[19:12] & ~control[31:24]) != 0)
      fail($sformatf("%s alias %02h outside alias mask %02h", who, flit.line[19:12], control[31:24]));
    slice = key_slice(key);
    row   = key_row(key);

    // Token
    if (flit.opcode == OP_RFO || flit.opcode == OP_WB) begin
      if (flit.token != {a[2:0], sequence_next[a]})
        fail($sformatf("%s token %04h, expected %04h", who, flit.token, {a[2:0], sequence_next[a]}));
      sequence_next[a] = sequence_next[a] == 13'd8191 ? 13'd1 : sequence_next[a] + 13'd1;
    end else if (flit.token != 16'd0) begin
      fail($sformatf("%s token %04h on a read or flush", who, flit.token));
    end

    // Issue time
    if (!issue_offset_known) begin
      issue_offset_known = 1'b1;
      issue_offset       = loaded - int'(flit.issued);
      if (issue_offset < reset_rise - 3 || issue_offset > reset_rise + 8)
        fail($sformatf("%s issued %0d does not follow the cycle counter from reset", who, flit.issued));
    end else if (loaded - int'(flit.issued) != issue_offset) begin
      fail($sformatf("%s issued %0d, cycle counter gives %0d", who, flit.issued, loaded - issue_offset));
    end

    // Partition limit
    count = 0;
    for (int s = 0; s < 8; s++)
      if (transactions[a][s].valid && transactions[a][s].slice == slice) count++;
    if (count >= PARTITION) fail($sformatf("%s exceeds %0d outstanding in slice %0d", who, PARTITION, slice));
    held_draws(a, slice, control);

    // Issue gap
    if (last_transfer[a] > -FAR) begin
      gap   = loaded - last_transfer[a];
      field = control[15:8];
      room  = room_certain_slot[a] && room_count[a][slice] < PARTITION;
      if (!control[1]) begin
        if (room && gap_offset == -FAR) begin
          gap_offset = gap - field;
          if (gap_offset < 0 || gap_offset > 4) fail($sformatf("%s gap %0d for a gap field of %0d", who, gap, field));
        end else if (gap_offset > -FAR) begin
          if (room && gap - field != gap_offset)
            fail($sformatf("%s gap %0d, expected %0d", who, gap, field + gap_offset));
          if (!room && gap - field < gap_offset)
            fail($sformatf("%s gap %0d shorter than %0d", who, gap, field + gap_offset));
          if (room) exact_gaps++;
        end
      end else if (gap_offset > -FAR) begin
        if (gap < gap_offset) fail($sformatf("%s random gap %0d below the minimum", who, gap - gap_offset));
        if (room && (((gap - gap_offset) & ~field) != 0 || gap - gap_offset > 255))
          fail($sformatf("%s random gap %0d is not within gap field %02h", who, gap - gap_offset, field));
        if (room && gap - gap_offset <= 255) gaps_seen[a][gap - gap_offset] = 1'b1;
      end
    end

    // Draw statistics
    aliases_seen[a][flit.line[19:12]] = 1'b1;
    opcodes_seen[a][flit.opcode]      = 1'b1;
    draws[a]++;

    // Table entry
    transactions[a][slot] = '{valid: 1'b1, opcode: flit.opcode, slice: slice[2:0], row: row[7:0],
                              token: flit.token, loaded: loaded, expiry_lo: 0, expiry_hi: 0,
                              racing: race_slices[slice], aged: 1'b0, taken: 1'b0};
    if (age_limit != 0) begin
      transactions[a][slot].expiry_lo = loaded + 3 + 16 * (int'(age_limit) - 1) + 1;
      transactions[a][slot].expiry_hi = loaded + 3 + 16 * int'(age_limit) + 10;
    end
    last_table_change[slice] = loaded;
  endfunction

  // A drawn request is held until its slice has room, so an agent whose
  // draws can reach a full slice soon stops on one of them.
  function automatic void held_draws(int a, int slice, logic [31:0] control);
    logic [2:0] reach;
    int count [8];
    bit blocked;
    reach = control[18:16];
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (control[24 + bit_index]) reach[bit_index < 6 ? bit_index % 3 : bit_index - 6] = 1'b1;
    for (int x = 0; x < 8; x++) count[x] = 0;
    for (int s = 0; s < 8; s++) if (transactions[a][s].valid) count[transactions[a][s].slice]++;
    blocked = 1'b0;
    for (int x = 0; x < 8; x++)
      if (x != slice && count[x] >= PARTITION && (3'(x) & ~reach) == 3'd0) blocked = 1'b1;
    if (!blocked) begin
      draws_past_full[a] = 0;
      return;
    end
    draws_past_full[a]++;
    if (draws_past_full[a] == HOLD_DRAWS << $countones(reach))
      fail($sformatf("agent %0d issued %0d flits past a full slice without holding a draw for it", a,
                     draws_past_full[a]));
  endfunction

  function automatic bit mix_has(int a, logic [1:0] opcode);
    for (int n = 0; n < 16; n++)
      if (agent_mix[a][2*n +: 2] == opcode) return 1'b1;
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Trace streams
  // --------------------------------------------------------------------------
  function automatic void watch_trace();
    bit busy_before;
    logic [3:0] taken;
    int slice_of [4];
    logic [10:0] key;
    taken       = trace_valid & trace_ready;
    if (taken == '0) return;
    busy_before = last_accept >= cycle - 12;
    for (int k = 0; k < 4; k++) begin
      record_t record;
      record = record_t'(trace_data[k]);
      slice_of[k] = line_key(layout, record.line, key) ? int'(key_slice(key)) : -1 - k;
    end
    for (int k = 0; k < 4; k++)
      if (taken[k]) begin
        bit contended;
        contended = busy_before;
        for (int j = 0; j < 4; j++)
          if (j != k && taken[j] && slice_of[j] == slice_of[k]) contended = 1'b1;
        last_stream_accept[k] = cycle;
        record_in(k, record_t'(trace_data[k]), cycle, contended);
      end
    last_accept = cycle;
  endfunction

  function automatic void record_in(int k, record_t record, int accepted, bit contended);
    logic [10:0] key;
    int slice, row, agent, slot, lag;
    bit is_completion, matched, inflight_token, leaving;
    row_t state;
    logic [4:0] classes;
    event_t failed;
    transaction_t own;

    // The set slots are invalid in the drain after a core reset, so every
    // record then is untracked and reaches no slice
    top_counts[0]++;
    if (reset_drain || !line_key(layout, record.line, key)) begin
      top_counts[1]++;
      return;
    end
    slice = key_slice(key);
    row   = key_row(key);
    last_slice_record[slice] = accepted;
    if (accepted >= arm_lo && accepted <= arm_hi)
      fail($sformatf("bench: record on stream %0d while the engine arms", k));
    if (run_state == IDLE) begin
      counts[slice][COUNT_DROPPED]++;
      return;
    end
    is_completion = record.kind >= CMP_RD;
    leaving       = accepted >= exit_lo && accepted <= exit_hi;

    // Near the end of draining a record may be checked or dropped
    if (leaving) begin
      uncertain_events[slice]++;
      if (is_completion) uncertain_completions[slice]++;
    end else begin
      counts[slice][COUNT_EVENTS]++;
      if (is_completion) counts[slice][COUNT_COMPLETIONS]++;
    end
    lag = 3 + (contended ? CONTENTION : 0);

    // Table match when the record enters the slice. A completion that meets
    // its entry's expiry frees the entry either way, and the age error may
    // or may not be raised.
    matched = 1'b0;
    own     = '{default: 0};
    agent   = record.tag[5:3];
    slot    = record.tag[2:0];
    if (is_completion && record.has_tag) begin
      own = transactions[agent][slot];
      matched = own.valid && own.slice == slice && own.row == row && opcode_matches(own.opcode, record.kind);
      if (matched && !own.aged && own.expiry_lo != 0 && accepted + lag >= own.expiry_lo - 2) begin
        if (own.racing) race_error(slice, accepted, accepted + lag);
        else fail($sformatf("bench: completion of agent %0d slot %0d races its age expiry", agent, slot));
      end
      if (matched && own.aged && !own.racing && accepted + 3 <= own.expiry_hi + 2)
        fail($sformatf("bench: completion of agent %0d slot %0d races its age expiry", agent, slot));
    end

    // A write taken by a snoop was committed there and may have been
    // replaced since, so its token no longer covers a read
    inflight_token = 1'b0;
    if (record.kind == CMP_RD)
      for (int a = 0; a < 8; a++)
        for (int s = 0; s < 8; s++)
          if (transactions[a][s].valid && !transactions[a][s].taken && transactions[a][s].slice == slice &&
              transactions[a][s].row == row && transactions[a][s].token == record.token &&
              (transactions[a][s].opcode == OP_RFO || transactions[a][s].opcode == OP_WB))
            inflight_token = 1'b1;

    // State change
    state = rows[slice][row];
    case (record.kind)
      GRANT_S: state.sharers[record.tile] = 1'b1;
      GRANT_E: begin
        state.sharers[record.tile] = 1'b1;
        state.owner        = record.tile;
        state.owned        = 1'b1;
        state.sharer_check = 1'b1;
      end
      SNOOP_INV, BACK_INV: begin
        state.sharers[record.tile] = 1'b0;
        if (state.owner == record.tile) state.owned = 1'b0;
      end
      SNOOP_DOWN: if (state.owner == record.tile) state.owned = 1'b0;
      CMP_WR: if (!(matched && own.taken)) begin
        state.token      = record.token;
        state.data_check = 1'b1;
      end
      default: ;
    endcase

    // A snoop that carries a token commits the write whose data the home took
    if (record.kind >= SNOOP_INV && record.kind <= BACK_INV && record.token != 16'd0) begin
      state.token      = record.token;
      state.data_check = 1'b1;
      take_writes(slice, row, record.token);
    end

    // Checks
    classes    = '0;
    classes[0] = is_completion && state.owned && state.sharer_check &&
                 ((state.sharers & ~(64'd1 << state.owner)) != 64'd0);
    classes[1] = (record.kind == CMP_RD && state.data_check && record.token != state.token && !inflight_token) ||
                 (record.kind == CMP_WR && record.has_tag && matched && record.token != own.token);
    classes[2] = state.known && state.stream != k[1:0];
    classes[4] = is_completion && record.has_tag && !matched;
    if (!state.known) begin
      state.known  = 1'b1;
      state.stream = k[1:0];
    end
    rows[slice][row] = state;

    // Entry freed by its completion, which may hold back a queued expiry
    if (matched && burst_end[slice] >= accepted) stretch_burst(slice, burst_end[slice] + NOTICE_HOLD);
    if (matched) begin
      transactions[agent][slot].valid = 1'b0;
      slot_freed_at[agent][slot]      = accepted + lag - 3;
      last_table_change[slice]        = accepted + lag;
      last_agent_change               = accepted + lag;
      last_outstanding_change         = accepted;
    end

    if (classes != '0 && leaving) fail($sformatf("bench: failing record on stream %0d as draining ends", k));
    if (classes != '0) begin
      failed = '{stream: k[1:0], tag: record.tag, has_tag: record.has_tag, token: record.token, row: row[7:0],
             tile: record.tile, kind: record.kind};
      raise(slice, failed, failed, classes, accepted + 5, accepted + 5 + (contended ? CONTENTION : 0), k,
            accepted, !contended);
    end
  endfunction

  function automatic void take_writes(int slice, int row, logic [15:0] token);
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++)
        if (transactions[a][s].valid && transactions[a][s].slice == slice && transactions[a][s].row == row &&
            (transactions[a][s].opcode == OP_RFO || transactions[a][s].opcode == OP_WB) &&
            transactions[a][s].token == token)
          transactions[a][s].taken = 1'b1;
  endfunction

  // --------------------------------------------------------------------------
  // Errors
  // --------------------------------------------------------------------------
  function automatic void raise(int slice, event_t failed, event_t alternate, logic [4:0] classes, int lo, int hi,
                                int stream, int accepted, bit exact);
    candidate_t candidate;
    window_t    window;
    int first, min_hi;
    bit add;
    first = 0;
    for (int c = 4; c >= 0; c--)
      if (classes[c]) begin
        counts[slice][COUNT_ERRORS + c]++;
        first = c + 1;
      end
    classes_seen[slice] |= classes;
    classes_mark        |= classes;
    last_slice_error[slice] = hi + 4;

    // Capture candidates: every error that may reach S3 ahead of the others
    candidate = '{captured: failed, alternate: alternate, first_class: first[2:0], lo: lo, hi: hi, stream: stream};
    add = 1'b1;
    if (candidates[slice].size() > 0) begin
      min_hi = FAR;
      foreach (candidates[slice][i]) begin
        if (candidates[slice][i].hi < min_hi) min_hi = candidates[slice][i].hi;
        if (stream >= 0 && candidates[slice][i].stream == stream) add = 1'b0;
      end
      if (lo > min_hi) add = 1'b0;
    end
    if (add) candidates[slice].push_back(candidate);

    // Trigger
    window = '{lo: lo + 2, hi: hi + 2 + (stream < 0 ? 8 : 0), accepted: accepted, exact: exact};
    recent_errors.push_back(window);
    while (recent_errors.size() > 64) void'(recent_errors.pop_front());
    if (trigger_expect == EXPECT_LOW) trigger_pending.push_back(window);
  endfunction

  function automatic void ageing();
    if (age_limit == 0 || run_state == IDLE) return;
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++)
        if (transactions[a][s].valid && transactions[a][s].expiry_lo != 0 && cycle >= transactions[a][s].expiry_lo)
          expire(a, s);
  endfunction

  // An aged entry stays in the table, holds its slot and never expires again
  function automatic void expire(int a, int s);
    transaction_t entry;
    event_t failed, alternate;
    int bound;
    entry = transactions[a][s];
    transactions[a][s].aged      = 1'b1;
    transactions[a][s].expiry_lo = 0;
    bound = queue_expiry(entry.slice, a, s, entry.expiry_hi);
    if (entry.racing) begin
      race_error(entry.slice, entry.expiry_lo, bound);
      return;
    end
    failed = '{stream: 2'd0, tag: {a[2:0], s[2:0]}, has_tag: 1'b1, token: entry.token, row: entry.row, tile: 6'd0,
           kind: completion_kind(entry.opcode)};
    alternate = failed;
    if (entry.opcode == OP_RD || entry.opcode == OP_FL) alternate.token = {a[2:0], 13'd0};
    raise(entry.slice, failed, alternate, 5'b01000, entry.expiry_lo, bound, -1, -1, 1'b0);
  endfunction

  // Latest cycle at which an expiry can have taken place, with the entries
  // queued ahead of it in the same slice
  function automatic int queue_expiry(int slice, int a, int s, int own_bound);
    int bound;
    if (burst_end[slice] < cycle) begin
      burst_agent[slice].delete();
      burst_slot[slice].delete();
      burst_loaded[slice].delete();
    end
    bound = burst_end[slice] + EXPIRY_SPACING;
    if (own_bound > bound) bound = own_bound;
    burst_agent[slice].push_back(a);
    burst_slot[slice].push_back(s);
    burst_loaded[slice].push_back(transactions[a][s].loaded);
    stretch_burst(slice, bound);
    return bound;
  endfunction

  function automatic void stretch_burst(int slice, int bound);
    burst_end[slice] = bound;
    foreach (burst_agent[slice][i]) begin
      int a = burst_agent[slice][i];
      int s = burst_slot[slice][i];
      if (!transactions[a][s].valid || !transactions[a][s].aged || transactions[a][s].loaded != burst_loaded[slice][i])
        continue;
      transactions[a][s].expiry_hi = bound;
    end
    if (last_slice_error[slice] < bound + 4) last_slice_error[slice] = bound + 4;
  endfunction

  // An age error that a completion at the same time may or may not have
  // prevented
  function automatic void race_error(int slice, int lo, int hi);
    window_t window;
    races++;
    race_errors[slice]++;
    window = '{lo: lo, hi: hi + 12, accepted: -1, exact: 1'b0};
    recent_errors.push_back(window);
    trigger_expect = EXPECT_ANY;
    if (last_slice_error[slice] < hi + 4) last_slice_error[slice] = hi + 4;
  endfunction

  // --------------------------------------------------------------------------
  // Error trigger
  // --------------------------------------------------------------------------
  function automatic void watch_trigger();
    int edge_index, earliest, chosen;
    bit level;
    edge_index = cycle - 1;
    level          = err_trigger;
    if (clear_open || trigger_expect == EXPECT_ANY) begin
      trigger_before = level;
      return;
    end
    if (trigger_expect == EXPECT_HIGH) begin
      if (!level) begin
        fail("err_trigger fell without a clear");
        trigger_expect = EXPECT_ANY;
      end
    end else if (level) begin
      chosen   = -1;
      earliest = FAR;
      foreach (trigger_pending[i])
        if (trigger_pending[i].lo <= edge_index && trigger_pending[i].lo < earliest) begin
          earliest = trigger_pending[i].lo;
          chosen   = i;
        end
      if (chosen < 0) begin
        fail($sformatf("err_trigger high after edge %0d with no error predicted", edge_index));
        trigger_expect = EXPECT_ANY;
      end else begin
        if (trigger_pending[chosen].exact) begin
          int latency = edge_index - trigger_pending[chosen].accepted + 1;
          latencies++;
          if (latency > worst_latency) worst_latency = latency;
        end
        trigger_expect = EXPECT_HIGH;
        trigger_pending.delete();
      end
    end else begin
      for (int i = trigger_pending.size() - 1; i >= 0; i--)
        if (trigger_pending[i].hi < edge_index) begin
          fail($sformatf("err_trigger not raised by edge %0d for a record taken at edge %0d",
                         trigger_pending[i].hi, trigger_pending[i].accepted));
          trigger_pending.delete(i);
        end
    end
    trigger_before = level;
  endfunction

  // --------------------------------------------------------------------------
  // Run state
  // --------------------------------------------------------------------------
  function automatic int outstanding_total();
    int n = 0;
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++)
        if (transactions[a][s].valid) n++;
    return n;
  endfunction

  function automatic void drain_exit();
    int lo, hi;
    if (run_state != DRAINING) return;
    if (reset_drain) begin
      reset_exit_lo = drain_lo + int'(drain_limit) - RESET_DRAIN_SLACK;
      reset_exit_hi = drain_hi + int'(drain_limit) + RESET_DRAIN_SLACK;
      exit_lo       = reset_exit_lo;
      exit_hi       = reset_exit_hi;
      if (cycle >= exit_hi) enter_idle();
      return;
    end
    lo = drain_lo + int'(drain_limit) - 2;
    hi = drain_hi + int'(drain_limit) + 8;
    if (outstanding_total() == 0) begin
      int zero_lo, zero_hi;
      zero_lo = last_outstanding_change > drain_lo ? last_outstanding_change : drain_lo;
      zero_hi = (last_outstanding_change > drain_hi ? last_outstanding_change : drain_hi) + 30;
      if (zero_lo < lo) lo = zero_lo;
      if (zero_hi < hi) hi = zero_hi;
    end
    exit_lo = lo;
    exit_hi = hi;
    if (cycle >= hi) enter_idle();
  endfunction

  function automatic void enter_idle();
    run_state    = IDLE;
    reset_drain  = 1'b0;
    idle_emptied = '0;
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++) begin
        if (transactions[a][s].valid) begin
          slot_freed_at[a][s] = cycle;
          idle_emptied[transactions[a][s].slice] = 1'b1;
        end
        transactions[a][s].valid = 1'b0;
      end
    for (int s = 0; s < 8; s++) last_table_change[s] = cycle;
    last_agent_change = cycle;
  endfunction

  function automatic void enter_armed();
    run_state = ARMED;
    for (int s = 0; s < 8; s++)
      for (int r = 0; r < 256; r++) rows[s][r] = '0;
    for (int a = 0; a < 8; a++) begin
      sequence_next[a] = 13'd1;
      last_transfer[a] = -FAR;
      for (int s = 0; s < 8; s++) transactions[a][s].valid = 1'b0;
    end
  endfunction

  // --------------------------------------------------------------------------
  // Ring accesses
  // --------------------------------------------------------------------------
  function automatic void access_begin(int node, logic [1:0] operation, logic [7:0] address, logic [31:0] data);
    access_sent     = cycle;
    lower_counts    = count_history[(cycle + HISTORY * 1024 - 48) % HISTORY];
    lower_top       = top_history[(cycle + HISTORY * 1024 - 8) % HISTORY];
    trigger_at_sent = err_trigger;
    if (node == TOP_NODE && operation == RING_WRITE && address == REG_TRIGGER && data[0]) begin
      clear_open = 1'b1;
      clear_lo   = cycle;
    end
    if (node == TOP_NODE && operation == RING_WRITE && address == REG_RUN_CONTROL && data[0] && run_state == IDLE &&
        !in_reset) begin
      arming = 1'b1;
      arm_lo = cycle;
      arm_hi = FAR;
    end
  endfunction

  function automatic void expect_status(string what, logic [1:0] status, logic [1:0] expected);
    if (status != expected) fail($sformatf("%s: status %0d, expected %0d", what, status, expected));
  endfunction

  function automatic void expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value != expected) fail($sformatf("%s: read %08h, expected %08h", what, value, expected));
  endfunction

  function automatic void expect_range(string what, logic [31:0] value, logic [31:0] lo, logic [31:0] hi);
    if (value < lo || value > hi) fail($sformatf("%s: read %0d, expected %0d to %0d", what, value, lo, hi));
  endfunction

  function automatic logic [31:0] config_mask(logic [7:0] address);
    if (address == REG_DRAIN_LIMIT) return 32'h0000_FFFF;
    if (address == REG_AGE_LIMIT) return 32'h0000_00FF;
    if (address == REG_REGION) return 32'h000F_FFFF;
    if (address >= REG_SET_SLOT && address < REG_AGENT_CONTROL) return 32'h8000_0FFF;
    if (address >= REG_AGENT_CONTROL && address < REG_RECORDS_ACCEPTED)
      case (address[1:0])
        2'd0: return 32'hFF07_FF03;
        2'd1: return 32'hFFFF_FFFF;
        2'd2: return 32'h0000_FFFF;
        default: return 32'h0;
      endcase
    return 32'h0;
  endfunction

  function automatic logic [31:0] config_value(logic [7:0] address);
    int a;
    if (address == REG_DRAIN_LIMIT) return {16'd0, drain_limit};
    if (address == REG_AGE_LIMIT) return {24'd0, age_limit};
    if (address == REG_REGION) return {12'd0, layout.region};
    if (address >= REG_SET_SLOT && address < REG_AGENT_CONTROL)
      return {layout.set_valid[address[2:0]], 19'd0, layout.set_index[address[2:0]]};
    a = (address - REG_AGENT_CONTROL) / 4;
    case (address[1:0])
      2'd0: return agent_control[a];
      2'd1: return agent_mix[a];
      default: return {16'd0, agent_seed[a]};
    endcase
  endfunction

  function automatic void config_write(logic [7:0] address, logic [31:0] data);
    int a;
    data = data & config_mask(address);
    if (address == REG_DRAIN_LIMIT) drain_limit = data[15:0];
    else if (address == REG_AGE_LIMIT) age_limit = data[7:0];
    else if (address == REG_REGION) layout.region = data[19:0];
    else if (address >= REG_SET_SLOT && address < REG_AGENT_CONTROL) begin
      layout.set_index[address[2:0]] = data[11:0];
      layout.set_valid[address[2:0]] = data[31];
    end else begin
      a = (address - REG_AGENT_CONTROL) / 4;
      case (address[1:0])
        2'd0: agent_control[a] = data;
        2'd1: agent_mix[a] = data;
        default: agent_seed[a] = data[15:0];
      endcase
      clear_draw_stats(a);
    end
  endfunction

  function automatic bit slice_quiet(int slice, int sent);
    return last_slice_record[slice] < sent - QUIET && last_slice_error[slice] < sent && !expiry_near(slice, cycle + 16);
  endfunction

  function automatic bit expiry_near(int slice, int horizon);
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++)
        if (transactions[a][s].valid && transactions[a][s].slice == slice && transactions[a][s].expiry_lo != 0 &&
            transactions[a][s].expiry_lo <= horizon)
          return 1'b1;
    return 1'b0;
  endfunction

  function automatic void access_end(int node, logic [1:0] operation, logic [7:0] address, logic [31:0] data,
                                     logic [1:0] status, logic [31:0] value, bit done);
    int sent, received;
    string what;
    bit write;
    sent     = access_sent;
    received = cycle;
    write    = operation == RING_WRITE;
    what     = $sformatf("%s node %0d address %02h", write ? "write" : "read", node, address);
    if (!done) begin
      clear_open = 1'b0;
      if (arming) trigger_expect = EXPECT_ANY;
      return;
    end

    // Core reset during the access, from the edge at which the top takes it
    if (in_reset && reset_take < sent) begin
      expect_status(what, status, STATUS_IN_RESET);
      clear_open = 1'b0;
      return;
    end
    if (reset_take >= sent - 2 && reset_take <= received + 1) begin
      if (status != STATUS_DONE && status != STATUS_IN_RESET)
        fail($sformatf("%s across a core reset: status %0d", what, status));
      clear_open = 1'b0;
      return;
    end
    if (reset_rise >= sent - 64 && reset_rise <= received && status == STATUS_IN_RESET) begin
      clear_open = 1'b0;
      return;
    end

    if (node == TOP_NODE) top_access(what, address, write, data, status, value, sent, received);
    else slice_access(what, node, address, write, data, status, value, sent, received);
  endfunction

  function automatic void top_access(string what, logic [7:0] address, bit write, logic [31:0] data,
                                     logic [1:0] status, logic [31:0] value, int sent, int received);
    bit is_config, reset_exit;
    reset_exit = received >= reset_exit_lo && sent <= reset_exit_hi;
    is_config = address == REG_DRAIN_LIMIT || address == REG_AGE_LIMIT || address == REG_REGION ||
                (address >= REG_SET_SLOT && address < REG_AGENT_CONTROL) ||
                (address >= REG_AGENT_CONTROL && address < REG_RECORDS_ACCEPTED && address[1:0] != 2'd3);

    // Run control
    if (address == REG_RUN_CONTROL) begin
      if (write) begin
        if (data[0] && reset_exit && status == STATUS_DONE) begin
          if (run_state == DRAINING) enter_idle();
          arming = 1'b0;
          arm_hi = received;
          enter_armed();
        end else if (data[0] && reset_exit) begin
          expect_status(what, status, STATUS_REFUSED);
          arming = 1'b0;
          arm_lo = FAR;
          arm_hi = -FAR;
        end else if (data[0] && run_state == DRAINING) begin
          expect_status(what, status, STATUS_REFUSED);
        end else begin
          expect_status(what, status, STATUS_DONE);
          if (data[0] && (run_state == IDLE || arming)) begin
            if (arming) begin
              arming = 1'b0;
              arm_hi = received;
            end
            enter_armed();
          end else if (!data[0] && run_state == ARMED) begin
            run_state = DRAINING;
            drain_lo  = sent;
            drain_hi  = received;
            exit_lo   = FAR;
            exit_hi   = -FAR;
          end
        end
      end else begin
        expect_status(what, status, STATUS_DONE);
        if (received >= exit_lo && sent <= exit_hi) begin
          if (value != 32'd2 && value != 32'd0) fail($sformatf("%s: run state %0d while draining ends", what, value));
        end else if (arming) begin
          if (value > 32'd1) fail($sformatf("%s: run state %0d while arming", what, value));
        end else begin
          expect_value(what, value, run_state);
        end
      end
      return;
    end

    // Trigger
    if (address == REG_TRIGGER) begin
      expect_status(what, status, STATUS_DONE);
      if (write) begin
        if (data[0]) trigger_cleared(received);
      end else if (trigger_at_sent == err_trigger && !clear_open) begin
        expect_value(what, value, {31'd0, err_trigger});
      end
      return;
    end

    // Configuration
    if (is_config) begin
      if (write) begin
        if (reset_exit && status == STATUS_DONE) begin
          if (run_state == DRAINING) enter_idle();
          config_write(address, data);
        end else if (reset_exit || run_state != IDLE || arming) begin
          expect_status(what, status, STATUS_REFUSED);
        end else begin
          expect_status(what, status, STATUS_DONE);
          config_write(address, data);
        end
      end else begin
        expect_status(what, status, STATUS_DONE);
        expect_value(what, value, config_value(address));
      end
      return;
    end

    // Counters
    if ((address >= REG_AGENT_CONTROL && address < REG_RECORDS_ACCEPTED) ||
        (address >= REG_RECORDS_ACCEPTED && address <= REG_OUTSTANDING)) begin
      expect_status(what, status, write ? STATUS_NO_REG : STATUS_DONE);
      if (write) return;
      if (address < REG_RECORDS_ACCEPTED) begin
        int a = (address - REG_AGENT_CONTROL) / 4;
        if (last_flit[a] < sent - 4) expect_value(what, value, top_counts[2 + a]);
        else expect_range(what, value, lower_top[2 + a], top_counts[2 + a]);
      end else if (address == REG_RECORDS_ACCEPTED || address == REG_RECORDS_UNTRACKED) begin
        int i = address == REG_RECORDS_ACCEPTED ? 0 : 1;
        if (last_accept < sent - 16) expect_value(what, value, top_counts[i]);
        else expect_range(what, value, lower_top[i], top_counts[i]);
      end else if (address == REG_CYCLE_COUNT) begin
        int base = issue_offset_known ? issue_offset : reset_rise;
        int slack = issue_offset_known ? 2 : 8;
        int lo = sent - base - slack;
        expect_range(what, value, lo < 0 ? 32'd0 : 32'(lo), 32'(received - base + slack));
      end else begin
        if (last_agent_change < sent - 24) begin
          logic [31:0] expected = '0;
          for (int a = 0; a < 8; a++) begin
            int n = 0;
            for (int s = 0; s < 8; s++) if (transactions[a][s].valid) n++;
            expected[4*a +: 4] = 4'(n);
          end
          expect_value(what, value, expected);
        end
      end
      return;
    end

    expect_status(what, status, STATUS_NO_REG);
  endfunction

  function automatic void slice_access(string what, int slice, logic [7:0] address, bit write, logic [31:0] data,
                                       logic [1:0] status, logic [31:0] value, int sent, int received);
    if (address == REG_CONTROL) begin
      if (write) begin
        expect_status(what, status, STATUS_DONE);
        if (data[0]) slice_cleared(slice, sent);
      end else if (status != STATUS_DONE && status != STATUS_NO_REG) begin
        fail($sformatf("%s: status %0d", what, status));
      end
      return;
    end
    if (address > REG_INFLIGHT) begin
      expect_status(what, status, STATUS_NO_REG);
      return;
    end
    expect_status(what, status, write ? STATUS_NO_REG : STATUS_DONE);
    if (write) return;

    if (address == REG_ERROR_STATUS || address == REG_ERROR_EVENT_LOW || address == REG_ERROR_EVENT_HIGH) begin
      if (last_slice_error[slice] < sent && !expiry_near(slice, received + 16)) check_capture(what, slice, address, value);
    end else if (address == REG_INFLIGHT) begin
      if (last_table_change[slice] < sent - 24) expect_value(what, value, entries_in(slice));
    end else begin
      int i = address - REG_EVENTS;
      int extra = i == COUNT_COMPLETIONS ? uncertain_completions[slice] :
                  i == COUNT_EVENTS || i == COUNT_DROPPED ? uncertain_events[slice] :
                  i == COUNT_ERRORS + 3 ? race_errors[slice] : 0;
      if (slice_quiet(slice, sent) && extra == 0) expect_value(what, value, counts[slice][i]);
      else if (slice_quiet(slice, sent)) expect_range(what, value, counts[slice][i], counts[slice][i] + extra);
      else expect_range(what, value, lower_counts[slice][i], counts[slice][i] + extra);
    end
  endfunction

  function automatic void check_capture(string what, int slice, logic [7:0] address, logic [31:0] value);
    int min_hi;
    bit found;
    if (candidates[slice].size() == 0) begin
      expect_value(what, value, 32'd0);
      return;
    end
    min_hi = FAR;
    foreach (candidates[slice][i]) if (candidates[slice][i].hi < min_hi) min_hi = candidates[slice][i].hi;
    found = 1'b0;
    foreach (candidates[slice][i]) begin
      candidate_t candidate = candidates[slice][i];
      logic [41:0] event_bits, alternate_bits;
      event_bits = candidate.captured;
      alternate_bits = candidate.alternate;
      if (candidate.lo > min_hi) continue;
      case (address)
        REG_ERROR_STATUS:    found |= value == {23'd0, classes_seen[slice], candidate.first_class, 1'b1};
        REG_ERROR_EVENT_LOW: found |= value == event_bits[31:0] || value == alternate_bits[31:0];
        default:             found |= value == {22'd0, event_bits[41:32]} || value == {22'd0, alternate_bits[41:32]};
      endcase
    end
    if (!found) begin
      candidate_t candidate = candidates[slice][0];
      logic [41:0] event_bits;
      event_bits = candidate.captured;
      fail($sformatf("%s: read %08h, model holds event %011h first class %0d classes %05b", what, value, event_bits,
                     candidate.first_class, classes_seen[slice]));
    end
  endfunction

  function automatic void slice_cleared(int slice, int sent);
    if (last_slice_record[slice] > sent - 48 || last_slice_error[slice] >= sent)
      fail($sformatf("bench: slice %0d cleared during traffic", slice));
    for (int i = 0; i < 8; i++) counts[slice][i] = '0;
    for (int h = 0; h < HISTORY; h++)
      for (int i = 0; i < 8; i++) count_history[h][slice][i] = '0;
    candidates[slice].delete();
    classes_seen[slice]          = '0;
    uncertain_events[slice]      = 0;
    uncertain_completions[slice] = 0;
    race_errors[slice]           = 0;
  endfunction

  function automatic void trigger_cleared(int received);
    bit uncertain = 1'b0;
    clear_open = 1'b0;
    foreach (recent_errors[i])
      if (recent_errors[i].hi >= clear_lo && recent_errors[i].lo <= received) uncertain = 1'b1;
    trigger_pending.delete();
    if (uncertain) begin
      trigger_expect = EXPECT_ANY;
    end else begin
      trigger_expect = EXPECT_LOW;
      foreach (recent_errors[i]) if (recent_errors[i].lo > received) trigger_pending.push_back(recent_errors[i]);
    end
  endfunction

  // --------------------------------------------------------------------------
  // Queries for the test sequences
  // --------------------------------------------------------------------------
  function automatic int outstanding_in(int a);
    int n = 0;
    for (int s = 0; s < 8; s++) if (transactions[a][s].valid) n++;
    return n;
  endfunction

  function automatic int entries_in(int slice);
    int n = 0;
    for (int a = 0; a < 8; a++)
      for (int s = 0; s < 8; s++)
        if (transactions[a][s].valid && transactions[a][s].slice == slice) n++;
    return n;
  endfunction

  // Draw checks at the end of a run
  function automatic void final_checks();
    for (int a = 0; a < 8; a++) begin
      int aliases, opcodes, mixes, gaps;
      logic [3:0] mix_set = '0;
      for (int n = 0; n < 16; n++) mix_set[agent_mix[a][2*n +: 2]] = 1'b1;
      aliases = $countones(aliases_seen[a]);
      opcodes = $countones(opcodes_seen[a]);
      gaps    = $countones(gaps_seen[a]);
      mixes   = $countones(mix_set);
      if (enabled_cycles[a] >= 100 && issued_total[a] == 0)
        fail($sformatf("agent %0d was enabled and armed for %0d cycles and issued nothing", a, enabled_cycles[a]));
      if (draws[a] < 24) continue;
      if ($countones(agent_control[a][31:24]) >= 2 && aliases < 2)
        fail($sformatf("agent %0d drew one alias in %0d flits", a, draws[a]));
      if (mixes >= 2 && opcodes < 2)
        fail($sformatf("agent %0d drew one opcode in %0d flits", a, draws[a]));
      if (agent_control[a][1] && $countones(agent_control[a][15:8]) >= 2 && gaps == 1)
        fail($sformatf("agent %0d drew one random gap in %0d flits", a, draws[a]));
    end
  endfunction

endmodule
