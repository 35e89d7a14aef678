// ----------------------------------------------------------------------------
// lir_merge.sv    Candidate gather and priority merge
// ----------------------------------------------------------------------------

module lir_merge
  import lir_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,

  // Lookup control at CHECK
  input  logic                                  check_valid,
  input  logic [HANDLE_WIDTH-1:0]               check_handle,

  // Bank candidates
  input  logic [PROFILES-1:0]                   bank_hit,
  input  logic [PROFILES-1:0][RANK_WIDTH-1:0]   bank_rank,
  input  logic [PROFILES-1:0][SUBIF_WIDTH-1:0]  bank_subif,
  input  logic [PROFILES-1:0]                   bank_uncorrectable,
  input  logic [PROFILES-1:0]                   bank_corrected,

  // Overflow candidate
  input  logic                                  overflow_hit,
  input  logic [RANK_WIDTH-1:0]                 overflow_rank,
  input  logic [HOME_WIDTH-1:0]                 overflow_home,
  input  logic [SUBIF_WIDTH-1:0]                overflow_subif,

  input  logic [SUBIF_WIDTH-1:0]                default_subif,

  // GATHER valid, for idle slots at FETCH
  output logic                                  gather_valid,

  // Winner
  output logic                                  merge_valid,
  output logic [HANDLE_WIDTH-1:0]               merge_handle,
  output logic                                  merge_hit,
  output logic [SUBIF_WIDTH-1:0]                merge_subif,
  output logic                                  merge_bank_uncorrectable,
  output logic                                  merge_bank_corrected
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
  // GATHER
  // ==========================================================================

  logic [HANDLE_WIDTH-1:0]              gather_handle;
  logic [PROFILES-1:0]                  gather_bank_hit;
  logic [PROFILES-1:0][RANK_WIDTH-1:0]  gather_bank_rank;
  logic [PROFILES-1:0][SUBIF_WIDTH-1:0] gather_bank_subif;
  logic [PROFILES-1:0]                  gather_uncorrectable;
  logic [PROFILES-1:0]                  gather_corrected;
  candidate_t                           gather_overflow;
  logic                                 gather_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= check_valid;
    end
  end

  lir_clock_gate u_gather_gate (
    .clk         (clk),
    .enable      (check_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_handle        <= check_handle;
    gather_bank_hit      <= bank_hit;
    gather_bank_rank     <= bank_rank;
    gather_bank_subif    <= bank_subif;
    gather_uncorrectable <= bank_uncorrectable;
    gather_corrected     <= bank_corrected;
    gather_overflow      <= '{hit:   overflow_hit,
                              rank:  overflow_rank,
                              home:  overflow_home,
                              subif: overflow_subif};
  end

  // ==========================================================================
  // MERGE: tree of pairwise selects
  // ==========================================================================

  // Leaves are the banks in profile order, then the overflow candidate,
  // then empty places. A tie in {rank, home} can only be a bank against the
  // overflow entry with the same home, and the left preference of the tree
  // gives it to the bank. Three levels hold up to seven profiles.
  localparam int LEAVES = 8;

  candidate_t leaf   [LEAVES];
  candidate_t level1 [LEAVES/2];
  candidate_t level2 [LEAVES/4];

  // Only the hit and subinterface of the winner go on
  /* verilator lint_off UNUSEDSIGNAL */
  candidate_t winner;
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar p = 0; p < LEAVES; p++) begin : g_leaf
    if (p < PROFILES) begin : g_bank
      assign leaf[p] = '{hit:   gather_bank_hit[p],
                         rank:  gather_bank_rank[p],
                         home:  HOME_WIDTH'(p),
                         subif: gather_bank_subif[p]};
    end else if (p == PROFILES) begin : g_overflow
      assign leaf[p] = gather_overflow;
    end else begin : g_empty
      assign leaf[p] = '0;
    end
  end

  for (genvar i = 0; i < LEAVES/2; i++) begin : g_level1
    assign level1[i] = lower(leaf[2*i], leaf[2*i+1]);
  end

  for (genvar i = 0; i < LEAVES/4; i++) begin : g_level2
    assign level2[i] = lower(level1[2*i], level1[2*i+1]);
  end

  assign winner = lower(level2[0], level2[1]);

  // MERGE registers
  logic merge_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= gather_valid;
    end
  end

  lir_clock_gate u_merge_gate (
    .clk         (clk),
    .enable      (gather_valid),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    merge_handle             <= gather_handle;
    merge_hit                <= winner.hit;
    merge_subif              <= winner.hit ? winner.subif : default_subif;
    merge_bank_uncorrectable <= |gather_uncorrectable;
    merge_bank_corrected     <= |gather_corrected;
  end

endmodule
