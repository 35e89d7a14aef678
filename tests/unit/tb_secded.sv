// ----------------------------------------------------------------------------
// tb_secded.sv    SEC-DED encoder and decoder unit test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_secded;

  localparam int WORDS = 48;

  int errors;
  int finished;

  initial begin
    errors   = 0;
    finished = 0;
  end

  // Both code widths, 57 for bank entries and 56 for attribute records
  for (genvar w = 0; w < 2; w++) begin : g_width
    localparam int WIDTH = (w == 0) ? 57 : 56;
    localparam int TOTAL = WIDTH + 7;

    logic [WIDTH-1:0] data;
    logic [6:0]       check;
    logic [WIDTH-1:0] read_data;
    logic [6:0]       read_check;
    logic [6:0]       syndrome;
    logic [WIDTH-1:0] held_data;
    logic [6:0]       held_syndrome;
    logic [WIDTH-1:0] corrected_data;
    logic             single_error;
    logic             uncorrectable;

    lir_secded_encode #(
      .DATA_WIDTH (WIDTH)
    ) u_encode (
      .data  (data),
      .check (check)
    );

    lir_secded_decode #(
      .DATA_WIDTH (WIDTH)
    ) u_decode (
      .read_data      (read_data),
      .read_check     (read_check),
      .syndrome       (syndrome),
      .held_data      (held_data),
      .held_syndrome  (held_syndrome),
      .corrected_data (corrected_data),
      .single_error   (single_error),
      .uncorrectable  (uncorrectable)
    );

    // Reference positions
    // Built by counting, independently of the RTL's mask functions.
    int position [WIDTH];

    initial begin
      int index;
      index = 0;
      for (int candidate = 1; candidate < 64; candidate++) begin
        if (candidate != 1 && candidate != 2 && candidate != 4 && candidate != 8 &&
            candidate != 16 && candidate != 32 && index < WIDTH) begin
          position[index] = candidate;
          index++;
        end
      end
    end

    // Reference encoder: XOR of the positions of every set data bit
    function automatic logic [6:0] reference_check(input logic [WIDTH-1:0] value);
      logic [5:0] sum;
      sum = 6'd0;
      for (int j = 0; j < WIDTH; j++) begin
        if (value[j]) begin
          sum ^= 6'(position[j]);
        end
      end
      return {^value ^ ^sum, sum};
    endfunction

    function automatic logic [WIDTH-1:0] random_data();
      logic [WIDTH-1:0] value;
      value = WIDTH'({$urandom, $urandom});
      return value;
    endfunction

    // Decode a codeword through both halves
    task automatic decode(input logic [WIDTH-1:0] stored_data, input logic [6:0] stored_check);
      read_data  = stored_data;
      read_check = stored_check;
      #1;
      held_data     = stored_data;
      held_syndrome = syndrome;
      #1;
    endtask

    task automatic fail(input string what);
      errors++;
      $display("ERROR width %0d: %s", WIDTH, what);
    endtask

    // Encode one word and check every error pattern of one and two bits
    task automatic check_word(input logic [WIDTH-1:0] value);
      logic [TOTAL-1:0] codeword;
      logic [TOTAL-1:0] flipped;
      data = value;
      #1;
      if (check !== reference_check(value)) begin
        fail($sformatf("check %b, expected %b for %h", check, reference_check(value), value));
      end
      codeword = {check, value};

      decode(value, check);
      if (syndrome !== 7'd0 || single_error || uncorrectable || corrected_data !== value) begin
        fail($sformatf("clean word %h gives syndrome %b", value, syndrome));
      end

      for (int a = 0; a < TOTAL; a++) begin
        flipped = codeword;
        flipped[a] = !flipped[a];
        decode(flipped[WIDTH-1:0], flipped[TOTAL-1:WIDTH]);
        if (!single_error || uncorrectable || corrected_data !== value) begin
          fail($sformatf("single error at bit %0d of %h not corrected", a, value));
        end
      end

      for (int a = 0; a < TOTAL; a++) begin
        for (int b = a + 1; b < TOTAL; b++) begin
          flipped = codeword;
          flipped[a] = !flipped[a];
          flipped[b] = !flipped[b];
          decode(flipped[WIDTH-1:0], flipped[TOTAL-1:WIDTH]);
          if (single_error || !uncorrectable) begin
            fail($sformatf("double error at bits %0d and %0d of %h not flagged", a, b, value));
          end
        end
      end
    endtask

    // Outcome of every syndrome value, as the code table states
    task automatic check_syndromes();
      logic [WIDTH-1:0] value;
      logic [WIDTH-1:0] expected_data;
      logic             expected_single;
      logic             expected_uncorrectable;
      logic             parity;
      int               s;
      value = random_data();
      for (int code = 0; code < 128; code++) begin
        parity = code[6];
        s      = code % 64;
        expected_data          = value;
        expected_single        = 1'b0;
        expected_uncorrectable = 1'b0;
        if (!parity) begin
          expected_uncorrectable = (s != 0);
        end else if (s == 0 || s == 1 || s == 2 || s == 4 || s == 8 || s == 16 || s == 32) begin
          expected_single = 1'b1;
        end else begin
          expected_uncorrectable = 1'b1;
          for (int j = 0; j < WIDTH; j++) begin
            if (position[j] == s) begin
              expected_data[j]       = !value[j];
              expected_single        = 1'b1;
              expected_uncorrectable = 1'b0;
            end
          end
        end
        held_data     = value;
        held_syndrome = 7'(code);
        #1;
        if (corrected_data !== expected_data || single_error !== expected_single ||
            uncorrectable !== expected_uncorrectable) begin
          fail($sformatf("syndrome %b gives single %b uncorrectable %b", held_syndrome,
                         single_error, uncorrectable));
        end
      end
    endtask

    initial begin
      #1;

      // Hand-worked codewords
      data = '0;
      #1;
      if (check !== 7'b0000000) fail("zero word");
      data = WIDTH'(1);
      #1;
      if (check !== 7'b1000011) fail("data bit 0 at position 3");
      data = WIDTH'(2);
      #1;
      if (check !== 7'b1000101) fail("data bit 1 at position 5");
      data = '0;
      data[WIDTH-1] = 1'b1;
      #1;
      if (WIDTH == 57 && check !== 7'b1111111) fail("data bit 56 at position 63");
      if (WIDTH == 56 && check !== 7'b0111110) fail("data bit 55 at position 62");

      // Random and extreme words
      check_word('0);
      check_word('1);
      for (int n = 0; n < WORDS; n++) begin
        check_word(random_data());
      end

      check_syndromes();
      finished++;
    end
  end

  initial begin
    wait (finished == 2);
    if (errors == 0) begin
      $display("tb_secded PASS");
    end else begin
      $fatal(1, "tb_secded FAIL, %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #100ms;
    $fatal(1, "tb_secded FAIL, watchdog");
  end

endmodule
