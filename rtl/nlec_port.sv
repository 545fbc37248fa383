// Port partition of the nonlinear echo canceller.
module nlec_port
  import nlec_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  // The flow stitches the scan chains, so the RTL leaves scan_in unread.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]               scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [3:0]               scan_out,

  input  logic [CODE_W-1:0]        tx_code,
  input  logic                     tx_valid,

  input  logic [ERROR_W-1:0]       err_data,
  input  logic                     err_valid,

  output logic [REPLICA_W-1:0]     rep_data,
  output logic                     rep_valid,

  input  logic                     cfg_req,
  input  logic                     cfg_write,
  input  logic [CFG_ADDR_W-1:0]    cfg_addr,
  input  logic [CFG_DATA_W-1:0]    cfg_wdata,
  input  logic [LAG_W-1:0]         cfg_lag,
  output logic                     cfg_ack,
  output logic                     cfg_err,
  output logic [CFG_DATA_W-1:0]    cfg_rdata,

  input  logic                     cmd_valid,
  input  logic [LANE_W-1:0]        cmd_lane,
  input  logic [BANK_ADDR_W-1:0]   cmd_addr,
  input  logic [CMD_DELAYS_W-1:0]  cmd_delays,
  input  logic                     cmd_order,

  output logic                     rsp_valid,
  output logic [RSP_CODE_W-1:0]    rsp_code,
  output logic [LANES-1:0]         rsp_free
);

  // LATENCY
  // Cycles from tx_valid at the partition input (cycle 0) to rep_valid at its output:
  //
  //   cycle  step
  //   1      input register, pass accepted
  //   2      slot 0 issued (t0), window shifted at the end of the cycle
  //   17     slot 15 issued (t = t0 + 15)
  //   21     slot 15 coefficient multiply (t + 4)
  //   22     slot 15 lane products added in pairs (t + 5)
  //   23     slot 15 accumulated (t + 6)
  //   24     output shift and saturation
  //   25     replica register
  //   26     first alignment register
  //   27     second alignment register
  //   28     output register, rep_valid
  //
  // The two alignment registers make the count exactly 28, so the top's two registers give LATENCY = 30.

  // SIZING
  if (LANES != 3 && LANES != 4) begin : g_lanes_check
    $error("nlec_port is built for three or four lanes");
  end

  // TEST
  assign scan_out = '0;

  // RESET
  // rst_n is already synchronous to clk. One retiming flop gives the reset tree a local root with a full cycle
  // of recovery time, and it releases the partition in the cycle in which the first transfer accepted by the
  // top after its own release reaches the input registers.
  // Gates of registers with a reset value open while core_rst_n is low, so the reset also drives gate enables.
  // verilator lint_off SYNCASYNCNET
  logic core_rst_n;
  // verilator lint_on SYNCASYNCNET

  nlec_reset_sync #(
    .STAGES (1)
  ) u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // INPUT REGISTERS
  logic                     tx_valid_q;
  logic [CODE_W-1:0]        tx_code_q;
  logic                     err_valid_q;
  logic [ERROR_W-1:0]       err_data_q;
  logic                     cfg_req_q;
  logic                     cfg_write_q;
  logic [CFG_ADDR_W-1:0]    cfg_addr_q;
  logic [CFG_DATA_W-1:0]    cfg_wdata_q;
  logic [LAG_W-1:0]         cfg_lag_q;
  logic                     cmd_valid_q;
  logic [LANE_W-1:0]        cmd_lane_q;
  logic [BANK_ADDR_W-1:0]   cmd_addr_q;
  logic [CMD_DELAYS_W-1:0]  cmd_delays_q;
  logic                     cmd_order_q;

  logic                     tx_clk;
  logic                     err_clk;
  logic                     cfg_clk;
  logic                     cmd_clk;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_valid_q <= 1'b0;
      err_valid_q <= 1'b0;
      cfg_req_q <= 1'b0;
      cmd_valid_q <= 1'b0;
    end else begin
      tx_valid_q <= tx_valid;
      err_valid_q <= err_valid;
      cfg_req_q <= cfg_req;
      cmd_valid_q <= cmd_valid;
    end
  end

  always_ff @(posedge clk) begin
    cfg_lag_q <= cfg_lag;
  end

  // Data registers load with their strobe and hold until the next one.
  nlec_clock_gate u_tx_gate (
    .clk       (clk),
    .enable    (tx_valid),
    .scan_en   (scan_en),
    .gated_clk (tx_clk)
  );

  always_ff @(posedge tx_clk) begin
    tx_code_q <= tx_code;
  end

  nlec_clock_gate u_err_gate (
    .clk       (clk),
    .enable    (err_valid),
    .scan_en   (scan_en),
    .gated_clk (err_clk)
  );

  always_ff @(posedge err_clk) begin
    err_data_q <= err_data;
  end

  nlec_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (cfg_req),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  nlec_clock_gate u_cmd_gate (
    .clk       (clk),
    .enable    (cmd_valid),
    .scan_en   (scan_en),
    .gated_clk (cmd_clk)
  );

  always_ff @(posedge cmd_clk) begin
    cmd_lane_q <= cmd_lane;
    cmd_addr_q <= cmd_addr;
    cmd_delays_q <= cmd_delays;
    cmd_order_q <= cmd_order;
  end

  // SETTINGS AND STATUS
  logic                     enable;
  logic                     adapt;
  logic [SHIFT_W-1:0]       mu;
  logic [SHIFT_W-1:0]       out_shift;
  logic [LEVEL_W-1:0]       retire_level;
  logic [AGE_W-1:0]         retire_age;
  logic [AGE_SHIFT_W-1:0]   age_shift;
  logic                     busy;
  logic                     overrun;
  logic                     clip;
  logic                     pass_start;

  // SEQUENCER
  logic                     window_shift;
  logic [CODE_W-1:0]        window_code;
  logic [LAG_W-1:0]         window_lag;
  logic                     slot_issue;
  logic                     slot_update;
  logic [SLOT_W-1:0]        slot;
  logic                     last_issue;
  logic [SLOT_W-1:0]        update_index;
  logic                     product_valid;
  logic                     accumulate;
  logic                     accumulate_first;
  logic                     tree_load;
  logic [ERROR_W-1:0]       stage_error;
  logic [SHIFT_W-1:0]       stage_mu;
  logic                     stage_step;
  logic [AGE_W-1:0]         stage_retire_age;
  logic [LEVEL_W-1:0]       stage_retire_level;
  logic [SHIFT_W-1:0]       tree_out_shift;
  logic                     tree_enable;
  logic                     cmd_apply;
  logic                     cmd_write;
  logic [RSP_CODE_W-1:0]    cmd_code;
  logic [LANES-1:0]         lane_duplicate;
  logic [LANES-1:0]         lane_full;

  nlec_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .tx_valid           (tx_valid_q),
    .tx_code            (tx_code_q),
    .err_valid          (err_valid_q),
    .err_data           (err_data_q),
    .enable             (enable),
    .adapt              (adapt),
    .mu                 (mu),
    .out_shift          (out_shift),
    .retire_level       (retire_level),
    .retire_age         (retire_age),
    .age_shift          (age_shift),
    .lag                (cfg_lag_q),
    .cmd_valid          (cmd_valid_q),
    .cmd_lane           (cmd_lane_q),
    .lane_duplicate     (lane_duplicate),
    .lane_full          (lane_full),
    .cmd_apply          (cmd_apply),
    .cmd_write          (cmd_write),
    .cmd_code           (cmd_code),
    .pass_start         (pass_start),
    .overrun            (overrun),
    .window_shift       (window_shift),
    .window_code        (window_code),
    .window_lag         (window_lag),
    .slot_issue         (slot_issue),
    .slot_update        (slot_update),
    .slot               (slot),
    .last_issue         (last_issue),
    .update_index       (update_index),
    .product_valid      (product_valid),
    .accumulate         (accumulate),
    .accumulate_first   (accumulate_first),
    .tree_load          (tree_load),
    .busy               (busy),
    .stage_error        (stage_error),
    .stage_mu           (stage_mu),
    .stage_step         (stage_step),
    .stage_retire_age   (stage_retire_age),
    .stage_retire_level (stage_retire_level),
    .tree_out_shift     (tree_out_shift),
    .tree_enable        (tree_enable)
  );

  // WINDOW
  logic [WINDOW-1:0][CODE_W-1:0] current;
  logic [WINDOW-1:0][CODE_W-1:0] lagged;

  nlec_window u_window (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .shift   (window_shift),
    .code    (window_code),
    .lag     (window_lag),
    .current (current),
    .lagged  (lagged)
  );

  // CONFIGURATION SLAVE
  logic                            cfg_answer;
  logic                            cfg_answer_error;
  logic [CFG_DATA_W-1:0]           cfg_answer_data;
  logic                            cfg_list_write;
  entry_t                          cfg_list_entry;
  logic [LANES-1:0]                bank_read;
  logic [LANES-1:0]                bank_write;
  logic [LANES-1:0][WORD_W-1:0]    bank_rdata;
  entry_t [LANES-1:0]              list_entry;
  logic [LANES-1:0]                lane_retire;

  nlec_cfg_slave u_cfg (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .request          (cfg_req_q),
    .write            (cfg_write_q),
    .addr             (cfg_addr_q),
    .wdata            (cfg_wdata_q),
    .answer           (cfg_answer),
    .answer_error     (cfg_answer_error),
    .answer_data      (cfg_answer_data),
    .enable           (enable),
    .adapt            (adapt),
    .mu               (mu),
    .out_shift        (out_shift),
    .retire_level     (retire_level),
    .retire_age       (retire_age),
    .age_shift        (age_shift),
    .busy             (busy),
    .overrun          (overrun),
    .clip             (clip),
    .pass_start       (pass_start),
    .lane_full        (lane_full),
    .cmd_write        (cmd_write),
    .lane_retire      (lane_retire),
    .list_entry       (list_entry),
    .lane_duplicate   (lane_duplicate),
    .list_write       (cfg_list_write),
    .list_write_entry (cfg_list_entry),
    .bank_read        (bank_read),
    .bank_write       (bank_write),
    .bank_rdata       (bank_rdata)
  );

  // LIST ACCESS
  // Commands write only while enabled and list writes only while disabled, so ENABLE picks what the address
  // check compares.
  logic [LANES-1:0][SLOT_W-1:0]    free_index;
  logic [SLOT_W-1:0]               cmd_free_index;
  logic [LANES-1:0]                list_write_enable;
  logic [SLOT_W-1:0]               list_write_index;
  entry_t                          list_write_entry;
  entry_t                          cmd_entry;
  logic [SLOT_W-1:0]               list_read_index;
  logic [BANK_ADDR_W-1:0]          check_addr;
  logic [LANE_W-1:0]               cfg_lane;

  assign cfg_lane = cfg_addr_q[SLOT_W +: LANE_W];

  always_comb begin
    cmd_entry.valid = 1'b1;
    cmd_entry.is_new = 1'b1;
    cmd_entry.order = cmd_order_q;
    cmd_entry.delay_i = cmd_delays_q[2*DELAY_W +: DELAY_W];
    cmd_entry.delay_j = cmd_delays_q[DELAY_W +: DELAY_W];
    cmd_entry.delay_k = cmd_delays_q[0 +: DELAY_W];
    cmd_entry.addr = cmd_addr_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_write
    assign list_write_enable[l] = (cmd_write && (cmd_lane_q == LANE_W'(l)))
                                  || (cfg_list_write && (cfg_lane == LANE_W'(l)));
  end

  // A command for a lane that does not exist is refused as full, so its free index is never used.
  always_comb begin
    cmd_free_index = '0;
    for (int l = 0; l < LANES; l++) begin
      if (cmd_lane_q == LANE_W'(l)) begin
        cmd_free_index = free_index[l];
      end
    end
  end

  assign list_write_index = cfg_list_write ? cfg_addr_q[SLOT_W-1:0] : cmd_free_index;
  assign list_write_entry = cfg_list_write ? cfg_list_entry : cmd_entry;
  assign list_read_index = slot_issue ? slot : cfg_addr_q[SLOT_W-1:0];
  assign check_addr = enable ? cmd_addr_q : cfg_wdata_q[BANK_ADDR_W-1:0];

  // LANES
  logic [LANES-1:0][PRODUCT_W-1:0]   lane_product;
  logic [LANES-1:0]                  read_enable;
  logic [LANES-1:0][BANK_ADDR_W-1:0] read_addr;
  logic [LANES-1:0][WORD_W-1:0]      read_data;
  logic [LANES-1:0]                  write_enable;
  logic [LANES-1:0][BANK_ADDR_W-1:0] write_addr;
  logic [LANES-1:0][WORD_W-1:0]      write_data;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic update_enable;

    nlec_active_list u_list (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .read_index       (list_read_index),
      .read_entry       (list_entry[l]),
      .write_enable     (list_write_enable[l]),
      .write_index      (list_write_index),
      .write_entry      (list_write_entry),
      .update_enable    (update_enable),
      .update_retire    (lane_retire[l]),
      .update_index     (update_index),
      .leaving_clear    (last_issue),
      .check_addr       (check_addr),
      .check_skip       (!enable),
      .check_skip_index (cfg_addr_q[SLOT_W-1:0]),
      .duplicate        (lane_duplicate[l]),
      .full             (lane_full[l]),
      .free_index       (free_index[l])
    );

    nlec_mac_lane u_lane (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .slot_issue         (slot_issue),
      .slot_update        (slot_update),
      .entry              (list_entry[l]),
      .current            (current),
      .lagged             (lagged),
      .stage_error        (stage_error),
      .stage_mu           (stage_mu),
      .stage_step         (stage_step),
      .stage_retire_age   (stage_retire_age),
      .stage_retire_level (stage_retire_level),
      .bank_read          (bank_read[l]),
      .bank_write         (bank_write[l]),
      .bank_addr          (cfg_addr_q[BANK_ADDR_W-1:0]),
      .bank_wdata         (cfg_wdata_q),
      .bank_rdata         (bank_rdata[l]),
      .read_enable        (read_enable[l]),
      .read_addr          (read_addr[l]),
      .read_data          (read_data[l]),
      .write_enable       (write_enable[l]),
      .write_addr         (write_addr[l]),
      .write_data         (write_data[l]),
      .product            (lane_product[l]),
      .update_enable      (update_enable),
      .update_retire      (lane_retire[l])
    );
  end

  // COEFFICIENT BANKS
  // The floorplan finds the banks by instance name, so each one is written out. Bank 3 exists only with four
  // lanes.
  nlec_sram_2p256x32 u_bank0 (
    .clk          (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[0]),
    .read_data    (read_data[0]),
    .write_enable (write_enable[0]),
    .write_addr   (write_addr[0]),
    .write_data   (write_data[0])
  );

  nlec_sram_2p256x32 u_bank1 (
    .clk          (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[1]),
    .read_data    (read_data[1]),
    .write_enable (write_enable[1]),
    .write_addr   (write_addr[1]),
    .write_data   (write_data[1])
  );

  nlec_sram_2p256x32 u_bank2 (
    .clk          (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[2]),
    .read_data    (read_data[2]),
    .write_enable (write_enable[2]),
    .write_addr   (write_addr[2]),
    .write_data   (write_data[2])
  );

  if (LANES == 4) begin : g_bank3
    nlec_sram_2p256x32 u_bank3 (
      .clk          (clk),
      .read_enable  (read_enable[LANES-1]),
      .read_addr    (read_addr[LANES-1]),
      .read_data    (read_data[LANES-1]),
      .write_enable (write_enable[LANES-1]),
      .write_addr   (write_addr[LANES-1]),
      .write_data   (write_data[LANES-1])
    );
  end

  // ADDER TREE AND OUTPUT STAGE
  logic                  replica_valid;
  logic [REPLICA_W-1:0]  replica;

  nlec_adder_tree u_tree (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .product_valid    (product_valid),
    .lane_product     (lane_product),
    .accumulate       (accumulate),
    .accumulate_first (accumulate_first),
    .load             (tree_load),
    .out_shift        (tree_out_shift),
    .out_enable       (tree_enable),
    .replica_valid    (replica_valid),
    .replica          (replica),
    .clip             (clip)
  );

  // OUTPUT REGISTERS
  logic [1:0]                  align_valid;
  logic [1:0][REPLICA_W-1:0]   align_data;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      align_valid <= '0;
      align_data <= '0;
      rep_valid <= 1'b0;
      rep_data <= '0;
      cfg_ack <= 1'b0;
      cfg_err <= 1'b0;
      rsp_valid <= 1'b0;
      rsp_code <= '0;
      rsp_free <= '0;
    end else begin
      align_valid <= {align_valid[0], replica_valid};
      align_data <= {align_data[0], replica};
      rep_valid <= align_valid[1];
      rep_data <= align_data[1];
      cfg_ack <= cfg_answer;
      cfg_err <= cfg_answer_error;
      rsp_valid <= cmd_apply;
      if (cmd_apply) begin
        rsp_code <= cmd_code;
      end
      rsp_free <= enable ? ~lane_full : '0;
    end
  end

  logic rdata_clk;

  // The gate is open during reset, so the gated flops also reset when rst_n is low from time zero.
  nlec_clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (cfg_answer || !core_rst_n),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_rdata <= '0;
    end else begin
      cfg_rdata <= cfg_answer_data;
    end
  end

endmodule
