// ----------------------------------------------------------------------------
// lir_reset_sync.sv    Reset synchronizer with test bypass
// ----------------------------------------------------------------------------

module lir_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic [1:0] clear_stage;
  logic [1:0] retime_stage;

  // Asynchronous assertion, synchronous release
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // Retiming stages
  // These flops have no clear, so the internal reset also asserts
  // synchronously, two edges after the pin falls.
  always_ff @(posedge clk) begin
    retime_stage <= {retime_stage[0], clear_stage[1]};
  end

  // Test bypass
  // A kit AO22 forms the select, so that with test_mode held low the pin
  // reaches no logic through a consensus term of a synthesized mux.
  logic functional_mode;

  assign functional_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_n_in),
    .B1 (functional_mode),
    .B2 (retime_stage[1]),
    .Y  (rst_n_out)
  );

endmodule
