// ----------------------------------------------------------------------------
// lir_overflow_table.sv    Ternary overflow entries, compare and select
// ----------------------------------------------------------------------------

module lir_overflow_table
  import lir_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // Key from the IN register
  input  logic                      in_valid,
  input  logic [KEY_WIDTH-1:0]      in_key,
  input  logic [1:0]                in_tag_present,

  // Lookup control from KEY
  input  logic                      key_valid,
  input  logic [HANDLE_WIDTH-1:0]   key_handle,

  // Entry write at the HASH edge, and readback
  input  logic                      entry_write,
  input  logic [3:0]                entry_index,
  input  logic [OVERFLOW_WIDTH-1:0] entry_data,
  output logic [OVERFLOW_WIDTH-1:0] entry_readback,

  // Lookup control at CHECK
  output logic                      check_valid,
  output logic [HANDLE_WIDTH-1:0]   check_handle,

  // Candidate
  output logic                      candidate_hit,
  output logic [RANK_WIDTH-1:0]     candidate_rank,
  output logic [HOME_WIDTH-1:0]     candidate_home,
  output logic [SUBIF_WIDTH-1:0]    candidate_subif
);

  typedef struct packed {
    logic                   hit;
    logic [RANK_WIDTH-1:0]  rank;
    logic [HOME_WIDTH-1:0]  home;
    logic [SUBIF_WIDTH-1:0] subif;
  } candidate_t;

  // Lower {rank, home} of two candidates, the left one on a tie
  function automatic candidate_t lower(input candidate_t left, input candidate_t right);
    logic right_lower;
    right_lower = right.hit & (!left.hit | ({right.rank, right.home} < {left.rank, left.home}));
    return right_lower ? right : left;
  endfunction

  // ==========================================================================
  // Entries
  // ==========================================================================

  logic [OVERFLOW_WIDTH-1:0] entry [OVERFLOW_SIZE];

  for (genvar n = 0; n < OVERFLOW_SIZE; n++) begin : g_entry
    logic                      entry_clk;
    logic [OVERFLOW_WIDTH-1:0] stored;

    lir_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((entry_write & (entry_index == 4'(n))) | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= entry_data;
      end
    end

    assign entry[n] = stored;
  end

  assign entry_readback = entry[entry_index];

  // ==========================================================================
  // KEY: local key copy
  // ==========================================================================

  logic [KEY_WIDTH-1:0] key;
  logic [1:0]           key_tag_present;
  logic                 key_clk;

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
  // HASH: compare every entry
  // ==========================================================================

  logic [OVERFLOW_SIZE-1:0] match;

  for (genvar n = 0; n < OVERFLOW_SIZE; n++) begin : g_match
    logic [KEY_WIDTH-1:0] value;
    logic [KEY_WIDTH-1:0] mask;
    logic [1:0]           tag_care;
    logic [1:0]           tag_value;

    assign value     = entry[n][45:0];
    assign mask      = entry[n][91:46];
    assign tag_care  = entry[n][93:92];
    assign tag_value = entry[n][95:94];

    assign match[n] = entry[n][113] & !(|((key ^ value) & mask)) & ((key_tag_present & tag_care) == tag_value);
  end

  logic                     hash_valid;
  logic [HANDLE_WIDTH-1:0]  hash_handle;
  logic [OVERFLOW_SIZE-1:0] hash_match;
  logic                     hash_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= key_valid;
    end
  end

  lir_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (key_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_handle <= key_handle;
    hash_match  <= match;
  end

  // ==========================================================================
  // READ: lowest of each quarter
  // ==========================================================================

  // Rank, home and subinterface are read from the entries here and then
  // only from registers, so a write at the next HASH edge cannot mix into
  // a lookup that compared against the old entry.
  localparam int QUARTERS = 4;

  candidate_t leaf   [OVERFLOW_SIZE];
  candidate_t level1 [OVERFLOW_SIZE/2];
  candidate_t level2 [QUARTERS];

  for (genvar n = 0; n < OVERFLOW_SIZE; n++) begin : g_leaf
    assign leaf[n] = '{hit:   hash_match[n],
                       rank:  entry[n][99:96],
                       home:  entry[n][102:100],
                       subif: entry[n][112:103]};
  end

  for (genvar i = 0; i < OVERFLOW_SIZE/2; i++) begin : g_level1
    assign level1[i] = lower(leaf[2*i], leaf[2*i+1]);
  end

  for (genvar i = 0; i < QUARTERS; i++) begin : g_level2
    assign level2[i] = lower(level1[2*i], level1[2*i+1]);
  end

  logic                    read_valid;
  logic [HANDLE_WIDTH-1:0] read_handle;
  candidate_t              read_quarter [QUARTERS];
  logic                    read_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid;
    end
  end

  lir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_handle  <= hash_handle;
    read_quarter <= level2;
  end

  // ==========================================================================
  // CHECK: lower quarters win a tie
  // ==========================================================================

  candidate_t level3 [2];
  candidate_t candidate;
  logic       check_clk;

  assign level3[0] = lower(read_quarter[0], read_quarter[1]);
  assign level3[1] = lower(read_quarter[2], read_quarter[3]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else begin
      check_valid <= read_valid;
    end
  end

  lir_clock_gate u_check_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_handle <= read_handle;
    candidate    <= lower(level3[0], level3[1]);
  end

  assign candidate_hit   = candidate.hit;
  assign candidate_rank  = candidate.rank;
  assign candidate_home  = candidate.home;
  assign candidate_subif = candidate.subif;

endmodule
