// Candidate scorer with its score tables, sweeps and promote commands.
module nlec_scorer
  import nlec_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                run,
  input  logic [PORTS-1:0]                    port_mask,
  input  logic [SCORE_SETTING_W-1:0]          leak,
  input  logic [SCORE_SETTING_W-1:0]          score_shift,
  input  logic [PROMOTE_LEVEL_W-1:0]          promote_level,
  input  logic [LAG_W-1:0]                    err_lag,
  input  logic [PORTS-1:0][CODE_W-1:0]        tap_tx_code,
  input  logic [PORTS-1:0]                    tap_tx_accept,
  input  logic [PORTS-1:0][ERROR_W-1:0]       tap_err_data,
  input  logic [PORTS-1:0]                    tap_err_valid,
  output logic [PORTS-1:0]                    cmd_valid,
  output logic [LANE_W-1:0]                   cmd_lane,
  output logic [BANK_ADDR_W-1:0]              cmd_addr,
  output logic [CMD_DELAYS_W-1:0]             cmd_delays,
  output logic                                cmd_order,
  input  logic [PORTS-1:0]                    rsp_valid,
  input  logic [PORTS-1:0][RSP_CODE_W-1:0]    rsp_code,
  input  logic [PORTS-1:0][LANES-1:0]         rsp_free,
  output logic                                cleared,
  output logic                                stopped,
  output logic [PORT_W-1:0]                   served_port,
  output logic [PROMOTIONS_W-1:0]             promotions,
  input  logic                                host_req,
  input  logic                                host_write,
  input  logic [PORT_W-1:0]                   host_table,
  input  logic [TABLE_ADDR_W-1:0]             host_word,
  input  logic                                host_half,
  input  logic [HOST_W-1:0]                   host_wdata,
  output logic                                host_ack,
  output logic [HOST_W-1:0]                   host_rdata
);

  // Sweep schedule, in cycles from the issue of word 0 (word w adds 2w):
  //   0  operands and error taken from the window     5  increment, old score at the lane
  //   2  table read registered                        6  new score
  //   4  old score captured beside the table          7  table write registered, best term
  // Reads are registered on even cycles and writes on odd ones, so the single port never
  // sees both in one cycle. The last write is registered in cycle 449 (WRITE_LAST).
  localparam int STEP_W = $clog2(SWEEP_CYCLES + 8);
  localparam int FILL_W = $clog2(LAG_MAX + WINDOW);

  localparam logic [STEP_W-1:0] READ_FIRST  = STEP_W'(2);
  localparam logic [STEP_W-1:0] READ_LAST   = STEP_W'(2 + SWEEP_CYCLES - 2);
  localparam logic [STEP_W-1:0] WRITE_FIRST = STEP_W'(7);
  localparam logic [STEP_W-1:0] WRITE_LAST  = STEP_W'(7 + SWEEP_CYCLES - 2);
  localparam logic [STEP_W-1:0] SWEEP_END   = STEP_W'(7 + SWEEP_CYCLES - 1);
  localparam logic [STEP_W-1:0] CLEAR_LAST  = STEP_W'(TABLE_WORDS - 1);
  localparam logic [SILENCE_W-1:0] SILENCE_MAX = '1;
  localparam logic [BANK_ADDR_W-1:0] LAST_WORD = BANK_ADDR_W'(POOL_WORDS - 1);

  typedef enum logic [3:0] {
    CLEAR,
    IDLE,
    START,
    FILL,
    SWEEP,
    SELECT,
    COMMAND,
    RESPONSE,
    RELEASE,
    HOST_ISSUE,
    HOST_READ,
    HOST_DONE
  } state_t;

  state_t state;
  state_t state_next;

  logic [STEP_W-1:0]    step;
  logic [FILL_W-1:0]    fill_count;
  logic [SILENCE_W-1:0] silence;
  logic                 fill_full;             // fill_count at L + 13
  logic                 silent;                // silence at its maximum
  logic [PORT_W-1:0]    next_port;
  logic [PORT_W-1:0]    pick_port;
  logic                 pick_valid;

  // PORT TAP
  logic [CODE_W-1:0]  tap_code;
  logic               tap_accept;
  logic [ERROR_W-1:0] tap_error;
  logic               tap_error_valid;

  always_ff @(posedge clk) begin
    tap_code  <= tap_tx_code[served_port];
    tap_error <= tap_err_data[served_port];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_accept      <= 1'b0;
      tap_error_valid <= 1'b0;
    end else begin
      tap_accept      <= tap_tx_accept[served_port];
      tap_error_valid <= tap_err_valid[served_port];
    end
  end

  // ERROR OF THE STROBE
  // Each accepted strobe takes the last error, an error in the same cycle included.
  logic               serving;
  logic               shift;
  logic [ERROR_W-1:0] error_last;
  logic [ERROR_W-1:0] error_current;
  logic [ERROR_W-1:0] error_arrived;

  assign serving       = (state == FILL) || (state == SWEEP);
  assign shift         = serving && tap_accept;
  assign error_arrived = tap_error_valid ? tap_error : error_last;

  always_ff @(posedge clk) begin
    error_last <= error_arrived;
  end

  always_ff @(posedge clk) begin
    if (shift) begin
      error_current <= error_arrived;
    end
  end

  // LAG
  // The window's tap takes ERR_LAG from a flop beside it, one cycle after the register block.
  logic [LAG_W-1:0] lag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag <= LAG_W'(LAG_RESET);
    end else begin
      lag <= err_lag;
    end
  end

  // LAGGED WINDOW
  logic [WINDOW-1:0][CODE_W-1:0] window;

  nlec_score_window u_window (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (shift),
    .code    (tap_code),
    .lag     (lag),
    .window  (window)
  );

  // SWEEP TIMING
  logic                   phase;
  logic                   read_load;
  logic                   write_load;
  logic                   fill_done;
  logic                   sweep_start;
  logic                   lag_start;
  logic [BANK_ADDR_W-1:0] read_word;
  logic [BANK_ADDR_W-1:0] write_word;

  assign phase       = step[0];
  assign read_load   = (state == SWEEP) && !step[0] && (step >= READ_FIRST) && (step <= READ_LAST);
  assign write_load  = (state == SWEEP) && step[0] && (step >= WRITE_FIRST) && (step <= WRITE_LAST);
  assign fill_done   = tap_accept && fill_full;
  assign sweep_start = (state == FILL) && run && fill_done;
  assign lag_start   = (state == SWEEP) && (step == WRITE_FIRST - STEP_W'(1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word  <= '0;
      write_word <= '0;
    end else if (sweep_start) begin
      read_word  <= '0;
      write_word <= '0;
    end else begin
      read_word  <= read_word + BANK_ADDR_W'(read_load);
      write_word <= write_word + BANK_ADDR_W'(write_load);
    end
  end

  // Error operand, taken with the window in cycle 0 and used by the lanes in cycles 3 and 4.
  logic signed [ERROR_W-1:0] error_issue;
  logic signed [ERROR_W-1:0] error_operand;

  always_ff @(posedge clk) begin
    if (!phase) begin
      error_issue   <= error_current;
      error_operand <= error_issue;
    end
  end

  // LANES
  logic [TABLE_W-1:0]                       captured;
  logic [LANES-1:0][SCORE_W-1:0]            score_next;
  logic [LANES-1:0][MAGNITUDE_W-1:0]        best_magnitude;
  logic [LANES-1:0][BANK_ADDR_W-1:0]        best_word;
  logic [LANES-1:0][TERM_CODE_W-1:0]        best_term;
  logic [LANES-1:0]                         lane_scored;

  logic [LANES-1:0][TERM_CODE_W-1:0] issue_terms;
  logic [LANES-1:0][TERM_CODE_W-1:0] write_terms;

  nlec_term_enum u_issue_terms (
    .clk   (clk),
    .start (sweep_start),
    .phase (phase),
    .terms (issue_terms)
  );

  // The write-side walker shows word 0 in cycle 7, one cycle off the issue side, so it
  // runs on the opposite phase.
  nlec_term_enum u_write_terms (
    .clk   (clk),
    .start (lag_start),
    .phase (!phase),
    .terms (write_terms)
  );

  // Each lane gets its own copy of the phase, because it selects the multiplier inputs.
  logic [LANES-1:0] lane_phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase <= '0;
    end else begin
      lane_phase <= {LANES{(state_next == state) && !step[0]}};
    end
  end

  // The last word holds fewer terms than lanes when the pool does not divide evenly. Its empty slots are
  // neither written nor compared, because the walker has already wrapped to the first pair there.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_scored[lane] = (lane < LAST_WORD_TERMS) || (write_word != LAST_WORD);

    nlec_score_lane u_lane (
      .clk            (clk),
      .scan_en        (scan_en),
      .phase          (lane_phase[lane]),
      .window         (window),
      .order          (issue_terms[lane][3*DELAY_W]),
      .delay_i        (issue_terms[lane][2*DELAY_W +: DELAY_W]),
      .delay_j        (issue_terms[lane][DELAY_W +: DELAY_W]),
      .delay_k        (issue_terms[lane][0 +: DELAY_W]),
      .error          (error_operand),
      .score_shift    (score_shift),
      .leak           (leak),
      .score          (captured[SCORE_W*lane +: SCORE_W]),
      .score_next     (score_next[lane]),
      .best_clear     (sweep_start),
      .best_check     (write_load && lane_scored[lane]),
      .word           (write_word),
      .term           (write_terms[lane]),
      .best_magnitude (best_magnitude[lane]),
      .best_word      (best_word[lane]),
      .best_term      (best_term[lane])
    );
  end

  // CANDIDATE SELECTION
  // Lanes are visited in order and a later lane wins only with a larger score or a lower word,
  // so the lowest term index wins a tie.
  logic [LANES-1:0]       free_lanes;
  logic                   candidate_valid;
  logic [MAGNITUDE_W-1:0] candidate_magnitude;
  logic [LANE_W-1:0]      select_lane;
  logic                   select_free;
  logic [MAGNITUDE_W-1:0] select_magnitude;
  logic [BANK_ADDR_W-1:0] select_word;
  logic [TERM_CODE_W-1:0] select_term;
  logic                   select_qualifies;
  logic                   select_better;
  logic                   select_take;
  logic                   candidate_clk;

  assign select_lane = step[LANE_W-1:0];

  always_comb begin
    select_free      = 1'b0;
    select_magnitude = '0;
    select_word      = '0;
    select_term      = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (select_lane == LANE_W'(lane)) begin
        select_free      = free_lanes[lane];
        select_magnitude = best_magnitude[lane];
        select_word      = best_word[lane];
        select_term      = best_term[lane];
      end
    end
  end

  assign select_qualifies = select_free && (select_magnitude > promote_level);
  assign select_better    = !candidate_valid
                         || (select_magnitude > candidate_magnitude)
                         || ((select_magnitude == candidate_magnitude) && (select_word < cmd_addr));
  assign select_take      = (state == SELECT) && select_qualifies && select_better;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_lanes      <= '0;
      candidate_valid <= 1'b0;
    end else if (state == SWEEP && step == SWEEP_END) begin
      free_lanes      <= rsp_free[served_port];
      candidate_valid <= 1'b0;
    end else if (select_take) begin
      candidate_valid <= 1'b1;
    end
  end

  nlec_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (select_take || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_magnitude <= '0;
      cmd_lane            <= '0;
      cmd_addr            <= '0;
      cmd_order           <= 1'b0;
      cmd_delays          <= '0;
    end else begin
      candidate_magnitude <= select_magnitude;
      cmd_lane            <= select_lane;
      cmd_addr            <= select_word;
      cmd_order           <= select_term[CMD_DELAYS_W];
      cmd_delays          <= select_term[CMD_DELAYS_W-1:0];
    end
  end

  // PORT ORDER
  always_comb begin
    pick_valid = 1'b0;
    pick_port  = next_port;
    for (int offset = PORTS - 1; offset >= 0; offset--) begin
      if (port_mask[PORT_W'(next_port + PORT_W'(offset))]) begin
        pick_valid = 1'b1;
        pick_port  = PORT_W'(next_port + PORT_W'(offset));
      end
    end
  end

  // CONTROL
  logic response;

  assign response = rsp_valid[served_port];

  always_comb begin
    state_next = state;
    case (state)
      CLEAR: begin
        if (step == CLEAR_LAST) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (host_req) begin
          state_next = HOST_ISSUE;
        end else if (run && pick_valid) begin
          state_next = START;
        end
      end
      START: begin
        state_next = FILL;
      end
      FILL: begin
        if (!run) begin
          state_next = IDLE;
        end else if (fill_done) begin
          state_next = SWEEP;
        end else if (!tap_accept && silent) begin
          state_next = IDLE;
        end
      end
      SWEEP: begin
        if (step == SWEEP_END) begin
          state_next = SELECT;
        end
      end
      SELECT: begin
        if (select_lane != LANE_W'(LANES - 1)) begin
          state_next = SELECT;
        end else if (candidate_valid || select_take) begin
          state_next = COMMAND;
        end else begin
          state_next = IDLE;
        end
      end
      COMMAND: begin
        state_next = RESPONSE;
      end
      RESPONSE: begin
        if (response) begin
          state_next = RELEASE;
        end
      end
      RELEASE: begin
        state_next = IDLE;
      end
      HOST_ISSUE: begin
        state_next = HOST_READ;
      end
      HOST_READ: begin
        state_next = HOST_DONE;
      end
      HOST_DONE: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= CLEAR;
    end else begin
      state <= state_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (state_next != state) begin
      step <= '0;
    end else begin
      step <= step + STEP_W'(1);
    end
  end

  // The fill and silence comparisons are taken into flops from the counters' next values, so that the control
  // sees their results straight from a register.
  logic [FILL_W-1:0]    fill_count_next;
  logic [SILENCE_W-1:0] silence_next;

  always_comb begin
    if (state == START) begin
      fill_count_next = '0;
      silence_next    = '0;
    end else if (tap_accept) begin
      fill_count_next = fill_count + FILL_W'(1);
      silence_next    = '0;
    end else begin
      fill_count_next = fill_count;
      silence_next    = silence + SILENCE_W'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_count <= '0;
      silence    <= '0;
      fill_full  <= 1'b0;
      silent     <= 1'b0;
    end else begin
      fill_count <= fill_count_next;
      silence    <= silence_next;
      fill_full  <= fill_count_next == FILL_W'(err_lag) + FILL_W'(WINDOW - 1);
      silent     <= silence_next == SILENCE_MAX;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      served_port <= '0;
      next_port   <= '0;
    end else if (state == IDLE && state_next == START) begin
      served_port <= pick_port;
      next_port   <= pick_port + PORT_W'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= '0;
    end else begin
      cmd_valid <= (state_next == COMMAND) ? (PORTS'(1) << served_port) : '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      promotions <= '0;
    end else if (state == RESPONSE && response && rsp_code[served_port] == RSP_ACCEPTED) begin
      promotions <= promotions + PROMOTIONS_W'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= 1'b0;
    end else if (state == CLEAR && state_next == IDLE) begin
      cleared <= 1'b1;
    end
  end

  assign stopped  = !run && (state == CLEAR || state == IDLE || state == HOST_ISSUE || state == HOST_READ || state == HOST_DONE);
  assign host_ack = (state == HOST_DONE);

  // TABLE PORT
  // Every table input comes from a flop. Address, data and mask are shared by the four tables,
  // and only the enables are per table. The mask has one bit per 16-bit slot.
  // A sweep writes the slots above the last lane with 0, and leaves an empty slot of the last word as it was.
  localparam int HALF_SLOTS = TABLE_SLOTS / 2;

  logic [PORTS-1:0]        served_onehot;
  logic [PORTS-1:0]        host_onehot;
  logic [TABLE_SLOTS-1:0]  sweep_mask;
  logic [PORTS-1:0]        table_enable;
  logic [PORTS-1:0]        table_write;
  logic [PORTS-1:0]        table_read;
  logic [TABLE_ADDR_W-1:0] table_addr;
  logic [TABLE_W-1:0]      table_wdata;
  logic [TABLE_SLOTS-1:0]  table_mask;
  logic [PORTS-1:0]        table_enable_next;
  logic [PORTS-1:0]        table_write_next;
  logic [PORTS-1:0]        table_read_next;
  logic [TABLE_ADDR_W-1:0] table_addr_next;
  logic [TABLE_W-1:0]      table_wdata_next;
  logic [TABLE_SLOTS-1:0]  table_mask_next;
  logic                    host_start;

  assign served_onehot = PORTS'(1) << served_port;
  assign host_onehot   = PORTS'(1) << host_table;
  assign host_start    = (state == IDLE) && host_req;

  always_comb begin
    sweep_mask = '1;
    sweep_mask[LANES-1:0] = lane_scored;
  end

  always_comb begin
    table_enable_next = '0;
    table_write_next  = '0;
    table_read_next   = '0;
    table_addr_next   = write_word;
    table_wdata_next  = '0;
    table_mask_next   = '1;
    if (state == CLEAR) begin
      table_enable_next = '1;
      table_write_next  = '1;
      table_addr_next   = step[TABLE_ADDR_W-1:0];
    end else if (read_load) begin
      table_enable_next = served_onehot;
      table_read_next   = served_onehot;
      table_addr_next   = read_word;
    end else if (write_load) begin
      table_enable_next = served_onehot;
      table_write_next  = served_onehot;
      table_wdata_next  = TABLE_W'(score_next);
      table_mask_next   = sweep_mask;
    end else if (state == RELEASE) begin
      table_enable_next = served_onehot;
      table_write_next  = served_onehot;
      table_addr_next   = cmd_addr;
      table_mask_next   = TABLE_SLOTS'(1) << cmd_lane;
    end else if (host_start) begin
      table_enable_next = host_onehot;
      table_write_next  = host_write ? host_onehot : '0;
      table_read_next   = host_write ? '0 : host_onehot;
      table_addr_next   = host_word;
      table_wdata_next  = {host_wdata, host_wdata};
      table_mask_next   = {{HALF_SLOTS{host_half}}, {HALF_SLOTS{!host_half}}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_enable <= '0;
      table_write  <= '0;
      table_read   <= '0;
    end else begin
      table_enable <= table_enable_next;
      table_write  <= table_write_next;
      table_read   <= table_read_next;
    end
  end

  always_ff @(posedge clk) begin
    table_addr  <= table_addr_next;
    table_wdata <= table_wdata_next;
    table_mask  <= table_mask_next;
  end

  // SCORE TABLES
  logic [TABLE_W-1:0]            table_bit_mask;
  logic [PORTS-1:0][TABLE_W-1:0] table_rdata;

  for (genvar slot = 0; slot < TABLE_SLOTS; slot++) begin : g_mask
    assign table_bit_mask[SCORE_W*slot +: SCORE_W] = {SCORE_W{table_mask[slot]}};
  end

  nlec_sram_1p256x64 u_table0 (
    .clk          (clk),
    .enable       (table_enable[0]),
    .write_enable (table_write[0]),
    .read_enable  (table_read[0]),
    .addr         (table_addr),
    .write_data   (table_wdata),
    .write_mask   (table_bit_mask),
    .read_data    (table_rdata[0])
  );

  nlec_sram_1p256x64 u_table1 (
    .clk          (clk),
    .enable       (table_enable[1]),
    .write_enable (table_write[1]),
    .read_enable  (table_read[1]),
    .addr         (table_addr),
    .write_data   (table_wdata),
    .write_mask   (table_bit_mask),
    .read_data    (table_rdata[1])
  );

  nlec_sram_1p256x64 u_table2 (
    .clk          (clk),
    .enable       (table_enable[2]),
    .write_enable (table_write[2]),
    .read_enable  (table_read[2]),
    .addr         (table_addr),
    .write_data   (table_wdata),
    .write_mask   (table_bit_mask),
    .read_data    (table_rdata[2])
  );

  nlec_sram_1p256x64 u_table3 (
    .clk          (clk),
    .enable       (table_enable[3]),
    .write_enable (table_write[3]),
    .read_enable  (table_read[3]),
    .addr         (table_addr),
    .write_data   (table_wdata),
    .write_mask   (table_bit_mask),
    .read_data    (table_rdata[3])
  );

  // READ CAPTURE
  // Each table output goes straight into its own flops, clocked in the cycle after a read.
  logic [PORTS-1:0]   read_pending;
  logic [TABLE_W-1:0] capture [PORTS];
  logic [PORT_W-1:0]  table_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= table_enable & table_read;
    end
  end

  for (genvar index = 0; index < PORTS; index++) begin : g_capture
    logic capture_clk;

    nlec_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (read_pending[index]),
      .scan_en     (scan_en),
      .gated_clk   (capture_clk)
    );

    logic [TABLE_W-1:0] capture_word;

    always_ff @(posedge capture_clk) begin
      capture_word <= table_rdata[index];
    end

    assign capture[index] = capture_word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_select <= '0;
    end else if (host_start) begin
      table_select <= host_table;
    end else if (state == START) begin
      table_select <= served_port;
    end
  end

  assign captured   = capture[table_select];
  assign host_rdata = captured[HOST_W*host_half +: HOST_W];

  // SCHEDULE CHECKS
  table_single_access: assert property (@(posedge clk) !rst_n || !(|(table_write & table_read)));
  host_while_stopped: assert property (@(posedge clk) !rst_n || !(host_req && (state != IDLE || run)));
  command_lane_exists: assert property (@(posedge clk) !rst_n || !((|cmd_valid) && (int'(cmd_lane) >= LANES)));

endmodule
