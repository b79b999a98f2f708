// ============================================================================
// stress_engine_tb.sv: self-checking top-level testbench
// ============================================================================
`timescale 1ns/1ps
module stress_engine_tb;
  import bench_pkg::*;

  localparam logic [19:0] REGION_VALUE = 20'h5A3C1;
  localparam int          MAP_HASHED   = 0;
  localparam int          MAP_ALIGNED  = 1;
  localparam int          MAP_ROW      = 2;
  localparam logic [31:0] MIX_ALL      = 32'hE4E4_E4E4;
  localparam logic [31:0] MIX_RD       = 32'h0000_0000;
  localparam logic [31:0] MIX_RFO      = 32'h5555_5555;
  localparam logic [31:0] MIX_WB       = 32'hAAAA_AAAA;
  localparam logic [31:0] MIX_FL       = 32'hFFFF_FFFF;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------
  real  core_period = 1.111;
  logic core_clk    = 1'b0;
  logic ring_clk    = 1'b0;
  logic core_rst_n  = 1'b0;
  logic ring_rst_n  = 1'b0;
  string test_name  = "";

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #3.7;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // --------------------------------------------------------------------------
  // Design and bench models
  // --------------------------------------------------------------------------
  wire [7:0]       req_valid;
  wire [7:0][95:0] req_data;
  wire [7:0]       req_ready;
  wire [3:0]       trace_valid;
  wire [3:0][71:0] trace_data;
  wire [3:0]       trace_ready;
  wire             err_trigger;
  wire             ring_in_valid;
  wire [7:0]       ring_in_data;
  wire             ring_out_valid;
  wire [7:0]       ring_out_data;
  wire [6:0]       scan_out;

  stress_engine dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .req0_valid     (req_valid[0]),
    .req0_data      (req_data[0]),
    .req0_ready     (req_ready[0]),
    .req1_valid     (req_valid[1]),
    .req1_data      (req_data[1]),
    .req1_ready     (req_ready[1]),
    .req2_valid     (req_valid[2]),
    .req2_data      (req_data[2]),
    .req2_ready     (req_ready[2]),
    .req3_valid     (req_valid[3]),
    .req3_data      (req_data[3]),
    .req3_ready     (req_ready[3]),
    .req4_valid     (req_valid[4]),
    .req4_data      (req_data[4]),
    .req4_ready     (req_ready[4]),
    .req5_valid     (req_valid[5]),
    .req5_data      (req_data[5]),
    .req5_ready     (req_ready[5]),
    .req6_valid     (req_valid[6]),
    .req6_data      (req_data[6]),
    .req6_ready     (req_ready[6]),
    .req7_valid     (req_valid[7]),
    .req7_data      (req_data[7]),
    .req7_ready     (req_ready[7]),
    .trace0_valid   (trace_valid[0]),
    .trace0_data    (trace_data[0]),
    .trace0_ready   (trace_ready[0]),
    .trace1_valid   (trace_valid[1]),
    .trace1_data    (trace_data[1]),
    .trace1_ready   (trace_ready[1]),
    .trace2_valid   (trace_valid[2]),
    .trace2_data    (trace_data[2]),
    .trace2_ready   (trace_ready[2]),
    .trace3_valid   (trace_valid[3]),
    .trace3_data    (trace_data[3]),
    .trace3_ready   (trace_ready[3]),
    .err_trigger    (err_trigger),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_in        (7'd0),
    .scan_out       (scan_out)
  );

  fabric_model fabric (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready)
  );

  reference_model model (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .req_valid   (req_valid),
    .req_data    (req_data),
    .req_ready   (req_ready),
    .trace_valid (trace_valid),
    .trace_data  (trace_data),
    .trace_ready (trace_ready),
    .err_trigger (err_trigger)
  );

  ring_driver ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // --------------------------------------------------------------------------
  // Output checks
  // --------------------------------------------------------------------------
  always @(negedge core_clk)
    if (model.checking && core_rst_n && ring_rst_n &&
        $isunknown({req_valid, req_data, trace_ready, err_trigger, ring_out_valid, ring_out_data, scan_out}))
      fail("unknown value on an output");

  // Core outputs come from registers, so they move only at core_clk edges,
  // also when core_rst_n falls or rises between edges
  realtime last_core_edge = 0.0;

  always @(posedge core_clk) last_core_edge = $realtime;

  always @(req_valid, req_data, trace_ready, err_trigger)
    if (model.checking && $realtime != last_core_edge)
      fail($sformatf("core output changed %0.3f ns after a core_clk edge (core_rst_n %b, req_valid %02h, trace_ready %01h)",
                     $realtime - last_core_edge, core_rst_n, req_valid, trace_ready));

  // --------------------------------------------------------------------------
  // Common steps
  // --------------------------------------------------------------------------
  task automatic cycles(int n);
    repeat (n) @(negedge core_clk);
  endtask

  // Unless told otherwise, power_on returns once the drain after the reset
  // is over. A later test of the same run goes on from the idle engine that
  // the one before left, so the run needs one power-up drain and one
  // register check, and the check covers the traffic of both tests.
  bit powered       = 1'b0;
  int next_row [8]  = '{default: 0};

  task automatic power_on(bit settle = 1'b1);
    if (powered) begin
      continue_run();
      return;
    end
    powered    = 1'b1;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;
    repeat (3) @(posedge ring_clk);
    @(negedge core_clk);
    #0.2;
    core_rst_n       = 1'b1;
    model.checking   = 1'b1;
    ring.checking    = 1'b1;
    fabric.accepting = 1'b1;
    cycles(12);
    if (settle) reset_drain();
  endtask

  // Every agent is disabled and the trigger cleared. The slices' captures and
  // counters stay for the check at the end of the run.
  task automatic continue_run();
    wait_idle(20000);
    wait_quiet(40);
    fabric.restart();
    fabric.layout    = model.layout;
    fabric.accepting = 1'b1;
    next_row         = '{default: 0};
    for (int a = 0; a < 8; a++)
      if (model.agent_control[a][0]) write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a), 32'd0);
    if (err_trigger) clear_trigger();
  endtask

  // After a core reset the engine drains for DRAIN_LIMIT cycles, then idles.
  // The model checks each read of the run state.
  task automatic reset_drain();
    logic [31:0] value;
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    wait_idle(6000);
    cycles(4);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
  endtask

  // One process carries out every register access, so the model's access
  // checks are built once rather than at every call.
  int          access_node      = 0;
  logic [1:0]  access_operation = '0;
  logic [7:0]  access_address   = '0;
  logic [31:0] access_data      = '0;
  logic [1:0]  access_status    = '0;
  logic [31:0] access_value     = '0;
  bit          access_done      = 1'b0;
  bit          access_pending   = 1'b0;

  initial forever begin
    wait (access_pending);
    model.access_begin(access_node, access_operation, access_address, access_data);
    ring.access(4'(access_node), access_operation, access_address, access_data, access_status, access_value,
                access_done);
    model.access_end(access_node, access_operation, access_address, access_data, access_status, access_value,
                     access_done);
    access_pending = 1'b0;
  end

  task automatic ring_access(int node, logic [1:0] operation, logic [7:0] address, logic [31:0] data,
                             output logic [1:0] status, output logic [31:0] value, output bit done);
    access_node      = node;
    access_operation = operation;
    access_address   = address;
    access_data      = data;
    access_pending   = 1'b1;
    wait (!access_pending);
    status = access_status;
    value  = access_value;
    done   = access_done;
  endtask

  task automatic read_reg(int node, logic [7:0] address, output logic [31:0] value);
    logic [1:0] status;
    bit done;
    ring_access(node, RING_READ, address, 32'd0, status, value, done);
  endtask

  task automatic write_reg(int node, logic [7:0] address, logic [31:0] data);
    logic [1:0]  status;
    logic [31:0] value;
    bit done;
    ring_access(node, RING_WRITE, address, data, status, value, done);
  endtask

  task automatic write_status(int node, logic [7:0] address, logic [31:0] data, logic [1:0] expected);
    logic [1:0]  status;
    logic [31:0] value;
    bit done;
    ring_access(node, RING_WRITE, address, data, status, value, done);
    if (done && status != expected)
      fail($sformatf("write node %0d address %02h: status %0d, expected %0d", node, address, status, expected));
  endtask

  function automatic logic [11:0] set_index(int s);
    return 12'h041 + 12'(s * 12'h1D3);
  endfunction

  // Registers that already hold the layout are not written again
  task automatic setup_layout();
    if (model.layout.region != REGION_VALUE) write_reg(TOP_NODE, REG_REGION, {12'd0, REGION_VALUE});
    for (int s = 0; s < 8; s++)
      if (!model.layout.set_valid[s] || model.layout.set_index[s] != set_index(s))
        write_reg(TOP_NODE, REG_SET_SLOT + 8'(s), {1'b1, 19'd0, set_index(s)});
    fabric.layout = model.layout;
  endtask

  task automatic setup_agent(int a, bit enable, bit random_gap, int gap, int slot_mask, int alias_mask,
                             logic [31:0] mix, logic [15:0] seed);
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a),
              {8'(alias_mask), 5'd0, 3'(slot_mask), 8'(gap), 6'd0, random_gap, enable});
    if (enable) begin
      write_reg(TOP_NODE, REG_AGENT_MIX + 8'(4 * a), mix);
      write_reg(TOP_NODE, REG_AGENT_SEED + 8'(4 * a), seed);
    end
  endtask

  task automatic wait_quiet(int quiet_cycles);
    int stable = 0;
    int waited = 0;
    while (stable < quiet_cycles) begin
      @(negedge core_clk);
      waited++;
      if (fabric.empty() && trace_valid == '0) stable++;
      else stable = 0;
      if (waited > 20000) begin
        fail("trace streams never went quiet");
        return;
      end
    end
  endtask

  task automatic arm();
    wait_quiet(40);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_DONE);
    if (model.run_state != ARMED) fail("engine did not arm");
  endtask

  task automatic wait_idle(int limit);
    int waited = 0;
    while (model.run_state != IDLE && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (model.run_state != IDLE) fail("model never left the draining state");
  endtask

  task automatic drain();
    logic [31:0] value;
    fabric.background_percent = 0;
    fabric.fill               = 1'b0;
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    wait_idle(20000);
    wait_quiet(40);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
  endtask

  task automatic clear_trigger();
    write_reg(TOP_NODE, REG_TRIGGER, 32'd1);
  endtask

  task automatic check_capture(int slice);
    logic [31:0] value;
    read_reg(slice, REG_ERROR_STATUS, value);
    read_reg(slice, REG_ERROR_EVENT_LOW, value);
    read_reg(slice, REG_ERROR_EVENT_HIGH, value);
  endtask

  // Capture, counters and top registers. Error counters are read where the
  // model counts errors, and all five in one slice of every run. After the
  // last drain every table is empty, so INFLIGHT is read in that slice and
  // where entries were still held when the engine went idle.
  task automatic check_registers();
    logic [31:0] value;
    int every_class;
    wait_quiet(80);
    every_class = $urandom_range(7);
    for (int s = 0; s < 8; s++) begin
      read_reg(s, REG_ERROR_STATUS, value);
      if (model.candidates[s].size() > 0 || value[0]) begin
        read_reg(s, REG_ERROR_EVENT_LOW, value);
        read_reg(s, REG_ERROR_EVENT_HIGH, value);
      end
      for (int address = REG_EVENTS; address <= REG_DROPPED; address++) read_reg(s, 8'(address), value);
      for (int c = 0; c < 5; c++)
        if (model.classes_seen[s][c] || s == every_class) read_reg(s, REG_ERRORS + 8'(c), value);
      if (s == every_class || model.idle_emptied[s] || model.entries_in(s) > 0) read_reg(s, REG_INFLIGHT, value);
    end
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    read_reg(TOP_NODE, REG_TRIGGER, value);
    read_reg(TOP_NODE, REG_RECORDS_ACCEPTED, value);
    read_reg(TOP_NODE, REG_RECORDS_UNTRACKED, value);
    read_reg(TOP_NODE, REG_CYCLE_COUNT, value);
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    for (int a = 0; a < 8; a++)
      if (model.top_counts[2 + a] != 0 || a == every_class) read_reg(TOP_NODE, REG_AGENT_ISSUED + 8'(4 * a), value);
  endtask

  // --------------------------------------------------------------------------
  // Directed records
  // --------------------------------------------------------------------------
  function automatic record_t make_record(logic [2:0] kind, int tile, logic [39:0] line, bit has_tag,
                                          logic [5:0] tag, logic [15:0] token);
    record_t r;
    r = '{line: line, token: token, tag: tag, has_tag: has_tag, tile: 6'(tile), kind: kind};
    return r;
  endfunction

  function automatic logic [39:0] line_at(int slice, int row);
    return key_line(model.layout, slice_row_key(3'(slice), 8'(row)));
  endfunction

  task automatic send(int k, logic [2:0] kind, int tile, logic [39:0] line, bit has_tag, logic [5:0] tag,
                      logic [15:0] token, int gap);
    fabric.push(k, make_record(kind, tile, line, has_tag, tag, token), gap);
  endtask

  // Measures accepted records per 1000 cycles over a window
  task automatic measure(int window, output int rate, output int per_stream [4]);
    int start_total, start_cycle;
    int start [4];
    for (int k = 0; k < 4; k++) start[k] = fabric.accepted[k];
    start_total = fabric.total_accepted();
    start_cycle = model.cycle;
    cycles(window);
    for (int k = 0; k < 4; k++) per_stream[k] = fabric.accepted[k] - start[k];
    rate = (fabric.total_accepted() - start_total) * 1000 / (model.cycle - start_cycle);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // --------------------------------------------------------------------------
  // workload: spread records on all four streams with agents issuing
  // --------------------------------------------------------------------------
  task automatic run_workload();
    int rate;
    int per_stream [4];
    logic [31:0] value;
    power_on();
    setup_layout();
    for (int a = 0; a < 8; a++) setup_agent(a, 1'b1, a[0], a[0] ? 8'h3F : 24 + 4 * a, 7, 8'hFF, MIX_ALL, 16'(a * 97 + 1));
    fabric.stream_map = MAP_ALIGNED;
    arm();
    fabric.fill = 1'b1;
    cycles(100);
    measure(1200, rate, per_stream);
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 3960) fail($sformatf("spread workload accepted %0d records per 1000 cycles, 3960 required", rate));
    read_reg(TOP_NODE, REG_RECORDS_ACCEPTED, value);
    read_reg(2, REG_EVENTS, value);
    read_reg(TOP_NODE, REG_AGENT_ISSUED + 8'd8, value);
    read_reg(TOP_NODE, REG_CYCLE_COUNT, value);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // uniform: random lines and streams
  // --------------------------------------------------------------------------
  task automatic run_uniform();
    int rate;
    int total = 0;
    int per_stream [4];
    power_on();
    setup_layout();
    fabric.stream_map        = MAP_HASHED;
    fabric.untracked_percent = 3;
    fabric.lanes             = 4;
    fabric.directory         = 1'b0;
    arm();
    fabric.fill = 1'b1;
    cycles(100);
    measure(1200, rate, per_stream);
    $display("FIGURE events_per_kcycle_uniform %0d", rate);

    // Rotating priority gives every full stream the same share
    for (int k = 0; k < 4; k++) total += per_stream[k];
    for (int k = 0; k < 4; k++)
      if (100 * 4 * per_stream[k] < 96 * total || 100 * 4 * per_stream[k] > 104 * total)
        fail($sformatf("stream %0d took %0d of %0d records on uniform traffic", k, per_stream[k], total));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // trigger: uncontended latency for every stream and slice
  // --------------------------------------------------------------------------
  task automatic run_trigger();
    logic [39:0] line;
    int row, kind;
    power_on();
    setup_layout();
    arm();
    for (int k = 0; k < 4; k++) begin
      for (int s = 0; s < 8; s++) begin
        row  = 32 + 8 * k + s;
        line = line_at(s, row);
        kind = (k + s) % 4;
        case (kind)
          0: send(k, CMP_FL, 1, line, 1'b1, {3'd7, 3'(s)}, 16'd0, 0);
          1: begin
            send((k + 1) % 4, GRANT_S, 3, line, 1'b0, 6'd0, 16'd0, 0);
            wait_quiet(24);
            send(k, GRANT_S, 4, line, 1'b0, 6'd0, 16'd0, 0);
          end
          2: begin
            send(k, CMP_WR, 5, line, 1'b0, 6'd0, 16'h1111, 0);
            wait_quiet(24);
            send(k, CMP_RD, 6, line, 1'b0, 6'd0, 16'h2222, 0);
          end
          default: begin
            send(k, GRANT_S, 9, line, 1'b0, 6'd0, 16'd0, 0);
            send(k, GRANT_E, 10, line, 1'b0, 6'd0, 16'd0, 0);
            wait_quiet(24);
            send(k, CMP_FL, 10, line, 1'b0, 6'd0, 16'd0, 0);
          end
        endcase
        wait_quiet(24);
        if (!err_trigger) fail($sformatf("no trigger for stream %0d slice %0d", k, s));
        clear_trigger();
      end

      // Captures of stream 0 here, of stream 3 at the end of the run
      if (k == 0 || k == 2)
        for (int s = 0; s < 8; s++) begin
          if (k == 0) check_capture(s);
          write_reg(s, REG_CONTROL, 32'd1);
        end
    end
    $display("FIGURE trigger_latency_cycles %0d", model.worst_latency);
    if (model.latencies != 32) fail($sformatf("%0d of 32 trigger latencies measured", model.latencies));
    if (model.worst_latency > 10) fail($sformatf("trigger latency %0d cycles, at most 10 allowed", model.worst_latency));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // same_line: back-to-back records of one line at distance 1 to 3
  // --------------------------------------------------------------------------
  function automatic int fresh_row(int slice);
    next_row[slice]++;
    return next_row[slice] * 37 % 256;
  endfunction

  // Spacing of distance - 1 cycles, as idle cycles or as records on other rows of the slice
  task automatic spacer(int k, int slice, int distance, bit filler);
    if (filler)
      for (int i = 1; i < distance; i++) send(k, GRANT_S, 20 + i, line_at(slice, fresh_row(slice)), 1'b0, 6'd0, 16'd0, 0);
  endtask

  task automatic sequence_pattern(int pattern, int distance, bit filler, int slice);
    int row, k, gap;
    logic [39:0] line;
    logic [4:0] expected;
    row   = fresh_row(slice);
    line  = line_at(slice, row);
    k     = $urandom_range(3);
    gap   = filler ? 0 : distance - 1;
    model.classes_mark = '0;
    case (pattern)
      0: begin
        send(k, CMP_WR, 11, line, 1'b0, 6'd0, 16'h0A01, 0);
        wait_quiet(24);
        send(k, CMP_WR, 12, line, 1'b0, 6'd0, 16'h0A02, 0);
        spacer(k, slice, distance, filler);
        send(k, CMP_RD, 13, line, 1'b0, 6'd0, 16'h0A02, gap);
        expected = 5'b00000;
      end
      1: begin
        send(k, CMP_WR, 11, line, 1'b0, 6'd0, 16'h0B01, 0);
        wait_quiet(24);
        send(k, CMP_WR, 12, line, 1'b0, 6'd0, 16'h0B02, 0);
        spacer(k, slice, distance, filler);
        send(k, CMP_RD, 13, line, 1'b0, 6'd0, 16'h0B01, gap);
        expected = 5'b00010;
      end
      2: begin
        send(k, GRANT_S, 1, line, 1'b0, 6'd0, 16'd0, 0);
        spacer(k, slice, distance, filler);
        send(k, GRANT_E, 15, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, CMP_FL, 15, line, 1'b0, 6'd0, 16'd0, gap);
        expected = 5'b00001;
      end
      3: begin
        send(k, GRANT_E, 16, line, 1'b0, 6'd0, 16'd0, 0);
        spacer(k, slice, distance, filler);
        send(k, SNOOP_INV, 16, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, GRANT_S, 17, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, CMP_RD, 17, line, 1'b0, 6'd0, 16'd0, gap);
        expected = 5'b00000;
      end
      4: begin
        send(k, GRANT_S, 18, line, 1'b0, 6'd0, 16'd0, 0);
        spacer(k, slice, distance, filler);
        send((k + 1) % 4, GRANT_S, 19, line, 1'b0, 6'd0, 16'd0, distance);
        expected = 5'b00100;
      end
      5: begin
        send(k, GRANT_E, 21, line, 1'b0, 6'd0, 16'd0, 0);
        spacer(k, slice, distance, filler);
        send(k, GRANT_S, 22, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, SNOOP_DOWN, 21, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, CMP_RD, 22, line, 1'b0, 6'd0, 16'd0, gap);
        expected = 5'b00000;
      end
      default: begin
        send(k, GRANT_E, 23, line, 1'b0, 6'd0, 16'd0, 0);
        spacer(k, slice, distance, filler);
        send(k, GRANT_S, 24, line, 1'b0, 6'd0, 16'd0, gap);
        spacer(k, slice, distance, filler);
        send(k, CMP_RD, 24, line, 1'b0, 6'd0, 16'd0, gap);
        expected = 5'b00001;
      end
    endcase
    wait_quiet(50);
    if (model.classes_mark != expected)
      fail($sformatf("same_line pattern %0d distance %0d filler %0d: model finds classes %05b, expected %05b",
                     pattern, distance, filler, model.classes_mark, expected));
    if (expected != '0) clear_trigger();
  endtask

  task automatic run_same_line();
    int count = 0;
    power_on();
    setup_layout();
    arm();
    for (int distance = 1; distance <= 3; distance++)
      for (int filler = 0; filler < 2; filler++)
        for (int pattern = 0; pattern < 7; pattern++) begin
          if (pattern == 4 && filler) continue;
          sequence_pattern(pattern, distance, filler[0], count % 8);
          count++;
        end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // crossing: writebacks against reads of their data, both orders
  // --------------------------------------------------------------------------
  task automatic run_crossing();
    int deep_target [4][8] = '{'{3, 1, 0, 7, 2, 4, 1, 6}, '{6, 1, 3, 2, 7, 1, 0, 4},
                              '{1, 1, 6, 4, 0, 3, 1, 7}, '{4, 1, 7, 1, 6, 0, 5, 3}};
    power_on();
    setup_layout();
    for (int a = 0; a < 4; a++)
      setup_agent(a, 1'b1, a[0], a[0] ? 8'h1F : 12, a == 1 ? 0 : 7, a == 1 ? 8'h08 : 8'h0F, MIX_WB, 16'(a + 11));
    setup_agent(4, 1'b1, 1'b0, 10, 7, 8'h0F, MIX_RD, 16'h0404);
    setup_agent(5, 1'b1, 1'b1, 8'h1F, 7, 8'h0F, MIX_ALL, 16'h0505);
    setup_agent(6, 1'b1, 1'b0, 2, 7, 8'h0F, MIX_WB, 16'h0606);
    setup_agent(7, 1'b1, 1'b1, 8'h07, 7, 8'h0F, MIX_ALL, 16'h0707);
    fabric.crossing           = 3;
    arm();
    fabric.background_percent = 8;

    // A quarter of the agents' writebacks are overtaken by another tile's
    // RFO and completed up to 150 cycles later
    fabric.overtake_percent = 25;
    fabric.overtake_delay   = 150;

    // Late answers in one slice per agent fill its partition there, so every
    // entry holds writes and reads of in-flight tokens. Agent 1, which draws
    // slices 0 and 1, keeps its partition in slice 1 full and must hold every
    // draw for it.
    fabric.set_target(1, 1, 1500, 0, -1);
    for (int round = 0; round < 4; round++) begin
      for (int a = 0; a < 8; a++) if (a != 1) fabric.set_target(a, deep_target[round][a], 560, 40, -1);
      cycles(625);
    end
    clear_targets();
    fabric.background_percent = 0;
    drain();
    $display("crossing: %0d writeback crossings, %0d overtaken writebacks", fabric.crossings, fabric.overtakes);
    if (fabric.crossings < 60) fail($sformatf("only %0d writeback crossings", fabric.crossings));
    if (fabric.overtakes < 30) fail($sformatf("only %0d overtaken writebacks", fabric.overtakes));
  endtask

  // --------------------------------------------------------------------------
  // imbalance: every record to one slice, then to two
  // --------------------------------------------------------------------------
  task automatic run_imbalance();
    int rate;
    int per_stream [4];
    int low_cycles [4];
    power_on();
    setup_layout();
    fabric.stream_map = MAP_ROW;
    fabric.slice_set  = 8'h08;
    arm();
    fabric.fill = 1'b1;
    cycles(100);
    for (int k = 0; k < 4; k++) low_cycles[k] = 0;
    fork
      measure(1000, rate, per_stream);
      repeat (1000) begin
        @(negedge core_clk);
        for (int k = 0; k < 4; k++) if (!trace_ready[k]) low_cycles[k]++;
      end
    join
    $display("FIGURE one_slice_per_kcycle %0d", rate);
    if (rate < 990 || rate > 1010) fail($sformatf("one busy slice took %0d records per 1000 cycles", rate));
    for (int k = 0; k < 4; k++) begin
      if (per_stream[k] < 240 || per_stream[k] > 260)
        fail($sformatf("stream %0d got %0d of 1000 turns at one busy slice", k, per_stream[k]));
      if (low_cycles[k] == 0) fail($sformatf("trace%0d_ready never fell at one busy slice", k));
    end

    fabric.slice_set = 8'h48;
    cycles(100);
    measure(2000, rate, per_stream);
    $display("FIGURE two_slices_per_kcycle %0d", rate);
    if (rate > 2000 || rate < 1800) fail($sformatf("two busy slices took %0d records per 1000 cycles", rate));
    fabric.fill = 1'b0;
    wait_quiet(40);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // errors: every class with its capture, counters and trigger
  // --------------------------------------------------------------------------
  task automatic expect_classes(string what, logic [4:0] expected);
    wait_quiet(60);
    if (model.classes_mark != expected)
      fail($sformatf("%s: model finds classes %05b, expected %05b", what, model.classes_mark, expected));
  endtask

  task automatic directed_error(string what, int slice, logic [4:0] expected);
    expect_classes(what, expected);
    if (!err_trigger) fail($sformatf("%s: err_trigger low", what));
    check_capture(slice);
    write_reg(slice, REG_CONTROL, 32'd1);
    clear_trigger();
    model.classes_mark = '0;
  endtask

  task automatic run_errors();
    logic [39:0] line;
    logic [31:0] value;
    int k, other_stream, waited;
    power_on();
    setup_layout();

    // Aged entries stay until their completion, so drains with lost flits
    // run to the limit
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd600);
    setup_agent(1, 1'b1, 1'b0, 90, 0, 0, MIX_RFO, 16'h0111);
    setup_agent(2, 1'b1, 1'b0, 70, 0, 0, MIX_WB, 16'h0222);
    fabric.answer_delay = 2;
    arm();
    model.classes_mark = '0;

    // Single writer
    line = line_at(2, 10);
    k    = fabric.home_stream(line);
    send(k, GRANT_S, 9, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_E, 10, line, 1'b0, 6'd0, 16'd0, 0);
    wait_quiet(20);
    send(k, CMP_RD, 10, line, 1'b0, 6'd0, 16'd0, 0);
    directed_error("single writer", 2, 5'b00001);

    // Data value: read of a stale token
    line = line_at(4, 20);
    k    = fabric.home_stream(line);
    send(k, CMP_WR, 30, line, 1'b0, 6'd0, 16'h1001, 0);
    send(k, CMP_WR, 31, line, 1'b0, 6'd0, 16'h1002, 0);
    wait_quiet(20);
    send(k, CMP_RD, 33, line, 1'b0, 6'd0, 16'h1001, 0);
    directed_error("stale read", 4, 5'b00010);

    // Stream order
    line = line_at(6, 30);
    k    = fabric.home_stream(line);
    send(k, GRANT_S, 40, line, 1'b0, 6'd0, 16'd0, 0);
    wait_quiet(20);
    send((k + 2) % 4, SNOOP_INV, 40, line, 1'b0, 6'd0, 16'd0, 0);
    directed_error("stream order", 6, 5'b00100);

    // Unmatched completion
    line = line_at(7, 44);
    send(fabric.home_stream(line), CMP_WR, 48, line, 1'b1, {3'd6, 3'd3}, 16'hC003, 0);
    directed_error("unmatched completion", 7, 5'b10000);

    // One record in four classes
    line = line_at(5, 40);
    k    = fabric.home_stream(line);
    other_stream   = (k + 1) % 4;
    send(k, GRANT_S, 9, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_E, 10, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_WR, 10, line, 1'b0, 6'd0, 16'h3003, 0);
    expect_classes("four-class setup", 5'b00001);
    check_capture(5);
    write_reg(5, REG_CONTROL, 32'd1);
    clear_trigger();
    model.classes_mark = '0;
    send(other_stream, CMP_RD, 10, line, 1'b1, {3'd6, 3'd1}, 16'h7777, 0);
    directed_error("four classes", 5, 5'b10111);

    // Tagged write completion with a wrong token
    fabric.corrupt_next[1] = 1;
    waited = 0;
    while (fabric.corrupt_next[1] != 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    if (fabric.corrupt_next[1] != 0) fail("agent 1 issued no RFO");
    expect_classes("wrong write token", 5'b00010);
    if (!err_trigger) fail("wrong write token: err_trigger low");
    drain();
    check_capture(0);
    check_capture(1);
    write_reg(0, REG_CONTROL, 32'd1);
    write_reg(1, REG_CONTROL, 32'd1);
    clear_trigger();

    // Age: every flit of agents 3 and 4 is lost in the fabric
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd3);
    setup_agent(1, 1'b0, 1'b0, 0, 0, 0, MIX_RD, 16'd0);
    setup_agent(2, 1'b0, 1'b0, 0, 0, 0, MIX_RD, 16'd0);
    setup_agent(3, 1'b1, 1'b0, 30, 0, 0, MIX_FL, 16'h0333);
    setup_agent(4, 1'b1, 1'b0, 40, 0, 1, MIX_RFO, 16'h0444);
    fabric.drop_next[3] = 1000;
    fabric.drop_next[4] = 1000;
    model.classes_mark  = '0;
    arm();
    cycles(400);
    expect_classes("age", 5'b01000);
    if (!err_trigger) fail("age: err_trigger low");
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    drain();
    check_capture(0);
    check_capture(1);
    fabric.drop_next[3] = 0;
    fabric.drop_next[4] = 0;

    age_sweep();
    age_races();
    age_burst();
    misfit_partition();
    age_flood();
    age_upper_entries();
  endtask

  // --------------------------------------------------------------------------
  // Ageing across partitions, entries and slices
  // --------------------------------------------------------------------------
  task automatic write_agent(int a, bit enable, int gap, int slot_mask, int alias_mask, logic [31:0] mix);
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a), {8'(alias_mask), 5'd0, 3'(slot_mask), 8'(gap), 7'd0, enable});
    write_reg(TOP_NODE, REG_AGENT_MIX + 8'(4 * a), mix);
  endtask

  task automatic clear_targets();
    for (int a = 0; a < 8; a++) fabric.set_target(a, -1, 0, 0, -1);
  endtask

  // Each agent fills its partition in a target slice whose flits are lost,
  // except the first few of a round, which complete late. The first of the
  // lost ones is then the first expiry of its slice, at a chosen entry.
  task automatic age_sweep();
    logic [31:0] value;
    int target [2][8] = '{'{6, 7, 0, 2, 1, 3, 5, 4}, '{2, 6, 4, 3, 5, 1, 0, 7}};
    int keep   [2][8] = '{'{3, 0, 0, 0, 0, 2, 0, 0}, '{0, 0, 0, 0, 0, 0, 0, 0}};
    write_reg(0, REG_CONTROL, 32'd1);
    write_reg(1, REG_CONTROL, 32'd1);
    clear_trigger();
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd16);

    // Slices drawn: 0/2/4/6 (6 only with alias 4), all, 0/2/4/6, 0-3, 0/1/4/5,
    // 0-3 (3 only with alias 80), 0/1/4/5, all
    write_agent(0, 1'b1, 2, 2, 8'h04, MIX_RD);
    write_agent(1, 1'b1, 2, 7, 8'h18, MIX_ALL);
    write_agent(2, 1'b1, 2, 6, 8'h00, MIX_RD);
    write_agent(3, 1'b1, 2, 3, 8'h40, MIX_WB);
    write_agent(4, 1'b1, 2, 1, 8'h20, MIX_FL);
    write_agent(5, 1'b1, 2, 1, 8'h80, MIX_RFO);
    write_agent(6, 1'b1, 2, 5, 8'h00, MIX_ALL);
    write_agent(7, 1'b1, 2, 7, 8'h09, MIX_ALL);
    arm();
    for (int round = 0; round < 2; round++) begin
      for (int a = 0; a < 8; a++) fabric.set_target(a, target[round][a], 120, 0, keep[round][a]);

      // Agent 4's lost flushes get a write completion, which no entry takes
      fabric.target_misfit[4] = round == 1;
      cycles(650);
    end
    clear_targets();
    cycles(400);
    drain();
    for (int s = 0; s < 8; s++) read_reg(s, REG_ERROR_EVENT_LOW, value);
  endtask

  // Completions sent around their entry's expiry. Each one frees its entry,
  // whether or not the entry has expired first, so none is unmatched.
  task automatic age_races();
    logic [31:0] expired_count, unmatched_count;
    int races_before;
    int idle_agents [4] = '{1, 4, 6, 7};
    int checked_slices [2] = '{2, 6};
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd6);
    foreach (idle_agents[i]) write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * idle_agents[i]), 32'd0);
    model.race_slices = 8'h44;
    races_before      = model.races;
    arm();

    // Spread over the expiry window of an AGE_LIMIT of 6, from the flit
    fabric.set_target(0, 6, 78, 25, -1);
    fabric.set_target(2, 6, 78, 25, -1);
    fabric.set_target(3, 2, 78, 25, -1);
    fabric.set_target(5, 2, 78, 25, -1);
    cycles(1200);

    // Late completions must arrive before the drain, which would drop them
    clear_targets();
    model.race_slices = '0;
    cycles(160);
    drain();
    if (model.races - races_before < 40)
      fail($sformatf("bench: only %0d completions raced an expiry", model.races - races_before));
    foreach (checked_slices[i]) begin
      int s = checked_slices[i];
      read_reg(s, REG_ERRORS + 8'd3, expired_count);
      read_reg(s, REG_ERRORS + 8'd4, unmatched_count);
      if (unmatched_count != model.counts[s][COUNT_ERRORS + 4])
        fail($sformatf("slice %0d: %0d unmatched completions where %0d completions met their entry's expiry", s,
                       unmatched_count - model.counts[s][COUNT_ERRORS + 4], model.race_errors[s]));
      if (expired_count - model.counts[s][COUNT_ERRORS + 3] > model.race_errors[s])
        fail($sformatf("slice %0d: %0d age errors from %0d racing entries", s,
                       expired_count - model.counts[s][COUNT_ERRORS + 3], model.race_errors[s]));
      $display("slice %0d: %0d of %0d racing entries expired", s, expired_count - model.counts[s][COUNT_ERRORS + 3],
               model.race_errors[s]);
      write_reg(s, REG_CONTROL, 32'd1);
    end
    clear_trigger();
  endtask

  // Every agent fills slice 0 at once, so the expiries queue up, while a
  // flood of reads of other rows keeps the slice busy. The reads have the
  // kind of the entries of agents 0 and 2, whose expiries must not wait for
  // them. Agent 1 also draws slice 4, where it has room, so it must hold its
  // draws for slice 0.
  task automatic age_burst();
    logic [39:0] line;
    int row, k;
    for (int a = 0; a < 8; a++)
      write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a), {8'h00, 5'd0, a == 1 ? 3'd4 : 3'd0, 8'd0, 7'd0, 1'b1});
    for (int a = 0; a < 8; a++) fabric.set_target(a, 0, 0, 0, 0);
    arm();

    // Stream 0 stays free for the answers to agent 1
    for (row = 1; row < 256; row++) begin
      line = line_at(0, row);
      k    = fabric.home_stream(line);
      if (k != 0) send(k, CMP_RD, 3 + row % 50, line, 1'b0, 6'd0, 16'(row), 0);
    end
    cycles(400);

    // Flits to slice 0 stay unanswered through the drain, because their
    // answers would queue ahead of agent 1's on stream 0
    drain();
    clear_targets();
  endtask

  // Agent 4 fills its partition of slice 0 with lost flushes, and each gets
  // a write completion of its tag, which must stay unmatched in every entry
  task automatic misfit_partition();
    for (int a = 0; a < 8; a++) write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a), 32'd0);
    write_agent(4, 1'b1, 2, 0, 8'h00, MIX_FL);
    fabric.set_target(4, 0, 0, 0, 0);
    fabric.target_misfit[4] = 1'b1;
    arm();
    cycles(300);
    drain();
    clear_targets();
  endtask

  // A lost read of agent 2 ages in slice 0 while unmatched reads of agent 7
  // with the same slot, row and kind reach the slice in every cycle. Only a
  // record that matches the entry may stop its expiry, so the age error must
  // be counted while the flood still runs.
  task automatic age_flood();
    logic [39:0] line;
    logic [31:0] counted, value;
    int k, waited, window_lo, window_hi;
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * 4), 32'd0);
    write_agent(2, 1'b1, 255, 0, 8'h00, MIX_RD);

    // The read is issued as the engine arms, and the flood must be queued
    // before the window opens, so the limit covers the arming access
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd20);
    fabric.drop_next[2] = 1000;
    read_reg(0, REG_ERRORS + 8'd3, counted);
    arm();

    waited = 0;
    while (!model.transactions[2][0].valid && waited < 1000) begin
      cycles(1);
      waited++;
    end
    if (!model.transactions[2][0].valid) fail("age flood: agent 2 issued no read");
    window_lo = model.transactions[2][0].expiry_lo;
    window_hi = model.transactions[2][0].expiry_hi;
    if (model.cycle > window_lo - 40) fail("bench: age flood would start after the expiry window opens");

    // Two streams keep the slice busy in every cycle of the expiry window
    while (model.cycle < window_lo - 40) cycles(1);
    line = line_at(0, 0);
    k    = fabric.home_stream(line);
    for (int i = 0; i < 300; i++) begin
      send(k, CMP_RD, 50, line, 1'b1, {3'd7, 3'd0}, 16'd0, 0);
      send((k + 1) % 4, CMP_RD, 51, line, 1'b1, {3'd7, 3'd0}, 16'd0, 0);
    end
    while (model.cycle < window_hi + 8) cycles(1);
    read_reg(0, REG_ERRORS + 8'd3, value);
    if (fabric.streams[k].size() == 0 || fabric.streams[(k + 1) % 4].size() == 0)
      fail("bench: age flood ended before the read");
    if (value == counted)
      fail("age flood: unmatched reads of another agent held back the age error of slice 0");

    wait_quiet(40);
    fabric.drop_next[2] = 0;
    drain();
  endtask

  // The first expiry of slice 1 is the fifth entry of agent 5's partition,
  // and that of slice 5 the sixth entry of agent 6's, with every entry below
  // it completed late. Each capture must carry the tag of its own entry, and
  // the register check at the end of the run reads both.
  task automatic age_upper_entries();
    int waited;
    write_reg(1, REG_CONTROL, 32'd1);
    write_reg(5, REG_CONTROL, 32'd1);
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd32);

    // Agent 5 draws slices 0 and 1 with a gap that lets each flit to slice 0
    // complete first, so its flits to slice 1 take slots 0 to 4 in order.
    // Agent 6 keeps its draws of slices 0, 1, 4 and 5.
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * 5), {8'h00, 5'd0, 3'd1, 8'd40, 7'd0, 1'b1});
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * 6), {8'h00, 5'd0, 3'd5, 8'd2, 7'd0, 1'b1});
    fabric.set_target(5, 1, 450, 0, 4);
    fabric.set_target(6, 5, 450, 0, 5);
    arm();

    waited = 0;
    while ((model.counts[1][COUNT_ERRORS + 3] == 0 || model.counts[5][COUNT_ERRORS + 3] == 0) && waited < 3000) begin
      cycles(1);
      waited++;
    end
    if (model.counts[1][COUNT_ERRORS + 3] == 0 || model.counts[5][COUNT_ERRORS + 3] == 0)
      fail("bench: no entry of slice 1 or 5 reached the age limit");
    cycles(60);
    clear_targets();
    drain();
  endtask

  // --------------------------------------------------------------------------
  // ring_control: every node, status codes, run control and drain exits
  // --------------------------------------------------------------------------
  task automatic run_ring_control();
    logic [31:0] value;
    logic [1:0]  status;
    logic [39:0] line, known_line;
    bit clearing;
    int start;
    power_on(1'b0);

    // Draining after the reset: configuration and arming are refused
    write_status(TOP_NODE, REG_AGE_LIMIT, 32'd7, STATUS_REFUSED);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_REFUSED);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);

    // Reset values and unlisted addresses. Slices 0 to 4 are read in full
    // in the drains after the core resets of reset_ports, which have time
    // to spare.
    for (int address = 0; address < 8'h34; address++)
      if (address < 8'h14 || address >= 8'h2C) read_reg(TOP_NODE, 8'(address), value);
    read_reg(TOP_NODE, 8'h34, value);
    read_reg(TOP_NODE, 8'hFF, value);
    for (int s = 5; s < 8; s++) begin
      read_reg(s, REG_ERROR_STATUS, value);
      read_reg(s, REG_INFLIGHT + 8'd1, value);
    end
    reset_drain();

    // Register widths and read-only registers
    write_reg(TOP_NODE, REG_REGION, 32'hFFFF_FFFF);
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'hFFFF_FF10);
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'hFFFF_0123);
    write_reg(TOP_NODE, REG_SET_SLOT + 8'd3, 32'hFFFF_FFFF);
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'd8, 32'hFFFF_FFFF);
    write_reg(TOP_NODE, REG_AGENT_MIX + 8'd8, 32'h1234_5678);
    write_reg(TOP_NODE, REG_AGENT_SEED + 8'd8, 32'hFFFF_ABCD);
    for (int address = REG_DRAIN_LIMIT; address <= REG_REGION; address++) read_reg(TOP_NODE, 8'(address), value);
    read_reg(TOP_NODE, REG_SET_SLOT + 8'd3, value);
    for (int address = 8'h18; address <= 8'h1A; address++) read_reg(TOP_NODE, 8'(address), value);
    write_status(TOP_NODE, REG_AGENT_ISSUED + 8'd4, 32'd5, STATUS_NO_REG);
    write_status(TOP_NODE, REG_RECORDS_ACCEPTED, 32'd5, STATUS_NO_REG);
    write_status(TOP_NODE, REG_OUTSTANDING, 32'd5, STATUS_NO_REG);
    write_status(TOP_NODE, 8'h06, 32'd5, STATUS_NO_REG);
    write_status(TOP_NODE, 8'h40, 32'd5, STATUS_NO_REG);
    write_status(3, REG_EVENTS, 32'd5, STATUS_NO_REG);
    write_status(6, REG_INFLIGHT, 32'd5, STATUS_NO_REG);
    write_status(7, 8'h0D, 32'd5, STATUS_NO_REG);
    write_status(TOP_NODE, REG_TRIGGER, 32'd0, STATUS_DONE);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'd8, 32'd0);
    write_reg(TOP_NODE, REG_SET_SLOT + 8'd3, 32'd0);
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd255);
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd4095);

    // Frames that no node takes
    ring.pass_through(ring.make_frame(4'd2, RING_FORWARD, 2'd0, 8'h04, 32'hA5A5_0F0F));
    ring.pass_through(ring.make_frame(4'd9, RING_READ, 2'd0, 8'h01, 32'h0));
    ring.pass_through(ring.make_frame(4'd15, RING_WRITE, 2'd0, 8'h00, 32'h1));
    ring.pass_through(ring.make_frame(4'd5, RING_RESPONSE, 2'd0, 8'h04, 32'h0000_0042));

    // A request to a busy node is dropped
    ring.busy_probe(4'(TOP_NODE), REG_REGION, REG_REGION, 32'h0001_2345, status);
    if (status != STATUS_DONE) fail($sformatf("busy probe: status %0d", status));
    read_reg(TOP_NODE, REG_REGION, value);
    if (value != 32'h000F_FFFF) fail("write to a busy node took effect");

    // Armed: configuration refused and behaviour unchanged
    setup_layout();
    setup_agent(0, 1'b1, 1'b0, 6, 7, 8'h3F, MIX_ALL, 16'h00A1);
    setup_agent(1, 1'b1, 1'b1, 8'h0F, 3, 8'hC3, MIX_ALL, 16'h00B2);
    arm();
    fabric.background_percent = 10;
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_DONE);
    write_status(TOP_NODE, REG_REGION, 32'h0000_1234, STATUS_REFUSED);
    write_status(TOP_NODE, REG_AGE_LIMIT, 32'd2, STATUS_REFUSED);
    write_status(TOP_NODE, REG_SET_SLOT, 32'h8000_0ABC, STATUS_REFUSED);
    write_status(TOP_NODE, REG_AGENT_CONTROL, 32'd0, STATUS_REFUSED);
    write_status(TOP_NODE, REG_AGENT_ISSUED, 32'd0, STATUS_NO_REG);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    read_reg(TOP_NODE, REG_REGION, value);
    read_reg(TOP_NODE, REG_AGE_LIMIT, value);
    known_line = line_at(4, 201);
    send(fabric.home_stream(known_line), CMP_WR, 14, known_line, 1'b0, 6'd0, 16'h3C3C, 0);
    cycles(300);

    // Trigger clear while every cycle brings an error: the trigger never falls
    for (int row = 0; row < 256; row += 3) begin
      line = line_at(5, row);
      for (int n = 0; n < 4; n++)
        send(fabric.home_stream(line), CMP_WR, 20 + n, line, 1'b1, {3'd7, 3'(n)}, 16'(row), 0);
    end
    wait (err_trigger);
    clearing = 1'b1;
    fork
      begin
        clear_trigger();
        clearing = 1'b0;
      end
      while (clearing) begin
        @(negedge core_clk);
        if (!err_trigger) fail("err_trigger fell while errors arrived every cycle");
      end
    join
    cycles(200);
    clear_trigger();

    // Drain that ends when every transaction has completed
    fabric.background_percent = 0;
    fabric.hold = 1'b1;
    cycles(200);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    if (value != 32'd2) fail($sformatf("run state %0d after disarm with transactions open", value));
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_REFUSED);
    write_status(TOP_NODE, REG_DRAIN_LIMIT, 32'd100, STATUS_REFUSED);
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    fabric.hold = 1'b0;
    fabric.release_held();
    wait_idle(4000);
    if (model.cycle - model.drain_hi > 2000) fail("drain did not end on completion");
    wait_quiet(40);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    read_reg(TOP_NODE, REG_OUTSTANDING, value);

    // Drain that ends at DRAIN_LIMIT, counted from the first write of 0. The
    // row known in the last run is unknown again.
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd1200);
    arm();
    send((fabric.home_stream(known_line) + 2) % 4, CMP_RD, 13, known_line, 1'b0, 6'd0, 16'h0999, 0);
    cycles(300);
    fabric.hold = 1'b1;
    cycles(300);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    cycles(400);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    start = model.cycle;
    do read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    while (value != 32'd0 && model.cycle - start < 3000);
    if (value != 32'd0) fail("drain did not end at DRAIN_LIMIT");
    wait_idle(2000);
    for (int s = 0; s < 8; s++) read_reg(s, REG_INFLIGHT, value);
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    if (fabric.held_count() == 0) fail("drain timeout run held no records");
    fabric.hold = 1'b0;
    fabric.release_held();
    wait_quiet(60);
  endtask

  // --------------------------------------------------------------------------
  // core_reset: core reset alone during traffic
  // --------------------------------------------------------------------------
  task automatic run_core_reset();
    logic [31:0] value;
    logic [1:0]  status;
    bit done;
    int released, first_accept, accepted_before;
    logic [39:0] line, known_line;
    logic [31:0] event_low;
    power_on();
    setup_layout();
    for (int a = 0; a < 4; a++) setup_agent(a, 1'b1, 1'b0, 16 + a, 7, 8'hFF, MIX_ALL, 16'(a + 3));
    arm();
    fabric.background_percent = 20;
    cycles(400);
    known_line = line_at(2, 150);
    send(fabric.home_stream(known_line), GRANT_S, 12, known_line, 1'b0, 6'd0, 16'd0, 0);
    send(fabric.home_stream(known_line), CMP_WR, 12, known_line, 1'b0, 6'd0, 16'h4B1D, 0);
    line = line_at(3, 77);
    send(fabric.home_stream(line), CMP_RD, 2, line, 1'b1, {3'd7, 3'd7}, 16'd0, 0);
    fabric.hold = 1'b1;
    cycles(200);
    if (!err_trigger) fail("no trigger accepted_before the core reset");

    // Reset during a ring access, then while held
    fork
      read_reg(5, REG_EVENTS, value);
      begin
        repeat (8) @(negedge ring_clk);
        @(negedge core_clk);
        #0.2;
        core_rst_n = 1'b0;
      end
    join
    fabric.background_percent = 0;
    send(0, GRANT_S, 5, line_at(1, 5), 1'b0, 6'd0, 16'd0, 0);
    send(1, CMP_RD, 6, line_at(2, 6), 1'b0, 6'd0, 16'd0, 0);
    for (int node = 0; node <= TOP_NODE; node++) begin
      ring_access(node, RING_READ, node == TOP_NODE ? REG_RECORDS_ACCEPTED : REG_EVENTS, 32'd0, status, value, done);
      if (status != STATUS_IN_RESET) fail($sformatf("node %0d in core reset answered status %0d", node, status));
    end
    ring_access(TOP_NODE, RING_WRITE, REG_REGION, 32'h0000_0777, status, value, done);
    if (status != STATUS_IN_RESET) fail($sformatf("write in core reset answered status %0d", status));
    if (trace_valid == '0) fail("bench: no record waiting through the core reset");

    // Release, with a ring access and a record in the first cycle
    @(posedge ring_clk);
    #2.0;
    accepted_before = fabric.total_accepted();
    core_rst_n = 1'b1;
    released   = model.cycle;
    fork
      begin
        ring_access(TOP_NODE, RING_READ, REG_CYCLE_COUNT, 32'd0, status, value, done);
        if (status != STATUS_DONE) fail($sformatf("first ring access after core reset: status %0d", status));
      end
      begin
        while (fabric.total_accepted() == accepted_before && model.cycle - released < 20) @(negedge core_clk);
        first_accept = model.cycle - released;
        if (first_accept < 6 || first_accept > 9)
          fail($sformatf("first record taken at edge %0d after the release of core reset", first_accept));
      end
    join
    read_reg(TOP_NODE, REG_TRIGGER, value);

    // Stale records: untracked while draining after the reset, where the
    // configuration is refused, then dropped once tracked while idle
    wait_quiet(40);
    read_reg(TOP_NODE, REG_RECORDS_UNTRACKED, value);
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    write_status(TOP_NODE, REG_REGION, {12'd0, REGION_VALUE}, STATUS_REFUSED);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_REFUSED);
    reset_drain();
    setup_layout();
    fabric.hold = 1'b0;
    if (fabric.held_count() == 0) fail("bench: no stale records held across the core reset");
    fabric.release_held();
    wait_quiet(80);
    for (int s = 0; s < 8; s++) read_reg(s, REG_DROPPED, value);
    read_reg(TOP_NODE, REG_RECORDS_ACCEPTED, value);
    read_reg(TOP_NODE, REG_REGION, value);

    // Armed again. The row known before the reset is unknown now, so a read
    // on another stream with another token passes.
    for (int a = 0; a < 4; a++) setup_agent(a, 1'b1, 1'b1, 8'h1F, 7, 8'h7F, MIX_ALL, 16'(a + 40));
    arm();
    send((fabric.home_stream(known_line) + 1) % 4, CMP_RD, 13, known_line, 1'b0, 6'd0, 16'h0777, 0);
    fabric.background_percent = 15;
    cycles(400);

    // Reset while slice 7's response leaves the ring: the frame keeps the
    // data that was read before the reset
    line = line_at(7, 107);
    send(fabric.home_stream(line), CMP_WR, 3, line, 1'b1, {3'd7, 3'd6}, 16'hD5A7, 0);
    cycles(60);
    read_reg(7, REG_ERROR_EVENT_LOW, event_low);
    fork
      ring_access(7, RING_READ, REG_ERROR_EVENT_LOW, 32'd0, status, value, done);
      begin
        @(ring.response_started);
        @(negedge core_clk);
        core_rst_n = 1'b0;
      end
    join
    if (!done || status != STATUS_DONE || value != event_low)
      fail($sformatf("response cut by a core reset: status %0d data %08h, read %08h before", status, value, event_low));
    cycles(40);
    core_rst_n = 1'b1;
    cycles(20);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // ring_reset: ring reset alone during traffic
  // --------------------------------------------------------------------------
  task automatic ring_reset_pulse(int delay, output logic [31:0] value, output bit done);
    logic [1:0] status;
    fork
      begin
        ring_access(TOP_NODE, RING_READ, REG_CYCLE_COUNT, 32'd0, status, value, done);
        if (done) fail("ring access survived a ring reset");
      end
      begin
        repeat (delay) @(negedge ring_clk);
        #2.0;
        ring_rst_n = 1'b0;
      end
    join
    repeat (12) @(posedge ring_clk);
    #2.0;
    ring_rst_n = 1'b1;

    // First byte at the fourth edge after the rise, the earliest that is served
    repeat (3) @(posedge ring_clk);
    ring_access(TOP_NODE, RING_READ, REG_TRIGGER, 32'd0, status, value, done);
    if (!done || status != STATUS_DONE) fail("first ring access after ring reset failed");
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [39:0] line;
    bit done;
    power_on();
    setup_layout();
    for (int a = 2; a < 6; a++) setup_agent(a, 1'b1, 1'b0, 20, 7, 8'hFF, MIX_ALL, 16'(a + 5));
    arm();
    fabric.background_percent = 20;
    cycles(400);

    // Frame cut while entering the ring, with an error raised in the core meanwhile
    fork
      ring_reset_pulse(3, value, done);
      begin
        cycles(60);
        line = line_at(6, 99);
        send(fabric.home_stream(line), CMP_FL, 2, line, 1'b1, {3'd7, 3'd2}, 16'd0, 0);
      end
    join
    if (done && value[0] != 1'b1) fail("err_trigger lost across a ring reset");
    clear_trigger();

    // Reset while the top node is carrying out an access
    ring_reset_pulse(8, value, done);
    read_reg(4, REG_EVENTS, value);
    cycles(300);
    drain();
  endtask

  // --------------------------------------------------------------------------
  // agents: request flits end to end through the fabric
  // --------------------------------------------------------------------------
  task automatic run_agents();
    logic [31:0] value;
    power_on();
    setup_layout();
    setup_agent(0, 1'b1, 1'b0, 0, 7, 8'hFF, MIX_ALL, 16'h0001);
    setup_agent(1, 1'b1, 1'b1, 8'h1F, 7, 8'h0F, 32'h1B1B_1B1B, 16'h0000);
    setup_agent(2, 1'b1, 1'b0, 5, 3, 8'hF0, MIX_RFO, 16'hBEEF);
    setup_agent(3, 1'b1, 1'b1, 8'h3C, 7, 8'h3F, MIX_WB, 16'h1234);
    setup_agent(4, 1'b1, 1'b0, 2, 0, 8'h00, MIX_RD, 16'h4444);
    setup_agent(5, 1'b1, 1'b0, 1, 4, 8'h81, MIX_FL, 16'h5555);
    setup_agent(6, 1'b1, 1'b1, 8'h07, 7, 8'hFF, 32'h9C9C_9C9C, 16'hF00D);
    setup_agent(7, 1'b0, 1'b0, 0, 7, 8'hFF, MIX_ALL, 16'd0);
    fabric.ready_percent      = 70;
    fabric.untracked_percent  = 2;
    fabric.idle_percent       = 10;
    arm();
    fabric.background_percent = 4;
    cycles(1500);

    // Slower answers
    fabric.answer_delay = 12;
    cycles(600);

    // No completions: every agent blocks on slots or on its partition
    fabric.background_percent = 0;
    fabric.answer_delay       = 0;
    fabric.hold               = 1'b1;
    cycles(400);
    if (model.outstanding_in(4) != PARTITION)
      fail($sformatf("agent 4 holds %0d transactions on one line, %0d expected", model.outstanding_in(4), PARTITION));
    for (int a = 0; a < 7; a++)
      if (model.outstanding_in(a) < PARTITION)
        fail($sformatf("agent %0d stopped with %0d transactions outstanding", a, model.outstanding_in(a)));
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    for (int s = 0; s < 8; s++) read_reg(s, REG_INFLIGHT, value);
    fabric.hold = 1'b0;
    fabric.release_held();
    fabric.ready_percent = 100;
    cycles(300);
    drain();
    if (fabric.received[7] != 0) fail("disabled agent 7 issued");
    if (fabric.back_invalidations == 0) fail("fabric never back-invalidated");
    if (model.exact_gaps == 0) fail("no issue gap was checked");
  endtask

  // --------------------------------------------------------------------------
  // model_cases: record sequences from tests/cases/model_cases.txt
  // --------------------------------------------------------------------------
  function automatic int parse_kind(string word);
    for (int kind = 0; kind < 8; kind++) if (word == kind_name(3'(kind))) return kind;
    return -1;
  endfunction

  function automatic int parse_opcode(string word);
    if (word == "RD") return OP_RD;
    if (word == "RFO") return OP_RFO;
    if (word == "WB") return OP_WB;
    if (word == "FL") return OP_FL;
    return -1;
  endfunction

  task automatic case_flit(int opcode, output flit_t flit);
    int waited = 0;
    bit found  = 1'b0;
    while (!found && waited < 20000) begin
      @(negedge core_clk);
      waited++;
      while (fabric.captured.size() > 0 && !found) begin
        flit = fabric.captured.pop_front();
        void'(fabric.captured_agent.pop_front());
        if (flit.opcode == opcode) found = 1'b1;
        else fabric.answer_flit(0, flit);
      end
    end
    if (!found) fail($sformatf("agent 0 issued no flit of opcode %0d", opcode));
  endtask

  task automatic close_case(logic [39:0] lines [3]);
    flit_t flit;
    fabric.capture_agent[0] = 1'b0;
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    while (fabric.captured.size() > 0) begin
      flit = fabric.captured.pop_front();
      void'(fabric.captured_agent.pop_front());
      if (flit.line != lines[0] && flit.line != lines[1] && flit.line != lines[2]) fabric.answer_flit(0, flit);
    end
    wait_idle(4000);
    wait_quiet(40);
    for (int i = 0; i < 3; i++) fabric.forget_line(lines[i]);
    if (err_trigger) clear_trigger();
    for (int s = 0; s < 8; s++) if (model.candidates[s].size() > 0) write_reg(s, REG_CONTROL, 32'd1);
  endtask

  task automatic run_model_cases();
    int file, count, value, kind, tile, has_tag, stream, gap, opcode, slice, row, cases;
    logic [31:0] register_value;
    string text, word, case_name, kind_word, line_word, tile_word, token_word, stream_word;
    logic [39:0] lines [3];
    logic [15:0] token;
    logic [4:0]  expected;
    flit_t flit;
    logic [10:0] key;
    bit open;
    power_on();
    setup_layout();
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd300);
    setup_agent(0, 1'b1, 1'b0, 16, 0, 8'hFF, MIX_ALL, 16'h0C0C);
    file = $fopen("tests/cases/model_cases.txt", "r");
    if (file == 0) begin
      fail("cannot open tests/cases/model_cases.txt");
      $finish;
    end
    open  = 1'b0;
    cases = 0;
    while ($fgets(text, file) != 0) begin
      word = "";
      count = $sscanf(text, "%s", word);
      if (count < 1 || word.len() == 0 || word.getc(0) == "#") continue;
      if (word == "case") begin
        count  = $sscanf(text, "%s %s %s", word, case_name, token_word);
        opcode = parse_opcode(token_word);
        if (count != 3 || opcode < 0) fail($sformatf("model case line: %s", text));
        arm();
        fabric.capture_agent[0] = 1'b1;
        case_flit(opcode, flit);
        void'(line_key(model.layout, flit.line, key));
        slice    = key_slice(key);
        row      = key_row(key);
        lines[0] = flit.line;
        lines[1] = line_at(slice, row ^ 8'h80);
        lines[2] = line_at(slice, row ^ 8'h40);
        model.classes_mark = '0;
        open = 1'b1;
        cases++;
      end else if (word == "rec") begin
        count = $sscanf(text, "%s %s %s %s %s %d %s %d", word, kind_word, line_word, tile_word, token_word, has_tag,
                        stream_word, gap);
        kind = parse_kind(kind_word);
        if (count != 8 || kind < 0 || !open) fail($sformatf("model case line: %s", text));
        tile = tile_word == "agent" ? 0 : tile_word.atoi();
        if (token_word == "own") token = flit.token;
        else if (token_word.substr(0, 3) == "own^") token = flit.token ^ 16'(token_word.substr(4, token_word.len() - 1).atohex());
        else if (token_word == "none") token = 16'd0;
        else token = 16'(token_word.atohex());
        if (line_word == "own") value = 0;
        else if (line_word == "other") value = 1;
        else value = 2;
        if (stream_word == "home") stream = fabric.home_stream(lines[0]);
        else if (stream_word == "other") stream = (fabric.home_stream(lines[0]) + 1) % 4;
        else stream = stream_word.atoi() % 4;
        send(stream, 3'(kind), tile, lines[value], has_tag != 0, flit.tag, token, gap);
      end else if (word == "quiet") begin
        count = $sscanf(text, "%s %d", word, value);
        wait_quiet(value);
      end else if (word == "expect") begin
        count = $sscanf(text, "%s %b", word, expected);
        wait_quiet(60);
        if (model.classes_mark != expected)
          fail($sformatf("case %s: model finds classes %05b, the case expects %05b", case_name, model.classes_mark,
                         expected));
        if (expected != '0) check_capture(slice);
        else read_reg(slice, REG_ERROR_STATUS, register_value);
      end else if (word == "end") begin
        close_case(lines);
        open = 1'b0;
      end else begin
        fail($sformatf("model case line: %s", text));
      end
    end
    $fclose(file);
    if (open) fail("last model case has no end");
    if (cases == 0) fail("no model cases read");
  endtask

  // --------------------------------------------------------------------------
  // overtaken_writeback: a snoop takes the data of a writeback in flight
  // --------------------------------------------------------------------------
  localparam int WRITER      = 2;
  localparam int TAKER       = 5;
  localparam int WRITER_TILE = 16;
  localparam int TAKER_TILE  = 40;
  localparam int READER_TILE = 33;

  flit_t spare_flits [$];

  // Flits of the writer and the taker that a phase does not use are kept
  // and completed by hand at its end
  task automatic agent_flit(int agent, logic [1:0] opcode, int slot, output flit_t found);
    flit_t flit;
    int a, waited;
    bit done;
    done   = 1'b0;
    waited = 0;
    while (!done && waited < 6000) begin
      while (fabric.captured.size() > 0 && !done) begin
        flit = fabric.captured.pop_front();
        a    = fabric.captured_agent.pop_front();
        if (a == agent && flit.opcode == opcode && (slot < 0 || flit.tag[2:0] == slot)) begin
          found = flit;
          done  = 1'b1;
        end else begin
          spare_flits.push_back(flit);
        end
      end
      if (!done) begin
        @(negedge core_clk);
        waited++;
      end
    end
    if (!done) fail($sformatf("bench: agent %0d issued no flit of opcode %0d in 6000 cycles", agent, opcode));
  endtask

  task automatic close_overtake(logic [39:0] line, logic [15:0] committed);
    flit_t flit;
    int k;
    k = fabric.home_stream(line);
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    cycles(8);
    while (fabric.captured.size() > 0) begin
      spare_flits.push_back(fabric.captured.pop_front());
      void'(fabric.captured_agent.pop_front());
    end

    // Copies dropped first, so that no completion finds an owner
    send(k, SNOOP_INV, WRITER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, SNOOP_INV, TAKER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, SNOOP_INV, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    while (spare_flits.size() > 0) begin
      flit = spare_flits.pop_front();
      case (flit.opcode)
        OP_RD: send(k, CMP_RD, 8 * flit.tag[5:3], flit.line, 1'b1, flit.tag, committed, 0);
        OP_FL: send(k, CMP_FL, 8 * flit.tag[5:3], flit.line, 1'b1, flit.tag, 16'd0, 0);
        default: begin
          send(k, CMP_WR, 8 * flit.tag[5:3], flit.line, 1'b1, flit.tag, flit.token, 0);
          committed = flit.token;
        end
      endcase
    end
    wait_idle(4000);
    wait_quiet(40);
    fabric.forget_line(line);
  endtask

  task automatic run_overtaken_writeback();
    flit_t writeback, ownership, later, renewed;
    logic [31:0] value;
    logic [39:0] line;
    logic [10:0] key;
    int k, slice, slot;
    power_on();
    setup_layout();
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd0);

    // Both agents draw one line. The writer writes back, the taker takes
    // ownership and writes back.
    setup_agent(WRITER, 1'b1, 1'b0, 255, 0, 8'h00, MIX_WB, 16'h0F02);
    setup_agent(TAKER, 1'b1, 1'b0, 200, 0, 8'h00, 32'h9999_9999, 16'h0F05);
    fabric.capture_agent[WRITER] = 1'b1;
    fabric.capture_agent[TAKER]  = 1'b1;

    // Phase 1: the overtaken writeback completes after the taker's own
    // writeback. Only the snoop commits its token.
    arm();
    agent_flit(WRITER, OP_WB, -1, writeback);
    agent_flit(TAKER, OP_RFO, -1, ownership);
    agent_flit(TAKER, OP_WB, -1, later);
    line = writeback.line;
    k    = fabric.home_stream(line);
    void'(line_key(model.layout, line, key));
    slice = key_slice(key);
    if (ownership.line != line || later.line != line) fail("bench: writer and taker drew different lines");
    model.classes_mark = '0;
    send(k, GRANT_E, WRITER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_WR, WRITER_TILE, line, 1'b0, 6'd0, 16'h0C01, 0);
    wait_quiet(24);
    send(k, SNOOP_INV, WRITER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    send(k, GRANT_E, TAKER_TILE, line, 1'b1, ownership.tag, 16'd0, 0);
    send(k, CMP_WR, TAKER_TILE, line, 1'b1, ownership.tag, ownership.token, 0);
    send(k, CMP_WR, TAKER_TILE, line, 1'b1, later.tag, later.token, 0);
    wait_quiet(24);

    // The overtaken writeback is still in flight, but its token was
    // committed at the snoop and then replaced, so a read of it fails
    slot = writeback.tag[2:0];
    if (!model.transactions[WRITER][slot].valid || !model.transactions[WRITER][slot].taken)
      fail("bench: the overtaken writeback's entry is not held as taken");
    read_reg(slice, REG_INFLIGHT, value);
    if (value == 0) fail($sformatf("slice %0d INFLIGHT 0 with the overtaken writeback in flight", slice));
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    directed_error("read of a taken token after a later write", slice, 5'b00010);

    send(k, CMP_WR, WRITER_TILE, line, 1'b1, writeback.tag, writeback.token, 0);
    wait_quiet(24);
    send(k, SNOOP_DOWN, TAKER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_S, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, later.token, 0);
    expect_classes("read of the last write after an overtaken writeback completes", 5'b00000);
    if (err_trigger) fail("overtaken writeback: err_trigger high after a read of the last write");

    // Neither the overtaken token, whose entry is freed, nor a token never
    // written may be read
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    directed_error("read of an overtaken token after its entry is freed", slice, 5'b00010);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, 16'h7A5A, 0);
    directed_error("read of a token never written", slice, 5'b00010);

    // The writer's next writeback takes the freed slot and entry. Its notice
    // clears the mark, so its completion commits.
    agent_flit(WRITER, OP_WB, writeback.tag[2:0], renewed);
    send(k, CMP_WR, WRITER_TILE, line, 1'b1, renewed.tag, renewed.token, 0);
    wait_quiet(24);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, renewed.token, 0);
    expect_classes("writeback in the entry of an overtaken one", 5'b00000);
    close_overtake(line, renewed.token);

    // Phase 2: the overtaken writeback completes before the taker's RFO, and
    // its token is read before the taker's writeback
    arm();
    agent_flit(WRITER, OP_WB, -1, writeback);
    agent_flit(TAKER, OP_RFO, -1, ownership);
    agent_flit(TAKER, OP_WB, -1, later);
    model.classes_mark = '0;
    send(k, GRANT_E, WRITER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_WR, WRITER_TILE, line, 1'b0, 6'd0, 16'h0C02, 0);
    wait_quiet(24);
    send(k, SNOOP_INV, WRITER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    send(k, CMP_WR, WRITER_TILE, line, 1'b1, writeback.tag, writeback.token, 0);
    wait_quiet(24);
    send(k, GRANT_S, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    expect_classes("read of an overtaken token after its completion", 5'b00000);
    send(k, SNOOP_INV, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_E, TAKER_TILE, line, 1'b1, ownership.tag, 16'd0, 0);
    send(k, CMP_WR, TAKER_TILE, line, 1'b1, ownership.tag, ownership.token, 0);
    send(k, CMP_WR, TAKER_TILE, line, 1'b1, later.tag, later.token, 0);
    wait_quiet(24);
    send(k, SNOOP_DOWN, TAKER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_S, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, later.token, 0);
    expect_classes("read of the taker's writeback", 5'b00000);
    close_overtake(line, later.token);

    // Phase 3: the overtaken writeback completes between the taker's RFO
    // and its writeback, and the RFO's token is read
    arm();
    agent_flit(WRITER, OP_WB, -1, writeback);
    agent_flit(TAKER, OP_RFO, -1, ownership);
    model.classes_mark = '0;
    send(k, GRANT_E, WRITER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_WR, WRITER_TILE, line, 1'b0, 6'd0, 16'h0C03, 0);
    wait_quiet(24);
    send(k, SNOOP_INV, WRITER_TILE, line, 1'b0, 6'd0, writeback.token, 0);
    send(k, GRANT_E, TAKER_TILE, line, 1'b1, ownership.tag, 16'd0, 0);
    send(k, CMP_WR, TAKER_TILE, line, 1'b1, ownership.tag, ownership.token, 0);
    wait_quiet(24);
    send(k, CMP_WR, WRITER_TILE, line, 1'b1, writeback.tag, writeback.token, 0);
    wait_quiet(24);
    send(k, SNOOP_DOWN, TAKER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, GRANT_S, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
    send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, ownership.token, 0);
    expect_classes("read of the RFO's token after an overtaken writeback completes", 5'b00000);
    if (err_trigger) fail("overtaken writeback: err_trigger high after a read of the RFO's token");
    close_overtake(line, ownership.token);
    fabric.capture_agent[WRITER] = 1'b0;
    fabric.capture_agent[TAKER]  = 1'b0;
    taken_partitions();
  endtask

  // Phase 4: the writer, agent 4 and the taker each fill their partition of
  // slice 7 with writes that are never answered. A snoop then takes each
  // write's data, another tile's write replaces it, and the taken write
  // completes. The replacing write must still be read.
  localparam int REPLACER_TILE = 49;

  task automatic taken_partitions();
    int agents [3] = '{WRITER, 4, TAKER};
    logic [39:0] line;
    logic [15:0] replacing;
    int k, full, waited;
    line      = line_at(7, 0);
    k         = fabric.home_stream(line);
    replacing = 16'h1F00;
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * WRITER), {8'h00, 5'd0, 3'd7, 8'd2, 7'd0, 1'b1});
    write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * TAKER), {8'h00, 5'd0, 3'd7, 8'd2, 7'd0, 1'b1});
    write_agent(4, 1'b1, 2, 7, 8'h00, MIX_WB);
    foreach (agents[i]) fabric.set_target(agents[i], 7, 0, 0, 0);
    arm();

    full   = 0;
    waited = 0;
    while (full < 3 && waited < 4000) begin
      cycles(1);
      waited++;
      full = 0;
      foreach (agents[i]) if (model.agent_slice_count(agents[i], 7, model.cycle) == PARTITION) full++;
    end
    if (full < 3) fail("bench: the three partitions of slice 7 never filled");

    // Draining stops new flits, and the fabric answers those to other slices
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
    model.classes_mark = '0;
    foreach (agents[i]) begin
      int a = agents[i];
      for (int slot = 0; slot < 8; slot++) begin
        logic [15:0] token;
        if (!model.transactions[a][slot].valid || model.transactions[a][slot].slice != 7) continue;
        if (model.transactions[a][slot].row != 0) fail("bench: a write to slice 7 is not on row 0");
        token = model.transactions[a][slot].token;
        replacing++;
        send(k, SNOOP_INV, 8 * a, line, 1'b0, 6'd0, token, 0);
        send(k, SNOOP_INV, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
        send(k, GRANT_E, REPLACER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
        send(k, CMP_WR, REPLACER_TILE, line, 1'b0, 6'd0, replacing, 0);
        send(k, CMP_WR, 8 * a, line, 1'b1, {3'(a), 3'(slot)}, token, 0);
        send(k, SNOOP_DOWN, REPLACER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
        send(k, GRANT_S, READER_TILE, line, 1'b0, 6'd0, 16'd0, 0);
        send(k, CMP_RD, READER_TILE, line, 1'b0, 6'd0, replacing, 0);
      end
    end
    wait_idle(4000);
    wait_quiet(40);
    expect_classes("reads of the writes that replaced taken writes", 5'b00000);
    if (replacing != 16'h1F00 + 3 * PARTITION) fail("bench: not every entry of the three partitions was taken");
    clear_targets();
    fabric.forget_line(line);
  endtask

  // --------------------------------------------------------------------------
  // reset_ports: request and trace ports across a core reset alone
  // --------------------------------------------------------------------------
  localparam int PORT_EDGES = 24;

  function automatic logic [12:0] port_outputs();
    return {err_trigger, trace_ready, req_valid};
  endfunction

  task automatic same_ports(logic [12:0] expected, string when);
    if (port_outputs() != expected)
      fail($sformatf("ports %04h %s, %04h just after the last edge", port_outputs(), when, expected));
  endtask

  // core_rst_n falls fall_phase ns after edge 0 and rises rise_phase ns after
  // edge low_edges. Agents 0 to 3 hold their flits until agents 0 and 1 are
  // ready for edge 3 and agents 2 and 3 from edge 4. Every stream offers
  // records from edge 1 on.
  task automatic port_pulse(real fall_phase, int low_edges, real rise_phase);
    logic [12:0] after [PORT_EDGES];
    int received_at [PORT_EDGES][4];
    int accepted_at [PORT_EDGES][4];
    int open_edge;
    logic [39:0] line;

    fabric.background_percent = 0;
    fabric.hold               = 1'b1;
    for (int a = 0; a < 4; a++) fabric.ready_force[a] = 0;
    cycles(30);
    wait_quiet(8);
    if (req_valid[3:0] != 4'hF) fail($sformatf("bench: req_valid %02h, agents 0 to 3 hold no flit", req_valid));

    @(posedge core_clk);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < 5; i++) begin
        line = {REGION_VALUE ^ 20'h00F00, 20'($urandom)};
        send(k, GRANT_S, 50 + i, line, 1'b0, 6'd0, 16'd0, 0);
      end
    #0.02;
    after[0] = port_outputs();
    for (int i = 0; i < 4; i++) begin
      received_at[0][i] = fabric.received[i];
      accepted_at[0][i] = fabric.accepted[i];
    end
    #(fall_phase - 0.02);
    same_ports(after[0], "before core_rst_n falls");
    core_rst_n = 1'b0;
    #0.001;
    same_ports(after[0], "as core_rst_n falls");
    #(core_period - fall_phase - 0.021);
    same_ports(after[0], "just before edge 1");

    for (int n = 1; n < PORT_EDGES; n++) begin
      @(posedge core_clk);
      #0.02;
      after[n] = port_outputs();
      for (int i = 0; i < 4; i++) begin
        received_at[n][i] = fabric.received[i];
        accepted_at[n][i] = fabric.accepted[i];
      end
      if (n == 2) begin
        fabric.ready_force[0] = 1;
        fabric.ready_force[1] = 1;
      end
      if (n == 3) begin
        fabric.ready_force[2] = 1;
        fabric.ready_force[3] = 1;
      end
      if (n == low_edges) begin
        #(rise_phase - 0.02);
        same_ports(after[n], "before core_rst_n rises");
        core_rst_n = 1'b1;
        #0.001;
        same_ports(after[n], "as core_rst_n rises");
        #(core_period - rise_phase - 0.021);
      end else begin
        #(core_period - 0.04);
      end
      same_ports(after[n], $sformatf("just before edge %0d", n + 1));
    end

    // Open up to edge 3, closed from edge 3 until edge 5 after the release
    if (after[2][11:8] != 4'hF || after[2][3:0] != 4'hF)
      fail($sformatf("ports %03h after edge 2 of a core reset, every stream and agents 0 to 3 still open expected",
                     after[2][11:0]));
    for (int n = 3; n <= low_edges + 4; n++)
      if (after[n][11:0] != '0) fail($sformatf("ports %03h after edge %0d of a core reset held for %0d edges",
                                               after[n][11:0], n, low_edges));

    // Flits taken at edge 3 and none later, records at edges 1 to 3 and
    // none while closed
    for (int a = 0; a < 2; a++)
      if (received_at[3][a] - received_at[2][a] != 1)
        fail($sformatf("agent %0d flit not taken at edge 3 of the core reset", a));
    for (int a = 0; a < 4; a++)
      if (received_at[PORT_EDGES - 1][a] != received_at[3][a])
        fail($sformatf("agent %0d flit taken after edge 3 of the core reset", a));
    for (int k = 0; k < 4; k++) begin
      if (accepted_at[3][k] - accepted_at[0][k] != 3)
        fail($sformatf("stream %0d took %0d records at edges 1 to 3 of the core reset", k,
                       accepted_at[3][k] - accepted_at[0][k]));
      if (accepted_at[low_edges + 5][k] != accepted_at[3][k])
        fail($sformatf("stream %0d took a record while closed", k));

      // The record waiting through the reset goes at the first ready edge
      open_edge = -1;
      for (int n = low_edges + 5; n < PORT_EDGES - 1; n++)
        if (open_edge < 0 && after[n][8 + k]) open_edge = n;
      if (open_edge < 0)
        fail($sformatf("trace%0d_ready still low %0d edges after the release", k, PORT_EDGES - low_edges - 2));
      else if (accepted_at[open_edge + 1][k] != accepted_at[open_edge][k] + 1)
        fail($sformatf("stream %0d: record offered when ready rose at edge %0d was not taken", k, open_edge));
    end

    for (int a = 0; a < 8; a++) fabric.ready_force[a] = -1;
    fabric.hold = 1'b0;
    fabric.release_held();
  endtask

  task automatic run_reset_ports();
    real fall_phase [5] = '{0.05, 0.30, 0.55, 0.85, 1.08};
    int  low_edges  [5] = '{6, 3, 9, 2, 4};
    real rise_phase [5] = '{0.40, 0.70, 0.10, 0.95, 0.62};
    logic [31:0] value;
    power_on();
    for (int p = 0; p < 5; p++) begin

      // One set slot and six agents on their reset mix and seed keep the
      // configuration after each reset short
      write_reg(TOP_NODE, REG_REGION, {12'd0, REGION_VALUE});
      write_reg(TOP_NODE, REG_SET_SLOT, {1'b1, 19'd0, set_index(0)});
      fabric.layout = model.layout;
      for (int a = 0; a < 6; a++)
        write_reg(TOP_NODE, REG_AGENT_CONTROL + 8'(4 * a), {8'h0F, 5'd0, 3'd0, 8'(4 + a), 7'd0, 1'b1});
      fabric.ready_percent = 50;
      arm();
      fabric.background_percent = 5;
      cycles(150);
      port_pulse(fall_phase[p], low_edges[p], rise_phase[p]);
      fabric.ready_percent = 100;
      wait_quiet(20);
      read_reg(TOP_NODE, REG_RECORDS_ACCEPTED, value);
      read_reg(TOP_NODE, REG_RECORDS_UNTRACKED, value);

      // Every register of slice p is back at its reset value, and the first
      // address past them is unlisted
      for (int address = REG_CONTROL; address <= REG_INFLIGHT + 1; address++) read_reg(p, 8'(address), value);
      reset_drain();
    end
  endtask

  // --------------------------------------------------------------------------
  // drain_restart: disarm with every slot out, then arm again
  // --------------------------------------------------------------------------
  task automatic run_drain_restart();
    logic [31:0] value;
    int waited, disarmed;
    power_on();
    setup_layout();
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd64);
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd3000);

    // Agent 0 spreads over the slices, agent 1 draws one line
    setup_agent(0, 1'b1, 1'b0, 0, 7, 8'hFF, MIX_ALL, 16'h0D01);
    setup_agent(1, 1'b1, 1'b0, 0, 0, 8'h00, MIX_ALL, 16'h0D02);
    fabric.answer_delay = 4;
    for (int round = 0; round < 2; round++) begin
      fabric.hold = 1'b1;
      arm();
      waited = 0;
      while ((model.outstanding_in(0) != 8 || model.outstanding_in(1) != PARTITION) && waited < 1000) begin
        cycles(1);
        waited++;
      end
      cycles(30);
      if (model.outstanding_in(0) != 8 || model.outstanding_in(1) != PARTITION)
        fail($sformatf("agents 0 and 1 hold %0d and %0d transactions, 8 and %0d expected", model.outstanding_in(0),
                       model.outstanding_in(1), PARTITION));
      read_reg(TOP_NODE, REG_OUTSTANDING, value);
      if (value[7:0] != 8'h68) fail($sformatf("OUTSTANDING %08h with every slot out", value));
      if (round == 1) break;

      // The completions arrive while draining, and the drain ends on them
      write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
      disarmed = model.cycle;
      fabric.hold = 1'b0;
      fabric.release_held();
      do read_reg(TOP_NODE, REG_RUN_CONTROL, value);
      while (value != IDLE && model.cycle - disarmed < 4000);
      if (value != IDLE || model.cycle - disarmed > 1500)
        fail($sformatf("drain with every slot out left after %0d cycles, DRAIN_LIMIT 3000", model.cycle - disarmed));
      wait_idle(4000);
      read_reg(TOP_NODE, REG_OUTSTANDING, value);
      if (value != 0) fail($sformatf("OUTSTANDING %08h after the drain", value));
      for (int s = 0; s < 8; s++) begin
        read_reg(s, REG_INFLIGHT, value);
        if (value != 0) fail($sformatf("slice %0d INFLIGHT %0d after the drain", s, value));
      end
    end

    // All slots in use again. No entry from before the drain ages out.
    fabric.hold = 1'b0;
    fabric.release_held();
    fabric.background_percent = 5;
    cycles(64 * 16 + 300);
    if (err_trigger) fail("err_trigger high after arming again");
    for (int s = 0; s < 8; s++) begin
      read_reg(s, REG_ERRORS + 8'd3, value);
      if (value != 0) fail($sformatf("slice %0d counts %0d age errors after arming again", s, value));
    end
    drain();
  endtask

  // --------------------------------------------------------------------------
  // late_completion: completions after a core reset and after an expiry
  // --------------------------------------------------------------------------
  task automatic next_agent_flit(int agent, output flit_t flit);
    int waited = 0;
    while (fabric.captured.size() == 0 && waited < 2000) begin
      @(negedge core_clk);
      waited++;
    end
    if (fabric.captured.size() == 0) begin
      fail($sformatf("bench: agent %0d issued no flit in 2000 cycles", agent));
      flit = '0;
      return;
    end
    flit = fabric.captured.pop_front();
    void'(fabric.captured_agent.pop_front());
  endtask

  // Answers every flit that an agent issues, and counts those on slot 0
  bit responding      = 1'b0;
  int responded       = 0;
  int responded_first = 0;

  task automatic respond_flits(int agent);
    flit_t flit;
    while (responding) begin
      @(negedge core_clk);
      while (fabric.captured.size() > 0) begin
        flit = fabric.captured.pop_front();
        void'(fabric.captured_agent.pop_front());
        responded++;
        if (flit.tag[2:0] == 3'd0) responded_first++;
        fabric.answer_flit(agent, flit);
      end
    end
  endtask

  task automatic run_late_completion();
    flit_t stale, flit, kept;
    logic [31:0] value;
    logic [39:0] line;
    logic [10:0] key;
    int k, slice, waited;

    // A read accepted by the die before a core reset
    power_on();
    setup_layout();
    setup_agent(2, 1'b1, 1'b0, 255, 0, 8'h00, MIX_RD, 16'h0E02);
    fabric.capture_agent[2] = 1'b1;
    arm();
    next_agent_flit(2, stale);
    if (stale.opcode != OP_RD || stale.tag != {3'd2, 3'd0})
      fail($sformatf("agent 2's first flit %024h is not a read on slot 0", stale));
    line = stale.line;
    k    = fabric.home_stream(line);
    cycles(20);
    @(negedge core_clk);
    #0.3;
    core_rst_n = 1'b0;
    cycles(10);
    #0.2;
    core_rst_n = 1'b1;
    cycles(12);

    // Draining after the reset: arming and configuration are refused, and
    // the read's completion counts as untracked, because the configuration
    // is back at its reset values
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    if (value != DRAINING) fail($sformatf("run state %0d after a core reset, draining expected", value));
    write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_REFUSED);
    write_status(TOP_NODE, REG_REGION, {12'd0, REGION_VALUE}, STATUS_REFUSED);
    write_status(TOP_NODE, REG_AGENT_CONTROL + 8'd8, 32'h0000_FF01, STATUS_REFUSED);
    cycles(200);
    send(k, GRANT_S, 16, line, 1'b1, stale.tag, 16'd0, 0);
    send(k, CMP_RD, 16, line, 1'b1, stale.tag, 16'd0, 0);
    wait_quiet(40);
    read_reg(TOP_NODE, REG_RECORDS_ACCEPTED, value);
    read_reg(TOP_NODE, REG_RECORDS_UNTRACKED, value);
    if (value != 2) fail($sformatf("RECORDS_UNTRACKED %0d after the stale completion, 2 expected", value));
    for (int s = 0; s < 8; s++) read_reg(s, REG_DROPPED, value);
    if (err_trigger) fail("stale completion raised err_trigger while draining");
    while (model.cycle + 1000 < model.reset_exit_lo) begin
      write_status(TOP_NODE, REG_RUN_CONTROL, 32'd1, STATUS_REFUSED);
      write_status(TOP_NODE, REG_AGE_LIMIT, 32'd9, STATUS_REFUSED);
    end
    reset_drain();

    // Slot 0 takes a writeback to the same row, which completes alone
    setup_layout();
    setup_agent(2, 1'b1, 1'b0, 255, 0, 8'h00, MIX_WB, 16'h0E03);
    model.classes_mark = '0;
    arm();
    next_agent_flit(2, flit);
    if (flit.opcode != OP_WB || flit.tag != stale.tag || flit.line != line)
      fail($sformatf("agent 2's first flit after the reset %024h, a writeback on slot 0 of line %010h expected", flit,
                     line));
    fabric.capture_agent[2] = 1'b0;
    fabric.answer_flit(2, flit);
    cycles(200);
    expect_classes("writeback on the slot of a read lost in a core reset", 5'b00000);
    void'(line_key(model.layout, line, key));
    slice = key_slice(key);
    read_reg(slice, REG_ERRORS + 8'd4, value);
    drain();

    // An entry that ages out keeps its slot until its late completion
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd4);
    setup_agent(2, 1'b0, 1'b0, 0, 0, 8'h00, MIX_RD, 16'd0);
    setup_agent(3, 1'b1, 1'b0, 200, 0, 8'h00, MIX_RD, 16'h0E04);
    fabric.capture_agent[3] = 1'b1;
    model.classes_mark = '0;
    arm();
    next_agent_flit(3, kept);
    if (kept.tag != {3'd3, 3'd0}) fail($sformatf("agent 3's first flit %024h is not on slot 0", kept));
    line = kept.line;
    k    = fabric.home_stream(line);
    void'(line_key(model.layout, line, key));
    slice = key_slice(key);
    responding = 1'b1;
    fork
      respond_flits(3);
    join_none
    cycles(120);
    expect_classes("aged entry", 5'b01000);
    if (!err_trigger) fail("aged entry: err_trigger low");
    read_reg(slice, REG_ERRORS + 8'd3, value);
    if (value != 1) fail($sformatf("slice %0d counts %0d age errors for one aged entry", slice, value));
    read_reg(slice, REG_INFLIGHT, value);
    if (value == 0) fail($sformatf("slice %0d INFLIGHT 0 with an aged entry kept", slice));
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    if (value[15:12] == 0) fail($sformatf("OUTSTANDING %08h with agent 3's aged entry kept", value));

    // Other slots complete at once, and slot 0 is never drawn while kept
    cycles(1200);
    if (responded_first != 0)
      fail($sformatf("agent 3 issued %0d flits on slot 0 while its aged entry was kept", responded_first));
    if (responded < 3) fail($sformatf("bench: agent 3 issued %0d flits while its aged entry was kept", responded));
    read_reg(slice, REG_ERRORS + 8'd3, value);
    if (value != 1) fail($sformatf("slice %0d counts %0d age errors for one aged entry", slice, value));
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    read_reg(slice, REG_INFLIGHT, value);

    // The late completion frees the entry with no unmatched error
    clear_trigger();
    model.classes_mark = '0;
    send(k, GRANT_S, 24, line, 1'b1, kept.tag, 16'd0, 0);
    send(k, CMP_RD, 24, line, 1'b1, kept.tag, fabric.line_token(line), 0);
    expect_classes("late completion of an aged entry", 5'b00000);
    if (err_trigger) fail("late completion of an aged entry raised err_trigger");
    read_reg(slice, REG_ERRORS + 8'd4, value);
    if (value != 0) fail($sformatf("slice %0d counts %0d unmatched completions", slice, value));

    // Slot 0 may be drawn again
    waited = 0;
    while (responded_first == 0 && waited < 1500) begin
      cycles(1);
      waited++;
    end
    if (responded_first == 0) fail("agent 3 never drew slot 0 again after the late completion");
    responding = 1'b0;
    cycles(2);
    fabric.capture_agent[3] = 1'b0;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // repeated_set: set slots that share one set index
  // --------------------------------------------------------------------------
  // Slot 1 and the slots in shared hold one set index. Agent 0 writes that
  // line through any of them, and the router keys its records with slot 1, so
  // the agent's notices must key the line with slot 1 as well, whichever slot
  // it drew. Every completion then frees its entry and the agent's slot.
  task automatic repeated_set_phase(logic [7:0] shared, int slot_mask, int window);
    flit_t flit;
    logic [11:0] index;
    logic [31:0] value;
    int flits, on_line, disarmed;
    bit counting;
    index = set_index(1);
    for (int s = 0; s < 8; s++) begin
      logic [11:0] wanted = shared[s] ? index : set_index(s);
      if (!model.layout.set_valid[s] || model.layout.set_index[s] != wanted)
        write_reg(TOP_NODE, REG_SET_SLOT + 8'(s), {1'b1, 19'd0, wanted});
    end
    fabric.layout = model.layout;
    setup_agent(0, 1'b1, 1'b0, 0, slot_mask, 8'h00, MIX_RFO, 16'h3A5D);
    for (int s = 0; s < 4; s++) write_reg(s, REG_CONTROL, 32'd1);

    // Every flit answered at once, those on the shared index counted
    flits    = 0;
    on_line  = 0;
    counting = 1'b1;
    fabric.capture_agent[0] = 1'b1;
    fork
      while (counting) begin
        @(negedge core_clk);
        while (fabric.captured.size() > 0) begin
          flit = fabric.captured.pop_front();
          void'(fabric.captured_agent.pop_front());
          flits++;
          if (flit.line[11:0] == index) on_line++;
          fabric.answer_flit(0, flit);
        end
      end
      begin
        arm();
        cycles(window);
        write_status(TOP_NODE, REG_RUN_CONTROL, 32'd0, STATUS_DONE);
        disarmed = model.cycle;
        wait_quiet(40);
        counting = 1'b0;
      end
    join
    fabric.capture_agent[0] = 1'b0;
    $display("repeated_set: slot mask %0d, %0d of %0d flits on set index %03h", slot_mask, on_line, flits, index);
    if (on_line < 16) fail($sformatf("bench: agent 0 issued %0d flits on set index %03h", on_line, index));

    // Slots freed by the completions, so the drain ends on them
    read_reg(TOP_NODE, REG_OUTSTANDING, value);
    if (value[3:0] != 4'd0)
      fail($sformatf("slot mask %0d: agent 0 holds %0d slots with every completion in", slot_mask, value[3:0]));
    read_reg(TOP_NODE, REG_RUN_CONTROL, value);
    if (value != IDLE)
      fail($sformatf("slot mask %0d: run state %0d %0d cycles after the disarm, DRAIN_LIMIT 2000", slot_mask, value,
                     model.cycle - disarmed));
    wait_idle(4000);

    // No error in the slices the agent reaches
    if (err_trigger) fail($sformatf("slot mask %0d: err_trigger high", slot_mask));
    for (int s = 0; s < 4; s++) begin
      read_reg(s, REG_ERROR_STATUS, value);
      if (value[0]) fail($sformatf("slot mask %0d: slice %0d ERROR_STATUS %08h", slot_mask, s, value));
      for (int c = 4; c <= 5; c++) begin
        read_reg(s, REG_ERRORS + 8'(c - 1), value);
        if (value != 0)
          fail($sformatf("slot mask %0d: slice %0d counts %0d errors of class %0d", slot_mask, s, value, c));
      end
    end
    read_reg(1, REG_COMPLETIONS, value);
    if (value != on_line)
      fail($sformatf("slot mask %0d: slice 1 checked %0d completions for %0d flits on its line", slot_mask, value,
                     on_line));
  endtask

  task automatic run_repeated_set();
    power_on();
    if (model.layout.region != REGION_VALUE) write_reg(TOP_NODE, REG_REGION, {12'd0, REGION_VALUE});
    write_reg(TOP_NODE, REG_AGE_LIMIT, 32'd16);
    write_reg(TOP_NODE, REG_DRAIN_LIMIT, 32'd2000);
    fabric.completion_first_percent = 0;

    // Slot 3 repeats slot 1 and is drawn with it. Then slot 2 repeats it
    // too, and is drawn while slot 1 lies outside the slot mask.
    repeated_set_phase(8'h08, 3, 3000);
    repeated_set_phase(8'h0C, 2, 1500);
  endtask

  // --------------------------------------------------------------------------
  // reset_access: short core resets between a ring access and its answer
  // --------------------------------------------------------------------------
  localparam int          CUT_STARTS    = 9;
  localparam int          CUT_SHORTEST  = 2;
  localparam int          CUT_LONGEST   = 9;
  localparam int          DROPPED_SLICE = 0;
  localparam int          DROPPED_ROW   = 9;
  localparam logic [31:0] CUT_LIMIT     = 32'h0000_0321;

  int    drained_lengths [2] = '{CUT_SHORTEST, CUT_LONGEST};
  string cut_names   [3] = '{"CYCLE_COUNT", "DRAIN_LIMIT", "DROPPED"};
  int    cut_windows [3] = '{default: 0};
  int    cut_resets  [3] = '{default: 0};
  int    cut_answers [3] = '{default: 0};

  // The node takes the request's last byte at ring edge R, a slice one edge
  // per node after the top, and raises its request at R + 1. The core side
  // makes the access at the third core edge after that, and the ring side
  // first samples the acknowledge at R + 2. core_rst_n falls start cycles
  // after the access, and the node takes the reset four core edges later at
  // the top, five at a slice. A reset taken before R + 2 cuts the access.
  task automatic cut_access(int node, logic [1:0] operation, logic [7:0] address, logic [31:0] data, int start,
                            int length, output logic [1:0] status, output logic [31:0] value, output bit cut,
                            output int fall);
    realtime raised, sampled, taken;
    int bytes, edges, take_edges;
    bit done;
    take_edges = node == TOP_NODE ? 4 : 5;
    fork
      ring_access(node, operation, address, data, status, value, done);
      begin
        bytes = 0;
        while (bytes < 6) begin
          @(posedge ring_clk);
          bytes = ring_in_valid ? bytes + 1 : 0;
        end
        repeat (node == TOP_NODE ? 1 : node + 2) @(posedge ring_clk);
        raised  = $realtime;
        sampled = raised + 10.0;

        // A core edge at the same instant as R + 1 samples the request low
        edges = 0;
        while (edges < 3 + start) begin
          @(posedge core_clk);
          if ($realtime > raised) edges++;
        end
        #0.3;
        core_rst_n = 1'b0;
        fall       = model.cycle;
        for (int n = 1; n <= (length > take_edges ? length : take_edges); n++) begin
          @(posedge core_clk);
          if (n == take_edges) taken = $realtime;
          if (n == length) begin
            #0.3;
            core_rst_n = 1'b1;
          end
        end
      end
    join

    // A ring edge samples the acknowledge before a core edge at the same
    // instant clears it
    cut = taken < sampled - 0.0005;
    if (!done) fail($sformatf("no answer from node %0d to an access cut by a core reset", node));
  endtask

  function automatic void cut_outcome(int target, int start, int length, logic [1:0] status, logic [31:0] value,
                                      bit cut, bit answer_kept);
    string what;
    what = $sformatf("%s, core reset %0d cycles after the access for %0d cycles", cut_names[target], start, length);
    if (cut) cut_windows[target]++;
    if (status == STATUS_IN_RESET) begin
      cut_resets[target]++;
    end else if (cut) begin
      fail($sformatf("%s, taken before the ring sampled the acknowledge: status %0d data %08h, status 2 expected",
                     what, status, value));
    end else if (status == STATUS_DONE && answer_kept) begin
      cut_answers[target]++;
    end else begin
      fail($sformatf("%s: status %0d data %08h, status 2 or the answer from before the reset expected", what,
                     status, value));
    end
  endfunction

  task automatic run_reset_access();
    logic [31:0] value, dropped;
    logic [39:0] line;
    logic [1:0]  status;
    int sent, fall, base;
    bit cut;
    power_on();

    // CYCLE_COUNT: the count answered must be from before the reset. The
    // reads need no idle engine, so one drain follows the whole sweep.
    for (int start = 0; start < CUT_STARTS; start++)
      for (int length = CUT_SHORTEST; length <= CUT_LONGEST; length++) begin
        base = model.reset_rise;
        sent = model.cycle;
        cut_access(TOP_NODE, RING_READ, REG_CYCLE_COUNT, 32'd0, start, length, status, value, cut, fall);
        cut_outcome(0, start, length, status, value, cut, value >= sent - base - 8 && value <= fall - base + 8);
        cycles(40);
      end
    wait_idle(6000);

    // DRAIN_LIMIT written while idle, then DROPPED of one slice made nonzero
    // while idle. Each reset brings a drain of 4095 cycles before the next,
    // so these two take the shortest and longest reset only.
    for (int start = 0; start < CUT_STARTS; start++)
      foreach (drained_lengths[index]) begin
        int length = drained_lengths[index];
        cut_access(TOP_NODE, RING_WRITE, REG_DRAIN_LIMIT, CUT_LIMIT, start, length, status, value, cut, fall);
        cut_outcome(1, start, length, status, value, cut, 1'b1);
        read_reg(TOP_NODE, REG_DRAIN_LIMIT, value);
        if (value != 32'd4095)
          fail($sformatf("DRAIN_LIMIT %0d after a write cut by a core reset, the reset value 4095 expected", value));
        wait_idle(6000);

        // REGION is 0 after the reset, so set slot 0 alone tracks the line
        write_reg(TOP_NODE, REG_SET_SLOT, 32'h8000_0000);
        fabric.layout = model.layout;
        line = line_at(DROPPED_SLICE, DROPPED_ROW);
        for (int i = 0; i < 3; i++) send(fabric.home_stream(line), GRANT_S, 4 + i, line, 1'b0, 6'd0, 16'd0, 0);
        wait_quiet(70);
        read_reg(DROPPED_SLICE, REG_DROPPED, dropped);
        if (dropped == 0) fail("bench: DROPPED is 0 before the access");
        cut_access(DROPPED_SLICE, RING_READ, REG_DROPPED, 32'd0, start, length, status, value, cut, fall);
        cut_outcome(2, start, length, status, value, cut, value == dropped);
        wait_idle(6000);
      end

    // The sweep must straddle the window
    for (int target = 0; target < 3; target++) begin
      $display("reset_access: %s, %0d resets before the acknowledge was sampled, %0d answers of status 2, %0d kept",
               cut_names[target], cut_windows[target], cut_resets[target], cut_answers[target]);
      if (cut_windows[target] == 0)
        fail($sformatf("bench: no core reset of the %s sweep came before the ring sampled the acknowledge",
                       cut_names[target]));
      if (cut_resets[target] == 0 || cut_answers[target] == 0)
        fail($sformatf("bench: the %s sweep gave %0d answers of status 2 and %0d from before the reset",
                       cut_names[target], cut_resets[target], cut_answers[target]));
    end
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------
  task automatic run_test(string name);
    case (name)
      "workload":            run_workload();
      "uniform":             run_uniform();
      "trigger":             run_trigger();
      "same_line":           run_same_line();
      "crossing":            run_crossing();
      "imbalance":           run_imbalance();
      "errors":              run_errors();
      "ring_control":        run_ring_control();
      "core_reset":          run_core_reset();
      "ring_reset":          run_ring_reset();
      "agents":              run_agents();
      "model_cases":         run_model_cases();
      "overtaken_writeback": run_overtaken_writeback();
      "reset_ports":         run_reset_ports();
      "drain_restart":       run_drain_restart();
      "late_completion":     run_late_completion();
      "repeated_set":        run_repeated_set();
      "reset_access":        run_reset_access();
      default: begin
        fail($sformatf("unknown test %s", name));
        $finish;
      end
    endcase
  endtask

  // A run may name several tests, separated by commas, which follow one
  // another in one simulation
  initial begin
    int limit_us, failed_before;
    string names [$];
    string word;
    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    limit_us = 1200;
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
        $display("BENCH FAIL: watchdog");
        $finish;
      end
    join_none

    word = "";
    for (int i = 0; i < test_name.len(); i++)
      if (test_name[i] == ",") begin
        names.push_back(word);
        word = "";
      end else begin
        word = {word, test_name.substr(i, i)};
      end
    if (word.len() > 0) names.push_back(word);

    foreach (names[i]) begin
      failed_before = failures;
      run_test(names[i]);
      if (i == names.size() - 1) check_registers();
      model.final_checks();
      $display("TEST %s: %0d checks failed", names[i], failures - failed_before);
    end
    $display("FIGURE cycles %0d", model.cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d checks failed", failures);
    $finish;
  end

endmodule
