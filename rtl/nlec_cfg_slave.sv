// Configuration slave: partition registers, active-list and bank access.
module nlec_cfg_slave
  import nlec_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  // REQUEST
  input  logic                               request,
  input  logic                               write,
  input  logic [CFG_ADDR_W-1:0]              addr,
  // NEW (bit 30) is read only and bit 29 is not a field, so a list write ignores both.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [CFG_DATA_W-1:0]              wdata,
  // verilator lint_on UNUSEDSIGNAL

  // ANSWER
  output logic                               answer,
  output logic                               answer_error,
  output logic [CFG_DATA_W-1:0]              answer_data,

  // SETTINGS
  output logic                               enable,
  output logic                               adapt,
  output logic [SHIFT_W-1:0]                 mu,
  output logic [SHIFT_W-1:0]                 out_shift,
  output logic [LEVEL_W-1:0]                 retire_level,
  output logic [AGE_W-1:0]                   retire_age,
  output logic [AGE_SHIFT_W-1:0]             age_shift,

  // STATUS
  input  logic                               busy,
  input  logic                               overrun,
  input  logic                               clip,
  input  logic                               pass_start,
  input  logic [LANES-1:0]                   lane_full,
  input  logic                               cmd_write,
  input  logic [LANES-1:0]                   lane_retire,

  // ACTIVE LIST
  input  entry_t [LANES-1:0]                 list_entry,
  input  logic [LANES-1:0]                   lane_duplicate,
  output logic                               list_write,
  output entry_t                             list_write_entry,

  // BANKS
  output logic [LANES-1:0]                   bank_read,
  output logic [LANES-1:0]                   bank_write,
  input  logic [LANES-1:0][WORD_W-1:0]       bank_rdata
);

  localparam int BANK_READ_WAIT = 2;

  typedef enum logic [1:0] {
    IDLE,
    WAIT_IDLE,
    BANK_READ
  } state_t;

  localparam logic [2:0] REG_CTRL = 3'd0;
  localparam logic [2:0] REG_MU = 3'd1;
  localparam logic [2:0] REG_OUT_SHIFT = 3'd2;
  localparam logic [2:0] REG_RETIRE_LEVEL = 3'd3;
  localparam logic [2:0] REG_RETIRE_AGE = 3'd4;
  localparam logic [2:0] REG_AGE_SHIFT = 3'd5;
  localparam logic [2:0] REG_STATUS = 3'd6;
  localparam logic [2:0] REG_PASS_COUNT = 3'd7;

  state_t                     state;
  logic [1:0]                 wait_count;

  logic                       register_region;
  logic                       list_region;
  logic                       bank_region;
  logic [2:0]                 register_index;
  logic [LANE_W-1:0]          list_lane;
  logic [LANE_W-1:0]          bank_lane;
  entry_t                     entry_read;
  logic                       list_duplicate;
  logic [WORD_W-1:0]          bank_read_word;

  logic                       settings_write;
  logic                       settings_clk;
  logic                       status_write;
  logic                       perform;
  logic                       list_refused;

  logic                       overrun_flag;
  logic                       saturated_flag;
  logic [PASS_COUNT_W-1:0]    pass_count;
  logic [ACTIVE_W-1:0]        active;
  logic [ACTIVE_W-1:0]        active_added;
  logic [ACTIVE_W-1:0]        active_removed;

  logic [CFG_DATA_W-1:0]      register_data;
  logic [CFG_DATA_W-1:0]      list_data;

  // ADDRESS DECODE
  // The list and bank windows end with the last lane, so an address for a lane that does not exist is unmapped.
  assign register_region = addr[CFG_ADDR_W-1:3] == '0;
  assign list_region = (addr >= CFG_ADDR_W'(LIST_BASE)) && (addr <= CFG_ADDR_W'(LIST_LAST));
  assign bank_region = (addr >= CFG_ADDR_W'(BANK_BASE)) && (addr <= CFG_ADDR_W'(BANK_LAST));
  assign register_index = addr[2:0];
  assign list_lane = addr[SLOT_W +: LANE_W];
  assign bank_lane = addr[BANK_ADDR_W +: LANE_W];

  // LANE SELECT
  always_comb begin
    entry_read = '0;
    list_duplicate = 1'b0;
    bank_read_word = '0;
    for (int l = 0; l < LANES; l++) begin
      if (list_lane == LANE_W'(l)) begin
        entry_read = list_entry[l];
        list_duplicate = lane_duplicate[l];
      end
      if (bank_lane == LANE_W'(l)) begin
        bank_read_word = bank_rdata[l];
      end
    end
  end

  // SEQUENCE
  // List and bank accesses wait for the last enabled pass to leave the pipeline.
  assign perform = (state == WAIT_IDLE) && !busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (request && (list_region || bank_region) && !enable) begin
            state <= WAIT_IDLE;
          end
        end
        WAIT_IDLE: begin
          if (perform && bank_region && !write) begin
            state <= BANK_READ;
          end else if (perform) begin
            state <= IDLE;
          end
          wait_count <= '0;
        end
        BANK_READ: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 2'(BANK_READ_WAIT)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // LIST AND BANK STROBES
  assign list_refused = write && wdata[31] && list_duplicate;
  assign list_write = perform && list_region && write && !list_refused;

  always_comb begin
    list_write_entry.valid = wdata[31];
    list_write_entry.is_new = wdata[31];
    list_write_entry.order = wdata[28];
    list_write_entry.delay_i = wdata[27:24];
    list_write_entry.delay_j = wdata[23:20];
    list_write_entry.delay_k = wdata[19:16];
    list_write_entry.addr = wdata[BANK_ADDR_W-1:0];
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    assign bank_read[l] = perform && bank_region && !write && (bank_lane == LANE_W'(l));
    assign bank_write[l] = perform && bank_region && write && (bank_lane == LANE_W'(l));
  end

  // SETTINGS
  assign settings_write = request && (state == IDLE) && write && register_region
                          && (register_index <= REG_AGE_SHIFT);

  // The gate is open during reset, so the gated flops also reset when rst_n is low from time zero.
  nlec_clock_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_write || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      adapt <= 1'b1;
      mu <= SHIFT_W'(10);
      out_shift <= SHIFT_W'(10);
      retire_level <= LEVEL_W'(4);
      retire_age <= AGE_W'(64);
      age_shift <= AGE_SHIFT_W'(4);
    end else begin
      case (register_index)
        REG_CTRL: begin
          enable <= wdata[0];
          adapt <= wdata[1];
        end
        REG_MU: mu <= wdata[SHIFT_W-1:0];
        REG_OUT_SHIFT: out_shift <= wdata[SHIFT_W-1:0];
        REG_RETIRE_LEVEL: retire_level <= wdata[LEVEL_W-1:0];
        REG_RETIRE_AGE: retire_age <= wdata[AGE_W-1:0];
        REG_AGE_SHIFT: age_shift <= wdata[AGE_SHIFT_W-1:0];
        default: begin
        end
      endcase
    end
  end

  // STATUS
  // A new overrun or clip wins over a clear in the same cycle.
  assign status_write = request && (state == IDLE) && write && register_region && (register_index == REG_STATUS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun_flag <= 1'b0;
    end else if (overrun) begin
      overrun_flag <= 1'b1;
    end else if (status_write && wdata[0]) begin
      overrun_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      saturated_flag <= 1'b0;
    end else if (clip) begin
      saturated_flag <= 1'b1;
    end else if (status_write && wdata[2]) begin
      saturated_flag <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_count <= '0;
    end else if (pass_start) begin
      pass_count <= pass_count + 1'b1;
    end
  end

  // ACTIVE COUNT
  // Every change of a VALID bit passes through here: a command fills a free entry, a list write may set or
  // clear one, and each lane retires at most one entry per cycle.
  always_comb begin
    active_added = ACTIVE_W'(cmd_write);
    active_removed = '0;
    if (list_write && wdata[31] && !entry_read.valid) begin
      active_added = active_added + 1'b1;
    end
    if (list_write && !wdata[31] && entry_read.valid) begin
      active_removed = active_removed + 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      active_removed = active_removed + ACTIVE_W'(lane_retire[l]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= active + active_added - active_removed;
    end
  end

  // READ DATA
  always_comb begin
    register_data = '0;
    case (register_index)
      REG_CTRL: register_data[1:0] = {adapt, enable};
      REG_MU: register_data[SHIFT_W-1:0] = mu;
      REG_OUT_SHIFT: register_data[SHIFT_W-1:0] = out_shift;
      REG_RETIRE_LEVEL: register_data[LEVEL_W-1:0] = retire_level;
      REG_RETIRE_AGE: register_data[AGE_W-1:0] = retire_age;
      REG_AGE_SHIFT: register_data[AGE_SHIFT_W-1:0] = age_shift;
      REG_STATUS: begin
        register_data[0] = overrun_flag;
        register_data[1] = busy;
        register_data[2] = saturated_flag;
        register_data[4 +: ACTIVE_W] = active;
        register_data[16 +: LANES] = ~lane_full;
      end
      REG_PASS_COUNT: register_data[PASS_COUNT_W-1:0] = pass_count;
      default: begin
      end
    endcase
  end

  always_comb begin
    list_data = '0;
    list_data[31] = entry_read.valid;
    list_data[30] = entry_read.is_new;
    list_data[28] = entry_read.order;
    list_data[27:24] = entry_read.delay_i;
    list_data[23:20] = entry_read.delay_j;
    list_data[19:16] = entry_read.delay_k;
    list_data[BANK_ADDR_W-1:0] = entry_read.addr;
  end

  // ANSWER
  always_comb begin
    answer = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    case (state)
      IDLE: begin
        if (request && register_region) begin
          answer = 1'b1;
          answer_data = write ? '0 : register_data;
        end else if (request && !((list_region || bank_region) && !enable)) begin
          answer = 1'b1;
          answer_error = 1'b1;
        end
      end
      WAIT_IDLE: begin
        if (perform && !(bank_region && !write)) begin
          answer = 1'b1;
          answer_error = list_region && list_refused;
          answer_data = (list_region && !write) ? list_data : '0;
        end
      end
      BANK_READ: begin
        if (wait_count == 2'(BANK_READ_WAIT)) begin
          answer = 1'b1;
          answer_data = bank_read_word;
        end
      end
      default: begin
      end
    endcase
  end

endmodule
