module lovat_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // assertion reaches the flops through the synchronizer too, because no flop has a reset pin
  always_ff @(posedge clk) begin
    first_stage <= !reset_n;
    second_stage <= first_stage;
  end

  // in test mode the pin drives the reset directly, so that scan controls it
  assign reset = test_mode ? !reset_n : second_stage;

endmodule
