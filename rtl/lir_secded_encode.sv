// ----------------------------------------------------------------------------
// lir_secded_encode.sv    SEC-DED check bits of a data word
// ----------------------------------------------------------------------------

module lir_secded_encode #(
  parameter int DATA_WIDTH = 57
) (
  input  logic [DATA_WIDTH-1:0] data,
  output logic [6:0]            check
);

  // Data bits covered by one position bit
  // Data bit j sits at the j-th position of 1 to 63 that is not a power of two.
  function automatic logic [DATA_WIDTH-1:0] covered_bits(input int position_bit);
    logic [DATA_WIDTH-1:0] mask;
    int                    index;
    mask  = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index < DATA_WIDTH) begin
          mask[index] = 1'((position >> position_bit) & 1);
        end
        index++;
      end
    end
    return mask;
  endfunction

  // Position parities
  for (genvar i = 0; i < 6; i++) begin : g_check
    localparam logic [DATA_WIDTH-1:0] COVER = covered_bits(i);
    assign check[i] = ^(data & COVER);
  end

  // Overall parity
  assign check[6] = ^data ^ ^check[5:0];

endmodule
