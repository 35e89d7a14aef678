// ----------------------------------------------------------------------------
// lir_bank_probe.sv    Profile, hash, bank read and way compare
// ----------------------------------------------------------------------------

module lir_bank_probe
  import lir_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Key from the IN register
  input  logic                     in_valid,
  input  logic [KEY_WIDTH-1:0]     in_key,
  input  logic [1:0]               in_tag_present,

  // Table commands, acting at the HASH edge
  input  logic                     bank_command,
  input  logic                     command_write,
  input  logic [7:0]               command_row,
  input  logic [ROW_WIDTH-1:0]     write_row,
  input  logic                     profile_write,
  input  logic [PROFILE_WIDTH-1:0] profile_data,
  output logic [PROFILE_WIDTH-1:0] profile,

  // Row readback in the CHECK cycle
  input  logic                     readback_raw,
  output logic [ROW_WIDTH-1:0]     readback_row,
  output logic [3:0]               readback_status,

  // Candidate
  output logic                     candidate_hit,
  output logic [RANK_WIDTH-1:0]    candidate_rank,
  output logic [SUBIF_WIDTH-1:0]   candidate_subif,
  output logic                     candidate_uncorrectable,
  output logic                     candidate_corrected
);

  // ==========================================================================
  // KEY: local key copy
  // ==========================================================================

  logic                 key_valid;
  logic [KEY_WIDTH-1:0] key;
  logic [1:0]           key_tag_present;
  logic                 key_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= in_valid;
    end
  end

  lir_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    key             <= in_key;
    key_tag_present <= in_tag_present;
  end

  // ==========================================================================
  // Profile registers
  // ==========================================================================

  logic profile_clk;

  lir_clock_gate u_profile_gate (
    .clk         (clk),
    .enable      (profile_write | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (profile_clk)
  );

  always_ff @(posedge profile_clk) begin
    if (!rst_n) begin
      profile <= '0;
    end else begin
      profile <= profile_data;
    end
  end

  logic [KEY_WIDTH-1:0]  mask;
  logic [1:0]            tag_care;
  logic [1:0]            tag_value;
  logic [RANK_WIDTH-1:0] rank;
  logic [1:0]            hash_select;
  logic                  enable;

  assign mask        = profile[45:0];
  assign tag_care    = profile[47:46];
  assign tag_value   = profile[49:48];
  assign rank        = profile[53:50];
  assign hash_select = profile[55:54];
  assign enable      = profile[56];

  // ==========================================================================
  // HASH: mask, tag test, CRC and bank address
  // ==========================================================================

  logic [KEY_WIDTH-1:0] masked_key;
  logic                 applies;

  assign masked_key = key & mask;
  assign applies    = key_valid & enable & ((key_tag_present & tag_care) == tag_value);

  // One CRC per polynomial
  logic [7:0] crc [4];

  lir_crc8 #(.POLY(POLY0)) u_crc0 (.data(masked_key), .crc(crc[0]));
  lir_crc8 #(.POLY(POLY1)) u_crc1 (.data(masked_key), .crc(crc[1]));
  lir_crc8 #(.POLY(POLY2)) u_crc2 (.data(masked_key), .crc(crc[2]));
  lir_crc8 #(.POLY(POLY3)) u_crc3 (.data(masked_key), .crc(crc[3]));

  // Bank macro
  // A command only takes a slot with no descriptor, so it never meets a
  // lookup at the address pins.
  logic                 bank_enable;
  logic                 bank_write;
  logic [7:0]           bank_address;
  logic [ROW_WIDTH-1:0] bank_data;

  assign bank_enable  = applies | bank_command;
  assign bank_write   = bank_command & command_write;
  assign bank_address = bank_command ? command_row : crc[hash_select];

  lir_sram_256x128 u_bank (
    .clk          (clk),
    .chip_enable  (bank_enable),
    .write_enable (bank_write),
    .address      (bank_address),
    .write_data   (write_row),
    .read_data    (bank_data)
  );

  // HASH registers
  logic                  hash_applies;
  logic                  hash_read;
  logic [KEY_WIDTH-1:0]  hash_key;
  logic [RANK_WIDTH-1:0] hash_rank;
  logic                  hash_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_applies <= 1'b0;
      hash_read    <= 1'b0;
    end else begin
      hash_applies <= applies;
      hash_read    <= applies | (bank_command & !command_write);
    end
  end

  lir_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (applies),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_key  <= masked_key;
    hash_rank <= rank;
  end

  // ==========================================================================
  // READ: row and syndromes of both ways
  // ==========================================================================

  logic                   read_applies;
  logic [ROW_WIDTH-1:0]   read_row;
  logic [KEY_WIDTH-1:0]   read_key;
  logic [RANK_WIDTH-1:0]  read_rank;
  logic [CHECK_WIDTH-1:0] syndrome      [WAYS];
  logic [CHECK_WIDTH-1:0] read_syndrome [WAYS];
  logic                   read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_applies <= 1'b0;
    end else begin
      read_applies <= hash_applies;
    end
  end

  lir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (hash_read),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_row         <= bank_data;
    read_syndrome[0] <= syndrome[0];
    read_syndrome[1] <= syndrome[1];
    read_key         <= hash_key;
    read_rank        <= hash_rank;
  end

  // ==========================================================================
  // CHECK: correction and compare of both ways
  // ==========================================================================

  logic [ENTRY_DATA-1:0] corrected [WAYS];
  logic [WAYS-1:0]       single_error;
  logic [WAYS-1:0]       uncorrectable;
  logic [WAYS-1:0]       way_hit;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    localparam int BASE = way * ENTRY_WIDTH;

    // Syndrome in READ, correction in CHECK
    lir_secded_decode #(
      .DATA_WIDTH (ENTRY_DATA)
    ) u_decode (
      .read_data      (bank_data[BASE +: ENTRY_DATA]),
      .read_check     (bank_data[BASE + ENTRY_DATA +: CHECK_WIDTH]),
      .syndrome       (syndrome[way]),
      .held_data      (read_row[BASE +: ENTRY_DATA]),
      .held_syndrome  (read_syndrome[way]),
      .corrected_data (corrected[way]),
      .single_error   (single_error[way]),
      .uncorrectable  (uncorrectable[way])
    );

    // Entry is {check, subif, valid, key}
    assign way_hit[way] = !uncorrectable[way] & corrected[way][46] & (corrected[way][45:0] == read_key);

    // Readback keeps the stored check bits, and the data bits corrected
    // unless raw is asked for. The decoder leaves an uncorrectable way as
    // stored.
    assign readback_row[BASE +: ENTRY_DATA]               = readback_raw ? read_row[BASE +: ENTRY_DATA] : corrected[way];
    assign readback_row[BASE + ENTRY_DATA +: CHECK_WIDTH] = read_row[BASE + ENTRY_DATA +: CHECK_WIDTH];
  end

  assign readback_status = {single_error, uncorrectable};

  // Candidate, way 0 first
  always_ff @(posedge clk) begin
    candidate_hit           <= read_applies & (|way_hit);
    candidate_rank          <= read_rank;
    candidate_subif         <= way_hit[0] ? corrected[0][56:47] : corrected[1][56:47];
    candidate_uncorrectable <= read_applies & (|uncorrectable);
    candidate_corrected     <= read_applies & (|single_error);
  end

endmodule
