// ----------------------------------------------------------------------------
// tb_clock_gate.sv    Clock gate unit test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_clock_gate;

  localparam realtime PERIOD = 10.0;

  logic       clk;
  logic       enable;
  logic       test_enable;
  logic       gated_clk;
  logic [7:0] counter;
  logic [7:0] captured;
  logic [7:0] pattern;

  lir_clock_gate dut (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Enable from a flop of the same clock, data captured on the gated clock
  always @(posedge clk) begin
    counter <= counter + 8'd1;
    pattern <= 8'($urandom);
    enable  <= pattern[0] & pattern[1];
  end

  always @(posedge gated_clk) begin
    captured <= counter;
  end

  // Expected capture and pulse count
  logic [7:0] expected;
  int         expected_pulses;
  int         pulses;
  int         errors;
  logic       checking;

  always @(posedge clk) begin
    if (enable | test_enable) begin
      expected <= counter;
      expected_pulses <= expected_pulses + 1;
    end
  end

  always @(posedge gated_clk) begin
    pulses++;
  end

  always @(negedge clk) begin
    if (checking && captured !== expected) begin
      errors++;
      $display("ERROR at %0t: captured %h, expected %h", $time, captured, expected);
    end
  end

  initial begin
    errors          = 0;
    checking        = 1'b0;
    counter         = 8'd0;
    pattern         = 8'd0;
    enable          = 1'b1;
    test_enable     = 1'b0;
    expected_pulses = 0;
    pulses          = 0;
    repeat (3) @(posedge clk);
    @(negedge clk);
    checking        = 1'b1;
    expected_pulses = 0;
    pulses          = 0;

    // Functional enable, then the test enable changing in either phase
    repeat (200) @(posedge clk);
    for (int n = 0; n < 200; n++) begin
      @(posedge clk);
      #(0.5 + 0.1 * ($urandom % 90));
      test_enable = 1'($urandom % 2);
    end
    test_enable = 1'b0;
    repeat (20) @(posedge clk);
    @(negedge clk);

    if (pulses != expected_pulses) begin
      errors++;
      $display("ERROR: %0d gated edges, expected %0d", pulses, expected_pulses);
    end
    if (errors != 0) begin
      $fatal(1, "tb_clock_gate FAIL, %0d errors", errors);
    end
    $display("tb_clock_gate PASS, %0d gated edges", pulses);
    $finish;
  end

endmodule
