// ----------------------------------------------------------------------------
// lost_store.sv    Stores lost across loops that wait
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module lost_store;

  localparam int CASES = 8;

  localparam string NAMES [CASES] = '{
    "queue, whole store after an inner loop that waits",
    "int, store after an inner loop that waits",
    "queue, rebuilt element by element after an inner loop that waits",
    "queue, whole store after a loop over a waiting task",
    "int, store after a loop over a waiting task",
    "queue, rebuilt element by element after a loop over a waiting task",
    "queue, whole store after a single loop that waits",
    "int, store after a single loop that waits"
  };

  // Cases in which the fault drops the first store
  localparam bit EXPOSED [CASES] = '{1, 1, 0, 1, 1, 0, 0, 0};

  bit clk = 1'b0;
  always #5 clk = !clk;

  // Variables under test
  int nested_queue [$];
  int nested_value;
  int nested_element [$];
  int called_queue [$];
  int called_value;
  int called_element [$];
  int flat_queue [$];
  int flat_value;
  int seen [CASES];

  // Each variable is stored twice by its writer and read only here, so the
  // middle value must be seen at falling edges between the two stores.
  always @(negedge clk) begin
    if (nested_queue.size() == 1)   seen[0]++;
    if (nested_value == 1)          seen[1]++;
    if (nested_element.size() == 1) seen[2]++;
    if (called_queue.size() == 1)   seen[3]++;
    if (called_value == 1)          seen[4]++;
    if (called_element.size() == 1) seen[5]++;
    if (flat_queue.size() == 1)     seen[6]++;
    if (flat_value == 1)            seen[7]++;
  end

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // Writers
  initial begin
    nested_queue = '{7};
    for (int n = 0; n < 3; n++)
      repeat (2) @(posedge clk);
    nested_queue = '{1, 2, 3};
  end

  initial begin
    nested_value = 1;
    for (int n = 0; n < 3; n++)
      repeat (2) @(posedge clk);
    nested_value = 3;
  end

  initial begin
    nested_element = '{7};
    for (int n = 0; n < 3; n++)
      repeat (2) @(posedge clk);
    nested_element.delete();
    nested_element.push_back(1);
    nested_element.push_back(2);
  end

  initial begin
    called_queue = '{7};
    for (int n = 0; n < 3; n++)
      wait_cycles(2);
    called_queue = '{1, 2, 3};
  end

  initial begin
    called_value = 1;
    for (int n = 0; n < 3; n++)
      wait_cycles(2);
    called_value = 3;
  end

  initial begin
    called_element = '{7};
    for (int n = 0; n < 3; n++)
      wait_cycles(2);
    called_element.delete();
    called_element.push_back(1);
    called_element.push_back(2);
  end

  initial begin
    flat_queue = '{7};
    repeat (6) @(posedge clk);
    flat_queue = '{1, 2, 3};
  end

  initial begin
    flat_value = 1;
    repeat (6) @(posedge clk);
    flat_value = 3;
  end

  // Verdict
  initial begin
    int lost;
    int unexpected;

    #100;
    lost       = 0;
    unexpected = 0;
    for (int c = 0; c < CASES; c++) begin
      $display("%s %0d edges  %s", seen[c] == 0 ? "LOST" : "KEPT", seen[c], NAMES[c]);
      if (seen[c] == 0) begin
        lost++;
        if (!EXPOSED[c])
          unexpected++;
      end
    end
    $display("LOST STORES %0d of %0d, %0d outside the exposed cases", lost, CASES, unexpected);
    $finish;
  end

endmodule
