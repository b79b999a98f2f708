// ============================================================================
// fabric_model.sv: core tiles, home directory and trace network
// ============================================================================
`timescale 1ns/1ps
module fabric_model (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [7:0]       req_valid,
  input  logic [7:0][95:0] req_data,
  output logic [7:0]       req_ready,
  output logic [3:0]       trace_valid,
  output logic [3:0][71:0] trace_data,
  input  logic [3:0]       trace_ready
);
  import bench_pkg::*;

  localparam int WAYS = 4;

  // Placement of a tracked line's records on the streams
  localparam int MAP_HASHED  = 0;
  localparam int MAP_ALIGNED = 1;
  localparam int MAP_ROW     = 2;

  // Writeback crossing a read of its data
  localparam int CROSS_OFF         = 0;
  localparam int CROSS_READ_FIRST  = 1;
  localparam int CROSS_WRITE_FIRST = 2;
  localparam int CROSS_ALTERNATE   = 3;

  typedef struct {
    record_t record;
    int      gap;
  } queued_t;

  typedef struct {
    record_t record;
    int      due;
  } deferred_t;

  typedef struct {
    logic [63:0] sharers;
    logic [5:0]  owner;
    logic        owned;
    logic [15:0] token;
  } line_state_t;

  typedef struct {
    int    agent;
    flit_t flit;
    int    due;
  } waiting_t;

  typedef struct {
    int          tile;
    logic [1:0]  opcode;
    logic [39:0] line;
    logic        has_tag;
    logic [5:0]  tag;
    logic [15:0] token;
    logic [15:0] corruption;
    int          crossing_order;
    int          lane;
  } job_t;

  // --------------------------------------------------------------------------
  // Controls
  // --------------------------------------------------------------------------
  layout_t    layout                   = '0;
  int         stream_map               = MAP_HASHED;
  int         ready_percent            = 100;
  int         ready_force   [8]        = '{default: -1};
  bit         accepting                = 0;
  int         overtake_percent         = 0;
  int         overtake_delay           = 0;
  int         answer_delay             = 0;
  int         completion_first_percent = 50;
  bit         hold                     = 0;
  int         crossing                 = CROSS_OFF;
  bit         capture_agent [8]        = '{default: 0};
  int         drop_next     [8]        = '{default: 0};
  int         target_slice  [8]        = '{default: -1};
  int         target_delay  [8]        = '{default: 0};
  int         target_spread [8]        = '{default: 0};
  int         target_keep   [8]        = '{default: -1};
  bit         target_misfit [8]        = '{default: 0};
  int         corrupt_next  [8]        = '{default: 0};
  int         background_percent       = 0;
  bit         fill                     = 0;
  int         untracked_percent        = 0;
  int         idle_percent             = 0;
  logic [7:0] slice_set                = 8'hFF;
  int         lanes                    = 0;
  bit         directory                = 1;
  int         weights       [4]        = '{40, 25, 15, 20};

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------
  queued_t     streams   [4][$];
  record_t     held      [4][$];
  line_state_t lines     [logic [39:0]];
  logic [7:0]  residents [8][$];
  waiting_t    waiting   [$];
  deferred_t   deferred  [$];
  job_t        jobs      [$];
  record_t     lane_records [4][4][$];
  logic [39:0] lane_line    [4][4];
  bit          lane_busy    [4][4] = '{default: '{default: 1'b0}};
  bit          capturing        = 0;
  record_t     capture_buffer [$];
  flit_t       captured  [$];
  int          captured_agent [$];
  int          gap_left  [4]   = '{default: 0};
  bit          gap_set   [4]   = '{default: 0};
  bit          offering  [4]   = '{default: 0};
  int          cycle           = 0;
  logic [15:0] background_token = 16'h0101;
  int          accepted  [4]   = '{default: 0};
  int          received  [8]   = '{default: 0};
  int          target_seen [8] = '{default: 0};
  int          cross_toggle    = 0;
  int          back_invalidations = 0;
  int          crossings       = 0;
  int          overtakes       = 0;
  int          low_edges       = 0;
  logic [3:0]  ready_before    = '0;
  bit          ready_known     = 0;

  // Loop bounds kept in variables so the simulator builds each loop once
  int          tile_count      = 64;
  int          attempt_limit   = 64;

  initial begin
    req_ready   = '0;
    trace_valid = '0;
    trace_data  = '0;
  end

  // --------------------------------------------------------------------------
  // Handshakes at the clock edge
  // --------------------------------------------------------------------------
  always @(posedge core_clk) begin
    cycle++;
    low_edges = core_rst_n ? 0 : low_edges + 1;
    if (ready_known && core_rst_n && trace_ready != ready_before)
      fail($sformatf("trace_ready changed from %01h to %01h between edges", ready_before, trace_ready));
    for (int k = 0; k < 4; k++)
      if (trace_valid[k] && trace_ready[k]) begin
        void'(streams[k].pop_front());
        offering[k] = 1'b0;
        gap_set[k]  = 1'b0;
        accepted[k]++;
      end
  end

  // --------------------------------------------------------------------------
  // Drive between edges
  // --------------------------------------------------------------------------
  always @(negedge core_clk) begin

    // Injection stops. A flit that will be taken at the next edge is answered
    // now, so its first record can be taken at that same edge. The ports stay
    // open up to edge 3 of a core reset.
    for (int a = 0; a < 8; a++) begin
      req_ready[a] = ready_force[a] >= 0 ? ready_force[a][0] : $urandom_range(99) < ready_percent;
      if (accepting && low_edges < 3 && req_valid[a] && req_ready[a]) receive(a, flit_t'(req_data[a]));
    end

    // Overtaken writebacks, then flits due for an answer, then background traffic
    for (int i = 0; i < deferred.size(); i++)
      if (deferred[i].due <= cycle) begin
        emit(home_stream(deferred[i].record.line), deferred[i].record.kind, deferred[i].record.tile,
             deferred[i].record.line, 1'b1, deferred[i].record.tag, deferred[i].record.token);
        deferred.delete(i);
        i--;
      end
    for (int i = 0; i < waiting.size(); i++)
      if (waiting[i].due <= cycle) begin
        answer(waiting[i].agent, waiting[i].flit);
        waiting.delete(i);
        i--;
      end
    for (int k = 0; k < 4; k++)
      if (fill && lanes > 0) begin
        if (streams[k].size() < 2) feed_from_lanes(k);
      end else if ((fill && streams[k].size() < 2) ||
                   (background_percent > 0 && streams[k].size() < 4 && $urandom_range(99) < background_percent)) begin
        background(k, -1, pick_line(k));
      end
    while (jobs.size() > 0) begin
      job_t job;
      job = jobs.pop_front();
      capturing = job.lane >= 0;
      capture_buffer.delete();
      transaction(job.tile, job.opcode, job.line, job.has_tag, job.tag, job.token, job.corruption,
                  job.crossing_order);
      if (capturing) lane_records[home_stream(job.line)][job.lane] = capture_buffer;
      capturing = 0;
    end

    // Streams. traceK_ready must not follow the new inputs, which is checked at the next edge.
    ready_before = trace_ready;
    ready_known  = core_rst_n;
    for (int k = 0; k < 4; k++) begin
      if (!offering[k] && streams[k].size() > 0) begin
        if (!gap_set[k]) begin
          gap_set[k]  = 1'b1;
          gap_left[k] = streams[k][0].gap;
          if (idle_percent > 0 && $urandom_range(99) < idle_percent) gap_left[k] += $urandom_range(1, 3);
        end
        if (gap_left[k] > 0) begin
          gap_left[k]--;
        end else begin
          offering[k]   = 1'b1;
          trace_data[k] = streams[k][0].record;
        end
      end
      trace_valid[k] = offering[k];
    end
  end

  // --------------------------------------------------------------------------
  // Line placement
  // --------------------------------------------------------------------------
  function automatic int home_stream(logic [39:0] line);
    logic [10:0] key;
    logic [2:0]  slice;
    if (!line_key(layout, line, key)) return int'(line[1:0]);
    case (stream_map)
      MAP_ALIGNED: begin
        slice = key_slice(key);
        return int'(slice[1:0]);
      end
      MAP_ROW: return int'(key[4:3]);
      default: return int'(key[1:0] ^ key[4:3] ^ key[9:8]);
    endcase
  endfunction

  function automatic logic [39:0] pick_line(int k);
    logic [10:0] key;
    logic [2:0]  slice;
    logic [7:0]  row;
    logic [39:0] line;
    if (untracked_percent == 0 || $urandom_range(99) >= untracked_percent) begin
      for (int tries = 0; tries < attempt_limit; tries++) begin
        slice = 3'($urandom_range(7));
        row   = 8'($urandom_range(255));
        if (!slice_set[slice]) continue;
        if (stream_map == MAP_ALIGNED && slice[1:0] != k[1:0]) continue;
        if (stream_map == MAP_ROW) row[1:0] = k[1:0];
        key = slice_row_key(slice, row);
        if (!layout.set_valid[key[2:0]]) continue;
        line = key_line(layout, key);
        if (home_stream(line) == k) return line;
      end
    end
    line       = {layout.region ^ 20'h80001, 20'($urandom)};
    line[1:0]  = k[1:0];
    return line;
  endfunction

  function automatic int background_tile();
    int tile = $urandom_range(63);
    if (tile % 8 == 0) tile++;
    return tile;
  endfunction

  function automatic int other_tile(int tile);
    int other;
    do other = background_tile(); while (other == tile);
    return other;
  endfunction

  // --------------------------------------------------------------------------
  // Records
  // --------------------------------------------------------------------------
  function automatic void emit(int k, logic [2:0] kind, int tile, logic [39:0] line, logic has_tag,
                               logic [5:0] tag, logic [15:0] token);
    record_t made;
    made = '{line: line, token: token, tag: has_tag ? tag : 6'd0, has_tag: has_tag, tile: 6'(tile), kind: kind};
    if (capturing) capture_buffer.push_back(made);
    else if (hold) held[k].push_back(made);
    else streams[k].push_back('{record: made, gap: 0});
  endfunction

  function automatic line_state_t state_of(logic [39:0] line);
    line_state_t state;
    if (lines.exists(line)) return lines[line];
    state = '{sharers: 64'd0, owner: 6'd0, owned: 1'b0, token: 16'd0};
    return state;
  endfunction

  function automatic void invalidate_others(int k, logic [39:0] line, ref line_state_t state, input int tile);
    for (int u = 0; u < tile_count; u++)
      if (state.sharers[u] && u != tile) begin
        emit(k, SNOOP_INV, u, line, 1'b0, 6'd0, 16'd0);
        state.sharers[u] = 1'b0;
        if (state.owned && state.owner == u) state.owned = 1'b0;
      end
  endfunction

  // Directory ways: a new line in a full set back-invalidates the oldest
  function automatic void reside(logic [39:0] line);
    logic [10:0] key;
    logic [7:0]  victim;
    logic [39:0] victim_line;
    line_state_t state;
    int s;
    if (!directory || !line_key(layout, line, key)) return;
    s = key[2:0];
    foreach (residents[s][i])
      if (residents[s][i] == key[10:3]) begin
        residents[s].delete(i);
        residents[s].push_back(key[10:3]);
        return;
      end
    if (residents[s].size() >= WAYS) begin
      victim      = residents[s].pop_front();
      victim_line = key_line(layout, {victim, 3'(s)});
      state          = state_of(victim_line);
      for (int u = 0; u < tile_count; u++)
        if (state.sharers[u]) begin
          emit(home_stream(victim_line), BACK_INV, u, victim_line, 1'b0, 6'd0, 16'd0);
          back_invalidations++;
        end
      state.sharers = 64'd0;
      state.owned   = 1'b0;
      lines[victim_line] = state;
    end
    residents[s].push_back(key[10:3]);
  endfunction

  function automatic void leave(logic [39:0] line);
    logic [10:0] key;
    int s;
    if (!line_key(layout, line, key)) return;
    s = key[2:0];
    foreach (residents[s][i])
      if (residents[s][i] == key[10:3]) begin
        residents[s].delete(i);
        return;
      end
  endfunction

  // One transaction as a legal record sequence on the line's home stream
  function automatic void transaction(int tile, logic [1:0] opcode, logic [39:0] line, logic has_tag,
                                      logic [5:0] tag, logic [15:0] token, logic [15:0] corruption, int crossing_order);
    line_state_t state;
    int k, reader;
    bit first;
    logic [15:0] written;
    k       = home_stream(line);
    first   = $urandom_range(99) < completion_first_percent;
    written = token ^ corruption;
    if (opcode == OP_RD || opcode == OP_RFO) reside(line);
    state = state_of(line);
    case (opcode)
      OP_RD: begin
        if (state.owned && state.owner != tile) begin
          emit(k, SNOOP_DOWN, state.owner, line, 1'b0, 6'd0, 16'd0);
          state.owned = 1'b0;
        end
        if (first) begin
          emit(k, CMP_RD, tile, line, has_tag, tag, state.token);
          emit(k, GRANT_S, tile, line, has_tag, tag, 16'd0);
        end else begin
          emit(k, GRANT_S, tile, line, has_tag, tag, 16'd0);
          emit(k, CMP_RD, tile, line, has_tag, tag, state.token);
        end
        state.sharers[tile] = 1'b1;
      end
      OP_RFO: begin
        invalidate_others(k, line, state, tile);
        if (first) begin
          emit(k, CMP_WR, tile, line, has_tag, tag, written);
          emit(k, GRANT_E, tile, line, has_tag, tag, 16'd0);
        end else begin
          emit(k, GRANT_E, tile, line, has_tag, tag, 16'd0);
          emit(k, CMP_WR, tile, line, has_tag, tag, written);
        end
        state.sharers = 64'd1 << tile;
        state.owner   = 6'(tile);
        state.owned   = 1'b1;
        state.token   = written;
      end
      OP_WB: if (has_tag && overtake_percent > 0 && $urandom_range(99) < overtake_percent) begin
        overtake(k, tile, line, tag, written, state);
      end else begin
        if (crossing_order == CROSS_ALTERNATE) begin
          cross_toggle++;
          crossing_order = cross_toggle % 2 ? CROSS_READ_FIRST : CROSS_WRITE_FIRST;
        end
        reader = other_tile(tile);
        if (crossing_order == CROSS_READ_FIRST) begin
          crossings++;
          if (state.owned) begin
            emit(k, SNOOP_DOWN, state.owner, line, 1'b0, 6'd0, 16'd0);
            state.owned = 1'b0;
          end
          emit(k, GRANT_S, reader, line, 1'b0, 6'd0, 16'd0);
          emit(k, CMP_RD, reader, line, 1'b0, 6'd0, token);
          state.sharers[reader] = 1'b1;
        end
        invalidate_others(k, line, state, tile);
        emit(k, CMP_WR, tile, line, has_tag, tag, written);
        state.token = written;
        if (crossing_order == CROSS_WRITE_FIRST) begin
          crossings++;
          if (state.owned) begin
            emit(k, SNOOP_DOWN, state.owner, line, 1'b0, 6'd0, 16'd0);
            state.owned = 1'b0;
          end
          emit(k, GRANT_S, reader, line, 1'b0, 6'd0, 16'd0);
          emit(k, CMP_RD, reader, line, 1'b0, 6'd0, written);
          state.sharers[reader] = 1'b1;
        end
      end
      default: begin
        for (int u = 0; u < tile_count; u++)
          if (state.sharers[u]) emit(k, $urandom_range(1) ? SNOOP_INV : BACK_INV, u, line, 1'b0, 6'd0, 16'd0);
        state.sharers = 64'd0;
        state.owned   = 1'b0;
        emit(k, CMP_FL, tile, line, has_tag, tag, 16'd0);
        leave(line);
      end
    endcase
    lines[line] = state;
  endfunction

  // Another tile's RFO reaches the home while the writeback is still in
  // flight. The snoop carries the writeback's token, and the home completes
  // the writeback later, after the other tile's write.
  function automatic void overtake(int k, int tile, logic [39:0] line, logic [5:0] tag, logic [15:0] written,
                                   ref line_state_t state);
    int taker;
    taker = other_tile(tile);
    overtakes++;
    emit(k, SNOOP_INV, tile, line, 1'b0, 6'd0, written);
    state.sharers[tile] = 1'b0;
    if (state.owned && state.owner == tile) state.owned = 1'b0;
    state.token = written;
    invalidate_others(k, line, state, taker);
    background_token++;
    if (background_token == 16'd0) background_token = 16'h0101;
    emit(k, GRANT_E, taker, line, 1'b0, 6'd0, 16'd0);
    emit(k, CMP_WR, taker, line, 1'b0, 6'd0, background_token);
    state.sharers = 64'd1 << taker;
    state.owner   = 6'(taker);
    state.owned   = 1'b1;
    state.token   = background_token;
    deferred.push_back('{record: '{line: line, token: written, tag: tag, has_tag: 1'b1, tile: 6'(tile), kind: CMP_WR},
                         due: cycle + $urandom_range(1, overtake_delay > 0 ? overtake_delay : 1)});
  endfunction

  // Several background transactions interleaved on one stream, one line each
  function automatic void feed_from_lanes(int k);
    int start, lane;
    logic [39:0] line;
    bit clash;
    start = $urandom_range(lanes - 1);
    lane  = -1;
    for (int i = 0; i < lanes; i++)
      if (lane < 0 && lane_records[k][(start + i) % lanes].size() > 0) lane = (start + i) % lanes;
    if (lane >= 0) begin
      streams[k].push_back('{record: lane_records[k][lane].pop_front(), gap: 0});
      if (lane_records[k][lane].size() == 0) lane_busy[k][lane] = 1'b0;
    end
    for (int l = 0; l < lanes; l++)
      if (!lane_busy[k][l]) begin
        for (int tries = 0; tries < attempt_limit; tries++) begin
          line  = pick_line(k);
          clash = 1'b0;
          for (int j = 0; j < lanes; j++) if (lane_busy[k][j] && lane_line[k][j] == line) clash = 1'b1;
          if (!clash) break;
        end
        if (!clash) begin
          lane_busy[k][l] = 1'b1;
          lane_line[k][l] = line;
          background(k, l, line);
        end
      end
  endfunction

  function automatic void background(int k, int lane, logic [39:0] line);
    int pick, opcode;
    pick   = $urandom_range(weights[0] + weights[1] + weights[2] + weights[3] - 1);
    opcode = 0;
    while (pick >= weights[opcode]) begin
      pick -= weights[opcode];
      opcode++;
    end
    background_token++;
    if (background_token == 16'd0) background_token = 16'h0101;
    jobs.push_back('{tile: background_tile(), opcode: 2'(opcode), line: line, has_tag: 1'b0, tag: 6'd0,
                     token: background_token, corruption: 16'd0, crossing_order: CROSS_OFF, lane: lane});
  endfunction

  // --------------------------------------------------------------------------
  // Agent flits
  // --------------------------------------------------------------------------
  function automatic void receive(int a, flit_t flit);
    received[a]++;
    if (capture_agent[a]) begin
      captured.push_back(flit);
      captured_agent.push_back(a);
    end else if (drop_next[a] > 0) begin
      drop_next[a]--;
    end else if (target_slice[a] >= 0 && flit_slice(flit) == target_slice[a]) begin
      to_target(a, flit);
    end else begin
      waiting.push_back('{agent: a, flit: flit, due: cycle + (answer_delay > 0 ? $urandom_range(answer_delay) : 0)});
    end
  endfunction

  function automatic int flit_slice(flit_t flit);
    logic [10:0] key;
    if (!line_key(layout, flit.line, key)) return -1;
    return int'(key_slice(key));
  endfunction

  // Flits to an agent's target slice: the first target_keep are answered
  // after the target delay, the rest are lost (all answered for -1)
  function automatic void to_target(int a, flit_t flit);
    int due;
    if (target_keep[a] >= 0 && target_seen[a] >= target_keep[a]) begin
      if (target_misfit[a]) misfit(a, flit);
      return;
    end
    target_seen[a]++;
    due = cycle + target_delay[a] + (target_spread[a] > 0 ? $urandom_range(target_spread[a]) : 0);
    waiting.push_back('{agent: a, flit: flit, due: due});
  endfunction

  // A tagged completion of the wrong kind for a lost flit. A write commits
  // the line's own token, so that later reads stay consistent.
  function automatic void misfit(int a, flit_t flit);
    line_state_t state;
    int k;
    state = state_of(flit.line);
    k     = home_stream(flit.line);
    if (flit.opcode == OP_RD || flit.opcode == OP_FL) emit(k, CMP_WR, 8 * a, flit.line, 1'b1, flit.tag, state.token);
    else emit(k, CMP_FL, 8 * a, flit.line, 1'b1, flit.tag, 16'd0);
  endfunction

  function automatic void set_target(int a, int slice, int delay, int spread, int keep);
    target_slice[a]  = slice;
    target_delay[a]  = delay;
    target_spread[a] = spread;
    target_keep[a]   = keep;
    target_seen[a]   = 0;
    target_misfit[a] = 1'b0;
  endfunction

  function automatic void answer(int a, flit_t flit);
    logic [15:0] corruption;
    corruption = '0;
    if (corrupt_next[a] > 0 && (flit.opcode == OP_RFO || flit.opcode == OP_WB)) begin
      corrupt_next[a]--;
      corruption = 16'h0040;
    end
    jobs.push_back('{tile: 8 * a, opcode: flit.opcode, line: flit.line, has_tag: 1'b1, tag: flit.tag,
                     token: flit.token, corruption: corruption,
                     crossing_order: flit.opcode == OP_WB ? crossing : CROSS_OFF, lane: -1});
  endfunction

  // --------------------------------------------------------------------------
  // Test controls
  // --------------------------------------------------------------------------
  function automatic void push(int k, record_t pushed, int gap);
    streams[k].push_back('{record: pushed, gap: gap});
  endfunction

  function automatic void release_held();
    for (int k = 0; k < 4; k++) begin
      foreach (held[k][i]) streams[k].push_back('{record: held[k][i], gap: 0});
      held[k].delete();
    end
  endfunction

  function automatic int held_count();
    return held[0].size() + held[1].size() + held[2].size() + held[3].size();
  endfunction

  function automatic bit empty();
    return streams[0].size() == 0 && streams[1].size() == 0 && streams[2].size() == 0 &&
           streams[3].size() == 0 && waiting.size() == 0 && deferred.size() == 0;
  endfunction

  function automatic logic [15:0] line_token(logic [39:0] line);
    return lines.exists(line) ? lines[line].token : 16'd0;
  endfunction

  function automatic void forget_line(logic [39:0] line);
    lines.delete(line);
    leave(line);
  endfunction

  function automatic void answer_flit(int a, flit_t flit);
    waiting.push_back('{agent: a, flit: flit, due: cycle});
  endfunction

  function automatic int total_accepted();
    return accepted[0] + accepted[1] + accepted[2] + accepted[3];
  endfunction

  // Back to the state at time zero, for the next run in the same simulation
  function automatic void restart();
    layout             = '0;
    stream_map         = MAP_HASHED;
    ready_percent      = 100;
    accepting          = 1'b0;
    overtake_percent   = 0;
    overtake_delay     = 0;
    answer_delay       = 0;
    completion_first_percent = 50;
    hold               = 1'b0;
    crossing           = CROSS_OFF;
    background_percent = 0;
    fill               = 1'b0;
    untracked_percent  = 0;
    idle_percent       = 0;
    slice_set          = 8'hFF;
    lanes              = 0;
    directory          = 1'b1;
    weights            = '{40, 25, 15, 20};
    for (int a = 0; a < 8; a++) begin
      ready_force[a]   = -1;
      capture_agent[a] = 1'b0;
      drop_next[a]     = 0;
      corrupt_next[a]  = 0;
      received[a]      = 0;
      set_target(a, -1, 0, 0, -1);
      residents[a].delete();
    end
    for (int k = 0; k < 4; k++) begin
      streams[k].delete();
      held[k].delete();
      gap_left[k] = 0;
      gap_set[k]  = 1'b0;
      offering[k] = 1'b0;
      accepted[k] = 0;
      for (int l = 0; l < 4; l++) begin
        lane_records[k][l].delete();
        lane_busy[k][l] = 1'b0;
      end
    end
    lines.delete();
    waiting.delete();
    deferred.delete();
    jobs.delete();
    captured.delete();
    captured_agent.delete();
    trace_valid        = '0;
    back_invalidations = 0;
    crossings          = 0;
    overtakes          = 0;
    cross_toggle       = 0;
  endfunction

endmodule
