// ----------------------------------------------------------------------------
// lir_secded_decode.sv    SEC-DED syndrome and correction
// ----------------------------------------------------------------------------

module lir_secded_decode #(
  parameter int DATA_WIDTH = 57
) (
  input  logic [DATA_WIDTH-1:0] read_data,
  input  logic [6:0]            read_check,
  output logic [6:0]            syndrome,
  input  logic [DATA_WIDTH-1:0] held_data,
  input  logic [6:0]            held_syndrome,
  output logic [DATA_WIDTH-1:0] corrected_data,
  output logic                  single_error,
  output logic                  uncorrectable
);

  // Position of each data bit
  function automatic logic [5:0] data_position(input int data_bit);
    logic [5:0] found;
    int         index;
    found = '0;
    index = 0;
    for (int position = 1; position < 64; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (index == data_bit) begin
          found = 6'(position);
        end
        index++;
      end
    end
    return found;
  endfunction

  // Syndrome
  // The overall parity of the stored word equals the parity of the seven
  // check-bit differences, so bit 6 needs no second pass over the data.
  logic [6:0] computed_check;
  logic [6:0] difference;

  lir_secded_encode #(
    .DATA_WIDTH (DATA_WIDTH)
  ) u_encode (
    .data  (read_data),
    .check (computed_check)
  );

  assign difference = computed_check ^ read_check;
  assign syndrome   = {^difference, difference[5:0]};

  // Correction
  logic                  parity;
  logic [5:0]            position;
  logic [DATA_WIDTH-1:0] data_hit;
  logic                  check_hit;
  logic                  correctable;

  assign parity   = held_syndrome[6];
  assign position = held_syndrome[5:0];

  for (genvar j = 0; j < DATA_WIDTH; j++) begin : g_data
    localparam logic [5:0] POSITION = data_position(j);
    assign data_hit[j] = (position == POSITION);
  end

  // Zero or a power of two points at a check bit
  assign check_hit   = ((position & (position - 6'd1)) == 6'd0);
  assign correctable = check_hit | (|data_hit);

  assign corrected_data = held_data ^ (data_hit & {DATA_WIDTH{parity}});
  assign single_error   = parity & correctable;
  assign uncorrectable  = (parity & !correctable) | (!parity & (position != 6'd0));

endmodule
