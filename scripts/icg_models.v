// Clock gates of the kit, which the Liberty models from Yosys leave out

// The enable latch is open while CLK is low, as the cell's statetable gives.
// Every size and Vt has the same function; the tree stage upsizes slow gates.
`define ICG_MODEL(name) \
module name (input CLK, input ENA, input SE, output GCLK); \
  reg enable; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`ICG_MODEL(ICGx1_ASAP7_75t_L)
`ICG_MODEL(ICGx1_ASAP7_75t_R)
`ICG_MODEL(ICGx1_ASAP7_75t_SL)
`ICG_MODEL(ICGx2_ASAP7_75t_L)
`ICG_MODEL(ICGx2_ASAP7_75t_R)
`ICG_MODEL(ICGx2_ASAP7_75t_SL)
`ICG_MODEL(ICGx3_ASAP7_75t_L)
`ICG_MODEL(ICGx3_ASAP7_75t_R)
`ICG_MODEL(ICGx3_ASAP7_75t_SL)
`ICG_MODEL(ICGx4_ASAP7_75t_L)
`ICG_MODEL(ICGx4_ASAP7_75t_R)
`ICG_MODEL(ICGx4_ASAP7_75t_SL)
`ICG_MODEL(ICGx5_ASAP7_75t_L)
`ICG_MODEL(ICGx5_ASAP7_75t_R)
`ICG_MODEL(ICGx5_ASAP7_75t_SL)
