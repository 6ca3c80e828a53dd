module wfe_reset_sync #(
  parameter bit CLOCKED_ASSERT = 1'b0
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] stage;

  // a clocked assertion samples the pin like any asynchronous input, so the reset asserts at a clock edge too
  if (CLOCKED_ASSERT) begin : g_clocked
    always_ff @(posedge clk) begin
      stage <= {stage[0], arst_n};
    end
  end else begin : g_immediate
    always_ff @(posedge clk or negedge arst_n) begin
      if (!arst_n) begin
        stage <= 2'b00;
      end else begin
        stage <= {stage[0], 1'b1};
      end
    end
  end

  assign rst_n = stage[1];

endmodule
