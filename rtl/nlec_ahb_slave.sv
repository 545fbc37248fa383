// AHB-Lite slave and the fabric half of the register crossing.
module nlec_ahb_slave (
  input  logic        fclk,
  input  logic        frst_n,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic        hsel,
  input  logic [15:0] haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic        hready,
  input  logic [31:0] hwdata,
  output logic [31:0] hrdata,
  output logic        hreadyout,
  output logic        hresp,
  output logic        cross_req,
  output logic [13:0] cross_addr,
  output logic        cross_write,
  output logic [31:0] cross_wdata,
  input  logic        cross_ack,
  input  logic [31:0] cross_rdata,
  input  logic        cross_error
);

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_SECOND,
    DATA,
    LOAD,
    RAISE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  state_t state_next;

  // CORE RESET VIEW
  // rst_n is sampled as data by a synchronizer without reset, so its assertion reaches the state and response
  // flops only through fclk flops, and a fabric reset alone leaves the view of a running core intact. Test mode
  // passes rst_n around it.
  logic core_ready;

  nlec_sync_bypass u_core_sync (
    .clk       (fclk),
    .scan_mode (scan_mode),
    .d         (rst_n),
    .q         (core_ready)
  );

  // ACKNOWLEDGE SYNCHRONIZER
  logic ack_sync;

  nlec_sync u_ack_sync (
    .clk   (fclk),
    .rst_n (frst_n),
    .d     (cross_ack),
    .q     (ack_sync)
  );

  // ADDRESS DECODE
  logic start;
  logic mapped;
  logic legal;
  logic accept_ready;

  assign start        = hsel && htrans[1] && hready;
  assign accept_ready = (state == IDLE) || (state == ERROR_SECOND);
  assign mapped       = (haddr[15:5] == 11'd0) || (haddr[15:13] == 3'b010) || haddr[15];
  assign legal        = mapped && (hsize == 3'b010) && (haddr[1:0] == 2'b00);

  // TRANSFER CONTROL
  logic held_load;
  logic finish;
  logic answer_error;

  assign held_load = (state == LOAD) && core_ready && !cross_req && !ack_sync;
  assign finish    = (state == WAIT) && core_ready && ack_sync;

  always_comb begin
    state_next = state;
    case (state)
      IDLE, ERROR_SECOND: begin
        if (start && legal && core_ready) begin
          state_next = DATA;
        end else if (start) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_SECOND;
      end
      DATA: begin
        state_next = LOAD;
      end
      LOAD: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (held_load) begin
          state_next = RAISE;
        end
      end
      RAISE: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = WAIT;
        end
      end
      WAIT: begin
        if (!core_ready) begin
          state_next = ERROR_FIRST;
        end else if (finish) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (answer_error) begin
          state_next = ERROR_FIRST;
        end else begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // RESPONSE
  always_ff @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
    end else begin
      hreadyout <= (state_next == IDLE) || (state_next == ERROR_SECOND);
      hresp     <= (state_next == ERROR_FIRST) || (state_next == ERROR_SECOND);
    end
  end

  always_ff @(posedge fclk or negedge frst_n) begin
    if (!frst_n) begin
      cross_req <= 1'b0;
    end else begin
      cross_req <= (state_next == WAIT);
    end
  end

  // STAGING REGISTERS
  // The address phase and the write data are kept here while the previous crossing still
  // returns to idle, because the held registers may load only with request and acknowledge low.
  logic        stage_addr_clk;
  logic        stage_data_clk;
  logic [13:0] stage_addr;
  logic        stage_write;
  logic [31:0] stage_wdata;

  nlec_clock_gate u_stage_addr_gate (
    .clk         (fclk),
    .enable      (accept_ready && start),
    .scan_en     (scan_en),
    .gated_clk   (stage_addr_clk)
  );

  nlec_clock_gate u_stage_data_gate (
    .clk         (fclk),
    .enable      (state == DATA),
    .scan_en     (scan_en),
    .gated_clk   (stage_data_clk)
  );

  always_ff @(posedge stage_addr_clk) begin
    stage_addr  <= haddr[15:2];
    stage_write <= hwrite;
  end

  always_ff @(posedge stage_data_clk) begin
    stage_wdata <= hwdata;
  end

  // HELD CROSSING REGISTERS
  // These have no reset, so a fabric reset never changes the bus that the core side may be taking.
  logic held_clk;

  nlec_clock_gate u_held_gate (
    .clk         (fclk),
    .enable      (held_load),
    .scan_en     (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    cross_addr  <= stage_addr;
    cross_write <= stage_write;
    cross_wdata <= stage_wdata;
  end

  // ANSWER
  // The core's answer is taken into fabric flops when the acknowledge arrives, and only
  // these flops decide the response.
  logic read_clk;

  nlec_clock_gate u_read_gate (
    .clk         (fclk),
    .enable      (finish || !frst_n),
    .scan_en     (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk or negedge frst_n) begin
    if (!frst_n) begin
      hrdata       <= 32'd0;
      answer_error <= 1'b0;
    end else begin
      hrdata       <= cross_rdata;
      answer_error <= cross_error;
    end
  end

  // CROSSING RULES
  held_quiet: assert property (@(posedge fclk) !(held_load && (cross_req || ack_sync)));

endmodule
