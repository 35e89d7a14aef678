// ----------------------------------------------------------------------------
// lir_result_out.sv    Result output register
// ----------------------------------------------------------------------------

module lir_result_out
  import lir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Result at ECC
  input  logic                    ecc_valid,
  input  logic [HANDLE_WIDTH-1:0] ecc_handle,
  input  logic                    ecc_hit,
  input  logic [SUBIF_WIDTH-1:0]  ecc_subif,
  input  logic [ATTR_WIDTH-1:0]   ecc_attr,
  input  logic                    ecc_bank_uncorrectable,
  input  logic                    ecc_attr_uncorrectable,

  // Result pins
  output logic                    res_valid,
  output logic [HANDLE_WIDTH-1:0] res_handle,
  output logic                    res_hit,
  output logic [SUBIF_WIDTH-1:0]  res_subif,
  output logic [ATTR_WIDTH-1:0]   res_attr,
  output logic [1:0]              res_error
);

  logic out_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= ecc_valid;
    end
  end

  // Data fields load with each result and once more to return to zero.
  // The reset term clears them at power-up, when no result has passed.
  lir_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (ecc_valid | res_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n || !ecc_valid) begin
      res_handle <= '0;
      res_hit    <= 1'b0;
      res_subif  <= '0;
      res_attr   <= '0;
      res_error  <= 2'b00;
    end else begin
      res_handle <= ecc_handle;
      res_hit    <= ecc_hit;
      res_subif  <= ecc_subif;
      res_attr   <= ecc_attr;
      res_error  <= {ecc_attr_uncorrectable, ecc_bank_uncorrectable};
    end
  end

endmodule
