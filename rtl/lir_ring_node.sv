// ----------------------------------------------------------------------------
// lir_ring_node.sv    Register ring node and core handshake
// ----------------------------------------------------------------------------

module lir_ring_node
  import lir_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // Ring
  input  logic        ring_in_valid,
  input  logic [57:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [57:0] ring_out_data,

  // Request to the core
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,

  // Answer from the core
  input  logic        core_ack,
  input  logic        core_done,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data,
  input  logic        core_in_reset,

  // Ring reset state to the core
  output logic        node_running
);

  // ==========================================================================
  // Core handshake synchronizers
  // ==========================================================================

  logic ack_sync;
  logic done_sync;
  logic core_reset_sync;

  lir_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk (ring_clk),
    .d   ({core_ack, core_done, core_in_reset}),
    .q   ({ack_sync, done_sync, core_reset_sync})
  );

  // ==========================================================================
  // Arriving word
  // ==========================================================================

  logic [1:0]  in_kind;
  logic [1:0]  in_status;
  logic [5:0]  in_hop;
  logic [15:0] in_address;
  logic [31:0] in_data;

  assign in_kind    = ring_in_data[57:56];
  assign in_status  = ring_in_data[55:54];
  assign in_hop     = ring_in_data[53:48];
  assign in_address = ring_in_data[47:32];
  assign in_data    = ring_in_data[31:0];

  logic in_request;
  logic in_response;
  logic for_node;

  assign in_request  = ring_in_valid & !in_kind[1];
  assign in_response = ring_in_valid & in_kind[1];
  assign for_node    = in_request & (in_hop == 6'd0);

  // ==========================================================================
  // Node state
  // ==========================================================================

  logic        response_waiting;
  logic [1:0]  held_status;
  logic [31:0] held_data;

  logic busy;
  logic take;
  logic refuse;
  logic finish;
  logic insert;

  // The node stays busy until the core has dropped ack, so a command still
  // running after a ring reset is never joined by another. done is left out
  // because the core holds ack whenever done is high and drops both together.
  // Where the two synchronizers resolve a cycle apart, done_sync falls at the
  // edge that raises the next request, so a stale done is never captured.
  assign busy   = request | response_waiting | ack_sync;
  assign take   = for_node & !busy & !core_reset_sync;
  assign refuse = for_node & (busy | core_reset_sync);
  assign finish = request & (done_sync | core_reset_sync);
  assign insert = !ring_in_valid & response_waiting;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request          <= 1'b0;
      response_waiting <= 1'b0;
    end else begin
      if (take) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end
      if (finish) begin
        response_waiting <= 1'b1;
      end else if (insert) begin
        response_waiting <= 1'b0;
      end
    end
  end

  // Ring reset state
  // It follows the node's reset input one edge later, so it falls at the
  // edge at which the reset clears request and rises at the first edge at
  // which the node can take a request. request is therefore never high
  // while node_running is low, and a request opened at the last edge before
  // the reset stays high for a whole ring cycle with node_running high.
  always_ff @(posedge ring_clk) begin
    node_running <= ring_rst_n;
  end

  // Request fields
  // They load only while the node is idle, so they also serve as the
  // address and kind of the waiting response.
  always_ff @(posedge ring_clk) begin
    if (take) begin
      request_write   <= in_kind[0];
      request_address <= in_address;
      request_data    <= in_data;
    end
  end

  // Response capture
  // Status and data are sampled only after done is seen through the
  // synchronizer. A core reset wins over done, because the core may already
  // have dropped the answer that done stood for.
  always_ff @(posedge ring_clk) begin
    if (finish) begin
      if (core_reset_sync) begin
        held_status <= STATUS_RESET;
        held_data   <= 32'd0;
      end else begin
        held_status <= response_status;
        held_data   <= response_data;
      end
    end
  end

  // ==========================================================================
  // Leaving word
  // ==========================================================================

  logic        next_valid;
  logic [57:0] next_data;
  logic [5:0]  response_hop;
  logic [1:0]  refuse_status;

  // Hop of a passing response, held at 63
  assign response_hop  = (in_hop == 6'd63) ? 6'd63 : in_hop + 6'd1;
  assign refuse_status = core_reset_sync ? STATUS_RESET : STATUS_BUSY;

  always_comb begin
    next_valid = 1'b0;
    next_data  = 58'd0;
    if (in_request & !for_node) begin
      next_valid = 1'b1;
      next_data  = {in_kind, in_status, in_hop - 6'd1, in_address, in_data};
    end else if (refuse) begin
      next_valid = 1'b1;
      next_data  = {1'b1, in_kind[0], refuse_status, 6'd0, in_address, 32'd0};
    end else if (in_response) begin
      next_valid = 1'b1;
      next_data  = {in_kind, in_status, response_hop, in_address, in_data};
    end else if (insert) begin
      next_valid = 1'b1;
      next_data  = {1'b1, request_write, held_status, 6'd0, request_address, held_data};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= 58'd0;
    end else begin
      ring_out_valid <= next_valid;
      ring_out_data  <= next_data;
    end
  end

endmodule
