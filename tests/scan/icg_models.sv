// ----------------------------------------------------------------------------
// icg_models.sv    Clock gate models for the scan shift test
// ----------------------------------------------------------------------------

// Liberty gives the kit's clock gates no function, so the cell models made
// from it leave them out. Each gate latches ENA or SE while CLK is low.
`define LIR_ICG_MODEL(name) \
module name ( \
  output logic GCLK, \
  input  logic ENA, \
  input  logic SE, \
  input  logic CLK \
); \
  logic enable; \
  always_latch begin \
    if (!CLK) enable = ENA | SE; \
  end \
  assign GCLK = CLK & enable; \
endmodule

`LIR_ICG_MODEL(ICGx1_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx2_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx2p67DC_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx3_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx4DC_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx4_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx5_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx5p33DC_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx6p67DC_ASAP7_75t_R)
`LIR_ICG_MODEL(ICGx8DC_ASAP7_75t_R)

`LIR_ICG_MODEL(ICGx1_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx2_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx2p67DC_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx3_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx4DC_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx4_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx5_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx5p33DC_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx6p67DC_ASAP7_75t_L)
`LIR_ICG_MODEL(ICGx8DC_ASAP7_75t_L)

`LIR_ICG_MODEL(ICGx1_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx2_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx2p67DC_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx3_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx4DC_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx4_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx5_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx5p33DC_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx6p67DC_ASAP7_75t_SL)
`LIR_ICG_MODEL(ICGx8DC_ASAP7_75t_SL)
