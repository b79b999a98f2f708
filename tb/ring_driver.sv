// ============================================================================
// ring_driver.sv: register ring frames, responses and forwarding checks
// ============================================================================
`timescale 1ns/1ps
module ring_driver (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import bench_pkg::*;

  localparam int NODE_COUNT    = 9;
  localparam int RESPONSE_WAIT = 300;

  typedef struct {
    logic [47:0] frame;
    int          arrival;
  } passing_t;

  int          ring_cycle     = 0;
  bit          checking       = 0;
  int          reset_edges    = 0;
  int          reset_count    = 0;
  int          run_length     = 0;
  int          frame_start    = 0;
  logic [47:0] incoming       = '0;
  passing_t    passing [$];
  bit          awaiting       = 0;
  bit          response_seen  = 0;
  logic [47:0] response       = '0;
  realtime     free_at        = -1.0;
  event        response_started;

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  end

  always @(negedge ring_rst_n) reset_count++;

  // --------------------------------------------------------------------------
  // ring_out monitor
  // --------------------------------------------------------------------------
  always @(posedge ring_clk) begin
    ring_cycle++;
    if (!ring_rst_n) begin
      // The slices take the ring reset synchronously, so the first edge of
      // the reset may still show a byte leaving slice 7.
      reset_edges++;
      if (checking && reset_edges >= 2 && ring_out_valid)
        fail("ring_out_valid high during ring reset");
      run_length = 0;
      passing.delete();
    end else begin
      reset_edges = 0;
      if (ring_out_valid) begin
        if (run_length == 0) frame_start = ring_cycle;
        if (run_length == 0 && ring_out_data[7:6] == RING_RESPONSE && awaiting && !response_seen) -> response_started;
        if (run_length < 6) incoming[8*run_length +: 8] = ring_out_data;
        run_length++;
        if (run_length == 6) frame_out(incoming, frame_start);
        if (run_length == 7) fail("frames at ring_out are not separated by an idle cycle");
      end else begin
        if (checking && run_length != 0 && run_length < 6)
          fail($sformatf("frame of %0d bytes at ring_out", run_length));
        run_length = 0;
      end
    end
  end

  function automatic void frame_out(logic [47:0] frame, int start);
    if (!checking) return;
    if (passing.size() > 0 && passing[0].frame == frame) begin
      if (start != passing[0].arrival)
        fail($sformatf("forwarded frame %012h left ring_out after %0d cycles, expected %0d",
                       frame, start - passing[0].arrival + NODE_COUNT, NODE_COUNT));
      passing.pop_front();
      return;
    end
    if (frame[7:6] == RING_RESPONSE && awaiting && !response_seen) begin
      response      = frame;
      response_seen = 1'b1;
      return;
    end
    fail($sformatf("unexpected frame %012h at ring_out", frame));
  endfunction

  // --------------------------------------------------------------------------
  // Frame sender
  // --------------------------------------------------------------------------
  // A request that directly follows a response starts at the falling edge at
  // which the response was seen, so its first byte is taken one cycle after
  // the response's last byte left ring_out, the earliest the ring allows.
  task automatic send(input logic [47:0] frame, input bit forwarded, output bit cut);
    int resets;
    resets = reset_count;
    cut    = 1'b0;
    for (int i = 0; i < 6; i++) begin
      if (i > 0 || $realtime != free_at) @(negedge ring_clk);
      if (!ring_rst_n || reset_count != resets) begin
        cut = 1'b1;
        break;
      end
      ring_in_valid = 1'b1;
      ring_in_data  = frame[8*i +: 8];
      if (i == 0 && forwarded) passing.push_back('{frame, ring_cycle + 1 + NODE_COUNT});
    end
    if (!cut) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 8'h00;
  endtask

  function automatic logic [47:0] make_frame(logic [3:0] node, logic [1:0] operation, logic [1:0] status,
                                             logic [7:0] address, logic [31:0] data);
    return {data, address, operation, status, node};
  endfunction

  // --------------------------------------------------------------------------
  // One request and its response
  // --------------------------------------------------------------------------
  task automatic access(input logic [3:0] node, input logic [1:0] operation, input logic [7:0] address,
                        input logic [31:0] data, output logic [1:0] status, output logic [31:0] read_data,
                        output bit done);
    int resets;
    int waited;
    bit cut;
    resets        = reset_count;
    done          = 1'b0;
    status        = 2'd0;
    read_data     = 32'd0;
    response_seen = 1'b0;
    awaiting      = 1'b1;
    send(make_frame(node, operation, 2'd0, address, data), 1'b0, cut);
    waited = 0;
    while (!cut && !response_seen && waited < RESPONSE_WAIT) begin
      @(negedge ring_clk);
      waited++;
      if (reset_count != resets) cut = 1'b1;
    end
    awaiting = 1'b0;
    if (cut) return;
    if (!response_seen) begin
      fail($sformatf("no response from node %0d to %s of address %02h", node,
                     operation == RING_READ ? "read" : "write", address));
      return;
    end
    if (response[3:0] != node || response[15:8] != address)
      fail($sformatf("response %012h does not name node %0d address %02h", response, node, address));
    if (operation == RING_WRITE && response[47:16] != data)
      fail($sformatf("write response from node %0d address %02h carries %08h, written %08h",
                     node, address, response[47:16], data));
    status    = response[5:4];
    read_data = response[47:16];
    done      = 1'b1;
    free_at   = $realtime;
  endtask

  // Frames that no node takes off the ring
  task automatic pass_through(input logic [47:0] frame);
    bit cut;
    send(frame, 1'b1, cut);
    repeat (NODE_COUNT + 8) @(negedge ring_clk);
    if (!cut && passing.size() != 0) begin
      fail($sformatf("frame %012h did not pass the ring", frame));
      passing.delete();
    end
  endtask

  // A second request to a node that is still busy is dropped
  task automatic busy_probe(input logic [3:0] node, input logic [7:0] first_address,
                            input logic [7:0] second_address, input logic [31:0] second_data,
                            output logic [1:0] status);
    bit cut;
    int waited;
    status        = 2'd0;
    response_seen = 1'b0;
    awaiting      = 1'b1;
    send(make_frame(node, RING_READ, 2'd0, first_address, 32'd0), 1'b0, cut);
    send(make_frame(node, RING_WRITE, 2'd0, second_address, second_data), 1'b0, cut);
    waited = 0;
    while (!response_seen && waited < RESPONSE_WAIT) begin
      @(negedge ring_clk);
      waited++;
    end
    awaiting = 1'b0;
    if (!response_seen) begin
      fail($sformatf("no response from busy node %0d", node));
      return;
    end
    if (response[3:0] != node || response[15:8] != first_address)
      fail($sformatf("busy node %0d answered %012h instead of the first request", node, response));
    status = response[5:4];
    repeat (60) @(negedge ring_clk);
  endtask

endmodule
