// the latch passes D by a non-blocking assignment, so that a flop clocked on the edge
// that opens the latch still takes its old value, as the silicon does

`define wfe_latch(name, open) \
module name ( \
  input  logic CLK, \
  input  logic D, \
  output logic Q \
); \
  always_latch begin \
    if (CLK == open) begin \
      Q <= D; \
    end \
  end \
endmodule

`wfe_latch(DLLx1_ASAP7_75t_R, 1'b0)
`wfe_latch(DLLx2_ASAP7_75t_R, 1'b0)
`wfe_latch(DLLx3_ASAP7_75t_R, 1'b0)
`wfe_latch(DLLx1_ASAP7_75t_L, 1'b0)
`wfe_latch(DLLx2_ASAP7_75t_L, 1'b0)
`wfe_latch(DLLx3_ASAP7_75t_L, 1'b0)
`wfe_latch(DLLx1_ASAP7_75t_SL, 1'b0)
`wfe_latch(DLLx2_ASAP7_75t_SL, 1'b0)
`wfe_latch(DLLx3_ASAP7_75t_SL, 1'b0)
`wfe_latch(DHLx1_ASAP7_75t_R, 1'b1)
`wfe_latch(DHLx2_ASAP7_75t_R, 1'b1)
`wfe_latch(DHLx3_ASAP7_75t_R, 1'b1)
`wfe_latch(DHLx1_ASAP7_75t_L, 1'b1)
`wfe_latch(DHLx2_ASAP7_75t_L, 1'b1)
`wfe_latch(DHLx3_ASAP7_75t_L, 1'b1)
`wfe_latch(DHLx1_ASAP7_75t_SL, 1'b1)
`wfe_latch(DHLx2_ASAP7_75t_SL, 1'b1)
`wfe_latch(DHLx3_ASAP7_75t_SL, 1'b1)

`undef wfe_latch
