// Two-flop synchronizer without reset, with a test bypass, for a reset level from another clock domain.
module nlec_sync_bypass (
  input  logic clk,
  input  logic scan_mode,
  input  logic d,
  output logic q
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= d;
    stage2 <= stage1;
  end

  // TEST BYPASS
  assign q = scan_mode ? d : stage2;

endmodule
