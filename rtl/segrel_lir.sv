// ----------------------------------------------------------------------------
// segrel_lir.sv    Logical-interface resolver, top level
// ----------------------------------------------------------------------------

module segrel_lir
  import lir_pkg::*;
(
  // Core clock and reset
  input  logic        core_clk,
  input  logic        core_rst_n,

  // Descriptor
  input  logic        desc_valid,
  input  logic [9:0]  desc_handle,
  input  logic [5:0]  desc_port,
  input  logic [11:0] desc_outer_vid,
  input  logic [11:0] desc_inner_vid,
  input  logic [1:0]  desc_tag_present,
  input  logic [15:0] desc_ethertype,

  // Result
  output logic        res_valid,
  output logic [9:0]  res_handle,
  output logic        res_hit,
  output logic [9:0]  res_subif,
  output logic [55:0] res_attr,
  output logic [1:0]  res_error,

  // Register ring
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [RING_WIDTH-1:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [RING_WIDTH-1:0] ring_out_data,

  // Test
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]  scan_out
);

  // Chains are stitched into the placed netlist, so the RTL leaves the
  // chain inputs open and holds the outputs low.
  assign scan_out = '0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset_n;
  logic ring_reset_n;

  lir_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  lir_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_ack;
  logic        core_done;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        core_in_reset;
  logic        node_running;

  lir_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_reset_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_done       (core_done),
    .response_status (response_status),
    .response_data   (response_data),
    .core_in_reset   (core_in_reset),
    .node_running    (node_running)
  );

  // ==========================================================================
  // Table engine
  // ==========================================================================

  logic                                   in_valid;
  logic                                   gather_valid;
  // Bits 127:114 belong to the overflow field that is not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_WIDTH-1:0]                   command_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SUBIF_WIDTH-1:0]                 command_index;
  logic                                   command_write;
  logic                                   readback_raw;
  logic [ROW_WIDTH-1:0]                   bank_write_row;
  logic [RECORD_WIDTH-1:0]                attr_write_record;
  logic [PROFILES-1:0]                    bank_command;
  logic [PROFILES-1:0]                    profile_write;
  logic                                   overflow_write;
  logic                                   record_command;
  logic [PROFILES-1:0][PROFILE_WIDTH-1:0] profile;
  logic [OVERFLOW_WIDTH-1:0]              overflow_entry;
  logic [PROFILES-1:0][ROW_WIDTH-1:0]     bank_readback_row;
  logic [PROFILES-1:0][3:0]               bank_readback_status;
  logic [RECORD_WIDTH-1:0]                record_readback;
  logic [1:0]                             record_status;
  logic [SUBIF_WIDTH-1:0]                 default_subif;

  logic                                   ecc_valid;
  logic [HANDLE_WIDTH-1:0]                ecc_handle;
  logic                                   ecc_hit;
  logic [SUBIF_WIDTH-1:0]                 ecc_subif;
  logic [ATTR_WIDTH-1:0]                  ecc_attr;
  logic                                   ecc_bank_uncorrectable;
  logic                                   ecc_bank_corrected;
  logic                                   ecc_attr_uncorrectable;
  logic                                   ecc_attr_corrected;

  lir_table_engine u_table_engine (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .node_running           (node_running),
    .core_ack               (core_ack),
    .core_done              (core_done),
    .response_status        (response_status),
    .response_data          (response_data),
    .core_in_reset          (core_in_reset),
    .in_valid               (in_valid),
    .gather_valid           (gather_valid),
    .command_data           (command_data),
    .command_index          (command_index),
    .command_write          (command_write),
    .readback_raw           (readback_raw),
    .bank_write_row         (bank_write_row),
    .attr_write_record      (attr_write_record),
    .bank_command           (bank_command),
    .profile_write          (profile_write),
    .overflow_write         (overflow_write),
    .record_command         (record_command),
    .profile                (profile),
    .overflow_entry         (overflow_entry),
    .bank_readback_row      (bank_readback_row),
    .bank_readback_status   (bank_readback_status),
    .record_readback        (record_readback),
    .record_status          (record_status),
    .ecc_valid              (ecc_valid),
    .ecc_bank_corrected     (ecc_bank_corrected),
    .ecc_bank_uncorrectable (ecc_bank_uncorrectable),
    .ecc_attr_corrected     (ecc_attr_corrected),
    .ecc_attr_uncorrectable (ecc_attr_uncorrectable),
    .default_subif          (default_subif)
  );

  // ==========================================================================
  // IN and KEY
  // ==========================================================================

  logic [KEY_WIDTH-1:0]    in_key;
  logic [1:0]              in_tag_present;
  logic                    key_valid;
  logic [HANDLE_WIDTH-1:0] key_handle;

  lir_desc_in u_desc_in (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .desc_valid       (desc_valid),
    .desc_handle      (desc_handle),
    .desc_port        (desc_port),
    .desc_outer_vid   (desc_outer_vid),
    .desc_inner_vid   (desc_inner_vid),
    .desc_tag_present (desc_tag_present),
    .desc_ethertype   (desc_ethertype),
    .in_valid         (in_valid),
    .in_key           (in_key),
    .in_tag_present   (in_tag_present),
    .key_valid        (key_valid),
    .key_handle       (key_handle)
  );

  // ==========================================================================
  // Bank probes
  // ==========================================================================

  logic [PROFILES-1:0]                  bank_hit;
  logic [PROFILES-1:0][RANK_WIDTH-1:0]  bank_rank;
  logic [PROFILES-1:0][SUBIF_WIDTH-1:0] bank_subif;
  logic [PROFILES-1:0]                  bank_uncorrectable;
  logic [PROFILES-1:0]                  bank_corrected;

  for (genvar p = 0; p < PROFILES; p++) begin : g_probe
    lir_bank_probe u_probe (
      .clk                     (core_clk),
      .rst_n                   (core_reset_n),
      .scan_en                 (scan_en),
      .in_valid                (in_valid),
      .in_key                  (in_key),
      .in_tag_present          (in_tag_present),
      .bank_command            (bank_command[p]),
      .command_write           (command_write),
      .command_row             (command_index[7:0]),
      .write_row               (bank_write_row),
      .profile_write           (profile_write[p]),
      .profile_data            (command_data[PROFILE_WIDTH-1:0]),
      .profile                 (profile[p]),
      .readback_raw            (readback_raw),
      .readback_row            (bank_readback_row[p]),
      .readback_status         (bank_readback_status[p]),
      .candidate_hit           (bank_hit[p]),
      .candidate_rank          (bank_rank[p]),
      .candidate_subif         (bank_subif[p]),
      .candidate_uncorrectable (bank_uncorrectable[p]),
      .candidate_corrected     (bank_corrected[p])
    );
  end

  // ==========================================================================
  // Overflow table
  // ==========================================================================

  logic                    check_valid;
  logic [HANDLE_WIDTH-1:0] check_handle;
  logic                    overflow_hit;
  logic [RANK_WIDTH-1:0]   overflow_rank;
  logic [HOME_WIDTH-1:0]   overflow_home;
  logic [SUBIF_WIDTH-1:0]  overflow_subif;

  lir_overflow_table u_overflow_table (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_key          (in_key),
    .in_tag_present  (in_tag_present),
    .key_valid       (key_valid),
    .key_handle      (key_handle),
    .entry_write     (overflow_write),
    .entry_index     (command_index[3:0]),
    .entry_data      (command_data[OVERFLOW_WIDTH-1:0]),
    .entry_readback  (overflow_entry),
    .check_valid     (check_valid),
    .check_handle    (check_handle),
    .candidate_hit   (overflow_hit),
    .candidate_rank  (overflow_rank),
    .candidate_home  (overflow_home),
    .candidate_subif (overflow_subif)
  );

  // ==========================================================================
  // GATHER and MERGE
  // ==========================================================================

  logic                    merge_valid;
  logic [HANDLE_WIDTH-1:0] merge_handle;
  logic                    merge_hit;
  logic [SUBIF_WIDTH-1:0]  merge_subif;
  logic                    merge_bank_uncorrectable;
  logic                    merge_bank_corrected;

  lir_merge u_merge (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .check_valid              (check_valid),
    .check_handle             (check_handle),
    .bank_hit                 (bank_hit),
    .bank_rank                (bank_rank),
    .bank_subif               (bank_subif),
    .bank_uncorrectable       (bank_uncorrectable),
    .bank_corrected           (bank_corrected),
    .overflow_hit             (overflow_hit),
    .overflow_rank            (overflow_rank),
    .overflow_home            (overflow_home),
    .overflow_subif           (overflow_subif),
    .default_subif            (default_subif),
    .gather_valid             (gather_valid),
    .merge_valid              (merge_valid),
    .merge_handle             (merge_handle),
    .merge_hit                (merge_hit),
    .merge_subif              (merge_subif),
    .merge_bank_uncorrectable (merge_bank_uncorrectable),
    .merge_bank_corrected     (merge_bank_corrected)
  );

  // ==========================================================================
  // FETCH, ATTR and ECC
  // ==========================================================================

  lir_attr_fetch u_attr_fetch (
    .clk                      (core_clk),
    .rst_n                    (core_reset_n),
    .scan_en                  (scan_en),
    .merge_valid              (merge_valid),
    .merge_handle             (merge_handle),
    .merge_hit                (merge_hit),
    .merge_subif              (merge_subif),
    .merge_bank_uncorrectable (merge_bank_uncorrectable),
    .merge_bank_corrected     (merge_bank_corrected),
    .record_command           (record_command),
    .command_write            (command_write),
    .command_index            (command_index),
    .write_record             (attr_write_record),
    .readback_raw             (readback_raw),
    .readback_record          (record_readback),
    .readback_status          (record_status),
    .ecc_valid                (ecc_valid),
    .ecc_handle               (ecc_handle),
    .ecc_hit                  (ecc_hit),
    .ecc_subif                (ecc_subif),
    .ecc_attr                 (ecc_attr),
    .ecc_bank_uncorrectable   (ecc_bank_uncorrectable),
    .ecc_bank_corrected       (ecc_bank_corrected),
    .ecc_attr_uncorrectable   (ecc_attr_uncorrectable),
    .ecc_attr_corrected       (ecc_attr_corrected)
  );

  // ==========================================================================
  // OUT
  // ==========================================================================

  lir_result_out u_result_out (
    .clk                    (core_clk),
    .rst_n                  (core_reset_n),
    .scan_en                (scan_en),
    .ecc_valid              (ecc_valid),
    .ecc_handle             (ecc_handle),
    .ecc_hit                (ecc_hit),
    .ecc_subif              (ecc_subif),
    .ecc_attr               (ecc_attr),
    .ecc_bank_uncorrectable (ecc_bank_uncorrectable),
    .ecc_attr_uncorrectable (ecc_attr_uncorrectable),
    .res_valid              (res_valid),
    .res_handle             (res_handle),
    .res_hit                (res_hit),
    .res_subif              (res_subif),
    .res_attr               (res_attr),
    .res_error              (res_error)
  );

endmodule
