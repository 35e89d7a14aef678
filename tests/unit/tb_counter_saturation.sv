// ----------------------------------------------------------------------------
// tb_counter_saturation.sv    Error counters at the top and clears
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_counter_saturation;

  import lir_pkg::*;

  localparam realtime     PERIOD   = 1.0;
  localparam int          COUNTERS = 4;
  localparam logic [15:0] ADDRESS_COUNTER0 = 16'h0010;
  localparam logic [31:0] TOP      = 32'hFFFF_FFFF;
  localparam int          TIMEOUT  = 40;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_ack;
  logic        core_done;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        core_in_reset;
  logic        ecc_valid;
  logic [3:0]  ecc_flags;

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Tables are not used here, so slots stay empty and readback inputs are zero
  lir_table_engine dut (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .scan_en                (1'b0),
    .request                (request),
    .request_write          (request_write),
    .request_address        (request_address),
    .request_data           (request_data),
    .node_running           (1'b1),
    .core_ack               (core_ack),
    .core_done              (core_done),
    .response_status        (response_status),
    .response_data          (response_data),
    .core_in_reset          (core_in_reset),
    .in_valid               (1'b0),
    .gather_valid           (1'b0),
    .command_data           (),
    .command_index          (),
    .command_write          (),
    .readback_raw           (),
    .bank_write_row         (),
    .attr_write_record      (),
    .bank_command           (),
    .profile_write          (),
    .overflow_write         (),
    .record_command         (),
    .profile                ('0),
    .overflow_entry         ('0),
    .bank_readback_row      ('0),
    .bank_readback_status   ('0),
    .record_readback        ('0),
    .record_status          ('0),
    .ecc_valid              (ecc_valid),
    .ecc_bank_corrected     (ecc_flags[0]),
    .ecc_bank_uncorrectable (ecc_flags[1]),
    .ecc_attr_corrected     (ecc_flags[2]),
    .ecc_attr_uncorrectable (ecc_flags[3]),
    .default_subif          ()
  );

  // ==========================================================================
  // Stimulus and checks
  // ==========================================================================

  int          errors = 0;
  int          checks = 0;
  logic [31:0] expected [COUNTERS];

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // The register is deposited straight into the counter, because counting
  // up to the top from a reset takes 2^32 results.
  task automatic preset(input int c, input logic [31:0] value);
    @(negedge clk);
    case (c)
      0: dut.count[0] = value;
      1: dut.count[1] = value;
      2: dut.count[2] = value;
      3: dut.count[3] = value;
    endcase
    expected[c] = value;
  endtask

  // Inputs change at the falling edge
  task automatic count_results(input int c, input int results, input logic valid = 1'b1);
    for (int n = 0; n < results; n++) begin
      @(negedge clk);
      ecc_valid    = valid;
      ecc_flags    = '0;
      ecc_flags[c] = 1'b1;
    end
    @(negedge clk);
    ecc_valid = 1'b0;
    ecc_flags = '0;
  endtask

  // One request of the four-phase handshake, with results of counter c in
  // every cycle until the request has been taken when results is set
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        input int c, input logic results, output logic [31:0] value);
    int cycles;

    @(negedge clk);
    request_write   = write;
    request_address = address;
    request_data    = data;
    request         = 1'b1;
    ecc_valid       = results;
    ecc_flags       = '0;
    ecc_flags[c]    = results;
    cycles          = 0;
    while (!core_done && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    ecc_valid = 1'b0;
    ecc_flags = '0;
    if (!core_done)
      $fatal(1, "tb_counter_saturation FAIL, no response to address %04h", address);
    if (response_status != STATUS_DONE)
      fail($sformatf("address %04h answered with status %0d", address, response_status));
    value   = response_data;
    request = 1'b0;
    cycles  = 0;
    while (core_ack && cycles < TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (core_ack)
      $fatal(1, "tb_counter_saturation FAIL, acknowledge held for address %04h", address);
  endtask

  task automatic check_counters(input string when);
    logic [31:0] value;

    for (int c = 0; c < COUNTERS; c++) begin
      access(1'b0, ADDRESS_COUNTER0 + 16'(c), '0, 0, 1'b0, value);
      checks++;
      if (value !== expected[c])
        fail($sformatf("%s: counter %0d reads %08h, expected %08h", when, c, value, expected[c]));
    end
  endtask

  // A write of any value clears the counter
  task automatic clear(input int c, input logic results);
    logic [31:0] unused;

    access(1'b1, ADDRESS_COUNTER0 + 16'(c), $urandom() | 32'h8000_0001, c, results, unused);
    expected[c] = '0;
    checks++;
    if (dut.count[c] !== '0)
      fail($sformatf("counter %0d is %08h after a clear %s", c, dut.count[c],
                     results ? "that met a count" : "alone"));
  endtask

  initial begin
    rst_n           = 1'b0;
    request         = 1'b0;
    request_write   = 1'b0;
    request_address = '0;
    request_data    = '0;
    ecc_valid       = 1'b0;
    ecc_flags       = '0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    for (int c = 0; c < COUNTERS; c++)
      expected[c] = '0;
    check_counters("after reset");

    for (int c = 0; c < COUNTERS; c++) begin
      // Neighbours hold values of their own
      for (int other = 0; other < COUNTERS; other++)
        preset(other, 32'h0100_0000 * (other + 1) + 32'(c));
      preset(c, TOP - 32'd2);
      check_counters($sformatf("counter %0d preset", c));

      // Increments up to the top, none without res_valid
      count_results(c, 3, 1'b0);
      check_counters($sformatf("counter %0d, flags without valid", c));
      count_results(c, 1);
      expected[c] = TOP - 32'd1;
      check_counters($sformatf("counter %0d, one below the top", c));
      count_results(c, 1);
      expected[c] = TOP;
      check_counters($sformatf("counter %0d, at the top", c));

      // Holds at the top
      count_results(c, 1);
      check_counters($sformatf("counter %0d does not hold at the top after one more result", c));
      count_results(c, 7);
      check_counters($sformatf("counter %0d does not hold at the top after a burst", c));

      // Burst across the top
      preset(c, TOP - 32'd3);
      count_results(c, 9);
      expected[c] = TOP;
      check_counters($sformatf("counter %0d does not hold at the top after a burst across it", c));

      // Clear from the top, then counting again
      clear(c, 1'b0);
      check_counters($sformatf("counter %0d cleared at the top", c));
      count_results(c, 2);
      expected[c] = 32'd2;
      check_counters($sformatf("counter %0d counting after a clear", c));

      // A clear and a count in one cycle end at zero, at and below the top
      preset(c, TOP);
      clear(c, 1'b1);
      check_counters($sformatf("counter %0d, clear and count in one cycle at the top", c));
      preset(c, TOP - 32'd40);
      clear(c, 1'b1);
      check_counters($sformatf("counter %0d, clear and count in one cycle below the top", c));
    end

    if (errors != 0)
      $fatal(1, "tb_counter_saturation FAIL, %0d errors in %0d checks", errors, checks);
    $display("tb_counter_saturation PASS, %0d checks", checks);
    $finish;
  end

endmodule
