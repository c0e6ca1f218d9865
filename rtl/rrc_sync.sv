module rrc_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The stages have no reset and are left out of the scan chains.
  logic [1:0] sync_stage;

  always_ff @(posedge clk) begin
    sync_stage[0] <= d;
    sync_stage[1] <= sync_stage[0];
  end

  assign q = sync_stage[1];

endmodule
