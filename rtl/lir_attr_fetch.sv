// ----------------------------------------------------------------------------
// lir_attr_fetch.sv    Attribute macros, record select and correction
// ----------------------------------------------------------------------------

module lir_attr_fetch
  import lir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Winner from MERGE
  input  logic                    merge_valid,
  input  logic [HANDLE_WIDTH-1:0] merge_handle,
  input  logic                    merge_hit,
  input  logic [SUBIF_WIDTH-1:0]  merge_subif,
  input  logic                    merge_bank_uncorrectable,
  input  logic                    merge_bank_corrected,

  // Record command, acting at the FETCH edge
  input  logic                    record_command,
  input  logic                    command_write,
  input  logic [SUBIF_WIDTH-1:0]  command_index,
  input  logic [RECORD_WIDTH-1:0] write_record,

  // Record readback in the ECC cycle
  input  logic                    readback_raw,
  output logic [RECORD_WIDTH-1:0] readback_record,
  output logic [1:0]              readback_status,

  // Result at ECC
  output logic                    ecc_valid,
  output logic [HANDLE_WIDTH-1:0] ecc_handle,
  output logic                    ecc_hit,
  output logic [SUBIF_WIDTH-1:0]  ecc_subif,
  output logic [ATTR_WIDTH-1:0]   ecc_attr,
  output logic                    ecc_bank_uncorrectable,
  output logic                    ecc_bank_corrected,
  output logic                    ecc_attr_uncorrectable,
  output logic                    ecc_attr_corrected
);

  localparam int STORED_WIDTH = ATTR_WIDTH + CHECK_WIDTH;

  // ==========================================================================
  // FETCH: four macros, only the addressed one enabled
  // ==========================================================================

  logic [7:0] fetch_address;

  assign fetch_address = record_command ? command_index[7:0] : merge_subif[7:0];

  // Bit 63 of every record is written as zero and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [RECORD_WIDTH-1:0] macro_data [ATTR_MACROS];
  /* verilator lint_on UNUSEDSIGNAL */

  for (genvar k = 0; k < ATTR_MACROS; k++) begin : g_macro
    logic lookup_enable;
    logic command_enable;

    assign lookup_enable  = merge_valid & (merge_subif[9:8] == 2'(k));
    assign command_enable = record_command & (command_index[9:8] == 2'(k));

    lir_sram_256x64 u_record (
      .clk          (clk),
      .chip_enable  (lookup_enable | command_enable),
      .write_enable (command_enable & command_write),
      .address      (fetch_address),
      .write_data   (write_record),
      .read_data    (macro_data[k])
    );
  end

  // FETCH registers
  logic                    fetch_valid;
  logic                    fetch_read;
  logic [1:0]              fetch_select;
  logic [HANDLE_WIDTH-1:0] fetch_handle;
  logic                    fetch_hit;
  logic [SUBIF_WIDTH-1:0]  fetch_subif;
  logic                    fetch_bank_uncorrectable;
  logic                    fetch_bank_corrected;
  logic                    fetch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      fetch_read  <= 1'b0;
    end else begin
      fetch_valid <= merge_valid;
      fetch_read  <= merge_valid | (record_command & !command_write);
    end
  end

  lir_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (merge_valid | record_command),
    .test_enable (scan_en),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_select             <= record_command ? command_index[9:8] : merge_subif[9:8];
    fetch_handle             <= merge_handle;
    fetch_hit                <= merge_hit;
    fetch_subif              <= merge_subif;
    fetch_bank_uncorrectable <= merge_bank_uncorrectable;
    fetch_bank_corrected     <= merge_bank_corrected;
  end

  // ==========================================================================
  // ATTR: select the enabled macro
  // ==========================================================================

  logic                    attr_valid;
  logic [STORED_WIDTH-1:0] attr_record;
  logic [HANDLE_WIDTH-1:0] attr_handle;
  logic                    attr_hit;
  logic [SUBIF_WIDTH-1:0]  attr_subif;
  logic                    attr_bank_uncorrectable;
  logic                    attr_bank_corrected;
  logic                    attr_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      attr_valid <= 1'b0;
    end else begin
      attr_valid <= fetch_valid;
    end
  end

  lir_clock_gate u_attr_gate (
    .clk         (clk),
    .enable      (fetch_read),
    .test_enable (scan_en),
    .gated_clk   (attr_clk)
  );

  always_ff @(posedge attr_clk) begin
    attr_record             <= macro_data[fetch_select][STORED_WIDTH-1:0];
    attr_handle             <= fetch_handle;
    attr_hit                <= fetch_hit;
    attr_subif              <= fetch_subif;
    attr_bank_uncorrectable <= fetch_bank_uncorrectable;
    attr_bank_corrected     <= fetch_bank_corrected;
  end

  // ==========================================================================
  // ECC: syndrome and correction in one cycle
  // ==========================================================================

  logic [CHECK_WIDTH-1:0] syndrome;
  logic [ATTR_WIDTH-1:0]  corrected;
  logic                   single_error;
  logic                   uncorrectable;

  lir_secded_decode #(
    .DATA_WIDTH (ATTR_WIDTH)
  ) u_decode (
    .read_data      (attr_record[ATTR_WIDTH-1:0]),
    .read_check     (attr_record[ATTR_WIDTH +: CHECK_WIDTH]),
    .syndrome       (syndrome),
    .held_data      (attr_record[ATTR_WIDTH-1:0]),
    .held_syndrome  (syndrome),
    .corrected_data (corrected),
    .single_error   (single_error),
    .uncorrectable  (uncorrectable)
  );

  // Readback keeps the stored check bits. The decoder leaves an
  // uncorrectable record as stored.
  assign readback_record = {1'b0,
                            attr_record[ATTR_WIDTH +: CHECK_WIDTH],
                            readback_raw ? attr_record[ATTR_WIDTH-1:0] : corrected};
  assign readback_status = {single_error, uncorrectable};

  // ECC registers
  logic ecc_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ecc_valid <= 1'b0;
    end else begin
      ecc_valid <= attr_valid;
    end
  end

  lir_clock_gate u_ecc_gate (
    .clk         (clk),
    .enable      (attr_valid),
    .test_enable (scan_en),
    .gated_clk   (ecc_clk)
  );

  always_ff @(posedge ecc_clk) begin
    ecc_handle             <= attr_handle;
    ecc_hit                <= attr_hit;
    ecc_subif              <= attr_subif;
    ecc_attr               <= corrected;
    ecc_bank_uncorrectable <= attr_bank_uncorrectable;
    ecc_bank_corrected     <= attr_bank_corrected;
    ecc_attr_uncorrectable <= uncorrectable;
    ecc_attr_corrected     <= single_error;
  end

endmodule
