// ----------------------------------------------------------------------------
// lir_crc8.sv    CRC-8 over the masked key
// ----------------------------------------------------------------------------

module lir_crc8 #(
  parameter logic [7:0] POLY = 8'h07
) (
  input  logic [45:0] data,
  output logic [7:0]  crc
);

  // Bit-serial steps, most significant bit first, from zero
  always_comb begin
    crc = 8'h00;
    for (int i = 45; i >= 0; i--) begin
      crc = {crc[6:0], 1'b0} ^ ({8{crc[7] ^ data[i]}} & POLY);
    end
  end

endmodule
