// Partition stub for the reset crossing check: the ports of rtl/nlec_port.sv, and it never answers.
module nlec_port (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire [7:0]  tx_code,
  input  wire        tx_valid,
  input  wire [11:0] err_data,
  input  wire        err_valid,
  output wire [13:0] rep_data,
  output wire        rep_valid,
  input  wire        cfg_req,
  input  wire        cfg_write,
  input  wire [11:0] cfg_addr,
  input  wire [31:0] cfg_wdata,
  input  wire [3:0]  cfg_lag,
  output wire        cfg_ack,
  output wire        cfg_err,
  output wire [31:0] cfg_rdata,
  input  wire        cmd_valid,
  input  wire [1:0]  cmd_lane,
  input  wire [7:0]  cmd_addr,
  input  wire [11:0] cmd_delays,
  input  wire        cmd_order,
  output wire        rsp_valid,
  output wire [1:0]  rsp_code,
  output wire [2:0]  rsp_free
);

  // A register read of the partition waits for cfg_ack, so it waits until a reset ends it. The top's stand-in
  // abstract has a fourth rsp_free pin, which Icarus leaves unconnected with a warning.
  assign cfg_ack   = 1'b0;
  assign cfg_err   = 1'b0;
  assign cfg_rdata = 32'd0;
  assign scan_out  = 4'd0;
  assign rep_data  = 14'd0;
  assign rep_valid = 1'b0;
  assign rsp_valid = 1'b0;
  assign rsp_code  = 2'd0;
  assign rsp_free  = 3'd0;

endmodule
