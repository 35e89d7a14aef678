// ----------------------------------------------------------------------------
// lir_desc_in.sv    Descriptor input register and key build
// ----------------------------------------------------------------------------

module lir_desc_in
  import lir_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Descriptor pins
  input  logic                    desc_valid,
  input  logic [HANDLE_WIDTH-1:0] desc_handle,
  input  logic [5:0]              desc_port,
  input  logic [11:0]             desc_outer_vid,
  input  logic [11:0]             desc_inner_vid,
  input  logic [1:0]              desc_tag_present,
  input  logic [15:0]             desc_ethertype,

  // Key to the probe and overflow copies
  output logic                    in_valid,
  output logic [KEY_WIDTH-1:0]    in_key,
  output logic [1:0]              in_tag_present,

  // KEY stage control
  output logic                    key_valid,
  output logic [HANDLE_WIDTH-1:0] key_handle
);

  // ==========================================================================
  // IN register
  // ==========================================================================

  logic [HANDLE_WIDTH-1:0] in_handle;
  logic [5:0]              in_port;
  logic [11:0]             in_outer_vid;
  logic [11:0]             in_inner_vid;
  logic [15:0]             in_ethertype;
  logic                    in_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= desc_valid;
    end
  end

  lir_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (desc_valid),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_handle      <= desc_handle;
    in_port        <= desc_port;
    in_outer_vid   <= desc_outer_vid;
    in_inner_vid   <= desc_inner_vid;
    in_tag_present <= desc_tag_present;
    in_ethertype   <= desc_ethertype;
  end

  // ==========================================================================
  // KEY: VID of an absent tag is zeroed
  // ==========================================================================

  assign in_key = {in_port,
                   in_tag_present[1] ? in_outer_vid : 12'd0,
                   in_tag_present[0] ? in_inner_vid : 12'd0,
                   in_ethertype};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    key_handle <= in_handle;
  end

endmodule
