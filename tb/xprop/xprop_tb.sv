// ============================================================================
// xprop_tb.sv: four-state check of outputs after reset
// ============================================================================
`timescale 1ns/1ps
module xprop_tb;

  // The datasheet gives no minimum reset width. Every slice flop is reset
  // synchronously from a registered copy of the top's synchronized reset, so
  // it needs two edges of its own clock in reset. Both resets are held for
  // four ring_clk edges (about 40 core_clk edges) to leave a margin.
  localparam int          RESET_RING_EDGES = 4;
  localparam int          TRAFFIC_CYCLES   = 300;
  localparam int          RESPONSE_WAIT    = 100;
  localparam int          DRAIN_POLLS      = 40;
  localparam int          FIFO_DEPTH       = 64;
  localparam real         SETTLE_NS        = 0.010;

  localparam logic [3:0]  NODE_TOP         = 4'd8;
  localparam logic [3:0]  NODE_SLICE0      = 4'd0;
  localparam logic [1:0]  RING_READ        = 2'd1;
  localparam logic [1:0]  RING_WRITE       = 2'd2;
  localparam logic [1:0]  RING_RESPONSE    = 2'd3;

  localparam logic [7:0]  RUN_CONTROL      = 8'h00;
  localparam logic [7:0]  SET_SLOT0        = 8'h08;
  localparam logic [7:0]  AGENT_CONTROL0   = 8'h10;
  localparam logic [7:0]  AGENT_MIX0       = 8'h11;
  localparam logic [7:0]  SLICE_EVENTS     = 8'h04;

  localparam logic [11:0] SET_INDEX        = 12'h2C5;
  localparam logic [19:0] OTHER_REGION     = 20'hFFFFF;

  // Agent 0: enable, fixed gap of 2, slot 0 only, aliases 0 to 7, so the
  // lines spread over all eight slices
  localparam logic [31:0] AGENT_SETTING    = 32'h0700_0201;
  localparam logic [31:0] MIX_ALL          = 32'hE4E4_E4E4;

  localparam logic [2:0]  KIND_GRANT_S     = 3'd0;
  localparam logic [2:0]  KIND_CMP_RD      = 3'd5;
  localparam logic [2:0]  KIND_CMP_WR      = 3'd6;
  localparam logic [2:0]  KIND_CMP_FL      = 3'd7;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  // 555 ps low and 556 ps high keep the 1.111 ns period exact on a 1 ps grid
  always begin
    #0.555 core_clk = 1'b1;
    #0.556 core_clk = 1'b0;
  end

  initial begin
    #2.3;
    forever #5.0 ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic             core_rst_n;
  logic             ring_rst_n;
  logic [7:0]       req_ready;
  logic [3:0]       trace_valid;
  logic [3:0][71:0] trace_data;
  logic             ring_in_valid;
  logic [7:0]       ring_in_data;
  logic             scan_en;
  logic [6:0]       scan_in;

  wire  [7:0]       req_valid;
  wire  [7:0][95:0] req_data;
  wire  [3:0]       trace_ready;
  wire              err_trigger;
  wire              ring_out_valid;
  wire  [7:0]       ring_out_data;
  wire  [6:0]       scan_out;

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
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Output checks
  // ==========================================================================

  int core_checks      = 0;
  int ring_checks      = 0;
  int ring_reset_edges = 0;
  int core_reset_edges = 0;

  task automatic expect_known(input string name, input logic [95:0] value, input string when);
    if ($isunknown(value)) begin
      $display("XPROP FAIL: %s is unknown (%0h) %s at %0.3f ns", name, value, when, $realtime);
      $fatal(1, "unknown value on %s", name);
    end
  endtask

  task automatic expect_low(input string name, input logic value, input string when);
    if (value !== 1'b0) begin
      $display("XPROP FAIL: %s is %b %s at %0.3f ns, expected 0", name, value, when, $realtime);
      $fatal(1, "%s not held low", name);
    end
  endtask

  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  // Values are taken just after each edge, once the zero-delay design has
  // settled, so a failure names the edge that launched it. The port gates
  // close at edge 3 of the reset and the top's logic takes it at edge 4, and
  // until then the outputs may still be unknown after power-up.
  always @(core_clk) begin
    #SETTLE_NS;
    if (!core_rst_n) begin
      if (core_reset_edges >= 3) begin
        for (int k = 0; k < 8; k++) begin
          expect_low($sformatf("req%0d_valid", k), req_valid[k], "in core reset");
        end
        for (int k = 0; k < 4; k++) begin
          expect_low($sformatf("trace%0d_ready", k), trace_ready[k], "in core reset");
        end
      end
      if (core_reset_edges >= 4) begin
        expect_low("err_trigger", err_trigger, "in core reset");
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        expect_known($sformatf("req%0d_valid", k), 96'(req_valid[k]), "after reset");
        if (req_valid[k]) begin
          expect_known($sformatf("req%0d_data", k), req_data[k], "with valid high");
        end
      end
      for (int k = 0; k < 4; k++) begin
        expect_known($sformatf("trace%0d_ready", k), 96'(trace_ready[k]), "after reset");
      end
      expect_known("err_trigger", 96'(err_trigger), "after reset");
      core_checks++;
    end
  end

  always @(posedge ring_clk) begin
    ring_reset_edges = ring_rst_n ? 0 : ring_reset_edges + 1;
  end

  // The slices' ring nodes take a registered copy of the ring reset, so
  // ring_out_valid is first held low after the second edge in reset.
  always @(ring_clk) begin
    #SETTLE_NS;
    if (!ring_rst_n) begin
      if (ring_reset_edges >= 2) begin
        expect_low("ring_out_valid", ring_out_valid, "in ring reset");
      end
    end else begin
      expect_known("ring_out_valid", 96'(ring_out_valid), "after reset");
      if (ring_out_valid) begin
        expect_known("ring_out_data", 96'(ring_out_data), "with valid high");
      end
      ring_checks++;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================

  logic [47:0] response       = '0;
  int          response_bytes = 0;
  bit          response_seen  = 1'b0;
  int          ring_accesses  = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n || ring_out_valid !== 1'b1) begin
      response_bytes = 0;
    end else begin
      if (response_bytes < 6) begin
        response[8*response_bytes +: 8] = ring_out_data;
      end
      response_bytes++;
      if (response_bytes == 6 && response[7:6] == RING_RESPONSE) begin
        response_seen = 1'b1;
      end
    end
  end

  task automatic ring_access(input logic [3:0] node, input logic [1:0] operation, input logic [7:0] address,
                             input logic [31:0] data, output logic [31:0] value);
    logic [47:0] frame;
    int          waited;

    frame         = {data, address, operation, 2'd0, node};
    response_seen = 1'b0;
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*i +: 8];
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;

    waited = 0;
    while (!response_seen && waited < RESPONSE_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!response_seen) begin
      $display("XPROP FAIL: no response from node %0d address %02h at %0.3f ns", node, address, $realtime);
      $fatal(1, "ring access lost");
    end
    if (response[3:0] != node || response[15:8] != address || response[5:4] != 2'd0) begin
      $display("XPROP FAIL: node %0d address %02h answered %012h at %0.3f ns", node, address, response,
               $realtime);
      $fatal(1, "ring access refused");
    end
    value = response[47:16];
    ring_accesses++;
  endtask

  task automatic ring_write(input logic [3:0] node, input logic [7:0] address, input logic [31:0] data);
    logic [31:0] value;
    ring_access(node, RING_WRITE, address, data, value);
  endtask

  // ==========================================================================
  // Fabric
  // ==========================================================================

  // Every flit is answered by its completion on the stream chosen by the
  // line's alias, so each line keeps one stream. A read returns the last
  // token committed to its line.
  logic [71:0] fifo [4][FIFO_DEPTH];
  int          fifo_head [4];
  int          fifo_count [4];
  logic [15:0] committed [256];
  int          flits   = 0;
  int          records = 0;

  initial begin
    for (int s = 0; s < 4; s++) begin
      fifo_head[s]  = 0;
      fifo_count[s] = 0;
    end
    for (int a = 0; a < 256; a++) begin
      committed[a] = 16'd0;
    end
  end

  task automatic push_record(input logic [2:0] kind, input logic [5:0] tile, input logic has_tag,
                             input logic [5:0] tag, input logic [15:0] token, input logic [39:0] line);
    int stream;
    stream = int'(line[13:12]);
    if (fifo_count[stream] == FIFO_DEPTH) begin
      $fatal(1, "bench: trace FIFO %0d overflow", stream);
    end
    fifo[stream][(fifo_head[stream] + fifo_count[stream]) % FIFO_DEPTH] = {line, token, tag, has_tag, tile, kind};
    fifo_count[stream]++;
  endtask

  task automatic answer(input logic [95:0] flit);
    logic [1:0]  opcode;
    logic [5:0]  tag;
    logic [39:0] line;
    logic [7:0]  line_alias;

    opcode     = flit[1:0];
    tag        = flit[7:2];
    line       = flit[47:8];
    line_alias = line[19:12];
    case (opcode)
      2'd0: push_record(KIND_CMP_RD, 6'(line_alias), 1'b1, tag, committed[line_alias], line);
      2'd3: push_record(KIND_CMP_FL, 6'(line_alias), 1'b1, tag, 16'd0, line);
      default: begin
        push_record(KIND_CMP_WR, 6'(line_alias), 1'b1, tag, flit[63:48], line);
        committed[line_alias] = flit[63:48];
      end
    endcase
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int k = 0; k < 8; k++) begin
        if (req_valid[k] === 1'b1 && req_ready[k]) begin
          flits++;
          answer(req_data[k]);
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (trace_valid[s] && trace_ready[s] === 1'b1) begin
          fifo_head[s]  = (fifo_head[s] + 1) % FIFO_DEPTH;
          fifo_count[s]--;
          records++;
        end
      end
    end
  end

  // Inputs change on the falling edge. Ready drops one cycle in four.
  int cycle = 0;

  always @(negedge core_clk) begin
    cycle++;
    req_ready = (cycle % 4 == 3) ? 8'h00 : 8'hFF;
    for (int s = 0; s < 4; s++) begin
      trace_valid[s] = fifo_count[s] != 0;
      trace_data[s]  = (fifo_count[s] != 0) ? fifo[s][fifo_head[s]] : 72'd0;
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] value;

  initial begin
    #100_000;
    $display("XPROP FAIL: watchdog at %0.3f ns", $realtime);
    $fatal(1, "watchdog");
  end

  initial begin
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    req_ready     = 8'hFF;
    trace_valid   = '0;
    trace_data    = '0;
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
    scan_en       = 1'b0;
    scan_in       = '0;

    // Reset
    repeat (RESET_RING_EDGES) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge core_clk);
    core_rst_n = 1'b1;
    $display("reset released at %0.3f ns", $realtime);

    // The ring takes its first byte at the fourth edge after the release
    repeat (4) @(posedge ring_clk);

    // The engine drains for DRAIN_LIMIT cycles (4095) after the reset and
    // refuses configuration until it is idle
    ring_access(NODE_TOP, RING_READ, RUN_CONTROL, 32'd0, value);
    for (int poll = 0; poll < DRAIN_POLLS && value[1:0] != 2'd0; poll++) begin
      repeat (20) @(posedge ring_clk);
      ring_access(NODE_TOP, RING_READ, RUN_CONTROL, 32'd0, value);
    end
    if (value[1:0] != 2'd0) begin
      $display("XPROP FAIL: run state %0d after the drain time at %0.3f ns", value[1:0], $realtime);
      $fatal(1, "engine never idle");
    end
    $display("idle at %0.3f ns", $realtime);

    // Configuration while idle
    ring_write(NODE_TOP, SET_SLOT0, {1'b1, 19'd0, SET_INDEX});
    for (int s = 0; s < 4; s++) begin
      push_record(KIND_GRANT_S, 6'(s), 1'b0, 6'd0, 16'd0, {20'd0, 8'(s), SET_INDEX});
    end
    push_record(KIND_GRANT_S, 6'd9, 1'b0, 6'd0, 16'd0, {OTHER_REGION, 8'd0, SET_INDEX});
    ring_write(NODE_TOP, AGENT_CONTROL0, AGENT_SETTING);
    ring_write(NODE_TOP, AGENT_MIX0, MIX_ALL);

    // Traffic
    ring_write(NODE_TOP, RUN_CONTROL, 32'd1);
    repeat (TRAFFIC_CYCLES) @(negedge core_clk);
    ring_access(NODE_SLICE0, RING_READ, SLICE_EVENTS, 32'd0, value);
    $display("slice 0 EVENTS reads %0d", value);

    // Drain to idle
    ring_write(NODE_TOP, RUN_CONTROL, 32'd0);
    ring_access(NODE_TOP, RING_READ, RUN_CONTROL, 32'd0, value);
    $display("run state after drain %0d", value[1:0]);

    if (flits == 0 || records <= 5) begin
      $display("XPROP FAIL: stimulus too weak, %0d flits and %0d records", flits, records);
      $fatal(1, "no traffic");
    end
    $display("flits %0d, records %0d, ring accesses %0d, err_trigger %b", flits, records, ring_accesses,
             err_trigger);
    $display("XPROP PASS: %0d core_clk and %0d ring_clk edge checks after reset, no unknown output",
             core_checks, ring_checks);
    $finish;
  end

endmodule
