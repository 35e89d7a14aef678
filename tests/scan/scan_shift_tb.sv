// ----------------------------------------------------------------------------
// scan_shift_tb.sv    Shift a pattern through every scan chain
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

`ifndef SCAN_TOP
`define SCAN_TOP segrel_lir
`endif

module scan_shift_tb;

  localparam int CHAINS      = 9;
  localparam int CORE_CHAINS = 8;
  localparam int PATTERN     = 256;

  logic              core_clk   = 1'b0;
  logic              ring_clk   = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              ring_rst_n = 1'b1;
  logic              scan_en    = 1'b1;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  int length     [CHAINS];
  int checked    [CHAINS];
  int mismatches [CHAINS];
  bit core_done;
  bit ring_done;

  // Functional inputs are left open, since shift ignores them.
  `SCAN_TOP dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Clocks at 10 ns, ring offset by 2.5 ns
  always #5 core_clk = ~core_clk;

  initial begin
    #2.5;
    forever #5 ring_clk = ~ring_clk;
  end

  // Shift pattern, one hashed bit per chain and cycle
  function automatic bit pattern_bit(int chain, int index);
    logic [31:0] value;
    value = (32'(chain) + 32'd1) * 32'h9E3779B9 ^ 32'(index) * 32'h85EBCA6B;
    value = value ^ (value >> 15);
    value = value * 32'h2C1B3C6D;
    value = value ^ (value >> 12);
    return value[7];
  endfunction

  // After capture edge e, the last flop of a chain of length L holds the
  // bit that entered at edge e - L + 1, inverted once per flop.
  function automatic void check_chain(int chain, int edge_index);
    int  index;
    bit  expected;
    index = edge_index - length[chain] + 1;
    if (index < 0) return;
    if (index >= PATTERN) return;
    expected = pattern_bit(chain, index) ^ length[chain][0];
    checked[chain]++;
    if (scan_out[chain] !== expected) begin
      if (mismatches[chain] < 4)
        $display("chain %0d: edge %0d scan_out %b, expected %b", chain, edge_index, scan_out[chain],
                 expected);
      mismatches[chain]++;
    end
  endfunction

  function automatic int longest(int first, int last);
    int result;
    result = 0;
    for (int chain = first; chain <= last; chain++)
      if (length[chain] > result) result = length[chain];
    return result;
  endfunction

  // Chain lengths from the scan report
  initial begin
    string text;
    int    fields;
    fields = 0;
    if ($value$plusargs("lengths=%s", text))
      fields = $sscanf(text, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                       length[4], length[5], length[6], length[7], length[8]);
    if (fields != CHAINS)
      $fatal(1, "give the nine chain lengths as +lengths=L0,...,L8");
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1)
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      scan_in[chain] = pattern_bit(chain, 0);
    end
  end

  // Core chains
  initial begin
    int cycles;
    #1;
    cycles = longest(0, CORE_CHAINS - 1) + PATTERN;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CORE_CHAINS; chain++) begin
        check_chain(chain, edge_index);
        scan_in[chain] = pattern_bit(chain, edge_index + 1);
      end
    end
    core_done = 1'b1;
  end

  // Ring chain
  initial begin
    int cycles;
    #1;
    cycles = length[CHAINS-1] + PATTERN;
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(negedge ring_clk);
      check_chain(CHAINS - 1, edge_index);
      scan_in[CHAINS-1] = pattern_bit(CHAINS - 1, edge_index + 1);
    end
    ring_done = 1'b1;
  end

  // Verdict
  initial begin
    int passed;
    int failed;
    wait (core_done && ring_done);
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] == PATTERN && mismatches[chain] == 0) begin
        passed++;
        $display("chain %0d: length %0d, %0d bits shifted through", chain, length[chain], checked[chain]);
      end else begin
        failed++;
        $display("SCAN FAIL chain %0d: length %0d, %0d of %0d bits wrong", chain, length[chain],
                 mismatches[chain], checked[chain]);
      end
    end

    // scan_out is held low once scan_en falls
    scan_en = 1'b0;
    #1;
    if (scan_out !== '0) begin
      failed++;
      $display("SCAN FAIL scan_out %b with scan_en low", scan_out);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift failed");
    $finish;
  end

endmodule
