// Scan registers of one partition: its scan inputs and outputs pass through a flop on each side, placed beside the
// partition's scan pins, so that the wire from the north scan pins counts against the top's own period and not
// against the partition's port budget.
module nlec_scan_stage #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic [CHAINS-1:0] pin_scan_in,
  output logic [CHAINS-1:0] pin_scan_out,
  output logic [CHAINS-1:0] partition_scan_in,
  input  logic [CHAINS-1:0] partition_scan_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partition_scan_in <= '0;
      pin_scan_out <= '0;
    end else begin
      partition_scan_in <= pin_scan_in;
      pin_scan_out <= partition_scan_out;
    end
  end

endmodule
