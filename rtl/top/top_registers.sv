// ============================================================================
// top_registers.sv: node 8 register map, configuration and counters
// ============================================================================
module top_registers (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               scan_en,

  input  logic               access_valid,
  input  logic               access_write,
  input  logic [7:0]         access_address,
  input  logic [31:0]        access_write_data,
  output logic [31:0]        access_read_data,
  output logic [1:0]         access_status,

  output logic [1:0]         run_state,
  output logic               slice_armed,
  input  logic               err_trigger,
  output logic               trigger_clear,

  output logic [7:0]         age_limit,
  output logic [19:0]        region,
  output logic [7:0][11:0]   set_index,
  output logic [7:0]         set_valid,
  output logic [7:0]         agent_enable,
  output logic [7:0]         agent_random_gap,
  output logic [7:0][7:0]    agent_gap,
  output logic [7:0][2:0]    agent_slot_mask,
  output logic [7:0][7:0]    agent_alias_mask,
  output logic [7:0][31:0]   agent_mix,
  output logic [7:0][15:0]   agent_seed,

  input  logic [2:0]         accepted_count,
  input  logic [2:0]         untracked_count,
  input  logic [7:0][31:0]   agent_issued,
  input  logic [7:0][3:0]    agent_outstanding,
  output logic [31:0]        cycle_count
);

  localparam logic [7:0] ADDRESS_RUN_CONTROL       = 8'h00;
  localparam logic [7:0] ADDRESS_TRIGGER           = 8'h01;
  localparam logic [7:0] ADDRESS_DRAIN_LIMIT       = 8'h02;
  localparam logic [7:0] ADDRESS_AGE_LIMIT         = 8'h03;
  localparam logic [7:0] ADDRESS_REGION            = 8'h04;
  localparam logic [7:0] ADDRESS_RECORDS_ACCEPTED  = 8'h30;
  localparam logic [7:0] ADDRESS_RECORDS_UNTRACKED = 8'h31;
  localparam logic [7:0] ADDRESS_CYCLE_COUNT       = 8'h32;
  localparam logic [7:0] ADDRESS_OUTSTANDING       = 8'h33;

  localparam logic [1:0] STATUS_DONE      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED   = 2'd1;
  localparam logic [1:0] STATUS_NO_ACCESS = 2'd3;

  localparam logic [1:0] STATE_IDLE     = 2'd0;
  localparam logic [1:0] STATE_ARMED    = 2'd1;
  localparam logic [1:0] STATE_DRAINING = 2'd2;

  localparam logic [15:0] DRAIN_LIMIT_RESET = 16'd4095;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic       set_slot_address;
  logic       agent_address;
  logic [2:0] agent_number;
  logic [1:0] agent_field;
  logic       config_address;
  logic       read_only_address;
  logic       known_address;

  // Agent a owns 0x10+4a to 0x13+4a
  assign set_slot_address = access_address[7:3] == 5'b00001;
  assign agent_address    = (access_address >= 8'h10) && (access_address <= 8'h2F);
  assign agent_number     = {access_address[5], access_address[3:2]};
  assign agent_field      = access_address[1:0];

  assign config_address = (access_address == ADDRESS_DRAIN_LIMIT)
                          || (access_address == ADDRESS_AGE_LIMIT)
                          || (access_address == ADDRESS_REGION)
                          || set_slot_address
                          || (agent_address && (agent_field != 2'd3));

  assign read_only_address = (agent_address && (agent_field == 2'd3))
                             || (access_address[7:2] == 6'b001100);

  assign known_address = config_address
                         || read_only_address
                         || (access_address == ADDRESS_RUN_CONTROL)
                         || (access_address == ADDRESS_TRIGGER);

  // ==========================================================================
  // Access status
  // ==========================================================================

  logic arm_refused;
  logic write_done;

  assign arm_refused = (access_address == ADDRESS_RUN_CONTROL) && access_write_data[0]
                       && (run_state == STATE_DRAINING);

  always_comb begin
    access_status = STATUS_DONE;
    if (!known_address) begin
      access_status = STATUS_NO_ACCESS;
    end else if (access_write && read_only_address) begin
      access_status = STATUS_NO_ACCESS;
    end else if (access_write && config_address && (run_state != STATE_IDLE)) begin
      access_status = STATUS_REFUSED;
    end else if (access_write && arm_refused) begin
      access_status = STATUS_REFUSED;
    end
  end

  assign write_done = access_valid && access_write && (access_status == STATUS_DONE);

  // ==========================================================================
  // Run control and trigger
  // ==========================================================================

  logic arm;
  logic disarm;
  logic quiet;

  assign arm    = write_done && (access_address == ADDRESS_RUN_CONTROL) && access_write_data[0]
                  && (run_state == STATE_IDLE);
  assign disarm = write_done && (access_address == ADDRESS_RUN_CONTROL) && !access_write_data[0]
                  && (run_state == STATE_ARMED);
  assign quiet  = agent_outstanding == '0;

  assign trigger_clear = write_done && (access_address == ADDRESS_TRIGGER) && access_write_data[0];

  logic [15:0] drain_limit;

  run_control #(
    .DRAIN_LIMIT_RESET (DRAIN_LIMIT_RESET)
  ) u_run_control (
    .clk         (clk),
    .reset_n     (reset_n),
    .arm         (arm),
    .disarm      (disarm),
    .quiet       (quiet),
    .drain_limit (drain_limit),
    .run_state   (run_state),
    .slice_armed (slice_armed)
  );

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  config_register #(
    .WIDTH       (16),
    .RESET_VALUE (DRAIN_LIMIT_RESET)
  ) u_drain_limit (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_done && (access_address == ADDRESS_DRAIN_LIMIT)),
    .write_data   (access_write_data[15:0]),
    .value        (drain_limit)
  );

  config_register #(
    .WIDTH       (8),
    .RESET_VALUE (8'd255)
  ) u_age_limit (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_done && (access_address == ADDRESS_AGE_LIMIT)),
    .write_data   (access_write_data[7:0]),
    .value        (age_limit)
  );

  config_register #(
    .WIDTH (20)
  ) u_region (
    .clk          (clk),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .write_enable (write_done && (access_address == ADDRESS_REGION)),
    .write_data   (access_write_data[19:0]),
    .value        (region)
  );

  for (genvar slot = 0; slot < 8; slot++) begin : g_set_slot
    config_register #(
      .WIDTH (13)
    ) u_set_slot (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_enable (write_done && set_slot_address && (access_address[2:0] == 3'(slot))),
      .write_data   ({access_write_data[31], access_write_data[11:0]}),
      .value        ({set_valid[slot], set_index[slot]})
    );
  end

  for (genvar agent = 0; agent < 8; agent++) begin : g_agent
    logic agent_write;

    assign agent_write = write_done && agent_address && (agent_number == 3'(agent));

    config_register #(
      .WIDTH (21)
    ) u_control (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_enable (agent_write && (agent_field == 2'd0)),
      .write_data   ({access_write_data[31:24], access_write_data[18:16],
                      access_write_data[15:8], access_write_data[1:0]}),
      .value        ({agent_alias_mask[agent], agent_slot_mask[agent],
                      agent_gap[agent], agent_random_gap[agent], agent_enable[agent]})
    );

    config_register #(
      .WIDTH (32)
    ) u_mix (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_enable (agent_write && (agent_field == 2'd1)),
      .write_data   (access_write_data),
      .value        (agent_mix[agent])
    );

    config_register #(
      .WIDTH (16)
    ) u_seed (
      .clk          (clk),
      .reset_n      (reset_n),
      .scan_en      (scan_en),
      .write_enable (agent_write && (agent_field == 2'd2)),
      .write_data   (access_write_data[15:0]),
      .value        (agent_seed[agent])
    );
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  logic [31:0] records_accepted;
  logic [31:0] records_untracked;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count       <= 32'd0;
      records_accepted  <= 32'd0;
      records_untracked <= 32'd0;
    end else begin
      cycle_count       <= cycle_count + 32'd1;
      records_accepted  <= records_accepted + 32'(accepted_count);
      records_untracked <= records_untracked + 32'(untracked_count);
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic [31:0] agent_read_data;

  always_comb begin
    case (agent_field)
      2'd0: begin
        agent_read_data = {agent_alias_mask[agent_number], 5'd0, agent_slot_mask[agent_number],
                           agent_gap[agent_number], 6'd0, agent_random_gap[agent_number],
                           agent_enable[agent_number]};
      end
      2'd1: begin
        agent_read_data = agent_mix[agent_number];
      end
      2'd2: begin
        agent_read_data = {16'd0, agent_seed[agent_number]};
      end
      default: begin
        agent_read_data = agent_issued[agent_number];
      end
    endcase
  end

  always_comb begin
    access_read_data = 32'd0;
    if (agent_address) begin
      access_read_data = agent_read_data;
    end else if (set_slot_address) begin
      access_read_data = {set_valid[access_address[2:0]], 19'd0, set_index[access_address[2:0]]};
    end else begin
      case (access_address)
        ADDRESS_RUN_CONTROL:       access_read_data = {30'd0, run_state};
        ADDRESS_TRIGGER:           access_read_data = {31'd0, err_trigger};
        ADDRESS_DRAIN_LIMIT:       access_read_data = {16'd0, drain_limit};
        ADDRESS_AGE_LIMIT:         access_read_data = {24'd0, age_limit};
        ADDRESS_REGION:            access_read_data = {12'd0, region};
        ADDRESS_RECORDS_ACCEPTED:  access_read_data = records_accepted;
        ADDRESS_RECORDS_UNTRACKED: access_read_data = records_untracked;
        ADDRESS_CYCLE_COUNT:       access_read_data = cycle_count;
        ADDRESS_OUTSTANDING:       access_read_data = agent_outstanding;
        default:                   access_read_data = 32'd0;
      endcase
    end
  end

endmodule
