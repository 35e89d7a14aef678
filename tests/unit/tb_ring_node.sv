// ----------------------------------------------------------------------------
// tb_ring_node.sv    Ring node unit test with a core stand-in
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module tb_ring_node;

  localparam realtime RING_PERIOD = 10.0;
  localparam realtime CORE_PERIOD = 1.014;

  localparam logic [1:0] READ_REQUEST   = 2'd0;
  localparam logic [1:0] WRITE_REQUEST  = 2'd1;
  localparam logic [1:0] READ_RESPONSE  = 2'd2;
  localparam logic [1:0] WRITE_RESPONSE = 2'd3;

  localparam logic [1:0] DONE        = 2'd0;
  localparam logic [1:0] BUSY        = 2'd1;
  localparam logic [1:0] IN_RESET    = 2'd2;
  localparam logic [1:0] BAD_ADDRESS = 2'd3;

  localparam int CORE_REGISTERS = 4;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic ring_clk;
  logic core_clk;
  logic ring_rst_pin;
  logic core_rst_pin;
  logic ring_rst_n;
  logic core_rst_n;

  initial begin
    ring_clk = 1'b0;
    forever #(RING_PERIOD / 2) ring_clk = !ring_clk;
  end

  initial begin
    core_clk = 1'b0;
    #0.3;
    forever #(CORE_PERIOD / 2) core_clk = !core_clk;
  end

  lir_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (ring_rst_n)
  );

  lir_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_pin),
    .test_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic        ring_in_valid;
  logic [57:0] ring_in_data;
  logic        ring_out_valid;
  logic [57:0] ring_out_data;
  logic        request;
  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic        core_ack;
  logic        core_done;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  // The node's ring reset state: the core stand-in has no ring reset input
  /* verilator lint_off UNUSEDSIGNAL */
  logic        node_running;
  /* verilator lint_on UNUSEDSIGNAL */

  lir_ring_node dut (
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_ack        (core_ack),
    .core_done       (core_done),
    .response_status (response_status),
    .response_data   (response_data),
    .core_in_reset   (!core_rst_n),
    .node_running    (node_running)
  );

  // ==========================================================================
  // Core stand-in
  // ==========================================================================

  // It follows the core side of the handshake: a request is accepted only
  // after request has been seen low since the core reset and while the ring
  // side is out of reset, acts after core_latency cycles, and drops ack and
  // done once request is seen low. Status and data have no reset.
  logic        request_seen;
  logic        ring_reset_seen;
  logic        seen_low;
  logic        accepted_write;
  logic [15:0] accepted_address;
  logic [31:0] accepted_data;
  int          countdown;
  int          core_latency;
  int          commands_acted = 0;
  logic [31:0] core_register [CORE_REGISTERS];

  lir_sync #(
    .WIDTH (2)
  ) u_core_side_sync (
    .clk (core_clk),
    .d   ({request, !ring_rst_n}),
    .q   ({request_seen, ring_reset_seen})
  );

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack  <= 1'b0;
      core_done <= 1'b0;
      seen_low  <= 1'b0;
      countdown <= 0;
    end else if (!core_ack) begin
      if (!request_seen) begin
        seen_low <= 1'b1;
      end
      if (request_seen && seen_low && !ring_reset_seen) begin
        core_ack         <= 1'b1;
        accepted_write   <= request_write;
        accepted_address <= request_address;
        accepted_data    <= request_data;
        countdown        <= core_latency;
      end
    end else if (!core_done) begin
      if (countdown > 0) begin
        countdown <= countdown - 1;
      end else begin
        core_done      <= 1'b1;
        commands_acted <= commands_acted + 1;
        if (accepted_address >= 16'(CORE_REGISTERS)) begin
          response_status <= BAD_ADDRESS;
          response_data   <= 32'd0;
        end else if (accepted_write) begin
          core_register[accepted_address[1:0]] <= accepted_data;
          response_status                 <= DONE;
          response_data                   <= 32'd0;
        end else begin
          response_status <= DONE;
          response_data   <= core_register[accepted_address[1:0]];
        end
      end
    end else if (!request_seen) begin
      core_ack  <= 1'b0;
      core_done <= 1'b0;
    end
  end

  // ==========================================================================
  // Ring driver and checker
  // ==========================================================================

  typedef enum int {
    EXPECT_PASS,
    EXPECT_TAKE,
    EXPECT_BUSY,
    EXPECT_RESET
  } expect_t;

  expect_t     drive_expect;
  logic        last_valid;
  logic [57:0] last_data;
  expect_t     last_expect;
  logic        last_in_reset;

  logic [57:0] expected_response [$];
  logic        must_insert;
  logic        checking;
  int          errors;
  int          checks;
  int          responses_seen;
  logic [31:0] shadow [CORE_REGISTERS];

  function automatic logic [57:0] word(input logic [1:0] kind, input logic [1:0] status,
                                       input logic [5:0] hop, input logic [15:0] address,
                                       input logic [31:0] data);
    return {kind, status, hop, address, data};
  endfunction

  task automatic fail(input string what);
    errors++;
    $display("ERROR at %0t: %s", $time, what);
  endtask

  // Input as the node sampled it at the last edge
  always @(posedge ring_clk) begin
    last_valid    <= ring_in_valid;
    last_data     <= ring_in_data;
    last_expect   <= drive_expect;
    last_in_reset <= !ring_rst_n;
  end

  // Output of the last edge, checked between edges
  always @(negedge ring_clk) begin
    if (checking) begin
      check_slot();
    end
  end

  task automatic expect_word(input logic [57:0] expected, input string what);
    checks++;
    if (ring_out_valid !== 1'b1 || ring_out_data !== expected) begin
      fail($sformatf("%s: out %b %h, expected %h", what, ring_out_valid, ring_out_data,
                     expected));
    end
  endtask

  task automatic expect_empty(input string what);
    checks++;
    if (ring_out_valid !== 1'b0 || ring_out_data !== 58'd0) begin
      fail($sformatf("%s: out %b %h, expected an empty slot", what, ring_out_valid,
                     ring_out_data));
    end
  endtask

  task automatic check_slot();
    logic [1:0]  kind;
    logic [5:0]  hop;
    logic [57:0] refusal;
    kind = last_data[57:56];
    hop  = last_data[53:48];
    if (last_in_reset) begin
      expect_empty("node in reset");
    end else if (!last_valid) begin
      if (ring_out_valid === 1'b1) begin
        if (expected_response.size() == 0) begin
          fail($sformatf("unexpected word %h in an empty slot", ring_out_data));
        end else begin
          expect_word(expected_response.pop_front(), "inserted response");
          responses_seen++;
        end
      end else begin
        expect_empty("empty slot");
        if (must_insert && expected_response.size() != 0) begin
          fail("ready response not inserted in the first empty slot");
        end
      end
    end else if (kind[1]) begin
      expect_word({last_data[57:54], (hop == 6'd63) ? 6'd63 : hop + 6'd1, last_data[47:0]},
                  "passing response");
    end else if (hop != 6'd0) begin
      expect_word({last_data[57:54], hop - 6'd1, last_data[47:0]}, "passing request");
    end else begin
      refusal = word({1'b1, kind[0]}, BUSY, 6'd0, last_data[47:32], 32'd0);
      case (last_expect)
        EXPECT_TAKE: begin
          expect_empty("taken request");
        end
        EXPECT_BUSY: begin
          expect_word(refusal, "busy answer");
        end
        EXPECT_RESET: begin
          refusal[55:54] = IN_RESET;
          expect_word(refusal, "in-reset answer");
        end
        default: begin
          fail("request for the node sent without an expectation");
        end
      endcase
    end
    if (expected_response.size() == 0) begin
      must_insert = 1'b0;
    end
  endtask

  // One ring slot, driven between edges
  task automatic slot(input logic valid, input logic [57:0] data, input expect_t expect_mode);
    @(negedge ring_clk);
    ring_in_valid = valid;
    ring_in_data  = valid ? data : 58'(64'($urandom) << 26 | 64'($urandom));
    drive_expect  = expect_mode;
  endtask

  task automatic empty_slots(input int count);
    repeat (count) slot(1'b0, 58'd0, EXPECT_PASS);
  endtask

  // A word for another node, or a response from one
  function automatic logic [57:0] passing_word();
    logic [1:0] kind;
    logic [5:0] hop;
    kind = 2'($urandom % 4);
    hop  = 6'($urandom % 64);
    if (!kind[1] && hop == 6'd0) begin
      hop = 6'd1 + 6'($urandom % 63);
    end
    if ($urandom % 4 == 0) begin
      hop = kind[1] ? 6'd63 - 6'($urandom % 2) : 6'd1;
    end
    return word(kind, 2'($urandom % 4), hop, 16'($urandom), $urandom);
  endfunction

  task automatic traffic(input int count, input int empty_percent);
    repeat (count) begin
      if (($urandom % 100) < empty_percent) begin
        slot(1'b0, 58'd0, EXPECT_PASS);
      end else begin
        slot(1'b1, passing_word(), EXPECT_PASS);
      end
    end
  endtask

  // A request for this node, with its outcome
  task automatic send_request(input logic write, input logic [15:0] address,
                              input logic [31:0] data, input expect_t expect_mode);
    slot(1'b1, word({1'b0, write}, 2'($urandom % 4), 6'd0, address, data), expect_mode);
    if (expect_mode == EXPECT_TAKE) begin
      expected_response.push_back(answer(write, address, data));
    end
  endtask

  function automatic logic [57:0] answer(input logic write, input logic [15:0] address,
                                         input logic [31:0] data);
    if (address >= 16'(CORE_REGISTERS)) begin
      return word({1'b1, write}, BAD_ADDRESS, 6'd0, address, 32'd0);
    end else if (write) begin
      shadow[address[1:0]] = data;
      return word(WRITE_RESPONSE, DONE, 6'd0, address, 32'd0);
    end
    return word(READ_RESPONSE, DONE, 6'd0, address, shadow[address[1:0]]);
  endfunction

  task automatic wait_responses(input int limit, input int empty_percent);
    int slots;
    slots = 0;
    while (expected_response.size() != 0 && slots < limit) begin
      traffic(1, empty_percent);
      slots++;
    end
    if (expected_response.size() != 0) begin
      fail($sformatf("%0d responses missing after %0d slots", expected_response.size(), limit));
      expected_response.delete();
    end
    // Let the core drop ack and done, and the node see it
    empty_slots(4);
  endtask

  // ==========================================================================
  // Scenarios
  // ==========================================================================

  task automatic power_up();
    ring_rst_pin  = 1'b0;
    core_rst_pin  = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = 58'd0;
    drive_expect  = EXPECT_PASS;
    must_insert   = 1'b0;
    checking      = 1'b0;
    core_latency  = 3;
    for (int n = 0; n < CORE_REGISTERS; n++) begin
      core_register[n] = 32'(n) * 32'h0101_0101;
      shadow[n]        = core_register[n];
    end
    repeat (6) @(posedge ring_clk);
    #2;
    ring_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    repeat (2) @(posedge ring_clk);
    checking = 1'b1;
    empty_slots(6);
  endtask

  task automatic forwarding();
    traffic(300, 20);
    traffic(40, 0);
  endtask

  task automatic simple_requests();
    core_latency = 5;
    send_request(1'b0, 16'd1, 32'd0, EXPECT_TAKE);
    wait_responses(40, 50);
    send_request(1'b1, 16'd2, 32'hCAFE_0002, EXPECT_TAKE);
    wait_responses(40, 50);
    send_request(1'b0, 16'd2, 32'hFFFF_FFFF, EXPECT_TAKE);
    wait_responses(40, 50);
    send_request(1'b0, 16'h0123, 32'd0, EXPECT_TAKE);
    wait_responses(40, 50);
    send_request(1'b1, 16'hFFFF, 32'h1234_5678, EXPECT_TAKE);
    wait_responses(40, 50);
  endtask

  // The response waits for the first empty slot
  task automatic full_ring();
    core_latency = 20;
    send_request(1'b0, 16'd3, 32'd0, EXPECT_TAKE);
    traffic(30, 0);
    must_insert = 1'b1;
    empty_slots(5);
    if (expected_response.size() != 0) begin
      fail("response not placed after a full ring");
      expected_response.delete();
    end
  endtask

  task automatic busy_answers();
    core_latency = 200;
    send_request(1'b0, 16'd0, 32'd0, EXPECT_TAKE);
    traffic(2, 0);
    send_request(1'b1, 16'd1, 32'h5555_AAAA, EXPECT_BUSY);
    traffic(3, 30);
    send_request(1'b0, 16'd2, 32'd0, EXPECT_BUSY);
    traffic(3, 0);
    send_request(1'b1, 16'h4000, 32'd7, EXPECT_BUSY);
    wait_responses(60, 30);
    send_request(1'b0, 16'd1, 32'd0, EXPECT_TAKE);
    wait_responses(60, 30);
  endtask

  task automatic core_reset_idle();
    @(negedge ring_clk);
    #3;
    core_rst_pin = 1'b0;
    traffic(4, 30);
    send_request(1'b0, 16'd1, 32'd0, EXPECT_RESET);
    traffic(1, 0);
    send_request(1'b1, 16'd1, 32'd9, EXPECT_RESET);
    traffic(2, 0);
    #1;
    core_rst_pin = 1'b1;
    traffic(5, 30);
    core_latency = 4;
    send_request(1'b0, 16'd1, 32'd0, EXPECT_TAKE);
    wait_responses(40, 40);
  endtask

  // The open request is answered in reset after a reset of minimum length
  task automatic core_reset_open();
    core_latency = 300;
    send_request(1'b1, 16'd3, 32'h3333_0003, EXPECT_TAKE);
    void'(expected_response.pop_back());
    shadow[3] = core_register[3];
    expected_response.push_back(word(WRITE_RESPONSE, IN_RESET, 6'd0, 16'd3, 32'd0));
    traffic(3, 0);
    #2;
    core_rst_pin = 1'b0;
    traffic(4, 30);
    core_rst_pin = 1'b1;
    wait_responses(20, 40);
    if (shadow[3] != core_register[3]) begin
      fail("command acted although the core was reset");
    end
    core_latency = 6;
    send_request(1'b0, 16'd3, 32'd0, EXPECT_TAKE);
    wait_responses(40, 40);
  endtask

  // The command acts, its response is dropped and the node answers busy
  task automatic ring_reset_open();
    int acted;
    core_latency = 400;
    acted        = commands_acted;
    send_request(1'b1, 16'd2, 32'h2222_0002, EXPECT_TAKE);
    void'(expected_response.pop_back());
    traffic(3, 20);
    #1;
    ring_rst_pin = 1'b0;
    traffic(4, 20);
    ring_rst_pin = 1'b1;
    traffic(6, 0);
    send_request(1'b0, 16'd2, 32'd0, EXPECT_BUSY);
    traffic(8, 50);
    send_request(1'b1, 16'd1, 32'd1, EXPECT_BUSY);
    while (core_ack) begin
      traffic(1, 50);
    end
    if (commands_acted != acted + 1) begin
      fail("command open at the ring reset did not act");
    end
    traffic(4, 50);
    core_latency = 4;
    send_request(1'b0, 16'd2, 32'd0, EXPECT_TAKE);
    wait_responses(40, 40);
  endtask

  // A response held back by a full ring is dropped by a ring reset
  task automatic ring_reset_waiting();
    core_latency = 10;
    send_request(1'b0, 16'd1, 32'd0, EXPECT_TAKE);
    void'(expected_response.pop_back());
    traffic(20, 0);
    #1;
    ring_rst_pin = 1'b0;
    traffic(4, 0);
    ring_rst_pin = 1'b1;
    traffic(10, 40);
    core_latency = 2;
    send_request(1'b0, 16'd1, 32'd0, EXPECT_TAKE);
    wait_responses(40, 40);
  endtask

  // Words up to the fourth edge after the pin rises are dropped, and a
  // request for the node at the fifth edge is taken
  task automatic ring_reset_release();
    @(negedge ring_clk);
    #1;
    ring_rst_pin = 1'b0;
    traffic(5, 0);
    @(negedge ring_clk);
    #1;
    ring_rst_pin = 1'b1;
    checking = 1'b0;
    core_latency = 3;
    for (int n = 0; n < 6; n++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = word(READ_REQUEST, 2'd0, (n == 4) ? 6'd0 : 6'd9, 16'(n), 32'(n));
      @(negedge ring_clk);
      if (n < 4) begin
        expect_empty($sformatf("word at edge %0d after release", n + 1));
      end else if (n == 4) begin
        expect_empty("request taken at the fifth edge after release");
        expected_response.push_back(answer(1'b0, 16'd4, 32'd0));
      end else begin
        expect_word(word(READ_REQUEST, 2'd0, 6'd8, 16'(n), 32'(n)),
                    $sformatf("word at edge %0d after release", n + 1));
      end
    end
    ring_in_valid = 1'b0;
    checking = 1'b1;
    wait_responses(40, 50);
  endtask

  task automatic both_resets();
    core_latency = 150;
    send_request(1'b0, 16'd0, 32'd0, EXPECT_TAKE);
    void'(expected_response.pop_back());
    traffic(4, 0);
    #1;
    ring_rst_pin = 1'b0;
    core_rst_pin = 1'b0;
    traffic(4, 30);
    ring_rst_pin = 1'b1;
    core_rst_pin = 1'b1;
    traffic(8, 30);
    core_latency = 3;
    send_request(1'b0, 16'd0, 32'd0, EXPECT_TAKE);
    wait_responses(40, 40);
  endtask

  // A master that keeps one request open, with other traffic around it
  task automatic random_requests(input int count);
    for (int n = 0; n < count; n++) begin
      core_latency = $urandom % 120;
      traffic($urandom % 6, 30);
      send_request(1'($urandom % 2), 16'($urandom % 6), $urandom, EXPECT_TAKE);
      wait_responses(80, 5 + $urandom % 55);
    end
  endtask

  initial begin
    errors         = 0;
    checks         = 0;
    responses_seen = 0;

    power_up();
    forwarding();
    simple_requests();
    full_ring();
    busy_answers();
    core_reset_idle();
    core_reset_open();
    ring_reset_open();
    ring_reset_waiting();
    ring_reset_release();
    both_resets();
    random_requests(30);
    forwarding();
    empty_slots(4);

    if (responses_seen < 40) begin
      fail($sformatf("only %0d responses seen", responses_seen));
    end
    if (errors != 0) begin
      $fatal(1, "tb_ring_node FAIL, %0d errors", errors);
    end
    $display("tb_ring_node PASS, %0d slots checked, %0d responses", checks, responses_seen);
    $finish;
  end

  // Watchdog
  initial begin
    #1ms;
    $fatal(1, "tb_ring_node FAIL, watchdog");
  end

endmodule
