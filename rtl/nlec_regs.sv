// Core-side register block with its half of the crossing and the address map behind it.
module nlec_regs
  import nlec_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             cross_req,
  input  logic [13:0]                      cross_addr,
  input  logic                             cross_write,
  input  logic [31:0]                      cross_wdata,
  output logic                             cross_ack,
  output logic [31:0]                      cross_rdata,
  output logic                             cross_error,
  output logic [PORTS-1:0]                 cfg_req,
  output logic                             cfg_write,
  output logic [CFG_ADDR_W-1:0]            cfg_addr,
  output logic [CFG_DATA_W-1:0]            cfg_wdata,
  output logic [LAG_W-1:0]                 cfg_lag,
  input  logic [PORTS-1:0]                 cfg_ack,
  input  logic [PORTS-1:0]                 cfg_err,
  input  logic [PORTS-1:0][CFG_DATA_W-1:0] cfg_rdata,
  output logic                             run,
  output logic [PORTS-1:0]                 port_mask,
  output logic [SCORE_SETTING_W-1:0]       leak,
  output logic [SCORE_SETTING_W-1:0]       score_shift,
  output logic [PROMOTE_LEVEL_W-1:0]       promote_level,
  input  logic                             cleared,
  input  logic                             stopped,
  input  logic [PORT_W-1:0]                served_port,
  input  logic [PROMOTIONS_W-1:0]          promotions,
  output logic                             host_req,
  output logic                             host_write,
  output logic [PORT_W-1:0]                host_table,
  output logic [TABLE_ADDR_W-1:0]          host_word,
  output logic                             host_half,
  output logic [HOST_W-1:0]                host_wdata,
  input  logic                             host_ack,
  input  logic [HOST_W-1:0]                host_rdata
);

  localparam logic [31:0] IDENTITY = 32'h4E4C_4543;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    TABLE_WAIT,
    PORT_WAIT,
    RESPOND,
    ACK
  } state_t;

  state_t state;
  state_t state_next;

  // REQUEST SYNCHRONIZER
  logic req_sync;

  nlec_sync u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cross_req),
    .q     (req_sync)
  );

  // SEEN-LOW RULE
  // The synchronizer shows its reset value for two cycles after release, so the request is
  // judged low only from the third cycle on. A request left high from before reset is ignored.
  logic [1:0] settle;
  logic       armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= 2'b00;
      armed  <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      armed  <= armed || (settle[1] && !req_sync);
    end
  end

  // REQUEST CAPTURE
  logic        capture;
  logic        request_clk;
  logic [13:0] request_addr;
  logic        request_write;
  logic [31:0] request_wdata;

  assign capture = (state == IDLE) && armed && req_sync;

  nlec_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (capture),
    .scan_en     (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_addr  <= cross_addr;
    request_write <= cross_write;
    request_wdata <= cross_wdata;
  end

  // DECODE
  logic       region_global;
  logic       region_table;
  logic       region_port;
  logic [2:0] register_index;
  logic [PORT_W-1:0] port_index;
  logic       table_open;
  logic       lag_legal;
  logic       port_answer;

  assign region_global  = (request_addr[13:3] == 11'd0);
  assign region_table   = (request_addr[13:11] == 3'b010);
  assign region_port    = request_addr[13];
  assign register_index = request_addr[2:0];
  assign port_index     = request_addr[12:11];
  assign table_open     = cleared && stopped;
  assign lag_legal      = (request_wdata[3:0] >= 4'd3) && (request_wdata[3:0] <= 4'd8);
  assign port_answer    = cfg_ack[port_index];

  // GLOBAL REGISTER WRITES
  logic global_write;
  logic write_lag;
  logic write_control;
  logic write_level;

  assign global_write  = (state == DECODE) && region_global && request_write;
  assign write_lag     = global_write && (register_index == 3'd1) && lag_legal;
  assign write_control = global_write && (register_index == 3'd2);
  assign write_level   = global_write && (register_index == 3'd3);

  // The gates also open in reset, so that the reset value is clocked in even where a
  // simulator takes an asynchronous reset only on its edge.
  logic lag_clk;
  logic control_clk;
  logic level_clk;

  nlec_clock_gate u_lag_gate (
    .clk         (clk),
    .enable      (write_lag || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (lag_clk)
  );

  nlec_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (control_clk)
  );

  nlec_clock_gate u_level_gate (
    .clk         (clk),
    .enable      (write_level || !rst_n),
    .scan_en     (scan_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge lag_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lag <= LAG_W'(LAG_RESET);
    end else begin
      cfg_lag <= request_wdata[3:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      run         <= 1'b0;
      port_mask   <= 4'hF;
      leak        <= 4'd4;
      score_shift <= 4'd8;
    end else begin
      run         <= request_wdata[0];
      port_mask   <= request_wdata[7:4];
      leak        <= request_wdata[11:8];
      score_shift <= request_wdata[15:12];
    end
  end

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      promote_level <= 15'd2048;
    end else begin
      promote_level <= request_wdata[14:0];
    end
  end

  // GLOBAL REGISTER READS
  logic [31:0] global_rdata;

  always_comb begin
    case (register_index)
      3'd0: global_rdata = IDENTITY;
      3'd1: global_rdata = {28'd0, cfg_lag};
      3'd2: global_rdata = {16'd0, score_shift, leak, port_mask, 3'd0, run};
      3'd3: global_rdata = {17'd0, promote_level};
      3'd4: global_rdata = {promotions, 10'd0, served_port, 2'd0, stopped, cleared};
      default: global_rdata = 32'd0;
    endcase
  end

  // TRANSFER CONTROL
  logic table_start;
  logic port_start;
  logic result_load;
  logic abandoned;

  assign table_start = (state == DECODE) && region_table && table_open;
  assign port_start  = (state == DECODE) && region_port;
  assign result_load = ((state == DECODE) && !table_start && !port_start)
                    || ((state == TABLE_WAIT) && host_ack)
                    || ((state == PORT_WAIT) && port_answer);

  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (capture) begin
          state_next = DECODE;
        end
      end
      DECODE: begin
        if (table_start) begin
          state_next = TABLE_WAIT;
        end else if (port_start) begin
          state_next = PORT_WAIT;
        end else begin
          state_next = RESPOND;
        end
      end
      TABLE_WAIT: begin
        if (host_ack) begin
          state_next = RESPOND;
        end
      end
      PORT_WAIT: begin
        if (port_answer) begin
          state_next = RESPOND;
        end
      end
      RESPOND: begin
        if (abandoned || !req_sync) begin
          state_next = IDLE;
        end else begin
          state_next = ACK;
        end
      end
      ACK: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // A request that falls before the answer comes from a fabric reset. The access still
  // completes here, but it is not acknowledged, so the next transfer cannot take its answer.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abandoned <= 1'b0;
    end else if (capture) begin
      abandoned <= 1'b0;
    end else if (state != IDLE && state != ACK && !req_sync) begin
      abandoned <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cross_ack <= 1'b0;
    end else begin
      cross_ack <= (state_next == ACK);
    end
  end

  // HELD ANSWER
  // No reset, and loaded only while the acknowledge is low.
  logic        result_clk;
  logic [31:0] result_data;
  logic        result_error;

  always_comb begin
    if (state == TABLE_WAIT) begin
      result_data  = host_rdata;
      result_error = 1'b0;
    end else if (state == PORT_WAIT) begin
      result_data  = cfg_rdata[port_index];
      result_error = cfg_err[port_index];
    end else begin
      result_data  = region_global ? global_rdata : 32'd0;
      result_error = !region_global || (request_write && (register_index == 3'd1) && !lag_legal);
    end
  end

  nlec_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .scan_en     (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    cross_rdata <= result_data;
    cross_error <= result_error;
  end

  // PARTITION WINDOWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_req <= '0;
    end else begin
      cfg_req <= port_start ? (PORTS'(1) << port_index) : '0;
    end
  end

  assign cfg_write = request_write;
  assign cfg_addr  = {1'b0, request_addr[10:0]};
  assign cfg_wdata = request_wdata;

  // SCORE TABLES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_req <= 1'b0;
    end else begin
      host_req <= table_start;
    end
  end

  assign host_write = request_write;
  assign host_table = request_addr[10:9];
  assign host_word  = request_addr[8:1];
  assign host_half  = request_addr[0];
  assign host_wdata = request_wdata;

  // CROSSING RULES
  answer_quiet: assert property (@(posedge clk) !(result_load && cross_ack));
  capture_armed: assert property (@(posedge clk) !(capture && (!armed || cross_ack)));

endmodule
