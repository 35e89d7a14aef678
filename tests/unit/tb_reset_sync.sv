// ----------------------------------------------------------------------------
// tb_reset_sync.sv    Reset synchronizer unit test
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_reset_sync;

  localparam realtime PERIOD = 10.0;

  logic clk;
  logic rst_n_in;
  logic test_mode;
  logic rst_n_out;

  lir_reset_sync dut (
    .clk       (clk),
    .rst_n_in  (rst_n_in),
    .test_mode (test_mode),
    .rst_n_out (rst_n_out)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD / 2) clk = !clk;
  end

  // Expected output
  // The pin counts as low for an edge when it was low at any time since the
  // edge before. The output is low after edge k when the pin was low for
  // edge k-1 or edge k-2, which gives assertion two edges after the fall
  // and release four edges after the rise, the first edge seeing it high
  // counted.
  logic low_since_edge;
  logic low_history [3];
  logic checking;
  int   errors;
  int   checks;

  always @(negedge rst_n_in) begin
    low_since_edge = 1'b1;
  end

  always @(posedge clk) begin
    low_history[2] <= low_history[1];
    low_history[1] <= low_history[0];
    low_history[0] <= low_since_edge;
    low_since_edge = !rst_n_in;
  end

  always @(posedge clk) begin
    #1;
    if (checking && !test_mode) begin
      checks++;
      if (rst_n_out !== !(low_history[1] | low_history[2])) begin
        errors++;
        $display("ERROR at %0t: rst_n_out %b, expected %b", $time, rst_n_out,
                 !(low_history[1] | low_history[2]));
      end
    end
  end

  // Pin changes fall between edges, never on one
  task automatic wait_between_edges();
    @(posedge clk);
    #(1.0 + 0.1 * ($urandom % 80));
  endtask

  // Edges from a pin change to the output change
  task automatic count_edges(input logic level, input int expected);
    int edges;
    edges = 0;
    while (rst_n_out !== level && edges < 10) begin
      @(posedge clk);
      #0.5;
      edges++;
    end
    if (edges != expected) begin
      errors++;
      $display("ERROR at %0t: output reached %b after %0d edges, expected %0d", $time, level,
               edges, expected);
    end
  endtask

  initial begin
    errors         = 0;
    checks         = 0;
    checking       = 1'b0;
    test_mode      = 1'b0;
    rst_n_in       = 1'b1;
    low_since_edge = 1'b0;
    low_history    = '{1'b0, 1'b0, 1'b0};

    // Power-up reset
    #3;
    rst_n_in = 1'b0;
    repeat (4) @(posedge clk);
    checking = 1'b1;
    wait_between_edges();
    rst_n_in = 1'b1;
    repeat (8) @(posedge clk);
    if (rst_n_out !== 1'b1) begin
      errors++;
      $display("ERROR: not released after the power-up reset");
    end

    // Assertion and release counts
    for (int n = 0; n < 10; n++) begin
      wait_between_edges();
      rst_n_in = 1'b0;
      count_edges(1'b0, 2);
      repeat ($urandom % 4) @(posedge clk);
      wait_between_edges();
      rst_n_in = 1'b1;
      count_edges(1'b1, 4);
    end

    // Random pulses, long and short, down to a fraction of a cycle
    for (int n = 0; n < 400; n++) begin
      int length;
      int gap;
      length = $urandom % 6;
      gap    = $urandom % 8;
      wait_between_edges();
      rst_n_in = 1'b0;
      if (length == 0) begin
        #(0.2 + 0.1 * ($urandom % 5));
      end else begin
        repeat (length) @(posedge clk);
        #(1.0 + 0.1 * ($urandom % 80));
      end
      rst_n_in = 1'b1;
      repeat (gap) @(posedge clk);
    end
    repeat (6) @(posedge clk);

    // Test mode follows the pin without a clock edge
    checking  = 1'b0;
    test_mode = 1'b1;
    for (int n = 0; n < 20; n++) begin
      #(0.3 + 0.1 * ($urandom % 50));
      rst_n_in = 1'($urandom % 2);
      #0.01;
      if (rst_n_out !== rst_n_in) begin
        errors++;
        $display("ERROR at %0t: test mode output %b, pin %b", $time, rst_n_out, rst_n_in);
      end
    end

    if (errors != 0) begin
      $fatal(1, "tb_reset_sync FAIL, %0d errors", errors);
    end
    $display("tb_reset_sync PASS, %0d edges checked", checks);
    $finish;
  end

endmodule
