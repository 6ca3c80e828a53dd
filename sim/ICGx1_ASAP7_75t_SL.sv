// same function as the RVT gate, which the layout swaps for this one
module ICGx1_ASAP7_75t_SL (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  ICGx1_ASAP7_75t_R gate (
    .CLK  (CLK),
    .ENA  (ENA),
    .SE   (SE),
    .GCLK (GCLK)
  );

endmodule
