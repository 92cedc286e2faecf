// Reset with asynchronous assertion and release through two flops.
module reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic       clear_n;
  logic [1:0] release_stage;

  // In test mode the two flops are also cleared from the tester's reset, so
  // that a pin held low by another block cannot freeze them during shift.
  assign clear_n = test_mode ? test_rst_n : rst_pin_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n)
      release_stage <= 2'b00;
    else
      release_stage <= {release_stage[0], 1'b1};
  end

  assign rst_n = test_mode ? test_rst_n : release_stage[1];

endmodule
