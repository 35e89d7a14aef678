// ----------------------------------------------------------------------------
// tb_crc8.sv    CRC-8 unit test against reference vectors
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_crc8;

  localparam int VECTORS = 128;
  localparam logic [7:0] POLY [4] = '{8'h07, 8'h1D, 8'h2F, 8'h9B};

  logic [63:0] vector [VECTORS];
  logic [45:0] data;
  logic [7:0]  crc [4];

  for (genvar p = 0; p < 4; p++) begin : g_poly
    lir_crc8 #(
      .POLY (POLY[p])
    ) u_crc (
      .data (data),
      .crc  (crc[p])
    );
  end

  initial begin
    string       path;
    int          errors;
    int          checked;
    logic [7:0]  poly;
    logic [7:0]  expected;
    logic        known;

    errors  = 0;
    checked = 0;
    if (!$value$plusargs("vectors=%s", path)) begin
      path = "tests/cases/crc8_vectors.hex";
    end
    for (int n = 0; n < VECTORS; n++) begin
      vector[n] = 'x;
    end
    $readmemh(path, vector);

    for (int n = 0; n < VECTORS; n++) begin
      if ($isunknown(vector[n])) begin
        continue;
      end
      poly     = vector[n][63:56];
      data     = vector[n][53:8];
      expected = vector[n][7:0];
      #1;
      known = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (POLY[p] == poly) begin
          known = 1'b1;
          if (crc[p] !== expected) begin
            errors++;
            $display("ERROR poly %h data %h: crc %h, expected %h", poly, data, crc[p], expected);
          end
        end
      end
      if (!known) begin
        errors++;
        $display("ERROR vector %0d names unknown polynomial %h", n, poly);
      end
      checked++;
    end

    if (checked != VECTORS) begin
      $fatal(1, "tb_crc8 FAIL, %0d of %0d vectors read from %s", checked, VECTORS, path);
    end else if (errors != 0) begin
      $fatal(1, "tb_crc8 FAIL, %0d errors", errors);
    end
    $display("tb_crc8 PASS, %0d vectors", checked);
    $finish;
  end

endmodule
