// Pass start, slot issue, per-pass settings and the command window.
module nlec_sequencer
  import nlec_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // STROBES
  input  logic                   tx_valid,
  input  logic [CODE_W-1:0]      tx_code,
  input  logic                   err_valid,
  input  logic [ERROR_W-1:0]     err_data,

  // SETTINGS
  input  logic                   enable,
  input  logic                   adapt,
  input  logic [SHIFT_W-1:0]     mu,
  input  logic [SHIFT_W-1:0]     out_shift,
  input  logic [LEVEL_W-1:0]     retire_level,
  input  logic [AGE_W-1:0]       retire_age,
  input  logic [AGE_SHIFT_W-1:0] age_shift,
  input  logic [LAG_W-1:0]       lag,

  // COMMAND
  input  logic                   cmd_valid,
  input  logic [LANE_W-1:0]      cmd_lane,
  input  logic [LANES-1:0]       lane_duplicate,
  input  logic [LANES-1:0]       lane_full,
  output logic                   cmd_apply,
  output logic                   cmd_write,
  output logic [RSP_CODE_W-1:0]  cmd_code,

  // PASS
  output logic                   pass_start,
  output logic                   overrun,
  output logic                   window_shift,
  output logic [CODE_W-1:0]      window_code,
  output logic [LAG_W-1:0]       window_lag,
  output logic                   slot_issue,
  output logic                   slot_update,
  output logic [SLOT_W-1:0]      slot,
  output logic                   last_issue,
  output logic [SLOT_W-1:0]      update_index,
  output logic                   product_valid,
  output logic                   accumulate,
  output logic                   accumulate_first,
  output logic                   tree_load,
  output logic                   busy,

  // SETTINGS BY STAGE
  output logic [ERROR_W-1:0]     stage_error,
  output logic [SHIFT_W-1:0]     stage_mu,
  output logic                   stage_step,
  output logic [AGE_W-1:0]       stage_retire_age,
  output logic [LEVEL_W-1:0]     stage_retire_level,
  output logic [SHIFT_W-1:0]     tree_out_shift,
  output logic                   tree_enable
);

  logic                   issuing;
  logic [SLOT_W-1:0]      slot_count;
  logic                   first_slot;
  logic                   last_slot;
  logic                   accept;
  logic                   err_fresh;
  logic                   fresh;
  logic [AGE_W-1:0]       update_count;
  logic [AGE_W-1:0]       step_mask;
  logic                   step;
  logic                   update;

  logic                   pass_enable;
  logic                   pass_update;
  logic [SHIFT_W-1:0]     pass_mu;
  logic [SHIFT_W-1:0]     pass_out_shift;
  logic [LEVEL_W-1:0]     pass_retire_level;
  logic [AGE_W-1:0]       pass_retire_age;
  logic                   pass_step;
  logic [LAG_W-1:0]       pass_lag;
  logic [ERROR_W-1:0]     pass_error;
  logic [CODE_W-1:0]      pass_code;

  logic [6:1]             first_chain;
  logic [7:1]             last_chain;
  logic [8:1]             issue_chain;
  logic [7:1][SLOT_W-1:0] index_chain;

  logic                   snapshot_clk;
  logic                   error_clk;
  logic                   update_clk;
  logic                   level_clk;

  logic                   cmd_pending;
  logic                   cmd_request;
  logic                   command_window;
  logic                   cmd_duplicate;
  logic                   cmd_full;

  // PASS ACCEPT
  // The last slot issue comes 16 cycles after the accepted strobe, so a strobe in that cycle is the earliest
  // one that is not an overrun.
  assign first_slot = issuing && (slot_count == '0);
  assign last_slot = issuing && (slot_count == SLOT_W'(ENTRIES - 1));
  assign accept = tx_valid && (!issuing || last_slot);
  assign pass_start = accept;
  assign overrun = tx_valid && !accept;

  // SLOT COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      slot_count <= '0;
    end else if (accept) begin
      issuing <= 1'b1;
      slot_count <= '0;
    end else if (issuing) begin
      issuing <= !last_slot;
      slot_count <= slot_count + 1'b1;
    end
  end

  // ERROR FRESHNESS
  // An error strobe in the accept cycle belongs to the pass that starts, so accept clears the flag.
  assign fresh = err_valid || err_fresh;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_fresh <= 1'b0;
    end else if (accept) begin
      err_fresh <= 1'b0;
    end else if (err_valid) begin
      err_fresh <= 1'b1;
    end
  end

  // UPDATE COUNT AND AGE STEP
  assign update = enable && adapt && fresh;
  assign step_mask = ~({AGE_W{1'b1}} << age_shift);
  assign step = (update_count & step_mask) == '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (accept && update) begin
      update_count <= update_count + 1'b1;
    end
  end

  // PASS SNAPSHOT
  // The window shifts in the code taken here, because tx_code loads on every strobe and an overrun in the cycle
  // after the accept would replace it before slot 0 issues.
  // The gate is open during reset, so the gated flops also reset when rst_n is low from time zero.
  nlec_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (accept || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_enable <= 1'b0;
      pass_update <= 1'b0;
    end else begin
      pass_enable <= enable;
      pass_update <= update;
    end
  end

  always_ff @(posedge snapshot_clk) begin
    pass_mu <= mu;
    pass_out_shift <= out_shift;
    pass_retire_level <= retire_level;
    pass_retire_age <= retire_age;
    pass_step <= step;
    pass_lag <= lag;
    pass_error <= err_data;
    pass_code <= tx_code;
  end

  // SLOT ISSUE
  // The window shifts at the end of slot 0's issue cycle. Slot 15 selects its codes in the cycle after its
  // issue, and the next pass issues its slot 0 no earlier than that cycle, so every slot of a pass sees one window.
  assign window_shift = first_slot;
  assign window_code = pass_code;
  assign window_lag = pass_lag;
  assign slot_issue = issuing && pass_enable;
  assign slot_update = pass_update;
  assign slot = slot_count;
  assign last_issue = last_slot;

  // STAGE MARKERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_chain <= '0;
      last_chain <= '0;
      issue_chain <= '0;
    end else begin
      first_chain <= {first_chain[5:1], first_slot};
      last_chain <= {last_chain[6:1], last_slot};
      issue_chain <= {issue_chain[7:1], slot_issue};
    end
  end

  always_ff @(posedge clk) begin
    index_chain <= {index_chain[6:1], slot_count};
  end

  assign update_index = index_chain[7];
  assign product_valid = issue_chain[5];
  assign accumulate = issue_chain[6];
  assign accumulate_first = first_chain[6];
  assign tree_load = last_chain[7];
  assign busy = slot_issue || (issue_chain != '0);

  // SETTINGS BY STAGE
  // Each copy loads as slot 0 of a pass enters the stage that uses it and holds for 16 cycles. Two passes can
  // be in the pipeline at once, and each stage sees the settings of the pass that it is working on.
  nlec_clock_gate u_error_gate (
    .clk       (clk),
    .enable    (first_chain[3]),
    .scan_en   (scan_en),
    .gated_clk (error_clk)
  );

  always_ff @(posedge error_clk) begin
    stage_error <= pass_error;
  end

  nlec_clock_gate u_update_gate (
    .clk       (clk),
    .enable    (first_chain[4]),
    .scan_en   (scan_en),
    .gated_clk (update_clk)
  );

  always_ff @(posedge update_clk) begin
    stage_mu <= pass_mu;
    stage_step <= pass_step;
    stage_retire_age <= pass_retire_age;
  end

  nlec_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (first_chain[5]),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  always_ff @(posedge level_clk) begin
    stage_retire_level <= pass_retire_level;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tree_out_shift <= '0;
      tree_enable <= 1'b0;
    end else if (last_slot) begin
      tree_out_shift <= pass_out_shift;
      tree_enable <= pass_enable;
    end
  end

  // COMMAND WINDOW
  // A command waits for the last slot issue of a running pass, so that the next pass sees the new entry.
  assign cmd_request = cmd_valid || cmd_pending;
  assign command_window = !issuing || last_slot;
  assign cmd_apply = cmd_request && command_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_pending <= 1'b0;
    end else begin
      cmd_pending <= cmd_request && !command_window;
    end
  end

  // A lane number at or above LANES names no bank, so the command is refused as full.
  always_comb begin
    cmd_duplicate = 1'b0;
    cmd_full = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      if (cmd_lane == LANE_W'(l)) begin
        cmd_duplicate = lane_duplicate[l];
        cmd_full = lane_full[l];
      end
    end
  end

  always_comb begin
    if (!enable) begin
      cmd_code = RSP_DISABLED;
    end else if (cmd_duplicate) begin
      cmd_code = RSP_DUPLICATE;
    end else if (cmd_full) begin
      cmd_code = RSP_FULL;
    end else begin
      cmd_code = RSP_ACCEPTED;
    end
  end

  assign cmd_write = cmd_apply && (cmd_code == RSP_ACCEPTED);

endmodule
