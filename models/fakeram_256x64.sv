// ----------------------------------------------------------------------------
// fakeram_256x64.sv    Simulation model of the 256x64 macro
// ----------------------------------------------------------------------------

module fakeram_256x64 (
  output logic [63:0]  rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [63:0]  wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  localparam int WORDS = 256;
  localparam int BITS  = 64;

  logic [BITS-1:0] memory [WORDS];

  // Random contents at power-up
  initial begin
    for (int row = 0; row < WORDS; row++) begin
      memory[row] = random_word();
    end
  end

  function automatic logic [BITS-1:0] random_word();
    logic [BITS-1:0] word;
    for (int part = 0; part < BITS / 32; part++) begin
      word[part*32 +: 32] = $urandom;
    end
    return word;
  endfunction

  // Read before write
  // A disabled edge leaves random data on rd_out, so that a read that relies
  // on a cycle without chip enable fails. An unknown control leaves rd_out
  // unknown and spoils every row that it may have written.
  always @(posedge clk) begin
    if (ce_in === 1'b0) begin
      rd_out <= random_word();
    end else if (ce_in === 1'b1 && !$isunknown({we_in, addr_in})) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
      if (we_in !== 1'b0 && !$isunknown(addr_in)) begin
        memory[addr_in] <= 'x;
      end else if (we_in !== 1'b0) begin
        for (int row = 0; row < WORDS; row++) begin
          memory[row] <= 'x;
        end
      end
    end
  end

endmodule
