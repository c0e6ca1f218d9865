module rrc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  // Both edges of the reset are synchronized, so that no register sees it change between clock edges.
  logic rst_n_sync;

  rrc_sync u_sync (
    .clk(clk),
    .d(rst_n),
    .q(rst_n_sync)
  );

  assign reset = ~rst_n_sync;

endmodule
