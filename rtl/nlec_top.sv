// Shared top of the echo canceller with its four port partitions.
module nlec_top
  import nlec_pkg::*;
#(
  parameter int STATIONS = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  p0_tx_code,
  input  logic        p0_tx_valid,
  input  logic [11:0] p0_err_data,
  input  logic        p0_err_valid,
  output logic [13:0] p0_rep_data,
  output logic        p0_rep_valid,
  input  logic [7:0]  p1_tx_code,
  input  logic        p1_tx_valid,
  input  logic [11:0] p1_err_data,
  input  logic        p1_err_valid,
  output logic [13:0] p1_rep_data,
  output logic        p1_rep_valid,
  input  logic [7:0]  p2_tx_code,
  input  logic        p2_tx_valid,
  input  logic [11:0] p2_err_data,
  input  logic        p2_err_valid,
  output logic [13:0] p2_rep_data,
  output logic        p2_rep_valid,
  input  logic [7:0]  p3_tx_code,
  input  logic        p3_tx_valid,
  input  logic [11:0] p3_err_data,
  input  logic        p3_err_valid,
  output logic [13:0] p3_rep_data,
  output logic        p3_rep_valid,
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  input  logic        scan_en,
  input  logic        scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [18:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [18:0] scan_out
);

  // CORE RESET
  logic core_rst_n;

  nlec_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // PIN GROUPS
  logic [PORTS-1:0][CODE_W-1:0]    pin_tx_code;
  logic [PORTS-1:0]                pin_tx_valid;
  logic [PORTS-1:0][ERROR_W-1:0]   pin_err_data;
  logic [PORTS-1:0]                pin_err_valid;
  logic [PORTS-1:0][REPLICA_W-1:0] pin_rep_data;
  logic [PORTS-1:0]                pin_rep_valid;

  assign pin_tx_code   = {p3_tx_code, p2_tx_code, p1_tx_code, p0_tx_code};
  assign pin_tx_valid  = {p3_tx_valid, p2_tx_valid, p1_tx_valid, p0_tx_valid};
  assign pin_err_data  = {p3_err_data, p2_err_data, p1_err_data, p0_err_data};
  assign pin_err_valid = {p3_err_valid, p2_err_valid, p1_err_valid, p0_err_valid};
  assign p0_rep_data   = pin_rep_data[0];
  assign p1_rep_data   = pin_rep_data[1];
  assign p2_rep_data   = pin_rep_data[2];
  assign p3_rep_data   = pin_rep_data[3];
  assign p0_rep_valid  = pin_rep_valid[0];
  assign p1_rep_valid  = pin_rep_valid[1];
  assign p2_rep_valid  = pin_rep_valid[2];
  assign p3_rep_valid  = pin_rep_valid[3];

  // PARTITION BUSES
  logic [PORTS-1:0][CODE_W-1:0]     port_tx_code;
  logic [PORTS-1:0]                 port_tx_valid;
  logic [PORTS-1:0][ERROR_W-1:0]    port_err_data;
  logic [PORTS-1:0]                 port_err_valid;
  logic [PORTS-1:0][REPLICA_W-1:0]  port_rep_data;
  logic [PORTS-1:0]                 port_rep_valid;

  logic [PORTS-1:0][CODE_W-1:0]     tap_tx_code;
  logic [PORTS-1:0]                 tap_tx_accept;
  logic [PORTS-1:0][ERROR_W-1:0]    tap_err_data;
  logic [PORTS-1:0]                 tap_err_valid;

  logic [PORTS-1:0]                 cfg_req;
  logic                             cfg_write;
  logic [CFG_ADDR_W-1:0]            cfg_addr;
  logic [CFG_DATA_W-1:0]            cfg_wdata;
  logic [LAG_W-1:0]                 cfg_lag;
  logic [PORTS-1:0]                 cfg_ack;
  logic [PORTS-1:0]                 cfg_err;
  logic [PORTS-1:0][CFG_DATA_W-1:0] cfg_rdata;

  logic [PORTS-1:0]                 cmd_valid;
  logic [LANE_W-1:0]                cmd_lane;
  logic [BANK_ADDR_W-1:0]           cmd_addr;
  logic [CMD_DELAYS_W-1:0]          cmd_delays;
  logic                             cmd_order;
  logic [PORTS-1:0]                 rsp_valid;
  logic [PORTS-1:0][RSP_CODE_W-1:0] rsp_code;
  logic [PORTS-1:0][LANES-1:0]      rsp_free;

  logic [PORTS-1:0]                 port_cfg_ack;
  logic [PORTS-1:0]                 port_cfg_err;
  logic [PORTS-1:0][CFG_DATA_W-1:0] port_cfg_rdata;
  logic [PORTS-1:0]                 port_rsp_valid;
  logic [PORTS-1:0][RSP_CODE_W-1:0] port_rsp_code;
  logic [PORTS-1:0][LANES-1:0]      port_rsp_free;

  // PARTITION ANSWER REGISTERS
  // The partitions' answers are registered where they enter the top, so the top keeps its 60% share of the period
  // on those ports as on every other partition port.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_ack   <= '0;
      rsp_valid <= '0;
      rsp_free  <= '0;
    end else begin
      cfg_ack   <= port_cfg_ack;
      rsp_valid <= port_rsp_valid;
      rsp_free  <= port_rsp_free;
    end
  end

  always_ff @(posedge clk) begin
    cfg_err   <= port_cfg_err;
    cfg_rdata <= port_cfg_rdata;
    rsp_code  <= port_rsp_code;
  end

  // WEST-EDGE PORT REGISTERS
  for (genvar port = 0; port < PORTS; port++) begin : g_port_regs
    nlec_port_regs #(
      .STATIONS (STATIONS)
    ) u_port_regs (
      .clk                 (clk),
      .rst_n               (core_rst_n),
      .pin_tx_code         (pin_tx_code[port]),
      .pin_tx_valid        (pin_tx_valid[port]),
      .pin_err_data        (pin_err_data[port]),
      .pin_err_valid       (pin_err_valid[port]),
      .pin_rep_data        (pin_rep_data[port]),
      .pin_rep_valid       (pin_rep_valid[port]),
      .partition_tx_code   (port_tx_code[port]),
      .partition_tx_valid  (port_tx_valid[port]),
      .partition_err_data  (port_err_data[port]),
      .partition_err_valid (port_err_valid[port]),
      .partition_rep_data  (port_rep_data[port]),
      .partition_rep_valid (port_rep_valid[port]),
      .tap_tx_code         (tap_tx_code[port]),
      .tap_tx_accept       (tap_tx_accept[port]),
      .tap_err_data        (tap_err_data[port]),
      .tap_err_valid       (tap_err_valid[port])
    );
  end

  // PARTITION SCAN REGISTERS
  // Each partition's four chains pass through a register on each side, beside its scan pins, as the partition's
  // port budgets assume. Chain N of partition P is scan_in[4P+N] to scan_out[4P+N].
  logic [PORTS-1:0][3:0] partition_scan_in;
  logic [PORTS-1:0][3:0] partition_scan_out;

  for (genvar port = 0; port < PORTS; port++) begin : g_scan_stage
    nlec_scan_stage u_scan_stage (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .pin_scan_in        (scan_in[4*port +: 4]),
      .pin_scan_out       (scan_out[4*port +: 4]),
      .partition_scan_in  (partition_scan_in[port]),
      .partition_scan_out (partition_scan_out[port])
    );
  end

  // PARTITIONS
  nlec_port u_port0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (partition_scan_in[0]),
    .scan_out   (partition_scan_out[0]),
    .tx_code    (port_tx_code[0]),
    .tx_valid   (port_tx_valid[0]),
    .err_data   (port_err_data[0]),
    .err_valid  (port_err_valid[0]),
    .rep_data   (port_rep_data[0]),
    .rep_valid  (port_rep_valid[0]),
    .cfg_req    (cfg_req[0]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_lag    (cfg_lag),
    .cfg_ack    (port_cfg_ack[0]),
    .cfg_err    (port_cfg_err[0]),
    .cfg_rdata  (port_cfg_rdata[0]),
    .cmd_valid  (cmd_valid[0]),
    .cmd_lane   (cmd_lane),
    .cmd_addr   (cmd_addr),
    .cmd_delays (cmd_delays),
    .cmd_order  (cmd_order),
    .rsp_valid  (port_rsp_valid[0]),
    .rsp_code   (port_rsp_code[0]),
    .rsp_free   (port_rsp_free[0])
  );

  nlec_port u_port1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (partition_scan_in[1]),
    .scan_out   (partition_scan_out[1]),
    .tx_code    (port_tx_code[1]),
    .tx_valid   (port_tx_valid[1]),
    .err_data   (port_err_data[1]),
    .err_valid  (port_err_valid[1]),
    .rep_data   (port_rep_data[1]),
    .rep_valid  (port_rep_valid[1]),
    .cfg_req    (cfg_req[1]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_lag    (cfg_lag),
    .cfg_ack    (port_cfg_ack[1]),
    .cfg_err    (port_cfg_err[1]),
    .cfg_rdata  (port_cfg_rdata[1]),
    .cmd_valid  (cmd_valid[1]),
    .cmd_lane   (cmd_lane),
    .cmd_addr   (cmd_addr),
    .cmd_delays (cmd_delays),
    .cmd_order  (cmd_order),
    .rsp_valid  (port_rsp_valid[1]),
    .rsp_code   (port_rsp_code[1]),
    .rsp_free   (port_rsp_free[1])
  );

  nlec_port u_port2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (partition_scan_in[2]),
    .scan_out   (partition_scan_out[2]),
    .tx_code    (port_tx_code[2]),
    .tx_valid   (port_tx_valid[2]),
    .err_data   (port_err_data[2]),
    .err_valid  (port_err_valid[2]),
    .rep_data   (port_rep_data[2]),
    .rep_valid  (port_rep_valid[2]),
    .cfg_req    (cfg_req[2]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_lag    (cfg_lag),
    .cfg_ack    (port_cfg_ack[2]),
    .cfg_err    (port_cfg_err[2]),
    .cfg_rdata  (port_cfg_rdata[2]),
    .cmd_valid  (cmd_valid[2]),
    .cmd_lane   (cmd_lane),
    .cmd_addr   (cmd_addr),
    .cmd_delays (cmd_delays),
    .cmd_order  (cmd_order),
    .rsp_valid  (port_rsp_valid[2]),
    .rsp_code   (port_rsp_code[2]),
    .rsp_free   (port_rsp_free[2])
  );

  nlec_port u_port3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .scan_in    (partition_scan_in[3]),
    .scan_out   (partition_scan_out[3]),
    .tx_code    (port_tx_code[3]),
    .tx_valid   (port_tx_valid[3]),
    .err_data   (port_err_data[3]),
    .err_valid  (port_err_valid[3]),
    .rep_data   (port_rep_data[3]),
    .rep_valid  (port_rep_valid[3]),
    .cfg_req    (cfg_req[3]),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_lag    (cfg_lag),
    .cfg_ack    (port_cfg_ack[3]),
    .cfg_err    (port_cfg_err[3]),
    .cfg_rdata  (port_cfg_rdata[3]),
    .cmd_valid  (cmd_valid[3]),
    .cmd_lane   (cmd_lane),
    .cmd_addr   (cmd_addr),
    .cmd_delays (cmd_delays),
    .cmd_order  (cmd_order),
    .rsp_valid  (port_rsp_valid[3]),
    .rsp_code   (port_rsp_code[3]),
    .rsp_free   (port_rsp_free[3])
  );

  // TOP SCAN CHAINS
  // The flow stitches chains 16 to 18 through the top's own flops, so the RTL leaves them open.
  assign scan_out[18:16] = 3'b000;

  // AHB-LITE SLAVE
  logic        cross_req;
  logic [13:0] cross_addr;
  logic        cross_write;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic [31:0] cross_rdata;
  logic        cross_error;

  nlec_ahb_slave u_ahb (
    .fclk        (fclk),
    .frst_n      (frst_n),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .cross_req   (cross_req),
    .cross_addr  (cross_addr),
    .cross_write (cross_write),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_rdata (cross_rdata),
    .cross_error (cross_error)
  );

  // REGISTER BLOCK
  logic                       run;
  logic [PORTS-1:0]           port_mask;
  logic [SCORE_SETTING_W-1:0] leak;
  logic [SCORE_SETTING_W-1:0] score_shift;
  logic [PROMOTE_LEVEL_W-1:0] promote_level;
  logic                       cleared;
  logic                       stopped;
  logic [PORT_W-1:0]          served_port;
  logic [PROMOTIONS_W-1:0]    promotions;
  logic                       host_req;
  logic                       host_write;
  logic [PORT_W-1:0]          host_table;
  logic [TABLE_ADDR_W-1:0]    host_word;
  logic                       host_half;
  logic [HOST_W-1:0]          host_wdata;
  logic                       host_ack;
  logic [HOST_W-1:0]          host_rdata;

  nlec_regs u_regs (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cross_req     (cross_req),
    .cross_addr    (cross_addr),
    .cross_write   (cross_write),
    .cross_wdata   (cross_wdata),
    .cross_ack     (cross_ack),
    .cross_rdata   (cross_rdata),
    .cross_error   (cross_error),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_lag       (cfg_lag),
    .cfg_ack       (cfg_ack),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .run           (run),
    .port_mask     (port_mask),
    .leak          (leak),
    .score_shift   (score_shift),
    .promote_level (promote_level),
    .cleared       (cleared),
    .stopped       (stopped),
    .served_port   (served_port),
    .promotions    (promotions),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_table    (host_table),
    .host_word     (host_word),
    .host_half     (host_half),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

  // CANDIDATE SCORER
  nlec_scorer u_scorer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .port_mask     (port_mask),
    .leak          (leak),
    .score_shift   (score_shift),
    .promote_level (promote_level),
    .err_lag       (cfg_lag),
    .tap_tx_code   (tap_tx_code),
    .tap_tx_accept (tap_tx_accept),
    .tap_err_data  (tap_err_data),
    .tap_err_valid (tap_err_valid),
    .cmd_valid     (cmd_valid),
    .cmd_lane      (cmd_lane),
    .cmd_addr      (cmd_addr),
    .cmd_delays    (cmd_delays),
    .cmd_order     (cmd_order),
    .rsp_valid     (rsp_valid),
    .rsp_code      (rsp_code),
    .rsp_free      (rsp_free),
    .cleared       (cleared),
    .stopped       (stopped),
    .served_port   (served_port),
    .promotions    (promotions),
    .host_req      (host_req),
    .host_write    (host_write),
    .host_table    (host_table),
    .host_word     (host_word),
    .host_half     (host_half),
    .host_wdata    (host_wdata),
    .host_ack      (host_ack),
    .host_rdata    (host_rdata)
  );

endmodule
