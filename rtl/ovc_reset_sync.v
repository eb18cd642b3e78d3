// Reset synchronizer that asserts and releases its reset on clock edges.
module ovc_reset_sync (
  input  clk,
  input  test_mode,
  input  reset_in_n,
  output reset_out_n
);

  // The stages have no asynchronous clear, so that assertion is synchronous too.
  reg [1:0] stage;

  always @(posedge clk)
    stage <= {stage[0], reset_in_n};

  assign reset_out_n = test_mode ? reset_in_n : stage[1];

endmodule
