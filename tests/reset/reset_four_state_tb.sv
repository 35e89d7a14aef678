// ----------------------------------------------------------------------------
// reset_four_state_tb.sv    Unknown outputs after reset, in four states
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reset_four_state_tb;

  localparam realtime RESET_NS    = 40.0;
  localparam int      IDLE_CYCLES = 200;
  localparam int      DESCRIPTORS = 6;
  localparam int      DRAIN       = 30;
  localparam int      REPORTED    = 10;

  // ==========================================================================
  // Ports and the design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n;
  logic         ring_rst_n;
  logic         desc_valid;
  logic [9:0]   desc_handle;
  logic [5:0]   desc_port;
  logic [11:0]  desc_outer_vid;
  logic [11:0]  desc_inner_vid;
  logic [1:0]   desc_tag_present;
  logic [15:0]  desc_ethertype;
  logic         res_valid;
  logic [9:0]   res_handle;
  logic         res_hit;
  logic [9:0]   res_subif;
  logic [55:0]  res_attr;
  logic [1:0]   res_error;
  logic         ring_in_valid;
  logic [57:0]  ring_in_data;
  logic         ring_out_valid;
  logic [57:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  segrel_lir dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .desc_valid       (desc_valid),
    .desc_handle      (desc_handle),
    .desc_port        (desc_port),
    .desc_outer_vid   (desc_outer_vid),
    .desc_inner_vid   (desc_inner_vid),
    .desc_tag_present (desc_tag_present),
    .desc_ethertype   (desc_ethertype),
    .res_valid        (res_valid),
    .res_handle       (res_handle),
    .res_hit          (res_hit),
    .res_subif        (res_subif),
    .res_attr         (res_attr),
    .res_error        (res_error),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // The ring clock is offset so that none of its edges meets a core edge.
  always #0.5 core_clk = !core_clk;

  initial begin
    #0.37;
    forever #5.0 ring_clk = !ring_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================

  logic checking = 1'b0;
  int   cycle    = 0;
  int   faults   = 0;
  int   results  = 0;

  function automatic void fault(string text);
    faults++;
    if (faults <= REPORTED) begin
      $display("RESET4 FAULT cycle %0d at %0t: %s", cycle, $realtime, text);
    end
  endfunction

  // Names the fields that are unknown, or that are not zero while their
  // valid is low
  function automatic void check_bus(string bus, logic valid, string names[], logic [127:0] values[]);
    string wrong = "";
    if ($isunknown(valid)) begin
      fault($sformatf("%s_valid is unknown", bus));
      return;
    end
    foreach (names[field]) begin
      if ($isunknown(values[field]) || (!valid && values[field] != 0)) begin
        wrong = {wrong, " ", names[field], "=", $sformatf("%h", values[field])};
      end
    end
    if (wrong != "") begin
      fault($sformatf("%s_valid %b with%s", bus, valid, wrong));
    end
  endfunction

  function automatic void check_outputs();
    check_bus("res", res_valid, '{"res_handle", "res_hit", "res_subif", "res_attr", "res_error"},
              '{128'(res_handle), 128'(res_hit), 128'(res_subif), 128'(res_attr), 128'(res_error)});
    check_bus("ring_out", ring_out_valid, '{"ring_out_data"}, '{128'(ring_out_data)});
    if (scan_out !== '0) begin
      fault($sformatf("scan_out is %b with scan_en low", scan_out));
    end
  endfunction

  // Outputs are sampled in the middle of each core cycle.
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      check_outputs();
      if (res_valid === 1'b1) results++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic send_descriptor(int index);
    @(posedge core_clk);
    #0.1;
    desc_valid       = 1'b1;
    desc_handle      = 10'(index * 97);
    desc_port        = 6'($urandom);
    desc_outer_vid   = 12'($urandom);
    desc_inner_vid   = 12'($urandom);
    desc_tag_present = 2'($urandom);
    desc_ethertype   = 16'h8100 + 16'(index);
    @(posedge core_clk);
    #0.1;
    desc_valid       = 1'b0;
    desc_handle      = '0;
    desc_port        = '0;
    desc_outer_vid   = '0;
    desc_inner_vid   = '0;
    desc_tag_present = '0;
    desc_ethertype   = '0;
  endtask

  // One request for a node further along, which this node forwards
  task automatic forward_ring_word();
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data  = {2'd0, 2'd0, 6'd3, 16'h0040, 32'h0BAD_F00D};
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  // A register write to this node, and its response
  task automatic ring_write(logic [15:0] address, logic [31:0] data);
    bit answered = 1'b0;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b1;
    ring_in_data  = {2'd1, 2'd0, 6'd0, address, data};
    @(posedge ring_clk);
    #1.0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    for (int wait_cycle = 0; wait_cycle < 50 && !answered; wait_cycle++) begin
      @(posedge ring_clk);
      #1.0;
      answered = ring_out_valid === 1'b1 && ring_out_data[57:56] == 2'd3 && ring_out_data[47:32] == address;
    end
    if (!answered) begin
      fault($sformatf("no response to the write of %h", address));
    end else if (ring_out_data[55:54] != 2'd0) begin
      fault($sformatf("write of %h answered with status %0d", address, ring_out_data[55:54]));
    end
  endtask

  initial begin
    core_rst_n       = 1'b0;
    ring_rst_n       = 1'b0;
    desc_valid       = 1'b0;
    desc_handle      = '0;
    desc_port        = '0;
    desc_outer_vid   = '0;
    desc_inner_vid   = '0;
    desc_tag_present = '0;
    desc_ethertype   = '0;
    ring_in_valid    = 1'b0;
    ring_in_data     = '0;
    scan_en          = 1'b0;
    test_mode        = 1'b0;
    scan_in          = '0;

    // Both resets together, at the minimum length
    #(RESET_NS);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    checking   = 1'b1;
    $display("RESET4 both resets released at %0t after %0.1f ns", $realtime, RESET_NS);

    repeat (IDLE_CYCLES) @(posedge core_clk);

    // Attribute record 0, which every miss reads, written with check bits
    ring_write(16'h0000, 32'h1234_5678);
    ring_write(16'h0001, 32'h0000_9ABC);
    ring_write(16'h0004, 32'h0000_0001);

    fork
      for (int index = 0; index < DESCRIPTORS; index++) begin
        send_descriptor(index);
      end
      forward_ring_word();
    join
    repeat (DRAIN) @(posedge core_clk);
    @(negedge core_clk);

    if (results != DESCRIPTORS) begin
      fault($sformatf("%0d results seen for %0d descriptors", results, DESCRIPTORS));
    end
    if (faults != 0) begin
      $error("RESET4 FAIL: %0d faults in %0d checked cycles", faults, cycle);
    end else begin
      $display("RESET4 PASS: %0d cycles checked, %0d results", cycle, results);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5000;
    $error("RESET4 FAIL: watchdog at %0t", $realtime);
    $finish;
  end

endmodule
