// ============================================================================
// state_pipeline.sv: row state read, bypass, update and write
// ============================================================================
module state_pipeline (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        armed,

  // S1
  input  logic        s1_valid,
  input  logic [41:0] s1_event,
  input  logic [7:0]  s1_row,
  input  logic        s1_known,
  input  logic        s1_tag_matched,
  input  logic        s1_own_token_matched,
  input  logic        s1_taken_matched,
  input  logic        s1_row_token_matched,

  // Notice ahead
  output logic        s3_notice,

  // S3
  output logic        s3_valid,
  output logic        s3_checked,
  output logic [41:0] s3_event,
  output logic [7:0]  s3_row,
  output logic        s3_tag_matched,
  output logic        s3_own_token_matched,
  output logic        s3_row_token_matched,
  output logic [63:0] state_sharers,
  output logic [15:0] state_token,
  output logic [5:0]  state_owner,
  output logic        state_owned,
  output logic        state_sharer_check,
  output logic        state_data_check,
  output logic [1:0]  state_stream
);

  localparam logic [2:0] KIND_GRANT_S    = 3'd0;
  localparam logic [2:0] KIND_GRANT_E    = 3'd1;
  localparam logic [2:0] KIND_SNOOP_INV  = 3'd2;
  localparam logic [2:0] KIND_SNOOP_DOWN = 3'd3;
  localparam logic [2:0] KIND_BACK_INV   = 3'd4;
  localparam logic [2:0] KIND_CMP_WR     = 3'd6;

  // Metadata word: {stream, data_check, sharer_check, owned, owner, token}
  localparam int META_BITS = 27;

  logic                 s1_checked;
  logic                 one_ahead;
  logic                 two_ahead;
  logic [1:0]           read_enable;
  logic [1:0]           write_enable;
  logic                 copy_load;
  logic                 copy_clk;

  logic                 s2_valid;
  logic                 s2_checked;
  logic [41:0]          s2_event;
  logic [7:0]           s2_row;
  logic                 s2_use_state;
  logic                 s2_use_copy;
  logic [1:0]           s2_use_bank;
  logic                 s2_known;
  logic                 s2_tag_matched;
  logic                 s2_own_token_matched;
  logic                 s2_taken_matched;
  logic                 s2_row_token_matched;

  logic [63:0]          read_sharers [2];
  logic [63:0]          read_meta [2];
  logic [63:0]          copy_sharers;
  logic [META_BITS-1:0] copy_meta;
  logic [META_BITS-1:0] state_meta;
  logic [63:0]          operand_sharers;
  logic [META_BITS-1:0] operand_meta;

  logic [2:0]           s2_kind;
  logic [5:0]           s2_tile;
  logic [15:0]          s2_token;
  logic [1:0]           s2_stream;
  logic [63:0]          tile_mask;
  logic                 add_sharer;
  logic                 remove_sharer;
  logic                 release_owner;
  logic                 grant_exclusive;
  logic                 commit_write;
  logic [15:0]          operand_token;
  logic [5:0]           operand_owner;
  logic                 operand_owned;
  logic                 operand_sharer_check;
  logic                 operand_data_check;
  logic [1:0]           operand_stream;
  logic                 owner_hit;
  logic [63:0]          next_sharers;
  logic [META_BITS-1:0] next_meta;

  // ==========================================================================
  // S1: read address and bypass selects
  // ==========================================================================

  assign s1_checked = s1_valid && armed;
  assign one_ahead  = s2_checked && s2_row == s1_row;
  assign two_ahead  = s3_checked && s3_row == s1_row;

  // The array is not read when a bypass supplies the operand. This also keeps
  // the read off the row that S3 writes at the same edge.
  assign read_enable[0] = s1_checked && !s1_row[0] && !one_ahead && !two_ahead;
  assign read_enable[1] = s1_checked && s1_row[0] && !one_ahead && !two_ahead;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s2_valid   <= 1'b0;
      s2_checked <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      s2_checked <= s1_checked;
    end
  end

  always_ff @(posedge core_clk) begin
    s2_event             <= s1_event;
    s2_use_state         <= one_ahead;
    s2_use_copy          <= two_ahead && !one_ahead;
    s2_use_bank          <= read_enable & {2{s1_known}};
    s2_known             <= one_ahead || two_ahead || s1_known;
    s2_tag_matched       <= s1_tag_matched;
    s2_own_token_matched <= s1_own_token_matched;
    s2_taken_matched     <= s1_taken_matched;
    s2_row_token_matched <= s1_row_token_matched;
  end

  // Copy of the state written at the end of S3, for the record two behind
  assign copy_load = s1_checked && two_ahead && !one_ahead;

  clock_gate u_copy_gate (
    .clk       (core_clk),
    .enable    (copy_load),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_sharers <= state_sharers;
    copy_meta    <= state_meta;
  end

  // ==========================================================================
  // Row state arrays
  // ==========================================================================

  assign write_enable[0] = s3_checked && !s3_row[0];
  assign write_enable[1] = s3_checked && s3_row[0];

  sram_128x64_1r1w u_sharer_bank0 (
    .clk           (core_clk),
    .read_enable   (read_enable[0]),
    .read_address  (s1_row[7:1]),
    .read_data     (read_sharers[0]),
    .write_enable  (write_enable[0]),
    .write_address (s3_row[7:1]),
    .write_data    (state_sharers)
  );

  sram_128x64_1r1w u_meta_bank0 (
    .clk           (core_clk),
    .read_enable   (read_enable[0]),
    .read_address  (s1_row[7:1]),
    .read_data     (read_meta[0]),
    .write_enable  (write_enable[0]),
    .write_address (s3_row[7:1]),
    .write_data    (64'(state_meta))
  );

  sram_128x64_1r1w u_sharer_bank1 (
    .clk           (core_clk),
    .read_enable   (read_enable[1]),
    .read_address  (s1_row[7:1]),
    .read_data     (read_sharers[1]),
    .write_enable  (write_enable[1]),
    .write_address (s3_row[7:1]),
    .write_data    (state_sharers)
  );

  sram_128x64_1r1w u_meta_bank1 (
    .clk           (core_clk),
    .read_enable   (read_enable[1]),
    .read_address  (s1_row[7:1]),
    .read_data     (read_meta[1]),
    .write_enable  (write_enable[1]),
    .write_address (s3_row[7:1]),
    .write_data    (64'(state_meta))
  );

  // ==========================================================================
  // S2: operand select and state change
  // ==========================================================================

  // Operand
  // The selects are one-hot or all zero, and all zero gives the unknown row.
  assign operand_sharers = ({64{s2_use_state}} & state_sharers)
                           | ({64{s2_use_copy}} & copy_sharers)
                           | ({64{s2_use_bank[0]}} & read_sharers[0])
                           | ({64{s2_use_bank[1]}} & read_sharers[1]);

  assign operand_meta    = ({META_BITS{s2_use_state}} & state_meta)
                           | ({META_BITS{s2_use_copy}} & copy_meta)
                           | ({META_BITS{s2_use_bank[0]}} & read_meta[0][META_BITS-1:0])
                           | ({META_BITS{s2_use_bank[1]}} & read_meta[1][META_BITS-1:0]);

  assign {operand_stream, operand_data_check, operand_sharer_check, operand_owned, operand_owner, operand_token} = operand_meta;

  // Event decode
  assign s2_row    = s2_event[16:9];
  assign s2_kind   = s2_event[2:0];
  assign s2_tile   = s2_event[8:3];
  assign s2_token  = s2_event[32:17];
  assign s2_stream = s2_event[41:40];

  assign tile_mask       = 64'd1 << s2_tile;
  assign add_sharer      = s2_kind == KIND_GRANT_S || s2_kind == KIND_GRANT_E;
  assign remove_sharer   = s2_kind == KIND_SNOOP_INV || s2_kind == KIND_BACK_INV;
  assign release_owner   = remove_sharer || s2_kind == KIND_SNOOP_DOWN;
  assign grant_exclusive = s2_kind == KIND_GRANT_E;

  // A snoop that carries a token commits the data of the writeback that it
  // crossed. That writeback's own CMP_WR then finds its entry taken and
  // leaves the committed token alone.
  assign commit_write = (s2_kind == KIND_CMP_WR && !s2_taken_matched) || (release_owner && s2_token != '0);

  // State change
  assign owner_hit    = operand_owner == s2_tile;
  assign next_sharers = (operand_sharers | (add_sharer ? tile_mask : '0)) & ~(remove_sharer ? tile_mask : '0);
  assign next_meta    = {
    s2_known ? operand_stream : s2_stream,
    commit_write || operand_data_check,
    grant_exclusive || operand_sharer_check,
    grant_exclusive || (operand_owned && !(release_owner && owner_hit)),
    grant_exclusive ? s2_tile : operand_owner,
    commit_write ? s2_token : operand_token
  };

  // State register
  always_ff @(posedge core_clk) begin
    state_sharers <= next_sharers;
    state_meta    <= next_meta;
  end

  // ==========================================================================
  // S3
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      s3_valid   <= 1'b0;
      s3_checked <= 1'b0;
    end else begin
      s3_valid   <= s2_valid;
      s3_checked <= s2_checked;
    end
  end

  always_ff @(posedge core_clk) begin
    s3_event             <= s2_event;
    s3_tag_matched       <= s2_tag_matched;
    s3_own_token_matched <= s2_own_token_matched;
    s3_row_token_matched <= s2_row_token_matched;
  end

  assign s3_row = s3_event[16:9];

  assign {state_stream, state_data_check, state_sharer_check, state_owned, state_owner, state_token} = state_meta;

  assign s3_notice = s3_checked && s3_tag_matched;

endmodule
