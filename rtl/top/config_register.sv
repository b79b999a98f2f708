// ============================================================================
// config_register.sv: clock-gated configuration register
// ============================================================================
module config_register #(
  parameter int               WIDTH       = 32,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              scan_en,
  input  logic              write_enable,
  input  logic [WIDTH-1:0]  write_data,
  output logic [WIDTH-1:0]  value
);

  logic load;
  logic load_reset;
  logic register_clk;

  // The gate's enable comes from a flop beside it and the register loads one
  // cycle after the write. The gated registers can lie far from the gate, so
  // its clock arrives early, and a decoded enable from the register block did
  // not meet setup. The ring node holds the write data for several cycles.
  // The gate opens in reset as well, and the reset value is chosen by a
  // registered copy of the reset, so the load one cycle after reset ends
  // still takes the reset value.
  always_ff @(posedge clk) begin
    load       <= write_enable || !reset_n;
    load_reset <= !reset_n;
  end

  clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (load_reset) begin
      value <= RESET_VALUE;
    end else begin
      value <= write_data;
    end
  end

endmodule
