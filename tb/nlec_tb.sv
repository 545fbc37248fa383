`timescale 1ns/1ps

module nlec_tb;
  import nlec_tb_pkg::*;

  localparam real FCLK_NS = 20.0;
  localparam int WAIT_LIMIT = 80;
  localparam int VECTOR_DEPTH = 16384;

  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [15:0] ERR_LAG_ADDR = 16'h0004;
  localparam bit [15:0] SCORE_CTRL_ADDR = 16'h0008;
  localparam bit [15:0] PROMOTE_ADDR = 16'h000C;
  localparam bit [15:0] SCORE_STATUS_ADDR = 16'h0010;
  localparam bit [31:0] ID_VALUE = 32'h4E4C_4543;

  localparam int CTRL = 'h000;
  localparam int MU = 'h001;
  localparam int OUT_SHIFT = 'h002;
  localparam int RETIRE_LEVEL = 'h003;
  localparam int RETIRE_AGE = 'h004;
  localparam int AGE_SHIFT = 'h005;
  localparam int STATUS = 'h006;
  localparam int PASS_COUNT = 'h007;
  localparam int LIST = 'h040;
  localparam int BANK = 'h400;

  localparam int CODE_RANDOM = 0;
  localparam int CODE_BINARY = 1;
  localparam int CODE_VECTOR = 2;
  localparam int CODE_SMALL = 3;
  localparam int CODE_CONSTANT = 4;
  localparam int CODE_PLAN = 5;

  localparam int ERROR_NONE = 0;
  localparam int ERROR_VECTOR = 1;
  localparam int ERROR_RANDOM = 2;
  localparam int ERROR_LOOP = 3;
  localparam int ERROR_CONSTANT = 4;

  localparam int SCORE_REFUSED = 0;
  localparam int SCORE_OPEN = 1;
  localparam int SCORE_EITHER = 2;

  // CLOCKS AND RESETS

  real    period_ns = 7.5;
  real    clk_offset_ns;
  real    fclk_offset_ns;
  int     seed = 1;
  string  test_list;
  string  case_dir = "tests/cases";
  int     turn_arg = -1;

  logic   clk = 1'b0;
  logic   fclk = 1'b0;
  logic   rst_n = 1'b1;
  logic   frst_n = 1'b1;
  bit     clocks_on = 0;
  bit     checking = 0;          // outputs are judged only once a reset has acted

  longint core_cycle = 0;
  int     rst_edges = 0;         // clk edges since rst_n rose, 0 while it is low
  longint fabric_cycle = 0;

  initial begin : core_clock
    wait (clocks_on);
    #(clk_offset_ns);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  initial begin : fabric_clock
    wait (clocks_on);
    #(fclk_offset_ns);
    forever begin
      fclk = 1'b1;
      #(FCLK_NS / 2.0);
      fclk = 1'b0;
      #(FCLK_NS / 2.0);
    end
  end

  always @(posedge fclk)
    fabric_cycle <= fabric_cycle + 1;

  // DUT

  logic [7:0]  tx_code [4];
  logic        tx_valid [4];
  logic [11:0] err_data [4];
  logic        err_valid [4];
  wire  [13:0] rep_data [4];
  wire         rep_valid [4];

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire         hready;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  logic        other_active = 1'b0;   // another slave owns the data phase
  logic        other_ready = 1'b1;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [18:0] scan_in = '0;
  wire  [18:0] scan_out;

  assign hready = other_active ? other_ready : hreadyout;

  nlec_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .p0_tx_code   (tx_code[0]),
    .p0_tx_valid  (tx_valid[0]),
    .p0_err_data  (err_data[0]),
    .p0_err_valid (err_valid[0]),
    .p0_rep_data  (rep_data[0]),
    .p0_rep_valid (rep_valid[0]),
    .p1_tx_code   (tx_code[1]),
    .p1_tx_valid  (tx_valid[1]),
    .p1_err_data  (err_data[1]),
    .p1_err_valid (err_valid[1]),
    .p1_rep_data  (rep_data[1]),
    .p1_rep_valid (rep_valid[1]),
    .p2_tx_code   (tx_code[2]),
    .p2_tx_valid  (tx_valid[2]),
    .p2_err_data  (err_data[2]),
    .p2_err_valid (err_valid[2]),
    .p2_rep_data  (rep_data[2]),
    .p2_rep_valid (rep_valid[2]),
    .p3_tx_code   (tx_code[3]),
    .p3_tx_valid  (tx_valid[3]),
    .p3_err_data  (err_data[3]),
    .p3_err_valid (err_valid[3]),
    .p3_rep_data  (rep_data[3]),
    .p3_rep_valid (rep_valid[3]),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (hwrite),
    .hsize        (hsize),
    .hready       (hready),
    .hwdata       (hwdata),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // REPORTING

  int errors = 0;
  int notes = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 60)
      $display("BENCH ERROR %0.1f ns, cycle %0d: %s", $realtime, core_cycle, text);
  endfunction

  function automatic void note(string text);
    notes++;
    if (notes <= 20)
      $display("BENCH NOTE %s", text);
  endfunction

  task automatic finish_bench();
    if (latency_max > 0) begin
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE latency_spread_cycles %0d", latency_max - latency_min);
    end
    if (notes > 20)
      $display("BENCH NOTE %0d notes in all", notes);
    $display("bench: %0d errors, %0d core cycles, %0.1f ns", errors, core_cycle, $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  real watchdog_ns = 2.0e6;

  initial begin : watchdog
    #(watchdog_ns);
    fail("watchdog: the run did not finish");
    finish_bench();
  end

  // RANDOM NUMBERS

  bit [31:0] random_state = 32'h1234_5678;

  function automatic bit [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // PORT TRAFFIC STATE

  typedef struct {
    longint tx_cycle;
    int     value;
    bit     known;
    bit     optional;
    int     symbol;
    int     echo;
    bit     logged;               // value kept in replica_log instead of checked
  } expect_t;

  typedef struct {
    longint cycle;
    int     value;
  } error_t;

  port_model model [4];
  expect_t   expected [4][$];
  error_t    error_plan [4][$];

  bit        tx_on [4];
  int        tx_interval [4];
  longint    tx_next [4];
  longint    tx_extra [4];
  longint    tx_at [4][$];         // cycles of further strobes, in order, with codes from next_code
  bit        tx_overruns [4];      // each regular strobe brings overruns 1, 2, 15, or 1 and 2 cycles after it
  int        tx_gap_after [4];     // one longer gap after the next strobe, 0 for none
  int        tx_symbol [4];
  int        tx_limit [4];
  longint    tx_last [4];
  int        code_mode [4];
  int        code_small [4];
  int        code_plan [4][$];     // codes of the next strobes, 0 once used up
  int        error_mode [4];
  int        error_turn [4];
  int        error_skip [4];
  int        error_double [4];     // symbol that gets an earlier extra error strobe
  int        error_range [4];
  int        echo_term [4][$];
  int        echo_gain [4][$];
  int        residual [4][$];
  bit        replica_open [4];     // replicas of the strobes from now on are logged, not checked
  int        replica_log [4][$];

  bit [39:0] vector_data [4][VECTOR_DEPTH];
  int        vector_length [4];

  longint    replica_first [4];
  longint    replica_last [4];
  int        replica_count [4];
  int        latency_min = 1 << 30;
  int        latency_max = 0;
  int        value_checks = 0;
  int        model_vector_mismatches = 0;

  bit        drove_tx [4];
  int        drove_code [4];
  int        drove_symbol [4];
  bit        drove_error [4];
  int        drove_error_value [4];
  longint    drove_cycle;

  // pairs (last error, lagged window) at each strobe, as the scorer takes them
  bit        score_record [4];
  int        record_error [4][$];
  window_t   record_window [4][$];
  int        last_pin_error [4];
  term_t     pool [TERMS];

  bit        settings_busy [4];
  longint    settings_since [4];

  // global register shadows
  int        err_lag = 4;
  bit [31:0] score_ctrl = 32'h0000_84F0;
  bit [31:0] promote_level = 32'h0000_0800;
  int        score_access = SCORE_REFUSED;
  bit [63:0] score_word [4][256];
  bit        score_known [4][256];
  bit        scorer_running = 0;

  initial begin
    for (int p = 0; p < 4; p++) begin
      model[p] = new();
      tx_on[p] = 0;
      tx_interval[p] = SYMBOL;
      tx_next[p] = 0;
      tx_extra[p] = -1;
      tx_overruns[p] = 0;
      tx_gap_after[p] = 0;
      tx_symbol[p] = 0;
      tx_limit[p] = -1;
      tx_last[p] = -1000;
      code_mode[p] = CODE_RANDOM;
      code_small[p] = 64;
      error_mode[p] = ERROR_NONE;
      error_turn[p] = 26;
      error_skip[p] = -1;
      error_double[p] = -1;
      error_range[p] = 2047;
      vector_length[p] = 0;
      replica_first[p] = -1;
      replica_last[p] = -1;
      replica_count[p] = 0;
      settings_busy[p] = 0;
      settings_since[p] = 0;
      replica_open[p] = 0;
      score_record[p] = 0;
      last_pin_error[p] = 0;
      tx_valid[p] = 1'b0;
      tx_code[p] = '0;
      err_valid[p] = 1'b0;
      err_data[p] = '0;
      drove_tx[p] = 0;
      drove_error[p] = 0;
    end
  end

  // CORE DRIVER AND MONITOR

  function automatic int next_code(int p, int symbol);
    case (code_mode[p])
      CODE_BINARY: return random32()[0] ? 127 : -127;
      CODE_VECTOR: return sext(vector_data[p][symbol][39:32], 8);
      CODE_SMALL:  return random_range(-code_small[p], code_small[p]);
      CODE_CONSTANT: return code_small[p];
      CODE_PLAN:   return (code_plan[p].size() > 0) ? code_plan[p].pop_front() : 0;
      default:     return sext(random32()[7:0], 8);
    endcase
  endfunction

  function automatic void plan_error(int p, longint cycle, int value);
    error_t item;
    int at;
    item.cycle = cycle;
    item.value = value;
    at = error_plan[p].size();
    while (at > 0 && error_plan[p][at - 1].cycle > cycle)
      at--;
    error_plan[p].insert(at, item);
  endfunction

  function automatic void drive_core(longint cycle);
    drove_cycle = cycle;
    for (int p = 0; p < 4; p++) begin
      bit send_error;
      int error_value;
      bit send_tx;
      int symbol;
      int code;

      send_error = 0;
      error_value = 0;
      while (error_plan[p].size() > 0 && error_plan[p][0].cycle < cycle)
        void'(error_plan[p].pop_front());
      while (error_plan[p].size() > 0 && error_plan[p][0].cycle == cycle) begin
        send_error = 1;
        error_value = error_plan[p][0].value;
        void'(error_plan[p].pop_front());
      end
      err_valid[p] = send_error;
      err_data[p] = send_error ? 12'(error_value) : 12'(random32());

      send_tx = 0;
      symbol = -1;
      if (tx_on[p] && tx_next[p] < cycle)
        tx_next[p] = cycle;
      if (tx_on[p] && tx_next[p] == cycle) begin
        send_tx = 1;
        symbol = tx_symbol[p];
        tx_symbol[p]++;
        tx_next[p] = cycle + tx_interval[p] + tx_gap_after[p];
        tx_gap_after[p] = 0;
        if (tx_limit[p] >= 0 && tx_symbol[p] >= tx_limit[p])
          tx_on[p] = 0;
      end
      if (tx_extra[p] == cycle) begin
        send_tx = 1;
        tx_extra[p] = -1;
      end
      if (tx_at[p].size() > 0 && tx_at[p][0] < cycle) begin
        fail($sformatf("bench: port %0d strobe planned for cycle %0d, which has passed", p, tx_at[p][0]));
        while (tx_at[p].size() > 0 && tx_at[p][0] < cycle)
          void'(tx_at[p].pop_front());
      end
      if (send_tx && symbol >= 0 && tx_overruns[p]) begin
        if (symbol % 4 != 1)
          tx_at[p].push_back(cycle + ((symbol % 4 == 2) ? 15 : 1));
        if (symbol % 4 == 1 || symbol % 4 == 3)
          tx_at[p].push_back(cycle + 2);
      end else if (tx_at[p].size() > 0 && tx_at[p][0] == cycle) begin
        void'(tx_at[p].pop_front());
        if (!send_tx) begin
          send_tx = 1;
          symbol = tx_overruns[p] ? -1 : tx_symbol[p];
          if (!tx_overruns[p])
            tx_symbol[p]++;
        end
      end
      code = send_tx ? next_code(p, symbol) : int'(random32()[7:0]);
      tx_valid[p] = send_tx;
      tx_code[p] = 8'(code);
      if (send_tx)
        tx_last[p] = cycle;

      drove_tx[p] = send_tx;
      drove_code[p] = code;
      drove_symbol[p] = symbol;
      drove_error[p] = send_error;
      drove_error_value[p] = error_value;
    end
    scan_in = 19'(random32());
  endfunction

  function automatic int echo_of(int p);
    window_t w;
    longint sum;
    w = model[p].window_of(model[p].history.size() - 1);
    sum = 0;
    for (int e = 0; e < echo_term[p].size(); e++)
      sum += longint'(echo_gain[p][e]) * longint'(term_product(echo_term[p][e], w));
    return int'(sum >>> 10);
  endfunction

  function automatic void strobe_in(int p, longint cycle, int code, int symbol);
    expect_t item;
    int replica;
    bit known;

    if (rst_edges == 0)
      return;
    // In test mode rst_n reaches the flops directly, so no strobe after the release is in doubt.
    if (rst_edges <= (scan_mode ? 0 : 4)) begin
      // The core may or may not have left reset for this strobe. Its replica, if any, is 0, because every
      // port is disabled after reset.
      model[p].window_known = 0;
      model[p].has_last = 0;
      item.tx_cycle = cycle;
      item.value = 0;
      item.known = !model[p].enable;
      item.optional = 1;
      item.symbol = -1;
      item.echo = 0;
      item.logged = 0;
      expected[p].push_back(item);
      return;
    end
    if (settings_busy[p] && settings_since[p] < cycle)
      fail($sformatf("bench: port %0d strobe while a settings write is in flight", p));
    if (!model[p].transmit(cycle, sext(code, 8), err_lag, replica, known))
      return;

    if (score_record[p]) begin
      record_error[p].push_back(last_pin_error[p]);
      record_window[p].push_back(model[p].window_of(model[p].history.size() - 1 - err_lag));
    end

    item.tx_cycle = cycle;
    item.value = replica;
    item.known = known && !replica_open[p];
    item.optional = 0;
    item.symbol = symbol;
    item.echo = (error_mode[p] == ERROR_LOOP) ? echo_of(p) : 0;
    item.logged = replica_open[p];

    if (code_mode[p] == CODE_VECTOR && symbol >= 0) begin
      int file_value;
      file_value = sext(vector_data[p][symbol][13:0], 14);
      if (known && file_value != replica) begin
        model_vector_mismatches++;
        if (model_vector_mismatches <= 5)
          note($sformatf("port %0d symbol %0d: own model gives %0d, vector file %0d", p, symbol, replica, file_value));
      end
      item.value = file_value;
      item.known = 1;
    end
    expected[p].push_back(item);

    if (symbol >= 0 && symbol != error_skip[p]) begin
      if (error_mode[p] == ERROR_VECTOR)
        plan_error(p, cycle + LATENCY + error_turn[p], sext(vector_data[p][symbol][31:20], 12));
      else if (error_mode[p] == ERROR_CONSTANT)
        plan_error(p, cycle + LATENCY + error_turn[p], error_range[p]);
      else if (error_mode[p] == ERROR_RANDOM) begin
        if (symbol == error_double[p])
          plan_error(p, cycle + LATENCY + error_turn[p] - 5, random_range(-error_range[p], error_range[p]));
        plan_error(p, cycle + LATENCY + error_turn[p], random_range(-error_range[p], error_range[p]));
      end
    end
  endfunction

  function automatic void evaluate_interval();
    for (int p = 0; p < 4; p++) begin
      if (drove_error[p] && rst_edges > 0) begin
        model[p].error_in(sext(drove_error_value[p], 12));
        last_pin_error[p] = sext(drove_error_value[p], 12);
      end
      if (drove_tx[p])
        strobe_in(p, drove_cycle, drove_code[p], drove_symbol[p]);
      drove_tx[p] = 0;
      drove_error[p] = 0;
    end
  endfunction

  function automatic void sample_core(longint cycle);
    for (int p = 0; p < 4; p++) begin
      bit valid;
      int data;
      valid = rep_valid[p];
      data = sext(rep_data[p], 14);
      if (!checking)
        continue;
      if (!rst_n) begin
        if (valid)
          fail($sformatf("port %0d replica strobe during core reset", p));
        continue;
      end
      while (expected[p].size() > 0 && expected[p][0].optional && expected[p][0].tx_cycle + LATENCY < cycle)
        void'(expected[p].pop_front());
      if (valid) begin
        expect_t item;
        int latency;
        if (expected[p].size() == 0) begin
          fail($sformatf("port %0d unexpected replica strobe", p));
          continue;
        end
        item = expected[p][0];
        latency = int'(cycle - item.tx_cycle);
        if (item.optional && latency != LATENCY) begin
          fail($sformatf("port %0d unexpected replica strobe after reset", p));
          continue;
        end
        void'(expected[p].pop_front());
        if (!item.optional) begin
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          if (replica_first[p] < 0)
            replica_first[p] = cycle;
          replica_last[p] = cycle;
          replica_count[p]++;
        end
        if (latency != LATENCY)
          fail($sformatf("port %0d replica latency %0d cycles, expected %0d", p, latency, LATENCY));
        if (item.logged)
          replica_log[p].push_back(data);
        if (item.known) begin
          value_checks++;
          if (data != item.value)
            fail($sformatf("port %0d symbol %0d replica %0d, expected %0d", p, item.symbol, data, item.value));
        end
        if (error_mode[p] == ERROR_LOOP && !item.optional && item.symbol != error_skip[p]) begin
          int e;
          e = sat(longint'(item.echo) - longint'(data), 12);
          plan_error(p, cycle + error_turn[p], e);
          residual[p].push_back(magnitude16(e));
        end
      end else begin
        while (expected[p].size() > 0 && expected[p][0].tx_cycle + LATENCY + 8 < cycle) begin
          if (!expected[p][0].optional)
            fail($sformatf("port %0d missing replica of the strobe at cycle %0d", p, expected[p][0].tx_cycle));
          void'(expected[p].pop_front());
        end
      end
    end
  endfunction

  initial begin : core_loop
    wait (clocks_on);
    forever begin
      @(posedge clk);
      core_cycle++;
      rst_edges = rst_n ? ((rst_edges < 1000) ? rst_edges + 1 : rst_edges) : 0;
      evaluate_interval();
      #1;
      drive_core(core_cycle);
      #(period_ns - 2.0);
      sample_core(core_cycle);
    end
  end

  // RESETS

  function automatic void core_reset_applied();
    for (int p = 0; p < 4; p++) begin
      expected[p].delete();
      model[p].reset();
    end
    err_lag = 4;
    score_ctrl = 32'h0000_84F0;
    promote_level = 32'h0000_0800;
    score_access = SCORE_REFUSED;
    scorer_running = 0;
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 256; w++)
        score_known[t][w] = 0;
  endfunction

  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_reset_applied();
  endtask

  task automatic release_core_reset();
    rst_n = 1'b1;
  endtask

  // Hold rst_n low for the given time from now; both edges are asynchronous.
  task automatic pulse_core_reset(real length_ns);
    assert_core_reset();
    #(length_ns);
    release_core_reset();
  endtask

  // Assert frst_n now and release it just after the first fclk edge that follows the minimum length.
  task automatic pulse_fabric_reset(real length_ns);
    frst_n = 1'b0;
    #(length_ns);
    @(posedge fclk);
    #0.5;
    frst_n = 1'b1;
  endtask

  always @(negedge fclk)
    if (checking && !frst_n && hreadyout !== 1'b1)
      fail("hreadyout low while frst_n is low");

  // AHB MASTER

  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [2:0]  size;
    bit [15:0] addr;
    bit [31:0] wdata;
    int        hold;
  } ahb_req_t;

  typedef struct {
    bit        done;
    bit        err;
    bit [31:0] rdata;
    int        waits;
    longint    start_cycle;
    longint    end_cycle;
    int        start_edge;       // fclk edge at which the address phase was taken
    bit [15:0] pass_start [4];
    bit [15:0] pass_end [4];
  } ahb_rsp_t;

  bit ahb_busy = 0;
  bit ahb_start_now = 0;        // caller stands just after an fclk edge and wants that cycle

  function automatic ahb_req_t request(bit write, bit [15:0] addr, bit [31:0] wdata = 0);
    ahb_req_t q;
    q.sel = 1;
    q.trans = 2'b10;
    q.write = write;
    q.size = 3'd2;
    q.addr = addr;
    q.wdata = wdata;
    q.hold = 0;
    return q;
  endfunction

  function automatic void bus_idle();
    bit [31:0] noise;
    noise = random32();
    hsel = 1'b0;
    htrans = noise[1:0];
    hwrite = noise[2];
    hsize = noise[5:3];
    haddr = noise[31:16];
  endfunction

  task automatic ahb_run(input ahb_req_t reqs[$], output ahb_rsp_t rsps[$]);
    int count;
    int a;
    int d;
    int hold_count;
    bit first_error;
    bit ready;
    bit response;
    bit [31:0] data;
    ahb_rsp_t blank;

    count = reqs.size();
    rsps.delete();
    blank.done = 0;
    blank.err = 0;
    blank.rdata = '0;
    blank.waits = 0;
    blank.start_cycle = 0;
    blank.end_cycle = 0;
    blank.start_edge = 0;
    for (int p = 0; p < 4; p++) begin
      blank.pass_start[p] = 0;
      blank.pass_end[p] = 0;
    end
    for (int i = 0; i < count; i++)
      rsps.push_back(blank);

    while (ahb_busy)
      @(posedge fclk);
    ahb_busy = 1;
    a = 0;
    d = -1;
    hold_count = 0;
    first_error = 0;
    if (ahb_start_now)
      #0.5;
    else begin
      @(posedge fclk);
      #1;
    end
    ahb_start_now = 0;
    while (a < count || d >= 0) begin
      if (a < count) begin
        hsel = reqs[a].sel;
        htrans = reqs[a].trans;
        hwrite = reqs[a].write;
        hsize = reqs[a].size;
        haddr = reqs[a].addr;
      end else
        bus_idle();
      other_active = 1'b0;
      other_ready = 1'b1;
      if (a < count && d < 0 && reqs[a].hold > 0 && hold_count <= reqs[a].hold) begin
        other_active = 1'b1;
        other_ready = (hold_count == reqs[a].hold);
        hold_count++;
      end
      hwdata = (d >= 0 && reqs[d].write) ? reqs[d].wdata : random32();

      #(FCLK_NS - 2.0);
      if (!frst_n) begin
        bus_idle();
        other_active = 1'b0;
        ahb_busy = 0;
        return;
      end
      ready = hready;
      response = hresp;
      data = hrdata;
      if (other_active && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail("slave not idle while another slave holds the bus");
      if (d >= 0) begin
        if (!ready) begin
          if (response) begin
            if (first_error)
              fail("ERROR response: first cycle longer than one cycle");
            first_error = 1;
          end else if (first_error)
            fail("ERROR response: hresp fell before hreadyout rose");
          rsps[d].waits++;
          if (rsps[d].waits > WAIT_LIMIT) begin
            fail($sformatf("transfer at 0x%04h not answered within %0d fclk cycles", reqs[d].addr, WAIT_LIMIT));
            bus_idle();
            ahb_busy = 0;
            return;
          end
        end else begin
          if (response && !first_error)
            fail($sformatf("ERROR response at 0x%04h without its first cycle", reqs[d].addr));
          if (!response && first_error)
            fail($sformatf("ERROR response at 0x%04h: second cycle without hresp", reqs[d].addr));
          rsps[d].done = 1;
          rsps[d].err = response;
          rsps[d].rdata = data;
          rsps[d].end_cycle = core_cycle;
          for (int p = 0; p < 4; p++)
            rsps[d].pass_end[p] = 16'(model[p].pass_count);
          d = -1;
          first_error = 0;
        end
      end else if (!other_active && (!ready || response))
        fail("hreadyout low or hresp high with no transfer in its data phase");
      if (ready && a < count) begin
        d = a;
        rsps[a].start_cycle = core_cycle;
        rsps[a].start_edge = int'(fabric_cycle + 1);
        for (int p = 0; p < 4; p++)
          rsps[a].pass_start[p] = 16'(model[p].pass_count);
        a++;
        hold_count = 0;
      end
      @(posedge fclk);
      #1;
    end
    bus_idle();
    other_active = 1'b0;
    ahb_busy = 0;
  endtask

  // REGISTER MODEL

  function automatic bit [15:0] part_addr(int p, int cfg);
    return 16'h8000 + 16'(p) * 16'h2000 + 16'(cfg) * 16'd4;
  endfunction

  function automatic bit [15:0] score_addr(int table_index, int word, int half);
    return 16'h4000 + 16'(table_index) * 16'h0800 + 16'(word) * 16'd8 + 16'(half) * 16'd4;
  endfunction

  // Ports whose passes a write can change. A refused write, or one that keeps the value, changes none.
  function automatic bit [3:0] write_reach(ahb_req_t q);
    int p;
    int value;
    int now;
    if (!(q.sel && q.trans[1] && q.write && q.size == 3'd2 && q.addr[1:0] == 2'b00))
      return 4'h0;
    if (q.addr == ERR_LAG_ADDR)
      return (q.wdata[3:0] >= 3 && q.wdata[3:0] <= 8 && int'(q.wdata[3:0]) != err_lag) ? 4'hF : 4'h0;
    if (!q.addr[15] || q.addr[12:2] > 11'(AGE_SHIFT))
      return 4'h0;
    p = int'(q.addr[14:13]);
    case (int'(q.addr[12:2]))
      CTRL: begin
        value = int'(q.wdata[1:0]);
        now = {model[p].adapt, model[p].enable};
      end
      MU: begin
        value = int'(q.wdata[4:0]);
        now = model[p].mu;
      end
      OUT_SHIFT: begin
        value = int'(q.wdata[4:0]);
        now = model[p].out_shift;
      end
      RETIRE_LEVEL: begin
        value = int'(q.wdata[15:0]);
        now = model[p].retire_level;
      end
      RETIRE_AGE: begin
        value = int'(q.wdata[7:0]);
        now = model[p].retire_age;
      end
      default: begin
        value = int'(q.wdata[2:0]);
        now = model[p].age_shift;
      end
    endcase
    return (value != now) ? 4'(1 << p) : 4'h0;
  endfunction

  function automatic bit recent(longint event_cycle, longint now, int window);
    return event_cycle > now - window;
  endfunction

  // The wanted response is 0 for OKAY, 1 for ERROR and 2 for either. An immediate ERROR needs no crossing.
  function automatic void predict(ahb_req_t q, ahb_rsp_t r, output int want, output bit immediate,
                                  output bit [31:0] data, output bit [31:0] care);
    bit [15:0] a;
    a = q.addr;
    want = 0;
    immediate = 0;
    data = '0;
    care = '1;

    if (q.size != 3'd2 || a[1:0] != 2'b00) begin
      want = 1;
      immediate = 1;
      return;
    end

    if (a < 16'h0020) begin
      case (a)
        ID_ADDR:           data = ID_VALUE;
        ERR_LAG_ADDR: begin
          data = 32'(err_lag);
          if (q.write && (q.wdata[3:0] < 3 || q.wdata[3:0] > 8))
            want = 1;
        end
        SCORE_CTRL_ADDR:   data = score_ctrl;
        PROMOTE_ADDR:      data = promote_level;
        SCORE_STATUS_ADDR: care = '0;
        default:           data = '0;
      endcase
      return;
    end

    if (a >= 16'h4000 && a < 16'h6000) begin
      int table_index;
      int word;
      table_index = int'(a[12:11]);
      word = int'(a[10:3]);
      if (score_access == SCORE_REFUSED)
        want = 1;
      else if (score_access == SCORE_EITHER)
        want = 2;
      data = a[2] ? score_word[table_index][word][63:32] : score_word[table_index][word][31:0];
      if (!score_known[table_index][word])
        care = '0;
      return;
    end

    if (a[15]) begin
      int p;
      int cfg;
      port_model m;
      p = int'(a[14:13]);
      cfg = int'(a[12:2]);
      m = model[p];
      if (cfg >= LIST && cfg < LIST + ENTRIES) begin
        int e;
        e = cfg - LIST;
        if (m.enable) begin
          want = 1;
          return;
        end
        if (q.write) begin
          if (m.list_known && m.list_duplicate(e, q.wdata))
            want = 1;
          else if (!m.list_known)
            want = 2;
          return;
        end
        data = m.list_read(e);
        if (!m.list_known)
          care = '0;
        else if (!m.valid[e])
          care = 32'hBFFF_FFFF;
        return;
      end
      if (cfg >= BANK && cfg < BANK + BANK_SIZE) begin
        if (m.enable) begin
          want = 1;
          return;
        end
        data = m.bank[cfg - BANK];
        if (!m.bank_known[cfg - BANK] || !m.list_known)
          care = '0;
        return;
      end
      case (cfg)
        CTRL:         data = {30'b0, m.adapt, m.enable};
        MU:           data = 32'(m.mu);
        OUT_SHIFT:    data = 32'(m.out_shift);
        RETIRE_LEVEL: data = 32'(m.retire_level);
        RETIRE_AGE:   data = 32'(m.retire_age);
        AGE_SHIFT:    data = 32'(m.age_shift);
        STATUS: begin
          data = {13'b0, m.lanes_with_room(), 5'b0, 7'(m.active_count()), 1'b0, m.saturated, 1'b0, m.overrun};
          care[1] = !recent(m.last_cycle, r.start_cycle, 48) || !m.has_last;
          care[2] = m.saturated_known && !recent(m.clip_cycle, r.start_cycle, LATENCY + 4);
          if (!m.list_known || recent(m.list_change_cycle, r.start_cycle, 64)) begin
            care[10:4] = '0;
            care[18:16] = '0;
          end
        end
        PASS_COUNT: begin
          // checked as a range in judge
          care = '0;
        end
        default: want = 1;
      endcase
      return;
    end

    want = 1;
    immediate = 1;
  endfunction

  function automatic void apply_write(ahb_req_t q, ahb_rsp_t r);
    bit [15:0] a;
    a = q.addr;
    if (a == ERR_LAG_ADDR)
      err_lag = int'(q.wdata[3:0]);
    else if (a == SCORE_CTRL_ADDR) begin
      score_ctrl = q.wdata & 32'h0000_FFF1;
      if (q.wdata[0]) begin
        scorer_running = 1;
        score_access = SCORE_REFUSED;
      end else if (scorer_running)
        score_access = SCORE_EITHER;
      scorer_reach();
    end else if (a == PROMOTE_ADDR)
      promote_level = q.wdata & 32'h0000_7FFF;
    else if (a >= 16'h4000 && a < 16'h6000) begin
      int table_index;
      int word;
      table_index = int'(a[12:11]);
      word = int'(a[10:3]);
      if (a[2])
        score_word[table_index][word][63:32] = q.wdata;
      else
        score_word[table_index][word][31:0] = q.wdata;
    end else if (a[15]) begin
      int p;
      int cfg;
      p = int'(a[14:13]);
      cfg = int'(a[12:2]);
      case (cfg)
        CTRL: begin
          model[p].enable = q.wdata[0];
          model[p].adapt = q.wdata[1];
          scorer_reach();
        end
        MU:           model[p].mu = int'(q.wdata[4:0]);
        OUT_SHIFT:    model[p].out_shift = int'(q.wdata[4:0]);
        RETIRE_LEVEL: model[p].retire_level = int'(q.wdata[15:0]);
        RETIRE_AGE:   model[p].retire_age = int'(q.wdata[7:0]);
        AGE_SHIFT:    model[p].age_shift = int'(q.wdata[2:0]);
        STATUS: begin
          if (q.wdata[0])
            model[p].overrun = 0;
          // A clip whose replica may leave while the write crosses can set the flag again.
          if (q.wdata[2]) begin
            model[p].saturated_known = !recent(model[p].clip_cycle, r.start_cycle, LATENCY + 4);
            model[p].saturated = 0;
          end
        end
        default: begin
          if (cfg >= LIST && cfg < LIST + ENTRIES)
            model[p].list_write(cfg - LIST, q.wdata);
          else if (cfg >= BANK && cfg < BANK + BANK_SIZE) begin
            model[p].bank[cfg - BANK] = q.wdata;
            model[p].bank_known[cfg - BANK] = 1;
          end
        end
      endcase
    end
  endfunction

  // The scorer can write the list of every enabled port in PORT_MASK while it runs.
  function automatic void scorer_reach();
    if (!scorer_running)
      return;
    for (int p = 0; p < 4; p++)
      if (score_ctrl[4 + p] && model[p].enable && model[p].list_known) begin
        model[p].list_known = 0;
        model[p].unknown_updated = 0;
      end
  endfunction

  function automatic void judge(ahb_req_t q, ahb_rsp_t r, string tag);
    int want;
    bit immediate;
    bit [31:0] data;
    bit [31:0] care;

    if (!r.done) begin
      fail($sformatf("%s: transfer at 0x%04h did not complete", tag, q.addr));
      return;
    end
    if (!(q.sel && q.trans[1])) begin
      if (r.err || r.waits != 0)
        fail($sformatf("%s: IDLE, BUSY or unselected transfer not answered OKAY without wait", tag));
      return;
    end
    predict(q, r, want, immediate, data, care);
    if (want == 0 && r.err)
      fail($sformatf("%s: %s 0x%04h answered ERROR, expected OKAY", tag, q.write ? "write" : "read", q.addr));
    if (want == 1 && !r.err)
      fail($sformatf("%s: %s 0x%04h answered OKAY, expected ERROR", tag, q.write ? "write" : "read", q.addr));
    if (r.err && immediate && r.waits != 1)
      fail($sformatf("%s: ERROR at 0x%04h after %0d wait states, expected none", tag, q.addr, r.waits - 1));
    if (!r.err && !q.write) begin
      if (((r.rdata ^ data) & care) != 0)
        fail($sformatf("%s: read 0x%04h gave 0x%08h, expected 0x%08h (mask 0x%08h)", tag, q.addr, r.rdata, data, care));
      if (q.addr[15] && q.addr[12:2] == 11'(PASS_COUNT)) begin
        int p;
        bit [15:0] low;
        bit [15:0] span;
        p = int'(q.addr[14:13]);
        low = r.pass_start[p] - 16'd1;
        span = r.pass_end[p] - low;
        if (r.rdata[31:16] != 0 || (r.rdata[15:0] - low) > span)
          fail($sformatf("%s: PASS_COUNT of port %0d read %0d, expected %0d to %0d",
                         tag, p, r.rdata, low, r.pass_end[p]));
      end
    end
    if (!r.err && q.write)
      apply_write(q, r);
  endfunction

  // One process runs every transfer, so that the master and the register model exist once.
  localparam int UNCHECKED = 0;
  localparam int CHECKED = 1;
  localparam int MUST_PASS = 2;    // OKAY expected, data not predicted

  ahb_req_t  server_reqs[$];
  ahb_rsp_t  server_rsps[$];
  string     server_tag;
  int        server_judge;
  bit        server_single;
  bit        single_write;
  bit [15:0] single_addr;
  bit [31:0] single_data;
  bit [31:0] single_rdata;
  bit        server_pending = 0;

  initial begin : ahb_server
    forever begin
      bit [3:0] reach;
      wait (server_pending);
      if (server_single) begin
        server_reqs.delete();
        server_reqs.push_back(request(single_write, single_addr, single_data));
      end
      reach = 0;
      if (server_judge == CHECKED)
        foreach (server_reqs[i])
          reach |= write_reach(server_reqs[i]);
      for (int p = 0; p < 4; p++)
        if (reach[p]) begin
          settings_busy[p] = 1;
          settings_since[p] = core_cycle + 1;
        end
      ahb_run(server_reqs, server_rsps);
      for (int p = 0; p < 4; p++)
        if (reach[p])
          settings_busy[p] = 0;
      foreach (server_reqs[i])
        if (server_judge == CHECKED)
          judge(server_reqs[i], server_rsps[i], server_tag);
        else if (server_judge == MUST_PASS && (!server_rsps[i].done || server_rsps[i].err))
          fail($sformatf("%s: %s 0x%04h %s", server_tag, server_reqs[i].write ? "write" : "read", server_reqs[i].addr,
                         server_rsps[i].done ? "answered ERROR" : "did not complete"));
      single_rdata = server_rsps[0].rdata;
      server_pending = 0;
    end
  end

  task automatic serve(input ahb_req_t reqs[$], output ahb_rsp_t rsps[$], input int checked, input string tag);
    wait (!server_pending);
    server_reqs = reqs;
    server_tag = tag;
    server_judge = checked;
    server_single = 0;
    server_pending = 1;
    wait (!server_pending);
    rsps = server_rsps;
  endtask

  task automatic access(bit write, bit [15:0] addr, bit [31:0] data, int checked, string tag);
    wait (!server_pending);
    single_write = write;
    single_addr = addr;
    single_data = data;
    server_tag = tag;
    server_judge = checked;
    server_single = 1;
    server_pending = 1;
    wait (!server_pending);
  endtask

  task automatic transfers(input ahb_req_t reqs[$], output ahb_rsp_t rsps[$], input string tag = "ahb");
    serve(reqs, rsps, CHECKED, tag);
  endtask

  // transfers without prediction
  task automatic bus(input ahb_req_t reqs[$], output ahb_rsp_t rsps[$]);
    serve(reqs, rsps, UNCHECKED, "");
  endtask

  task automatic wr(bit [15:0] addr, bit [31:0] data, input string tag = "write");
    access(1, addr, data, CHECKED, tag);
  endtask

  task automatic check_read(bit [15:0] addr, input string tag = "read");
    access(0, addr, 0, CHECKED, tag);
  endtask

  task automatic raw_read(bit [15:0] addr, output bit [31:0] data, input string tag = "read");
    access(0, addr, 0, MUST_PASS, tag);
    data = single_rdata;
  endtask

  task automatic raw(bit write, bit [15:0] addr, bit [31:0] wdata, output ahb_rsp_t r);
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    reqs.push_back(request(write, addr, wdata));
    bus(reqs, rsps);
    r = rsps[0];
  endtask

  // SEQUENCING

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_fabric(int count);
    repeat (count) @(posedge fclk);
  endtask

  task automatic wait_quiet();
    int bound;
    bound = 0;
    while (bound < 400) begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 4; p++)
        if (expected[p].size() > 0 || tx_on[p])
          busy = 1;
      if (!busy)
        break;
      wait_cycles(1);
      bound++;
    end
    wait_cycles(40);
  endtask

  task automatic wait_cleared(input string tag = "clear");
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      raw_read(SCORE_STATUS_ADDR, status, tag);
      polls++;
    end while (!status[0] && polls < 60);
    if (!status[0])
      fail($sformatf("%s: CLEARED not set", tag));
    score_access = SCORE_OPEN;
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < 256; w++) begin
        score_word[t][w] = '0;
        score_known[t][w] = 1;
      end
  endtask

  task automatic wait_stopped(input string tag = "stop");
    bit [31:0] status;
    int polls;
    polls = 0;
    do begin
      raw_read(SCORE_STATUS_ADDR, status, tag);
      polls++;
    end while (!status[1] && polls < 200);
    if (!status[1])
      fail($sformatf("%s: STOPPED not set", tag));
    scorer_running = 0;
    score_access = SCORE_OPEN;
    for (int t = 0; t < 4; t++)
      for (int w = 0; w < WORDS; w++)
        score_known[t][w] = 0;
  endtask

  function automatic void start_traffic(int p, int codes, int errors_from, int turn);
    code_mode[p] = codes;
    error_mode[p] = errors_from;
    error_turn[p] = turn;
    tx_interval[p] = SYMBOL;
    tx_next[p] = core_cycle + 3;
    tx_limit[p] = -1;
    tx_on[p] = 1;
  endfunction

  task automatic pause_traffic(int p);
    tx_on[p] = 0;
    while (expected[p].size() > 0 || error_plan[p].size() > 0)
      wait_cycles(1);
    wait_cycles(8);
  endtask

  task automatic resume_traffic(int p);
    tx_interval[p] = SYMBOL;
    tx_next[p] = core_cycle + 3;
    tx_on[p] = 1;
  endtask

  function automatic void set_echo(int p, int term, int gain);
    echo_term[p].push_back(term);
    echo_gain[p].push_back(gain);
  endfunction

  // Wait for the next transmit strobe of port p, then for the given number of cycles.
  task automatic after_strobe(int p, int cycles);
    longint seen;
    seen = tx_last[p];
    while (tx_last[p] == seen)
      wait_cycles(1);
    wait_cycles(cycles);
  endtask

  // Read a whole list and its bank words back into the model, with the port disabled.
  task automatic model_sync(int p);
    bit [31:0] word;
    for (int e = 0; e < ENTRIES; e++) begin
      raw_read(part_addr(p, LIST + e), word, "list read-back");
      model[p].valid[e] = word[31];
      model[p].fresh_entry[e] = word[30];
      model[p].entry[e] = word & 32'h1FFF_00FF;
    end
    for (int e = 0; e < ENTRIES; e++)
      if (model[p].valid[e]) begin
        int address;
        address = (e / 16) * 256 + int'(model[p].entry[e][7:0]);
        raw_read(part_addr(p, BANK + address), word, "bank read-back");
        model[p].bank[address] = word;
        model[p].bank_known[address] = 1;
      end
    model[p].list_known = 1;
    model[p].coefficients_known = 1;
    model[p].list_change_cycle = -1000;
  endtask

  // An entry that the scorer wrote must hold the delays of the term at its lane and address.
  function automatic bit entry_is_term(int lane, bit [31:0] word);
    term_t term;
    int t;
    t = int'(word[7:0]) * LANES + lane;
    if (t >= TERMS)
      return 0;
    term = term_of(t);
    return word[28] == term.order && word[27:24] == term.i && word[23:20] == term.j && word[19:16] == term.k;
  endfunction

  function automatic bit [31:0] entry_word(int t);
    return list_word(t, 1, 0);
  endfunction

  // First word from start on that no valid entry of the lane holds
  function automatic int free_word(int p, int lane, int start);
    for (int n = 0; n < WORDS - 1; n++) begin
      int word;
      bit used;
      word = (start + n) % (WORDS - 1);
      used = 0;
      for (int other = lane * 16; other < lane * 16 + 16; other++)
        if (model[p].valid[other] && int'(model[p].entry[other][7:0]) == word)
          used = 1;
      if (!used)
        return word;
    end
    return -1;
  endfunction

  task automatic put_entry(int p, int e, int t, bit [31:0] bank_word, bit write_bank = 1);
    wr(part_addr(p, LIST + e), entry_word(t), "list setup");
    if (write_bank)
      wr(part_addr(p, BANK + (e / 16) * 256 + t / LANES), bank_word, "bank setup");
  endtask

  // BRING-UP

  task automatic start_clocks();
    clk_offset_ns = 1.3 + 0.37 * real'(seed % 7);
    fclk_offset_ns = 4.1 + 1.13 * real'(seed % 11);
    clocks_on = 1;
  endtask

  // Both resets before the first clock edge, released in the usual order.
  task automatic bring_up();
    #0.2;
    rst_n = 1'b0;
    frst_n = 1'b0;
    core_reset_applied();
    #(120.1);
    checking = 1;
    @(posedge fclk);
    #0.5;
    frst_n = 1'b1;
    #(13.7);
    rst_n = 1'b1;
    wait_fabric(4);
    wait_cleared("bring-up");
  endtask

  task automatic full_reset();
    wait_quiet();
    for (int p = 0; p < 4; p++) begin
      tx_on[p] = 0;
      error_plan[p].delete();
      echo_term[p].delete();
      echo_gain[p].delete();
      residual[p].delete();
      error_mode[p] = ERROR_NONE;
      error_skip[p] = -1;
      error_double[p] = -1;
    end
    wait_cycles(4);
    #(2.3);
    fork
      pulse_core_reset(80.0);
      pulse_fabric_reset(40.0);
    join
    wait_fabric(4);
    wait_cleared("reset between tests");
  endtask

  // VECTOR CASES

  bit [47:0] case_writes [4096];
  bit [39:0] case_symbols [VECTOR_DEPTH];
  bit [31:0] case_list [260];
  bit [31:0] case_banks [260];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  // TURN from the comment lines at the top of the writes file, -1 when absent
  function automatic int case_turn(string path);
    int fd;
    int value;
    string line;
    value = -1;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    while (!$feof(fd)) begin
      if ($fgets(line, fd) == 0)
        break;
      if (line.len() < 2 || line.substr(0, 1) != "//")
        break;
      for (int i = 2; i + 4 <= line.len(); i++)
        if (line.substr(i, i + 3) == "TURN")
          void'($sscanf(line.substr(i + 4, line.len() - 1), "%d", value));
    end
    $fclose(fd);
    return value;
  endfunction

  task automatic run_case(string name);
    string base;
    int turn;
    int count;
    bit driven [4];
    int bound;
    bit [31:0] data;

    base = {case_dir, "/", name};
    if (!file_exists({base, ".writes.hex"}) || !file_exists({base, ".list.hex"})) begin
      fail($sformatf("case %s: vector files missing", name));
      return;
    end
    turn = case_turn({base, ".writes.hex"});
    if (turn_arg >= 0 && turn >= 0 && turn != turn_arg)
      fail($sformatf("case %s: TURN %0d in the file, %0d as plusarg", name, turn, turn_arg));
    if (turn < 0)
      turn = turn_arg;
    if (turn < 0) begin
      fail($sformatf("case %s: no TURN given", name));
      turn = 16 * 4 - LATENCY;
    end

    // writes, all ports disabled
    for (int i = 0; i < 4096; i++)
      case_writes[i] = '1;
    $readmemh({base, ".writes.hex"}, case_writes);
    count = 0;
    while (count < 4096 && case_writes[count] != 48'hFFFF_FFFF_FFFF)
      count++;
    for (int i = 0; i < count; i++)
      wr(case_writes[i][47:32], case_writes[i][31:0], {name, " writes"});

    // symbols
    for (int p = 0; p < 4; p++) begin
      string path;
      path = $sformatf("%s.p%0d.hex", base, p);
      driven[p] = file_exists(path);
      vector_length[p] = 0;
      if (!driven[p])
        continue;
      for (int n = 0; n < VECTOR_DEPTH; n++)
        case_symbols[n] = '1;
      $readmemh(path, case_symbols);
      while (vector_length[p] < VECTOR_DEPTH && case_symbols[vector_length[p]] != 40'hFF_FFFF_FFFF) begin
        vector_data[p][vector_length[p]] = case_symbols[vector_length[p]];
        vector_length[p]++;
      end
      if (vector_length[p] == VECTOR_DEPTH)
        fail($sformatf("case %s port %0d: no end line within %0d symbols", name, p, VECTOR_DEPTH));
    end

    bound = 0;
    for (int p = 0; p < 4; p++)
      if (driven[p]) begin
        code_mode[p] = CODE_VECTOR;
        error_mode[p] = ERROR_VECTOR;
        error_turn[p] = turn;
        tx_symbol[p] = 0;
        tx_limit[p] = vector_length[p];
        tx_interval[p] = SYMBOL;
        if (vector_length[p] > bound)
          bound = vector_length[p];
      end
    wait_cycles(1);
    #0.1;
    for (int p = 0; p < 4; p++)
      if (driven[p] && vector_length[p] > 0) begin
        tx_next[p] = core_cycle + 4;
        tx_on[p] = 1;
      end
    wait_cycles(bound * SYMBOL + LATENCY + 12);
    for (int p = 0; p < 4; p++) begin
      if (tx_on[p] || expected[p].size() > 0)
        fail($sformatf("case %s port %0d: traffic not finished", name, p));
      tx_on[p] = 0;
    end
    wait_cycles(48);

    // status while still enabled
    for (int i = 0; i < 260; i++)
      case_list[i] = '1;
    $readmemh({base, ".list.hex"}, case_list);
    for (int p = 0; p < 4; p++) begin
      int active;
      active = 0;
      for (int e = 0; e < ENTRIES; e++)
        active += int'(case_list[p * ENTRIES + e][31]);
      raw_read(part_addr(p, STATUS), data, {name, " status"});
      if (int'(data[10:4]) != active)
        fail($sformatf("case %s port %0d: ACTIVE %0d, expected %0d", name, p, data[10:4], active));
      if (data[0])
        fail($sformatf("case %s port %0d: OVERRUN set", name, p));
      if (model[p].saturated_known && data[2] != model[p].saturated)
        fail($sformatf("case %s port %0d: SATURATED %0d, expected %0d", name, p, data[2], model[p].saturated));
      raw_read(part_addr(p, PASS_COUNT), data, {name, " pass count"});
      if (data != 32'(vector_length[p]))
        fail($sformatf("case %s port %0d: PASS_COUNT %0d, expected %0d", name, p, data, vector_length[p]));
    end

    // lists and banks after disabling
    for (int p = 0; p < 4; p++)
      if (model[p].enable)
        wr(part_addr(p, CTRL), {30'b0, model[p].adapt, 1'b0}, {name, " disable"});
    for (int i = 0; i < 4 * ENTRIES; i++) begin
      int p;
      int e;
      p = i / ENTRIES;
      e = i % ENTRIES;
      raw_read(part_addr(p, LIST + e), data, {name, " list"});
      if (data != case_list[i])
        fail($sformatf("case %s port %0d lane %0d entry %0d: LIST 0x%08h, expected 0x%08h",
                       name, p, e / 16, e % 16, data, case_list[i]));
      if (model[p].list_known && model[p].list_read(e) != case_list[i] && !(model[p].retired[e] && !case_list[i][31]))
        note($sformatf("case %s port %0d entry %0d: own model LIST 0x%08h, file 0x%08h",
                       name, p, e, model[p].list_read(e), case_list[i]));
    end
    if (file_exists({base, ".banks.hex"})) begin
      int line;
      for (int i = 0; i < 260; i++)
        case_banks[i] = '0;
      $readmemh({base, ".banks.hex"}, case_banks);
      line = 0;
      for (int i = 0; i < 4 * ENTRIES; i++)
        if (case_list[i][31]) begin
          int p;
          int lane;
          int address;
          p = i / ENTRIES;
          lane = (i % ENTRIES) / 16;
          address = lane * 256 + int'(case_list[i][7:0]);
          // a word under a NEW entry has not been written by the partition yet
          if (!case_list[i][30]) begin
            raw_read(part_addr(p, BANK + address), data, {name, " bank"});
            if (data != case_banks[line])
              fail($sformatf("case %s port %0d bank %0d word %0d: 0x%08h, expected 0x%08h",
                             name, p, lane, case_list[i][7:0], data, case_banks[line]));
            if (model[p].bank_known[address] && model[p].bank[address] != case_banks[line])
              note($sformatf("case %s port %0d bank %0d word %0d: own model 0x%08h, file 0x%08h",
                             name, p, lane, case_list[i][7:0], model[p].bank[address], case_banks[line]));
          end
          line++;
        end
    end
    if (model_vector_mismatches > 0)
      note($sformatf("case %s: own model differs from the vector file in %0d replicas", name, model_vector_mismatches));
    $display("bench: case %s done, %0d replicas compared", name, value_checks);
  endtask

  task automatic test_workload();
    real interval_sum;
    int ports;
    int interval;
    run_case("workload");
    interval_sum = 0.0;
    ports = 0;
    for (int p = 0; p < 4; p++)
      if (replica_count[p] > 1) begin
        interval_sum += real'(replica_last[p] - replica_first[p]) / real'(replica_count[p] - 1);
        ports++;
      end
    if (ports == 0) begin
      fail("workload: no replicas");
      return;
    end
    interval = int'(interval_sum / real'(ports));
    $display("FIGURE replica_interval_cycles %0d", interval);
    if (interval_sum / real'(ports) != 16.0)
      fail($sformatf("workload: replica interval %f cycles, expected 16", interval_sum / real'(ports)));
    if (latency_max > 36)
      fail($sformatf("workload: latency %0d cycles, over 36", latency_max));
    if (latency_max != latency_min)
      fail($sformatf("workload: latency from %0d to %0d cycles, not equal", latency_min, latency_max));
    for (int p = 0; p < 4; p++)
      if (model[p].saturated || !model[p].saturated_known)
        fail($sformatf("workload: port %0d replica clipped, SATURATED %s", p, model[p].saturated_known ? "set" : "unknown"));
  endtask

  // AHB REGISTER MAP

  int        unmapped_words [7] = '{'h008, 'h03F, 'h070, 'h07F, 'h080, 'h3FF, 'h700};
  int        score_words [6] = '{0, 1, 119, 221, 222, 255};
  int        score_reads [7] = '{0, 1, 2, 119, 221, 222, 255};
  bit [15:0] unmapped_addresses [7] = '{16'h0020, 16'h0100, 16'h1000, 16'h2000, 16'h3FFC, 16'h6000, 16'h7FFC};

  task automatic test_ahb();
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    ahb_req_t q;
    bit [31:0] data;

    // accesses during the clear after a core reset
    wait_cycles(3);
    #2.9;
    pulse_core_reset(80.0);
    wait_fabric(6);
    raw_read(SCORE_STATUS_ADDR, data, "status during clear");
    if (data[0])
      fail("CLEARED set before the clear can have finished");
    check_read(score_addr(1, 7, 0), "score table during clear");
    wr(score_addr(2, 7, 1), 32'h1111_2222, "score table during clear");
    wait_cleared("ahb");
    raw_read(SCORE_STATUS_ADDR, data, "status after clear");
    if (data != 32'h0000_0003)
      fail($sformatf("SCORE_STATUS 0x%08h after the clear, expected 0x00000003", data));

    // global registers
    check_read(ID_ADDR, "ID");
    wr(ID_ADDR, 32'hFFFF_FFFF, "ID write");
    check_read(ID_ADDR, "ID");
    check_read(ERR_LAG_ADDR, "ERR_LAG reset");
    for (int v = 3; v <= 8; v++) begin
      wr(ERR_LAG_ADDR, 32'hFFFF_FFF0 | 32'(v), "ERR_LAG write");
      check_read(ERR_LAG_ADDR, "ERR_LAG");
    end
    for (int v = 0; v < 16; v++)
      if (v < 3 || v > 8) begin
        wr(ERR_LAG_ADDR, 32'(v), "ERR_LAG refused");
        check_read(ERR_LAG_ADDR, "ERR_LAG unchanged");
      end
    wr(ERR_LAG_ADDR, 32'd4, "ERR_LAG");
    check_read(SCORE_CTRL_ADDR, "SCORE_CTRL reset");
    wr(SCORE_CTRL_ADDR, 32'hFFFF_FFFE, "SCORE_CTRL");
    check_read(SCORE_CTRL_ADDR, "SCORE_CTRL");
    wr(SCORE_CTRL_ADDR, 32'h0000_84F0, "SCORE_CTRL");
    check_read(PROMOTE_ADDR, "PROMOTE_LEVEL reset");
    wr(PROMOTE_ADDR, 32'hFFFF_FFFF, "PROMOTE_LEVEL");
    check_read(PROMOTE_ADDR, "PROMOTE_LEVEL");
    wr(PROMOTE_ADDR, 32'h1234_5678, "PROMOTE_LEVEL");
    check_read(PROMOTE_ADDR, "PROMOTE_LEVEL");
    wr(SCORE_STATUS_ADDR, 32'hFFFF_FFFF, "SCORE_STATUS write");
    raw_read(SCORE_STATUS_ADDR, data, "SCORE_STATUS");
    if (data != 32'h0000_0003)
      fail($sformatf("SCORE_STATUS 0x%08h after a write, expected 0x00000003", data));
    for (int a = 16'h14; a < 16'h20; a += 4) begin
      check_read(16'(a), "reserved global word");
      wr(16'(a), 32'hFFFF_FFFF, "reserved global word");
      check_read(16'(a), "reserved global word");
    end

    // partition windows
    for (int p = 0; p < 4; p++) begin
      for (int cfg = CTRL; cfg <= PASS_COUNT; cfg++)
        check_read(part_addr(p, cfg), "partition reset value");
      check_read(part_addr(p, LIST + 17), "LIST reset value");
    end
    for (int p = 0; p < 4; p++) begin
      for (int cfg = MU; cfg <= AGE_SHIFT; cfg++) begin
        wr(part_addr(p, cfg), 32'hFFFF_FFFF, "partition register ones");
        check_read(part_addr(p, cfg), "partition register ones");
        wr(part_addr(p, cfg), 32'h5555_5555 ^ 32'(cfg), "partition register pattern");
        check_read(part_addr(p, cfg), "partition register pattern");
      end
      wr(part_addr(p, MU), 10, "MU");
      wr(part_addr(p, OUT_SHIFT), 10, "OUT_SHIFT");
      wr(part_addr(p, RETIRE_LEVEL), 4, "RETIRE_LEVEL");
      wr(part_addr(p, RETIRE_AGE), 64, "RETIRE_AGE");
      wr(part_addr(p, AGE_SHIFT), 4, "AGE_SHIFT");
      wr(part_addr(p, STATUS), 32'hFFFF_FFFF, "STATUS write");
      check_read(part_addr(p, STATUS), "STATUS");
      wr(part_addr(p, PASS_COUNT), 32'hFFFF_FFFF, "PASS_COUNT write");
      check_read(part_addr(p, PASS_COUNT), "PASS_COUNT");
      foreach (unmapped_words[i]) begin
        int cfg;
        cfg = unmapped_words[i];
        check_read(part_addr(p, cfg), "unmapped partition word");
        wr(part_addr(p, cfg), 32'hFFFF_FFFF, "unmapped partition word");
      end

      // LIST fields and duplicate addresses, in every lane
      wr(part_addr(p, LIST + 37), 32'hFFFF_FFFF, "LIST ones");
      check_read(part_addr(p, LIST + 37), "LIST ones");
      wr(part_addr(p, LIST + 37), 32'h7FFF_FFFF, "LIST free");
      check_read(part_addr(p, LIST + 37), "LIST free");
      for (int lane = 0; lane < LANES; lane++) begin
        int first;
        int second;
        bit [31:0] address;
        first = lane * 16 + (p + 3 * lane) % 16;
        second = lane * 16 + (p + 3 * lane + 7) % 16;
        address = 32'(8'h12 + 8'(p));
        wr(part_addr(p, LIST + first), 32'h8123_0000 | address, "LIST entry");
        check_read(part_addr(p, LIST + first), "LIST entry");
        wr(part_addr(p, LIST + second), 32'h8345_0000 | address, "LIST duplicate");
        check_read(part_addr(p, LIST + second), "LIST after duplicate");
        wr(part_addr(p, LIST + first), 32'h9167_0000 | address, "LIST rewrite of the same entry");
        check_read(part_addr(p, LIST + first), "LIST rewritten");
        wr(part_addr(p, LIST + second), 32'h0345_0000 | address, "LIST invalid with the same address");
        wr(part_addr(p, LIST + first), 32'h0000_0000, "LIST free");
        wr(part_addr(p, LIST + second), 32'h9345_0000 | address, "LIST after freeing");
        check_read(part_addr(p, LIST + second), "LIST after freeing");
      end
      for (int e = 0; e < ENTRIES; e += 5)
        check_read(part_addr(p, LIST + e), "LIST");

      // every entry takes a valid address and then the same address again
      reqs.delete();
      for (int e = 0; e < ENTRIES; e++)
        reqs.push_back(request(1, part_addr(p, LIST + e), 32'h8000_0000 | (32'(e % 16) << 24) | 32'(e + 30)));
      for (int e = 0; e < ENTRIES; e++)
        reqs.push_back(request(1, part_addr(p, LIST + e), 32'h9000_0000 | (32'(15 - e % 16) << 20) | 32'(e + 30)));
      transfers(reqs, rsps, "LIST rewrite of every entry");
      check_read(part_addr(p, LIST + p * 11), "LIST rewritten");
      reqs.delete();
      for (int e = 0; e < ENTRIES; e++)
        reqs.push_back(request(1, part_addr(p, LIST + e), 32'h0));
      transfers(reqs, rsps, "LIST clear");

      // BANK words
      for (int b = 0; b < LANES; b++) begin
        wr(part_addr(p, BANK + b * 256), 32'hA5A5_0000 | 32'(b), "BANK");
        wr(part_addr(p, BANK + b * 256 + 255), 32'h5A5A_FFFF ^ 32'(b), "BANK");
      end
      for (int b = 0; b < LANES; b++) begin
        check_read(part_addr(p, BANK + b * 256), "BANK");
        check_read(part_addr(p, BANK + b * 256 + 255), "BANK");
      end

      // LIST and BANK refused while enabled
      wr(part_addr(p, CTRL), 32'hFFFF_FFFD, "CTRL enable");
      check_read(part_addr(p, CTRL), "CTRL");
      check_read(part_addr(p, LIST + 3), "LIST while enabled");
      wr(part_addr(p, LIST + 3), 32'h8000_0001, "LIST while enabled");
      check_read(part_addr(p, BANK + 3), "BANK while enabled");
      wr(part_addr(p, BANK + 3), 32'h1234_5678, "BANK while enabled");
      wr(part_addr(p, CTRL), 32'hFFFF_FFFE, "CTRL disable");
      check_read(part_addr(p, CTRL), "CTRL");
      check_read(part_addr(p, LIST + 3), "LIST after disable");
    end

    // score tables
    for (int t = 0; t < 4; t++)
      foreach (score_words[i]) begin
        int w;
        w = score_words[i];
        wr(score_addr(t, w, 0), 32'h1000_0000 * 32'(t + 1) + 32'(w), "score word");
        wr(score_addr(t, w, 1), 32'hC0DE_0000 ^ (32'(t) << 8) ^ 32'(w), "score word");
      end
    for (int t = 0; t < 4; t++)
      foreach (score_reads[i]) begin
        int w;
        w = score_reads[i];
        check_read(score_addr(t, w, 0), "score word");
        check_read(score_addr(t, w, 1), "score word");
      end
    wr(SCORE_CTRL_ADDR, 32'h0000_84F1, "RUN");
    raw_read(SCORE_STATUS_ADDR, data, "status while running");
    if (data[1])
      fail("STOPPED set while RUN is 1");
    check_read(score_addr(0, 1, 0), "score table while running");
    wr(score_addr(3, 222, 1), 32'hDEAD_BEEF, "score table while running");
    wr(SCORE_CTRL_ADDR, 32'h0000_84F0, "RUN off");
    wait_stopped("ahb");
    check_read(score_addr(3, 222, 1), "score word kept");
    check_read(score_addr(2, 255, 0), "score word kept");

    // size, alignment and unmapped addresses
    for (int size = 0; size < 8; size++)
      if (size != 2) begin
        q = request(1, PROMOTE_ADDR, 32'h0000_0111);
        q.size = 3'(size);
        reqs.delete();
        reqs.push_back(q);
        q.write = 0;
        reqs.push_back(q);
        transfers(reqs, rsps, "bad size");
      end
    for (int offset = 1; offset < 4; offset++) begin
      reqs.delete();
      reqs.push_back(request(1, PROMOTE_ADDR + 16'(offset), 32'h0000_0222));
      reqs.push_back(request(0, part_addr(1, MU) + 16'(offset)));
      transfers(reqs, rsps, "unaligned");
    end
    foreach (unmapped_addresses[i]) begin
      bit [15:0] a;
      a = unmapped_addresses[i];
      reqs.delete();
      reqs.push_back(request(1, a, 32'hFFFF_FFFF));
      reqs.push_back(request(0, a));
      transfers(reqs, rsps, "unmapped");
    end
    check_read(PROMOTE_ADDR, "PROMOTE_LEVEL after refused writes");

    // IDLE, BUSY and transfers for another slave
    reqs.delete();
    q = request(1, PROMOTE_ADDR, 32'h0000_0333);
    q.trans = 2'b00;
    reqs.push_back(q);
    q.trans = 2'b01;
    reqs.push_back(q);
    q.trans = 2'b10;
    q.sel = 0;
    reqs.push_back(q);
    q.trans = 2'b11;
    reqs.push_back(q);
    reqs.push_back(request(0, PROMOTE_ADDR));
    transfers(reqs, rsps, "idle and busy");

    // back to back, with SEQ and an ERROR in the stream
    reqs.delete();
    reqs.push_back(request(1, PROMOTE_ADDR, 32'h0000_0123));
    reqs.push_back(request(0, PROMOTE_ADDR));
    reqs.push_back(request(1, ERR_LAG_ADDR, 32'd5));
    reqs.push_back(request(0, ERR_LAG_ADDR));
    reqs.push_back(request(1, ERR_LAG_ADDR, 32'd2));
    reqs.push_back(request(0, ERR_LAG_ADDR));
    reqs.push_back(request(1, part_addr(1, MU), 32'd7));
    reqs.push_back(request(0, part_addr(1, MU)));
    reqs.push_back(request(0, part_addr(2, LIST + 63)));
    reqs.push_back(request(1, score_addr(1, 222, 0), 32'h0BAD_F00D));
    reqs.push_back(request(0, score_addr(1, 222, 0)));
    q = request(0, ID_ADDR);
    q.trans = 2'b11;
    reqs.push_back(q);
    q = request(0, ID_ADDR);
    q.size = 3'd1;
    reqs.push_back(q);
    reqs.push_back(request(0, ID_ADDR));
    reqs.push_back(request(1, part_addr(3, BANK + 77), 32'h7777_0001));
    reqs.push_back(request(0, part_addr(3, BANK + 77)));
    reqs.push_back(request(1, part_addr(3, CTRL), 32'd3));
    reqs.push_back(request(0, part_addr(3, BANK + 77)));
    reqs.push_back(request(1, part_addr(3, CTRL), 32'd2));
    reqs.push_back(request(0, part_addr(3, BANK + 77)));
    transfers(reqs, rsps, "back to back");

    // address phase held by another slave's wait states
    reqs.delete();
    q = request(1, PROMOTE_ADDR, 32'h0000_0ABC);
    q.hold = 3;
    reqs.push_back(q);
    reqs.push_back(request(0, PROMOTE_ADDR));
    q = request(0, ID_ADDR);
    q.hold = 1;
    reqs.push_back(q);
    transfers(reqs, rsps, "hready low");
    wr(PROMOTE_ADDR, 32'h800, "PROMOTE_LEVEL");
    wr(part_addr(1, MU), 32'd10, "MU");
    wr(ERR_LAG_ADDR, 32'd4, "ERR_LAG");
  endtask

  // CORE RESET

  // Two terms per lane over full-scale stale words, and one entry whose delays reach past the window. The
  // lanes have different lowest free slots, and the roles of the slots rotate with the port.
  int slot_plan [LANES][3] = '{'{0, 6, 12}, '{1, 3, 9}, '{2, 5, 14}};

  task automatic load_ports(int mu_value, bit adapt);
    for (int p = 0; p < 4; p++) begin
      if (model[p].enable)
        wr(part_addr(p, CTRL), {30'b0, model[p].adapt, 1'b0}, "disable");
      for (int lane = 0; lane < LANES; lane++) begin
        int t;
        int first;
        int second;
        int outside;
        first = lane * 16 + slot_plan[lane][p % 3];
        second = lane * 16 + slot_plan[lane][(p + 1) % 3];
        outside = lane * 16 + slot_plan[lane][(p + 2) % 3];
        t = ((37 * (p + 1) + 11 * lane) % 200) * LANES + lane;
        put_entry(p, first, t, 32'h7FFF_FFFF);
        t = ((t / LANES + 17 + p) % WORDS) * LANES + lane;
        if (t >= TERMS)
          t -= LANES;
        put_entry(p, second, t, 32'h8000_00FF);
        wr(part_addr(p, LIST + outside), 32'h9E3F_0000 | 32'(200 + lane + p) | (32'(lane) << 20), "delays past the window");
      end
      wr(part_addr(p, MU), 32'(mu_value), "MU");
      wr(part_addr(p, CTRL), {30'b0, adapt, 1'b1}, "enable");
    end
  endtask

  task automatic stop_all_traffic();
    for (int p = 0; p < 4; p++)
      tx_on[p] = 0;
    wait_quiet();
  endtask

  // Read the reset values of everything the core domain holds.
  task automatic check_reset_state(string tag);
    bit [31:0] data;
    check_read(ID_ADDR, tag);
    check_read(ERR_LAG_ADDR, tag);
    check_read(SCORE_CTRL_ADDR, tag);
    check_read(PROMOTE_ADDR, tag);
    raw_read(SCORE_STATUS_ADDR, data, tag);
    if (data != 32'h0000_0003)
      fail($sformatf("%s: SCORE_STATUS 0x%08h, expected 0x00000003", tag, data));
    for (int p = 0; p < 4; p++) begin
      for (int cfg = CTRL; cfg <= PASS_COUNT; cfg++)
        check_read(part_addr(p, cfg), tag);
      for (int e = p; e < ENTRIES; e += 7)
        check_read(part_addr(p, LIST + e), tag);
    end
    for (int t = 0; t < 4; t++)
      foreach (score_reads[i]) begin
        check_read(score_addr(t, score_reads[i], 0), tag);
        check_read(score_addr(t, score_reads[i], 1), tag);
      end
  endtask

  task automatic test_core_reset();
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    bit [31:0] data;
    int crossing;
    int steps;
    bit [15:0] target;

    // every register away from its reset value, traffic running
    wr(ERR_LAG_ADDR, 32'd7, "setup");
    wr(SCORE_CTRL_ADDR, 32'h0000_5A30, "setup");
    wr(PROMOTE_ADDR, 32'h0000_1357, "setup");
    for (int t = 0; t < 4; t++)
      foreach (score_reads[i]) begin
        wr(score_addr(t, score_reads[i], 0), 32'h0100_0001 * 32'(t + i + 1), "setup");
        wr(score_addr(t, score_reads[i], 1), 32'hFFFF_0000 | 32'(i), "setup");
      end
    load_ports(12, 1);
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, OUT_SHIFT), 32'd7, "setup");
      wr(part_addr(p, RETIRE_LEVEL), 32'd99, "setup");
      wr(part_addr(p, RETIRE_AGE), 32'd5, "setup");
      wr(part_addr(p, AGE_SHIFT), 32'd1, "setup");
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 16 * 7 - LATENCY - 3);
    end
    wait_cycles(5 * SYMBOL);
    after_strobe(2, 6);
    tx_extra[2] = core_cycle + 5;
    wait_cycles(4 * SYMBOL);
    check_read(part_addr(2, STATUS), "overrun before reset");

    // reset in the middle of passes and of an AHB stream
    reqs.delete();
    for (int i = 0; i < 10; i++)
      reqs.push_back(request(0, ID_ADDR));
    fork
      bus(reqs, rsps);
      begin
        wait_fabric(7);
        #3.3;
        pulse_core_reset(80.0);
      end
    join
    foreach (rsps[i])
      if (!rsps[i].done || (!rsps[i].err && rsps[i].rdata != ID_VALUE))
        fail($sformatf("read %0d around core reset: %s 0x%08h", i, rsps[i].done ? "data" : "no answer", rsps[i].rdata));
    wait_fabric(3);
    raw_read(SCORE_STATUS_ADDR, data, "status after core reset");
    if (data[0])
      fail("CLEARED set right after core reset");
    wait_cleared("core reset");
    check_reset_state("after core reset");
    for (int p = 0; p < 4; p++)
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < 256; w++)
          if (model[p].bank_known[lane * 256 + w] && w % 3 == 0)
            check_read(part_addr(p, BANK + lane * 256 + w), "bank word kept through reset");

    // replicas stay zero and on time once the empty ports are enabled
    for (int p = 0; p < 4; p++) begin
      pause_traffic(p);
      wr(part_addr(p, CTRL), 32'd3, "enable after reset");
      resume_traffic(p);
    end
    wait_cycles(8 * SYMBOL);
    for (int p = 0; p < 4; p++)
      check_read(part_addr(p, STATUS), "status after enable");
    for (int p = 0; p < 4; p++) begin
      pause_traffic(p);
      wr(part_addr(p, CTRL), 32'd2, "disable");
      resume_traffic(p);
    end

    // crossing time of a bank write on a disabled port
    target = part_addr(1, BANK + 256 + 5);
    wr(target, 32'h0000_0000, "crossing");
    reqs.delete();
    reqs.push_back(request(1, target, 32'h1111_1111));
    transfers(reqs, rsps, "crossing");
    crossing = rsps[0].waits + 2;
    steps = int'(real'(crossing) * FCLK_NS / period_ns) + 3;
    $display("bench: crossing takes %0d fclk cycles, reset swept over %0d core cycles", crossing, steps);

    // rst_n asserted in each core cycle of a crossing
    for (int k = -1; k < steps; k++) begin
      bit write;
      bit [31:0] previous;
      bit [31:0] after;
      bit [31:0] value;
      write = (k % 2) == 0;
      previous = model[1].bank[256 + 5];
      value = 32'hC000_0000 | 32'(k + 100);
      reqs.delete();
      reqs.push_back(request(write, target, value));
      for (int i = 0; i < 5; i++)
        reqs.push_back(request(0, ID_ADDR));
      fork
        bus(reqs, rsps);
        begin
          @(posedge fclk);
          @(posedge fclk);
          #(real'(k + 1) * period_ns + 0.77);
          pulse_core_reset(80.0);
        end
      join
      if (!rsps[0].done)
        fail($sformatf("core reset at step %0d: transfer under test did not end", k));
      else if (!write && !rsps[0].err && rsps[0].rdata != previous)
        fail($sformatf("core reset at step %0d: read gave 0x%08h, expected 0x%08h", k, rsps[0].rdata, previous));
      for (int i = 1; i < 6; i++)
        if (!rsps[i].done || (!rsps[i].err && rsps[i].rdata != ID_VALUE))
          fail($sformatf("core reset at step %0d: read %0d after it gave %s 0x%08h",
                         k, i, rsps[i].done ? "data" : "no answer", rsps[i].rdata));
      wait_fabric(4);
      raw_read(target, after, "write under reset");
      if (write && after != previous && after != value)
        fail($sformatf("core reset at step %0d: word 0x%08h, neither 0x%08h nor 0x%08h", k, after, previous, value));
      if (!write && after != previous)
        fail($sformatf("core reset at step %0d: word changed by a read to 0x%08h", k, after));
      model[1].bank[256 + 5] = after;
    end

    // an access in the first fclk cycle after the release
    for (int phase = 0; phase < 8; phase++) begin
      real offset;
      int release_edge;
      offset = 1.5 + 2.3 * real'(phase);
      reqs.delete();
      for (int i = 0; i < 5; i++)
        reqs.push_back(request(0, ID_ADDR));
      @(posedge fclk);
      #(offset);
      assert_core_reset();
      wait_fabric(4);
      #0.5;
      release_edge = int'(fabric_cycle);
      fork
        begin
          #(offset - 0.5);
          release_core_reset();
        end
      join_none
      ahb_start_now = 1;
      bus(reqs, rsps);
      if (rsps[0].start_edge != release_edge + 1)
        fail($sformatf("bench: first access at edge %0d after release", rsps[0].start_edge - release_edge));
      foreach (rsps[i]) begin
        int edge_after;
        edge_after = rsps[i].start_edge - release_edge;
        if (!rsps[i].done)
          fail($sformatf("release phase %0d: read %0d not answered", phase, i));
        else if (rsps[i].err && edge_after > 2)
          fail($sformatf("release phase %0d: ERROR for a read started %0d fclk edges after release",
                         phase, edge_after));
        else if (!rsps[i].err && rsps[i].rdata != ID_VALUE)
          fail($sformatf("release phase %0d: read %0d gave 0x%08h", phase, i, rsps[i].rdata));
      end
      if (rsps[0].done && rsps[0].err && rsps[0].waits != 1)
        fail("ERROR during core reset came with wait states");
    end
    wait_cleared("after the sweep");
    check_reset_state("after the sweep");

    // In test mode rst_n reaches the flops directly, so the slave sees the core out of reset at once and a
    // strobe in the second cycle after the release starts a pass.
    for (int p = 0; p < 4; p++)
      pause_traffic(p);
    scan_mode = 1'b1;
    for (int phase = 0; phase < 3; phase++) begin
      real offset;
      int release_edge;
      offset = 2.7 + 6.1 * real'(phase);
      reqs.delete();
      for (int i = 0; i < 3; i++)
        reqs.push_back(request(0, ID_ADDR));
      @(posedge fclk);
      #(offset);
      assert_core_reset();
      wait_fabric(4);
      #0.5;
      release_edge = int'(fabric_cycle);
      fork
        begin
          #(offset - 0.5);
          release_core_reset();
          tx_interval[0] = SYMBOL;
          tx_next[0] = core_cycle + 1;
          tx_on[0] = 1;
        end
      join_none
      ahb_start_now = 1;
      bus(reqs, rsps);
      pause_traffic(0);
      foreach (rsps[i])
        if (!rsps[i].done || rsps[i].err || rsps[i].rdata != ID_VALUE)
          fail($sformatf("test mode, release phase %0d: read %0d at edge %0d after release %s 0x%08h", phase, i,
                         rsps[i].start_edge - release_edge, rsps[i].err ? "answered ERROR" : "gave", rsps[i].rdata));
    end
    wait_cleared("test mode");
    check_reset_state("test mode");
    scan_mode = 1'b0;
    stop_all_traffic();
  endtask

  // FABRIC RESET

  task automatic test_fabric_reset();
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    bit [31:0] data;
    int crossing;
    int steps;
    bit [15:0] target;

    load_ports(12, 1);
    wr(part_addr(1, CTRL), 32'd2, "port 1 disabled");
    target = part_addr(1, BANK + 2 * 256 + 9);
    wr(target, 32'h2468_ACE0, "bank word");
    for (int p = 0; p < 4; p++)
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 26);
    wait_cycles(4 * SYMBOL);

    reqs.delete();
    reqs.push_back(request(1, PROMOTE_ADDR, 32'h0000_0101));
    transfers(reqs, rsps, "crossing");
    crossing = rsps[0].waits + 3;
    steps = crossing * 4;

    // frst_n asserted in each quarter fclk cycle of a crossing
    for (int k = 0; k < steps; k++) begin
      bit write;
      bit [31:0] previous;
      bit [31:0] value;
      write = (k % 2) == 0;
      previous = write ? promote_level : model[1].bank[2 * 256 + 9];
      value = 32'(k * 97 + 5) & 32'h7FFF;
      reqs.delete();
      reqs.push_back(request(write, write ? PROMOTE_ADDR : target, value));
      fork
        bus(reqs, rsps);
        begin
          @(posedge fclk);
          @(posedge fclk);
          #(real'(k) * FCLK_NS / 4.0 + 0.9);
          pulse_fabric_reset(40.0);
        end
      join
      if (rsps[0].done && rsps[0].err)
        fail($sformatf("fabric reset at step %0d: ERROR response", k));
      if (rsps[0].done && !write && rsps[0].rdata != previous)
        fail($sformatf("fabric reset at step %0d: read gave 0x%08h", k, rsps[0].rdata));

      // first fclk cycle after the release
      reqs.delete();
      reqs.push_back(request(0, write ? PROMOTE_ADDR : ID_ADDR));
      reqs.push_back(request(0, PROMOTE_ADDR));
      ahb_start_now = 1;
      bus(reqs, rsps);
      foreach (rsps[i])
        if (!rsps[i].done || rsps[i].err)
          fail($sformatf("fabric reset at step %0d: access %0d after release %s",
                         k, i, rsps[i].done ? "answered ERROR" : "not answered"));
      if (write) begin
        if (rsps[0].rdata != previous && rsps[0].rdata != value)
          fail($sformatf("fabric reset at step %0d: PROMOTE_LEVEL 0x%08h, neither 0x%08h nor 0x%08h",
                         k, rsps[0].rdata, previous, value));
        if (rsps[1].rdata != rsps[0].rdata)
          fail($sformatf("fabric reset at step %0d: PROMOTE_LEVEL read 0x%08h then 0x%08h",
                         k, rsps[0].rdata, rsps[1].rdata));
        promote_level = rsps[0].rdata;
      end else begin
        if (rsps[0].rdata != ID_VALUE)
          fail($sformatf("fabric reset at step %0d: ID read gave 0x%08h after an aborted read", k, rsps[0].rdata));
        if (rsps[1].rdata != promote_level)
          fail($sformatf("fabric reset at step %0d: PROMOTE_LEVEL 0x%08h, expected 0x%08h",
                         k, rsps[1].rdata, promote_level));
      end
    end

    // the core kept running
    for (int p = 0; p < 4; p++) begin
      check_read(part_addr(p, STATUS), "status after fabric resets");
      check_read(part_addr(p, PASS_COUNT), "pass count after fabric resets");
      check_read(part_addr(p, MU), "MU after fabric resets");
    end
    check_read(target, "bank word after fabric resets");
    stop_all_traffic();
    for (int p = 0; p < 4; p++)
      if (p != 1) begin
        wr(part_addr(p, CTRL), 32'd2, "disable");
        for (int e = 0; e < ENTRIES; e++)
          if (model[p].valid[e])
            check_read(part_addr(p, BANK + (e / 16) * 256 + int'(model[p].entry[e][7:0])), "coefficients after fabric resets");
      end
  endtask

  // BOTH RESETS FROM A RANDOM START

  task automatic test_both_resets();
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    real start_ns;
    bit [31:0] data;

    // Both resets assert before the first clock edge, so the flops start cleared and everything
    // without a reset (memories, held buses, data registers) keeps its random initial value.
    start_ns = 0.2 + 0.1 * real'(seed % 9);
    #(start_ns);
    checking = 1;
    fork
      pulse_core_reset(80.0);
      pulse_fabric_reset(40.0);
    join
    for (int i = 0; i < 4; i++)
      reqs.push_back(request(0, ID_ADDR));
    bus(reqs, rsps);
    foreach (rsps[i])
      if (!rsps[i].done || (!rsps[i].err && rsps[i].rdata != ID_VALUE))
        fail($sformatf("read %0d after both resets: %s 0x%08h", i, rsps[i].done ? "data" : "no answer", rsps[i].rdata));
    wait_cleared("both resets");
    check_reset_state("after both resets");

    // normal operation
    load_ports(11, 1);
    for (int p = 0; p < 4; p++)
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 20 + 3 * p);
    wait_cycles(40 * SYMBOL);
    for (int p = 0; p < 4; p++)
      check_read(part_addr(p, STATUS), "status in operation");
    wr(SCORE_CTRL_ADDR, 32'h0000_84F1, "RUN");
    wait_cycles(20 * SYMBOL);
    wr(SCORE_CTRL_ADDR, 32'h0000_84F0, "RUN off");
    wait_stopped("both resets");
    stop_all_traffic();
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, CTRL), 32'd2, "disable");
      if (!model[p].list_known)
        model_sync(p);
      else
        for (int e = 0; e < ENTRIES; e++)
          if (model[p].valid[e])
            check_read(part_addr(p, BANK + (e / 16) * 256 + int'(model[p].entry[e][7:0])), "coefficients in operation");
    end
  endtask

  // CORNER CASES

  task automatic read_active(int p, output int active);
    bit [31:0] data;
    raw_read(part_addr(p, STATUS), data, "status");
    active = int'(data[10:4]);
  endtask

  // Poll ACTIVE of a port until it exceeds the given count or the bound in core cycles passes.
  task automatic wait_active_above(int p, int count, int bound, output int active, output longint seen);
    longint start;
    start = core_cycle;
    do begin
      read_active(p, active);
      seen = core_cycle;
    end while (active <= count && core_cycle - start < bound);
  endtask

  task automatic test_corner();
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    bit [31:0] data;
    int active [4];
    int silent_ports [2] = '{0, 1};
    int full_scale [2] = '{-2048, 2047};
    int active_after;
    longint seen;
    int term;
    int weak_run;
    int longest_weak;
    int updates;
    bit [31:0] promotions;

    load_ports(12, 1);
    for (int p = 0; p < 4; p++)
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 26);
    wait_cycles(6 * SYMBOL);

    // strobes 12 and 15 cycles after an accepted one
    after_strobe(0, 10);
    tx_extra[0] = core_cycle + 2;
    wait_cycles(3 * SYMBOL);
    after_strobe(0, 13);
    tx_extra[0] = core_cycle + 2;
    wait_cycles(3 * SYMBOL);
    check_read(part_addr(0, STATUS), "OVERRUN set");
    wr(part_addr(0, STATUS), 32'hFFFF_FFFE, "OVERRUN write 0");
    check_read(part_addr(0, STATUS), "OVERRUN kept");
    wr(part_addr(0, STATUS), 32'h0000_0001, "OVERRUN clear");
    check_read(part_addr(0, STATUS), "OVERRUN cleared");

    // a withheld error and two errors in one interval
    error_skip[1] = tx_symbol[1] + 2;
    error_double[2] = tx_symbol[2] + 2;
    wait_cycles(10 * SYMBOL);

    // settings written under a pass in flight
    tx_gap_after[2] = 80;
    after_strobe(2, 2);
    reqs.delete();
    reqs.push_back(request(1, part_addr(2, MU), 32'd8));
    reqs.push_back(request(1, part_addr(2, OUT_SHIFT), 32'd9));
    reqs.push_back(request(1, part_addr(2, RETIRE_LEVEL), 32'd50));
    transfers(reqs, rsps, "settings under a pass");
    if (core_cycle > tx_next[2])
      fail("bench: settings writes outlasted the gap");
    wait_cycles(8 * SYMBOL);

    // ENABLE cleared under a pass in flight, and the late slots' words read right behind it
    tx_gap_after[3] = 240;
    after_strobe(3, 0);
    reqs.delete();
    reqs.push_back(request(1, part_addr(3, CTRL), 32'd2));
    for (int lane = LANES - 1; lane >= 0; lane--)
      for (int e = lane * 16 + 15; e >= lane * 16; e--)
        if (model[3].valid[e]) begin
          reqs.push_back(request(0, part_addr(3, BANK + lane * 256 + int'(model[3].entry[e][7:0]))));
          break;
        end
    transfers(reqs, rsps, "disable under a pass");
    if (core_cycle > tx_next[3])
      fail("bench: reads after the disable outlasted the gap");
    wait_cycles(6 * SYMBOL);
    for (int e = 0; e < ENTRIES; e++)
      if (model[3].valid[e])
        check_read(part_addr(3, BANK + (e / 16) * 256 + int'(model[3].entry[e][7:0])), "coefficients after disable");
    pause_traffic(3);
    wr(part_addr(3, CTRL), 32'd3, "enable again");
    resume_traffic(3);
    wait_cycles(6 * SYMBOL);

    // ERR_LAG 3 with the error in the cycle of the transmit strobe
    for (int p = 0; p < 4; p++)
      pause_traffic(p);
    wr(ERR_LAG_ADDR, 32'd3, "ERR_LAG 3");
    for (int p = 0; p < 4; p++)
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 16 * 3 - LATENCY);
    wait_cycles(30 * SYMBOL);
    wr(ERR_LAG_ADDR, 32'd2, "ERR_LAG 2 refused");
    wr(ERR_LAG_ADDR, 32'd9, "ERR_LAG 9 refused");
    check_read(ERR_LAG_ADDR, "ERR_LAG kept");
    for (int p = 0; p < 4; p++)
      pause_traffic(p);
    wr(ERR_LAG_ADDR, 32'd4, "ERR_LAG 4");

    // ages past 128 with every entry in use: retirement off on ports 0 and 2, at age 130 on ports 1 and 3
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, CTRL), 32'd2, "disable");
      for (int e = 0; e < ENTRIES; e++)
        if (!model[p].valid[e]) begin
          int lane;
          int word;
          lane = e / 16;
          word = free_word(p, lane, (e * 7 + p * 13) % (WORDS - 1));
          put_entry(p, e, word * LANES + lane, 32'hFFFF_FFFF, (e % 3) == 0);
        end
      wr(part_addr(p, CTRL), 32'd3, "enable");
      wr(part_addr(p, AGE_SHIFT), 32'd0, "AGE_SHIFT 0");
      wr(part_addr(p, RETIRE_AGE), (p % 2) ? 32'd130 : 32'd0, "RETIRE_AGE");
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 26);
    end
    wait_cycles(280 * SYMBOL);
    for (int p = 0; p < 4; p++) begin
      bit reached;
      reached = 0;
      for (int e = 0; e < ENTRIES; e++)
        if ((p % 2) ? model[p].retired[e] : (model[p].valid[e] && model[p].bank[(e / 16) * 256 + int'(model[p].entry[e][7:0])][7:0] == 8'hFF))
          reached = 1;
      if (!reached)
        fail($sformatf("bench: port %0d reached no %s", p, (p % 2) ? "retirement at age 130" : "age of 255"));
    end
    for (int p = 0; p < 4; p++)
      pause_traffic(p);
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, CTRL), 32'd2, "disable");
      check_read(part_addr(p, STATUS), "status after ageing");
      for (int e = 0; e < ENTRIES; e++) begin
        check_read(part_addr(p, LIST + e), "entry after ageing");
        if (model[p].valid[e] || model[p].retired[e])
          check_read(part_addr(p, BANK + (e / 16) * 256 + int'(model[p].entry[e][7:0])), "word after ageing");
      end
      wr(part_addr(p, AGE_SHIFT), 32'd4, "AGE_SHIFT");
      wr(part_addr(p, RETIRE_AGE), 32'd64, "RETIRE_AGE");
      // four free slots at a different place in each lane, so the lanes' lowest free slots differ
      for (int lane = 0; lane < LANES; lane++)
        for (int k = 0; k < 4; k++)
          wr(part_addr(p, LIST + lane * 16 + (3 + 4 * lane + p + k) % 16), 32'h0, "free");
      wr(part_addr(p, CTRL), 32'd3, "enable");
    end

    // a small true coefficient at the reset settings
    wr(part_addr(0, CTRL), 32'd2, "disable");
    for (int e = 0; e < ENTRIES; e++)
      if (model[0].valid[e])
        wr(part_addr(0, LIST + e), 32'h0, "free");
    wr(part_addr(0, MU), 32'd10, "MU reset value");
    term = pair_term(1, 5);
    put_entry(0, (term % LANES) * 16 + 3, term, 32'h7FFF_FFFF);
    // Disabled passes use up the errors still arriving from the last phase and fill both windows with small
    // codes, so the first update starts from the case's own error.
    code_small[0] = 64;
    set_echo(0, term, 6);
    start_traffic(0, CODE_SMALL, ERROR_NONE, 26);
    wait_cycles(24 * SYMBOL);
    pause_traffic(0);
    wr(part_addr(0, CTRL), 32'd3, "enable");
    error_mode[0] = ERROR_LOOP;
    resume_traffic(0);
    for (int p = 1; p < 4; p++)
      resume_traffic(p);
    weak_run = 0;
    longest_weak = 0;
    updates = model[0].update_count;
    for (int n = 0; n < 400; n++) begin
      wait_cycles(SYMBOL);
      if (model[0].update_count != updates) begin
        int c_high;
        updates = model[0].update_count;
        c_high = sext(model[0].bank[(term % LANES) * 256 + term / LANES][31:16], 16);
        weak_run = (magnitude16(c_high) < 4) ? weak_run + 1 : 0;
        if (weak_run > longest_weak)
          longest_weak = weak_run;
      end
    end
    if (longest_weak <= 64)
      fail($sformatf("bench: small coefficient was weak for only %0d updates", longest_weak));
    if (!model[0].valid[(term % LANES) * 16 + 3])
      fail("bench: own model retired the small coefficient");
    check_read(part_addr(0, STATUS), "small coefficient kept");
    pause_traffic(0);
    wr(part_addr(0, CTRL), 32'd2, "disable");
    check_read(part_addr(0, LIST + (term % LANES) * 16 + 3), "small coefficient entry");
    check_read(part_addr(0, BANK + (term % LANES) * 256 + term / LANES), "small coefficient word");
    data = model[0].bank[(term % LANES) * 256 + term / LANES];
    if (sext(data[31:16], 16) < 4 || sext(data[31:16], 16) > 7)
      fail($sformatf("bench: small coefficient converged to %0d", sext(data[31:16], 16)));
    echo_term[0].delete();
    echo_gain[0].delete();

    // OUT_SHIFT 0, with products small enough that the lowest bit of the sum reaches the replica
    wr(part_addr(0, OUT_SHIFT), 32'd0, "OUT_SHIFT 0");
    wr(part_addr(0, CTRL), 32'd1, "enable without adaptation");
    code_small[0] = 20;
    start_traffic(0, CODE_SMALL, ERROR_NONE, 26);
    wait_cycles(24 * SYMBOL);
    pause_traffic(0);
    wr(part_addr(0, CTRL), 32'd2, "disable");
    wr(part_addr(0, OUT_SHIFT), 32'd10, "OUT_SHIFT");

    // MU 0 with full-scale codes and errors saturates every lane's coefficients, first negative and then positive.
    // OUT_SHIFT 20 keeps the replica clear of its own saturation, so it shows the coefficients.
    for (int lane = 0; lane < LANES; lane++) begin
      put_entry(0, lane * 16 + 9, pair_term(0, 3 + lane), 32'h0);
      put_entry(0, lane * 16 + 10, 108 + lane, 32'h0);   // (0, 0, 3 + lane)
    end
    wr(part_addr(0, MU), 32'd0, "MU 0");
    wr(part_addr(0, OUT_SHIFT), 32'd20, "OUT_SHIFT 20");
    code_small[0] = 127;
    foreach (full_scale[i]) begin
      bit [LANES-1:0] saturated;
      wr(part_addr(0, CTRL), 32'd3, "enable");
      error_range[0] = full_scale[i];
      start_traffic(0, CODE_CONSTANT, ERROR_CONSTANT, 26);
      saturated = '0;
      for (int n = 0; n < 20; n++) begin
        wait_cycles(SYMBOL);
        for (int e = 0; e < ENTRIES; e++)
          if (model[0].valid[e] && model[0].bank[(e / 16) * 256 + int'(model[0].entry[e][7:0])][31:8]
              == ((full_scale[i] < 0) ? 24'h80_0000 : 24'h7F_FFFF))
            saturated[e / 16] = 1;
      end
      pause_traffic(0);
      if (saturated != '1)
        fail($sformatf("bench: error %0d saturated only lanes 0b%03b", full_scale[i], saturated));
      wr(part_addr(0, CTRL), 32'd2, "disable");
      for (int e = 0; e < ENTRIES; e++)
        if (model[0].valid[e])
          check_read(part_addr(0, BANK + (e / 16) * 256 + int'(model[0].entry[e][7:0])), "saturated word");
    end
    error_range[0] = 2047;
    wr(part_addr(0, MU), 32'd10, "MU");
    wr(part_addr(0, OUT_SHIFT), 32'd10, "OUT_SHIFT");

    // strobes stopped on one port while the scorer serves it, port 0 first and then port 1
    for (int p = 1; p < 4; p++)
      pause_traffic(p);
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, CTRL), 32'd0, "adapt off");
      // Port 1 keeps room in lane 0 alone, in slots 4 to 9, so every promotion there must pass over the lane's
      // first slots.
      if (p == 1)
        for (int e = 0; e < ENTRIES; e++) begin
          bit room;
          room = (e >= 4) && (e <= 9);
          if (room && model[p].valid[e])
            wr(part_addr(p, LIST + e), 32'h0, "free");
          else if (!room && !model[p].valid[e])
            put_entry(p, e, free_word(p, e / 16, e * 5) * LANES + e / 16, 32'h0, 0);
        end
      wr(part_addr(p, CTRL), 32'd1, "enable without adaptation");
    end
    wr(PROMOTE_ADDR, 32'd0, "PROMOTE_LEVEL 0");
    for (int p = 0; p < 4; p++)
      start_traffic(p, CODE_RANDOM, ERROR_RANDOM, 26);
    foreach (silent_ports[i]) begin
      int silent;
      silent = silent_ports[i];
      read_active(silent, active[silent]);
      wr(SCORE_CTRL_ADDR, 32'h0000_8401 | (32'h10 << silent), "RUN on the port to be silenced");
      // several promotions, so that two lanes of the port take commands
      for (int n = 0; n < 4; n++) begin
        wait_active_above(silent, active[silent], 4000, active_after, seen);
        if (active_after <= active[silent])
          fail($sformatf("no promotion to port %0d with strobes running", silent));
        active[silent] = active_after;
      end
      // The next sweep has its window by now and ends about 350 cycles later, with no strobe to come.
      wait_cycles(400 - int'(core_cycle - seen));
      tx_on[silent] = 0;
      wait_cycles(64);
      reqs.delete();
      reqs.push_back(request(0, ID_ADDR));
      reqs.push_back(request(1, PROMOTE_ADDR, 32'd0));
      reqs.push_back(request(0, score_addr(silent, 3, 0)));
      for (int p = 0; p < 4; p++) begin
        reqs.push_back(request(0, part_addr(p, MU)));
        reqs.push_back(request(1, part_addr(p, RETIRE_AGE), 32'd64));
        reqs.push_back(request(0, part_addr(p, RETIRE_AGE)));
      end
      transfers(reqs, rsps, "ahb with a silent port");
      // The sweep ends about 750 cycles after the last command. If the partition left the next command
      // unanswered, the scorer would never stop.
      wait_cycles(900 - int'(core_cycle - seen));
      read_active(silent, active_after);
      $display("bench: port %0d silent: %0d entries before the command, %0d after", silent, active[silent],
               active_after);
      wr(SCORE_CTRL_ADDR, 32'h0000_8400 | (32'h10 << silent), "RUN off");
      wait_stopped($sformatf("port %0d silent", silent));
      if (silent != 1)
        resume_traffic(silent);
    end

    // the other ports go on being scored while port 1 stays silent
    for (int p = 0; p < 4; p++)
      read_active(p, active[p]);
    wr(SCORE_CTRL_ADDR, 32'h0000_84F1, "RUN on every port");
    for (int p = 0; p < 4; p += 1)
      if (p != 1) begin
        wait_active_above(p, active[p], 9000, active_after, seen);
        if (active_after <= active[p])
          fail($sformatf("port %0d not scored while port 1 is silent", p));
      end
    wr(part_addr(1, CTRL), 32'd0, "disable silent port");
    check_read(part_addr(1, STATUS), "silent port status");
    raw_read(part_addr(1, LIST), data, "list of the silent port");
    wr(SCORE_CTRL_ADDR, 32'h0000_84F0, "RUN off");
    wait_stopped("every port");
    stop_all_traffic();

    // every promoted entry holds its term, and PROMOTIONS counts them
    raw_read(SCORE_STATUS_ADDR, promotions, "promotions");
    active_after = 0;
    for (int p = 0; p < 4; p++) begin
      int previous;
      bit [31:0] loaded [ENTRIES];
      previous = model[p].active_count();
      for (int e = 0; e < ENTRIES; e++)
        loaded[e] = model[p].list_read(e);
      wr(part_addr(p, CTRL), 32'd0, "disable");
      model_sync(p);
      active_after += model[p].active_count() - previous;
      for (int lane = 0; lane < LANES; lane++) begin
        bit passed_gap;
        passed_gap = 0;
        for (int e = lane * 16; e < lane * 16 + 16; e++)
          if (!loaded[e][31]) begin
            if (!model[p].valid[e])
              passed_gap = 1;
            else if (passed_gap)
              fail($sformatf("port %0d lane %0d: entry %0d taken while a lower one stayed free", p, lane, e % 16));
          end
      end
      for (int e = 0; e < ENTRIES; e++)
        if (model[p].valid[e] && model[p].list_read(e) != loaded[e]) begin
          if (!entry_is_term(e / 16, model[p].list_read(e)))
            fail($sformatf("port %0d lane %0d entry %0d: 0x%08h does not match its term",
                           p, e / 16, e % 16, model[p].list_read(e)));
          if (!model[p].list_read(e)[30])
            fail($sformatf("port %0d lane %0d entry %0d: promoted entry without NEW", p, e / 16, e % 16));
        end
    end
    if (int'(promotions[31:16]) != active_after)
      fail($sformatf("PROMOTIONS %0d, %0d new entries", promotions[31:16], active_after));
    wr(PROMOTE_ADDR, 32'h800, "PROMOTE_LEVEL");
  endtask

  // SCORER IN A CLOSED LOOP

  int known_terms [3];
  int known_gains [3] = '{80, -60, 50};

  function automatic int mean_residual(int p, int from, int count);
    longint sum;
    sum = 0;
    for (int i = from; i < from + count; i++)
      sum += residual[p][i];
    return int'(sum / count);
  endfunction

  task automatic test_scorer();
    bit [31:0] data;
    int active;
    int active_after;
    longint seen;
    bit [31:0] promotions;
    int last;
    int first;
    bit found [3];
    int filled;
    window_t flat;

    // one term in each lane, and delays that set and clear every bit
    known_terms[0] = pair_term(4, 11);
    known_terms[1] = pair_term(6, 13);
    known_terms[2] = pair_term(5, 10);

    // full-scale stale words under the terms that will be promoted
    for (int i = 0; i < 3; i++)
      wr(part_addr(0, BANK + (known_terms[i] % LANES) * 256 + known_terms[i] / LANES), i[0] ? 32'h8000_00FF : 32'h7FFF_FFFF, "stale word");
    wr(part_addr(0, MU), 32'd15, "MU");
    wr(part_addr(0, CTRL), 32'd3, "enable");
    wr(PROMOTE_ADDR, 32'd14000, "PROMOTE_LEVEL");
    wr(SCORE_CTRL_ADDR, 32'h0000_D411, "RUN, port 0, LEAK 4, SCORE_SHIFT 13");
    raw_read(SCORE_STATUS_ADDR, data, "status while running");
    if (data[1])
      fail("STOPPED set while running");
    check_read(score_addr(0, 0, 0), "score table while running");
    for (int i = 0; i < 3; i++)
      set_echo(0, known_terms[i], known_gains[i]);
    start_traffic(0, CODE_BINARY, ERROR_LOOP, 26);

    // run until the residual has gone, at most about sixty turns
    first = -1;
    last = 4096;
    for (int n = 0; n < 3200; n++) begin
      wait_cycles(SYMBOL);
      if (residual[0].size() >= 64) begin
        if (first < 0)
          first = mean_residual(0, 0, 32);
        last = mean_residual(0, residual[0].size() - 32, 32);
        if (last < 4)
          break;
      end
    end
    $display("bench: mean |e| %0d over the first 32 symbols, %0d at the end, after %0d symbols", first, last, residual[0].size());
    if (first < 0 || last * 16 > first)
      fail($sformatf("residual did not fall: mean |e| %0d, then %0d", first, last));
    raw_read(SCORE_STATUS_ADDR, promotions, "promotions");
    wr(SCORE_CTRL_ADDR, 32'h0000_D410, "RUN off");
    wait_stopped("scorer");
    pause_traffic(0);

    // the known terms are in the list, with their coefficients
    wr(part_addr(0, CTRL), 32'd2, "disable");
    model_sync(0);
    for (int i = 0; i < 3; i++)
      found[i] = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (model[0].valid[e]) begin
        bit [31:0] word;
        word = model[0].list_read(e);
        if (!entry_is_term(e / 16, word))
          fail($sformatf("lane %0d entry %0d: 0x%08h does not match its term", e / 16, e % 16, word));
        for (int i = 0; i < 3; i++)
          if (e / 16 == known_terms[i] % LANES && int'(word[7:0]) == known_terms[i] / LANES) begin
            int c_high;
            found[i] = 1;
            c_high = sext(model[0].bank[(e / 16) * 256 + int'(word[7:0])][31:16], 16);
            if (c_high < known_gains[i] - 4 || c_high > known_gains[i] + 4)
              fail($sformatf("known term %0d converged to %0d, expected %0d", known_terms[i], c_high, known_gains[i]));
          end
      end
    for (int i = 0; i < 3; i++)
      if (!found[i])
        fail($sformatf("known term %0d (gain %0d) not promoted", known_terms[i], known_gains[i]));
    if (int'(promotions[31:16]) < model[0].active_count())
      fail($sformatf("PROMOTIONS %0d with %0d entries", promotions[31:16], model[0].active_count()));

    // every slot filled, so no lane has room and nothing is promoted
    filled = 0;
    for (int e = 0; e < ENTRIES; e++)
      if (!model[0].valid[e]) begin
        int lane;
        int word;
        lane = e / 16;
        word = 0;
        for (int w = 120 + e; w < 120 + e + WORDS - 1; w++) begin
          bit used;
          used = 0;
          for (int other = lane * 16; other < lane * 16 + 16; other++)
            if (model[0].valid[other] && int'(model[0].entry[other][7:0]) == w % (WORDS - 1))
              used = 1;
          if (!used) begin
            word = w % (WORDS - 1);
            break;
          end
        end
        put_entry(0, e, word * LANES + lane, 32'h0, 0);
        filled++;
      end
    wr(PROMOTE_ADDR, 32'd0, "PROMOTE_LEVEL 0");
    wr(part_addr(0, CTRL), 32'd3, "enable");
    resume_traffic(0);
    wr(SCORE_CTRL_ADDR, 32'h0000_D411, "RUN");
    raw_read(SCORE_STATUS_ADDR, promotions, "promotions while full");
    wait_cycles(2000);
    raw_read(part_addr(0, STATUS), data, "status while full");
    if (data[10:4] != ENTRIES || data[18:16] != 0)
      fail($sformatf("full list: ACTIVE %0d FREE 0x%0h", data[10:4], data[18:16]));
    raw_read(SCORE_STATUS_ADDR, data, "promotions while full");
    if (data[31:16] != promotions[31:16])
      fail("promotion accepted with every lane full");

    // the weak fillers retire and the scorer fills their slots again
    pause_traffic(0);
    wr(part_addr(0, RETIRE_LEVEL), 32'd40, "RETIRE_LEVEL");
    wr(part_addr(0, RETIRE_AGE), 32'd1, "RETIRE_AGE");
    wr(part_addr(0, AGE_SHIFT), 32'd0, "AGE_SHIFT");
    resume_traffic(0);
    wait_cycles(6 * SYMBOL);
    pause_traffic(0);
    wr(part_addr(0, RETIRE_LEVEL), 32'd4, "RETIRE_LEVEL");
    wr(part_addr(0, RETIRE_AGE), 32'd64, "RETIRE_AGE");
    wr(part_addr(0, AGE_SHIFT), 32'd4, "AGE_SHIFT");
    raw_read(part_addr(0, STATUS), data, "status after retirement");
    active = int'(data[10:4]);
    if (active > 16 || active < 3)
      fail($sformatf("ACTIVE %0d after retiring the fillers", active));
    resume_traffic(0);
    wait_cycles(3 * SYMBOL);
    raw_read(part_addr(0, STATUS), data, "status after retirement");
    if (data[18:16] != 3'h7)
      fail($sformatf("FREE 0x%0h after retirements", data[18:16]));
    wait_active_above(0, active, 4000, active_after, seen);
    if (active_after <= active)
      fail("freed slots not filled again");
    raw_read(SCORE_STATUS_ADDR, data, "promotions after refill");
    if (data[31:16] == promotions[31:16])
      fail("PROMOTIONS unchanged after the refill");
    wr(SCORE_CTRL_ADDR, 32'h0000_D410, "RUN off");
    wait_stopped("refill");
    stop_all_traffic();

    // With one code and one error every visit is the same, so each score settles where the bench can compute it.
    for (int d = 0; d < 16; d++)
      flat[d] = (d < WINDOW) ? -77 : 0;
    wr(score_addr(2, WORDS - 1, 1), 32'hABCD_1234, "word 221 half 1");
    for (int w = WORDS; w < 256; w += 11)
      wr(score_addr(2, w, 1), 32'h5A5A_0000 | 32'(w), "unused score word");
    wr(PROMOTE_ADDR, 32'h7FFF, "PROMOTE_LEVEL out of reach");
    code_small[2] = -77;
    error_range[2] = 1234;
    start_traffic(2, CODE_CONSTANT, ERROR_CONSTANT, 26);
    wait_cycles(40 * SYMBOL);
    wr(SCORE_CTRL_ADDR, 32'h0000_9141, "RUN, port 2, LEAK 1, SCORE_SHIFT 9");
    wait_cycles(22 * 800);
    wr(SCORE_CTRL_ADDR, 32'h0000_9140, "RUN off");
    wait_stopped("score arithmetic");
    raw_read(SCORE_STATUS_ADDR, data, "port served last");
    if (data[5:4] != 2'd2)
      fail($sformatf("SCORE_STATUS.PORT %0d after serving port 2 alone", data[5:4]));
    stop_all_traffic();
    for (int w = 0; w < WORDS; w++) begin
      bit [31:0] low;
      bit [31:0] high;
      bit [63:0] word;
      raw_read(score_addr(2, w, 0), low, "score word");
      raw_read(score_addr(2, w, 1), high, "score word");
      word = {high, low};
      for (int lane = 0; lane < LANES; lane++) begin
        int t;
        int score;
        int target;
        t = w * LANES + lane;
        score = sext(word[16 * lane +: 16], 16);
        if (t >= TERMS) begin
          if (word[16 * lane +: 16] != 16'h1234)
            fail($sformatf("score slot without a term changed to 0x%04h", word[16 * lane +: 16]));
          continue;
        end
        target = sat(2 * longint'(sat((longint'(1234) * longint'(term_product(t, flat))) >>> 9, 16)), 16);
        if (score != target && score != target + 1)
          fail($sformatf("term %0d score %0d, expected %0d or %0d", t, score, target, target + 1));
      end
      if (word[63:48] != 0)
        fail($sformatf("score word %0d bits 63:48 = 0x%04h after a sweep", w, word[63:48]));
    end
    for (int w = WORDS; w < 256; w += 11)
      check_read(score_addr(2, w, 1), "unused score word kept");

    // Random codes and errors with LEAK 0: each score is the increment of its last visit, and one alignment
    // of the sweep to the strobes must explain the whole table.
    score_record[3] = 1;
    record_error[3].delete();
    record_window[3].delete();
    start_traffic(3, CODE_RANDOM, ERROR_RANDOM, 26);
    wait_cycles(30 * SYMBOL);
    wr(SCORE_CTRL_ADDR, 32'h0000_9081, "RUN, port 3, LEAK 0, SCORE_SHIFT 9");
    wait_cycles(3 * 800);
    wr(SCORE_CTRL_ADDR, 32'h0000_9080, "RUN off");
    wait_stopped("random scores");
    stop_all_traffic();
    score_record[3] = 0;
    for (int w = 0; w < WORDS; w++) begin
      bit [31:0] low;
      bit [31:0] high;
      raw_read(score_addr(3, w, 0), low, "score word");
      raw_read(score_addr(3, w, 1), high, "score word");
      sweep_scores[w] = {high, low};
    end
    check_sweep(3);
    wr(PROMOTE_ADDR, 32'h800, "PROMOTE_LEVEL");
  endtask

  bit [63:0] sweep_scores [WORDS];

  function automatic int pool_product(int t, window_t w);
    return product(pool[t].order, int'(pool[t].i), int'(pool[t].j), int'(pool[t].k), w);
  endfunction

  // matching words from the start of the sweep for one alignment
  function automatic int sweep_match(int p, int base, int phase);
    for (int w = 0; w < WORDS; w++) begin
      int k;
      k = base + (phase + 2 * w) / 16;
      if (k >= record_error[p].size())
        return w;
      for (int lane = 0; lane < LANES; lane++) begin
        int t;
        int predicted;
        t = w * LANES + lane;
        if (t >= TERMS)
          continue;
        predicted = sat((longint'(record_error[p][k]) * longint'(pool_product(t, record_window[p][k]))) >>> 9, 16);
        if (sext(sweep_scores[w][16 * lane +: 16], 16) != predicted)
          return w;
      end
    end
    return WORDS;
  endfunction

  function automatic void check_sweep(int p);
    int best;
    int best_base;
    int best_phase;
    best = -1;
    best_base = 0;
    best_phase = 0;
    for (int base = 0; base < record_error[p].size(); base++)
      for (int phase = 0; phase < 16; phase++) begin
        int matched;
        matched = sweep_match(p, base, phase);
        if (matched > best) begin
          best = matched;
          best_base = base;
          best_phase = phase;
        end
      end
    if (best < WORDS)
      fail($sformatf("random scores: no alignment explains the table, at best words 0 to %0d (symbol %0d, phase %0d)",
                     best - 1, best_base, best_phase));
    else
      $display("bench: sweep of port %0d matches from symbol %0d of %0d, phase %0d", p, best_base, record_error[p].size(), best_phase);
  endfunction

  // SATURATED FLAG

  // Pairs (0, 0), (0, 1) and (0, 2) at word 0 of lanes 0, 1 and 2. Under three equal codes x the sum is
  // (c0 + c1 + c2) x x. One update with a zero error clears their NEW bits, so that the bank words written
  // afterwards reach the replica.
  task automatic load_clip_terms(int p);
    wr(part_addr(p, CTRL), 32'd2, "disable");
    wr(part_addr(p, RETIRE_AGE), 32'd0, "retirement off");
    for (int lane = 0; lane < LANES; lane++)
      put_entry(p, lane * 16 + (5 * lane + p) % 16, pair_term(0, lane), 32'h0, 0);
    wr(part_addr(p, CTRL), 32'd3, "enable");
    code_plan[p].delete();
    error_range[p] = 0;
    start_traffic(p, CODE_PLAN, ERROR_CONSTANT, 26);
    wait_cycles(10 * SYMBOL);
    pause_traffic(p);
    error_mode[p] = ERROR_NONE;
    error_range[p] = 2047;
    wr(part_addr(p, CTRL), 32'd0, "disable");
    for (int e = 0; e < ENTRIES; e++)
      if (model[p].valid[e] && model[p].fresh_entry[e])
        fail($sformatf("bench: port %0d entry %0d still NEW", p, e));
  endtask

  task automatic set_coefficients(int p, int c0, int c1, int c2, int shift);
    int values [LANES];
    values = '{c0, c1, c2};
    for (int lane = 0; lane < LANES; lane++)
      wr(part_addr(p, BANK + lane * 256), {16'(values[lane]), 16'h0000}, "coefficient");
    wr(part_addr(p, OUT_SHIFT), 32'(shift), "OUT_SHIFT");
  endtask

  task automatic plan_strobes(int p, int codes[$], int interval, int offset);
    foreach (codes[i])
      code_plan[p].push_back(codes[i]);
    code_mode[p] = CODE_PLAN;
    error_mode[p] = ERROR_NONE;
    tx_interval[p] = interval;
    tx_limit[p] = tx_symbol[p] + codes.size();
    tx_next[p] = core_cycle + offset;
    tx_on[p] = 1;
  endtask

  task automatic send_codes(int p, int codes[$]);
    plan_strobes(p, codes, SYMBOL, 3);
    while (tx_on[p])
      wait_cycles(1);
    pause_traffic(p);
    tx_limit[p] = -1;
  endtask

  task automatic expect_flags(int p, bit saturated, bit overrun, string tag);
    bit [31:0] data;
    raw_read(part_addr(p, STATUS), data, tag);
    if (data[2] != saturated || data[0] != overrun)
      fail($sformatf("%s: port %0d SATURATED %0d OVERRUN %0d, expected %0d and %0d", tag, p, data[2], data[0],
                     saturated, overrun));
    if (model[p].saturated_known && model[p].saturated != saturated)
      fail($sformatf("bench: %s, own model SATURATED %0d", tag, model[p].saturated));
  endtask

  // Two disabled passes fill the window with the code, then one enabled pass gives the sum.
  task automatic clip_case(int p, int c0, int c1, int c2, int shift, int code, bit clips, bit clear = 1);
    int codes[$];
    string tag;
    tag = $sformatf("(%0d %0d %0d) * %0d * %0d >>> %0d", c0, c1, c2, code, code, shift);
    codes = '{code, code};
    send_codes(p, codes);
    set_coefficients(p, c0, c1, c2, shift);
    wr(part_addr(p, CTRL), 32'd1, "enable");
    codes = '{code};
    send_codes(p, codes);
    wr(part_addr(p, CTRL), 32'd0, "disable");
    expect_flags(p, clips, model[p].overrun, tag);
    if (clips && clear) begin
      wr(part_addr(p, STATUS), 32'h0000_0004, "SATURATED clear");
      expect_flags(p, 0, model[p].overrun, "after the clear");
    end
  endtask

  // Every third fclk edge meets the core clock at the same phase, because three fclk cycles last eight core
  // cycles.
  task automatic align_fabric(int phase);
    do begin
      @(posedge fclk);
      #0.1;
    end while (fabric_cycle % 3 != phase);
  endtask

  // Strobes from offset cycles after an aligned fclk edge, against one unchecked write started lead fclk cycles
  // after that edge. The own model cannot know the write's cycle, so its flag is left open.
  task automatic race(int p, int phase, int lead, int offset, int codes[$], bit [15:0] addr, bit [31:0] wdata,
                      output longint first, output ahb_rsp_t response);
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    replica_log[p].delete();
    replica_open[p] = 1;
    align_fabric(phase);
    plan_strobes(p, codes, 20, 3 + offset);
    wait_fabric(lead);
    reqs.push_back(request(1, addr, wdata));
    ahb_start_now = 1;
    bus(reqs, rsps);
    response = rsps[0];
    while (tx_on[p])
      wait_cycles(1);
    wait_cycles(2);
    replica_open[p] = 0;
    model[p].saturated_known = 0;
    first = tx_last[p] - 20 * (codes.size() - 1);
    pause_traffic(p);
    tx_interval[p] = SYMBOL;
    tx_limit[p] = -1;
    if (!response.done || response.err)
      fail($sformatf("race at offset %0d: write not answered OKAY", offset));
    if (replica_log[p].size() != codes.size())
      fail($sformatf("race at offset %0d: %0d replicas for %0d strobes", offset, replica_log[p].size(), codes.size()));
  endtask

  task automatic test_saturated();
    int codes[$];
    int clipping [2] = '{1, 3};
    ahb_req_t reqs[$];
    ahb_rsp_t rsps[$];
    ahb_rsp_t response;
    longint first;
    bit [31:0] data;
    int last;
    int seen [3];
    string name [2] = '{"disable", "enable"};

    for (int p = 0; p < 4; p++)
      load_clip_terms(p);

    // passes started disabled on port 0
    set_coefficients(0, 32767, 32767, 32767, 0);
    start_traffic(0, CODE_RANDOM, ERROR_NONE, 26);

    // Range of the sum on port 1. A case without a clip follows each clip, so that its disabled passes come
    // right after a clipped replica.
    clip_case(1, 8192, 0, 0, 0, 1, 1);
    clip_case(1, 8191, 0, 0, 0, 1, 0);
    clip_case(1, -8193, 0, 0, 0, -1, 1);
    clip_case(1, -8192, 0, 0, 0, -1, 0);
    clip_case(1, 16484, 0, 0, 0, 1, 1);
    clip_case(1, 32767, 0, 0, 2, 1, 0);
    clip_case(1, 32767, 0, 0, 15, -128, 1);
    clip_case(1, 32767, 0, 0, 16, -128, 0);
    clip_case(1, -32768, 0, 0, 15, -128, 1);
    clip_case(1, -32768, 0, 0, 16, -128, 0);
    clip_case(1, 8000, 0, 12000, 0, 1, 1);
    clip_case(1, 20000, -15000, 3000, 0, 1, 0);
    clip_case(1, 3000, 3000, 3000, 0, 1, 1);
    clip_case(1, 32767, 32767, 2, 0, -128, 1);
    clip_case(1, -32768, -32768, -32768, 0, 127, 1);

    // held, and apart from OVERRUN
    clip_case(1, 8192, 0, 0, 0, 1, 1, 0);
    wr(part_addr(1, CTRL), 32'd1, "enable");
    start_traffic(1, CODE_PLAN, ERROR_NONE, 26);
    wait_cycles(4 * SYMBOL);
    after_strobe(1, 6);
    tx_extra[1] = core_cycle + 2;
    wait_cycles(4 * SYMBOL);
    pause_traffic(1);
    expect_flags(1, 1, 1, "held");
    check_read(part_addr(1, STATUS), "held");
    wr(part_addr(1, STATUS), 32'h0000_0004, "SATURATED clear");
    expect_flags(1, 0, 1, "OVERRUN kept");
    wr(part_addr(1, CTRL), 32'd0, "disable");
    clip_case(1, 8192, 0, 0, 0, 1, 1, 0);
    expect_flags(1, 1, 1, "set again");
    wr(part_addr(1, STATUS), 32'hFFFF_FFFB, "OVERRUN clear");
    expect_flags(1, 1, 0, "SATURATED kept");
    wr(part_addr(1, STATUS), 32'h0000_0000, "STATUS write 0");
    expect_flags(1, 1, 0, "write of 0");
    wr(part_addr(1, STATUS), 32'h0000_0004, "SATURATED clear");
    expect_flags(1, 0, 0, "cleared");

    // A clip against the clearing write on port 3, one core cycle later at each step. The flag must end clear
    // while the clip comes before the write, and set from the write's own cycle on.
    set_coefficients(3, 8192, 0, 0, 0);
    wr(part_addr(3, CTRL), 32'd1, "enable");
    for (int phase = 0; phase < 3; phase++) begin
      int turn;
      turn = -1;
      for (int offset = 0; offset < 32; offset++) begin
        bit kept;
        codes = '{1};
        race(3, phase, 12, offset, codes, part_addr(3, STATUS), 32'h0000_0004, first, response);
        raw_read(part_addr(3, STATUS), data, "after the race");
        kept = data[2];
        if (kept && first + LATENCY < response.start_cycle)
          fail($sformatf("phase %0d offset %0d: clip before the write, flag kept", phase, offset));
        if (!kept && first + LATENCY - 2 >= response.end_cycle)
          fail($sformatf("phase %0d offset %0d: clip after the write, flag cleared", phase, offset));
        if (kept && turn < 0)
          turn = offset;
        if (!kept && turn >= 0)
          fail($sformatf("phase %0d offset %0d: flag cleared after it was kept at offset %0d", phase, offset, turn));
        if (kept && offset == turn)
          $display("bench: phase %0d: clip kept from replica strobe %0d cycles after the write's address phase (answer %0d)",
                   phase, int'(first + LATENCY - response.start_cycle), int'(response.end_cycle - response.start_cycle));
        wr(part_addr(3, STATUS), 32'h0000_0004, "SATURATED clear");
      end
      if (turn <= 0)
        fail($sformatf("phase %0d: the sweep did not cross the write (turn at offset %0d)", phase, turn));
    end
    expect_flags(3, 0, 0, "after the sweep");
    wr(part_addr(3, CTRL), 32'd0, "disable");

    // ENABLE cleared and set against two passes on port 2. The second pass sums to 4,096, so its replica shows
    // whether it was enabled without clipping.
    set_coefficients(2, 8192, -4096, 0, 0);
    codes = '{0, 1, 1};
    for (int direction = 0; direction < 2; direction++) begin
      foreach (seen[i])
        seen[i] = 0;
      last = 2 * (1 - direction);
      for (int offset = 0; offset < 48; offset++) begin
        int enabled;
        int first_enabled;
        int second_enabled;
        wr(part_addr(2, CTRL), 32'(1 - direction), name[direction]);
        race(2, 0, 15, offset, codes, part_addr(2, CTRL), 32'(direction), first, response);
        model[2].enable = direction[0];
        first_enabled = int'(replica_log[2][1] == 8191);
        second_enabled = int'(replica_log[2][2] == 4096);
        enabled = first_enabled + second_enabled;
        if (replica_log[2][0] != 0 || replica_log[2][1] != 8191 * first_enabled || replica_log[2][2] != 4096 * second_enabled
            || (first_enabled != second_enabled && first_enabled == direction))
          fail($sformatf("%s at offset %0d: replicas %0d %0d %0d", name[direction], offset, replica_log[2][0],
                         replica_log[2][1], replica_log[2][2]));
        if (direction == 0 ? enabled > last : enabled < last)
          fail($sformatf("%s at offset %0d: %0d enabled passes after %0d", name[direction], offset, enabled, last));
        if (enabled != last)
          $display("bench: %s: from the strobe %0d cycles after the write's address phase on, %0d passes enabled (answer %0d)",
                   name[direction], int'(first + 20 * (direction == 0 ? last : 2 - last) - response.start_cycle),
                   enabled, int'(response.end_cycle - response.start_cycle));
        last = enabled;
        seen[enabled]++;
        expect_flags(2, first_enabled, 0, $sformatf("%s at offset %0d", name[direction], offset));
        wr(part_addr(2, STATUS), 32'h0000_0004, "SATURATED clear");
      end
      $display("bench: %s against two passes: %0d, %0d and %0d offsets with 2, 1 and 0 passes enabled",
               name[direction], seen[2], seen[1], seen[0]);
      if (seen[1] == 0)
        fail($sformatf("bench: no %s landed between the two passes", name[direction]));
    end
    wr(part_addr(2, CTRL), 32'd0, "disable");

    // port 0 disabled throughout
    pause_traffic(0);
    expect_flags(0, 0, 0, "disabled passes");
    for (int p = 0; p < 4; p++)
      check_read(part_addr(p, STATUS), "status before the resets");

    // The fabric reset leaves the core running, so the flags stay as they were.
    clip_case(1, 8192, 0, 0, 0, 1, 1, 0);
    clip_case(3, 8192, 0, 0, 0, 1, 1, 0);
    reqs.delete();
    reqs.push_back(request(0, part_addr(1, STATUS)));
    fork
      bus(reqs, rsps);
      begin
        @(posedge fclk);
        @(posedge fclk);
        #3.1;
        pulse_fabric_reset(40.0);
      end
    join
    reqs.delete();
    for (int p = 0; p < 4; p++)
      reqs.push_back(request(0, part_addr(p, STATUS)));
    ahb_start_now = 1;
    transfers(reqs, rsps, "first access after the fabric reset");
    foreach (rsps[p])
      if (rsps[p].rdata[2] != (p % 2))
        fail($sformatf("port %0d SATURATED %0d after the fabric reset", p, rsps[p].rdata[2]));

    // both resets
    fork
      pulse_core_reset(80.0);
      pulse_fabric_reset(40.0);
    join
    wait_fabric(4);
    wait_cleared("both resets");
    for (int p = 0; p < 4; p++)
      expect_flags(p, 0, 0, "after both resets");

    // core reset with clips in flight
    foreach (clipping[i]) begin
      int p;
      p = clipping[i];
      load_clip_terms(p);
      clip_case(p, 8192, 0, 0, 0, 1, 1, 0);
      wr(part_addr(p, CTRL), 32'd1, "enable");
      for (int n = 0; n < 12; n++)
        code_plan[p].push_back(1);
      start_traffic(p, CODE_PLAN, ERROR_NONE, 26);
    end
    wait_cycles(5 * SYMBOL);
    after_strobe(3, 12);
    assert_core_reset();
    wait_fabric(5);
    #0.5;
    fork
      begin
        #1.0;
        release_core_reset();
      end
    join_none
    reqs.delete();
    for (int i = 0; i < 4; i++)
      reqs.push_back(request(0, part_addr(1 + 2 * (i % 2), STATUS)));
    ahb_start_now = 1;
    bus(reqs, rsps);
    foreach (rsps[i])
      if (!rsps[i].done || (!rsps[i].err && rsps[i].rdata[2]))
        fail($sformatf("read %0d after the core reset: %s 0x%08h", i, rsps[i].done ? "data" : "no answer", rsps[i].rdata));
    if (rsps[3].err)
      fail("last read after the core reset answered ERROR");
    wait_cleared("core reset");
    wait_cycles(4 * SYMBOL);
    for (int p = 0; p < 4; p++)
      expect_flags(p, 0, 0, "after the core reset");
    stop_all_traffic();
  endtask

  // OVERRUN RIGHT AFTER AN ACCEPTED STROBE

  // Terms (0, 0), (1, 1) and (0, 1) in lanes 0, 1 and 2 at the words of their pool indices, in slots that differ
  // by port. With c_hi = 1 and OUT_SHIFT 0 the replica is x(n)^2, x(n-1)^2 or x(n) x(n-1) of the window exactly.
  int overrun_terms [LANES];

  function automatic int overrun_entry(int p, int lane);
    return lane * 16 + (4 * lane + 5 * p + 1) % 16;
  endfunction

  function automatic int overrun_bank(int lane);
    return lane * 256 + overrun_terms[lane] / LANES;
  endfunction

  // Load the three terms on every port and clear their NEW bits with updates of a zero error, in code-0 windows.
  // Every port is left disabled with ADAPT 0, OUT_SHIFT 0 and retirement off.
  task automatic load_overrun_terms();
    // element by element: Verilator 5.046 leaves an assignment pattern of function calls at 0
    overrun_terms[0] = pair_term(0, 0);
    overrun_terms[1] = pair_term(1, 1);
    overrun_terms[2] = pair_term(0, 1);
    if (overrun_terms[0] != 0 || overrun_terms[1] != 14 || overrun_terms[2] != 1)
      fail("bench: pool indices of the overrun terms");
    for (int p = 0; p < 4; p++) begin
      wr(part_addr(p, RETIRE_AGE), 32'd0, "retirement off");
      wr(part_addr(p, OUT_SHIFT), 32'd0, "OUT_SHIFT 0");
      for (int lane = 0; lane < LANES; lane++)
        put_entry(p, overrun_entry(p, lane), overrun_terms[lane], 32'h0, 0);
      wr(part_addr(p, CTRL), 32'd3, "enable");
    end
    for (int p = 0; p < 4; p++) begin
      code_plan[p].delete();
      error_range[p] = 0;
      start_traffic(p, CODE_PLAN, ERROR_CONSTANT, 26);
    end
    wait_cycles(10 * SYMBOL);
    for (int p = 0; p < 4; p++)
      tx_on[p] = 0;
    for (int p = 0; p < 4; p++) begin
      pause_traffic(p);
      error_mode[p] = ERROR_NONE;
      error_range[p] = 2047;
      wr(part_addr(p, CTRL), 32'd0, "disable");
      for (int lane = 0; lane < LANES; lane++) begin
        if (!model[p].valid[overrun_entry(p, lane)] || model[p].fresh_entry[overrun_entry(p, lane)])
          fail($sformatf("bench: port %0d lane %0d entry not valid or still NEW", p, lane));
        check_read(part_addr(p, LIST + overrun_entry(p, lane)), "term loaded, NEW cleared");
      end
    end
  endtask

  // c_hi of the three terms, written with the port disabled
  task automatic overrun_coefficients(int p, int c0, int c1, int c2);
    int values [LANES];
    values = '{c0, c1, c2};
    for (int lane = 0; lane < LANES; lane++)
      wr(part_addr(p, BANK + overrun_bank(lane)), {16'(values[lane]), 16'h0000}, "coefficient");
  endtask

  // Transmit strobes at the offsets from a cycle a little ahead, with the codes in that order, and with an error
  // strobe of error_value 3 cycles before each when errors is set. Returns once every replica has left. The
  // bench compares each replica with its own model, which drops every strobe within 16 cycles of the accepted
  // one before it, and then checks that the model started the given number of passes, that every one of their
  // replicas was compared, and STATUS (OVERRUN set) and PASS_COUNT.
  task automatic overrun_strobes(int p, string name, int offsets[$], int codes[$], int passes,
                                 bit errors = 0, int error_value = 0);
    longint base;
    int checks;
    int count;
    if (offsets.size() != codes.size())
      fail($sformatf("bench: %s: %0d offsets for %0d codes", name, offsets.size(), codes.size()));
    checks = value_checks;
    count = model[p].pass_count;
    code_plan[p].delete();
    foreach (codes[i])
      code_plan[p].push_back(codes[i]);
    code_mode[p] = CODE_PLAN;
    error_mode[p] = ERROR_NONE;
    base = core_cycle + 8;
    tx_at[p].delete();
    foreach (offsets[i]) begin
      tx_at[p].push_back(base + offsets[i]);
      if (errors)
        plan_error(p, base + offsets[i] - 3, error_value);
    end
    while (tx_at[p].size() > 0)
      wait_cycles(1);
    pause_traffic(p);
    if (model[p].pass_count - count != passes)
      fail($sformatf("bench: %s: own model started %0d passes, expected %0d", name, model[p].pass_count - count, passes));
    if (value_checks - checks != passes)
      fail($sformatf("bench: %s: %0d replicas compared for %0d passes", name, value_checks - checks, passes));
    if (!model[p].overrun)
      fail($sformatf("bench: %s: own model has OVERRUN clear", name));
    check_read(part_addr(p, STATUS), {name, ": STATUS"});
    check_read(part_addr(p, PASS_COUNT), {name, ": PASS_COUNT"});
    $display("bench: overrun %s on port %0d: %0d strobes, %0d passes, replicas compared", name, p, offsets.size(), passes);
  endtask

  // Disable the port and fill its window and lag line with count codes of 0, so that each case starts from a
  // window that no earlier case can have left wrong.
  task automatic overrun_flush(int p, int count);
    int codes[$];
    if (model[p].enable)
      wr(part_addr(p, CTRL), {30'b0, model[p].adapt, 1'b0}, "disable");
    for (int n = 0; n < count; n++)
      codes.push_back(0);
    send_codes(p, codes);
  endtask

  task automatic clear_overrun(int p, string name);
    wr(part_addr(p, STATUS), 32'h0000_0001, {name, ": OVERRUN clear"});
    check_read(part_addr(p, STATUS), {name, ": OVERRUN cleared"});
  endtask

  task automatic test_overrun();
    int offsets[$];
    int codes[$];

    load_overrun_terms();

    // The case of the fault report: an overrun 1 cycle after the accepted strobe, on an enabled port with ADAPT 0
    // and OUT_SHIFT 0, the next strobe 20 cycles after the accepted one. With (0, 0) the replicas are 9, 9 and 49;
    // the overrun's code 50 must not reach the window.
    overrun_flush(0, WINDOW);
    overrun_coefficients(0, 1, 0, 0);
    wr(part_addr(0, CTRL), 32'd1, "enable, ADAPT 0");
    offsets = '{0, 1, 20, 36};
    codes = '{3, 50, 3, 7};
    overrun_strobes(0, "1 cycle, I = J = 0", offsets, codes, 3);
    clear_overrun(0, "1 cycle, I = J = 0");

    // The same with (1, 1): the window of the strobe at 20 holds x(n-1) = 3, so its replica is 9 (0, 9, 9, 49).
    overrun_flush(1, WINDOW);
    overrun_coefficients(1, 0, 1, 0);
    wr(part_addr(1, CTRL), 32'd1, "enable, ADAPT 0");
    offsets = '{0, 1, 20, 36, 52};
    codes = '{3, 50, 3, 7, 5};
    overrun_strobes(1, "1 cycle, I = J = 1", offsets, codes, 4);
    clear_overrun(1, "1 cycle, I = J = 1");

    // A disabled port keeps shifting its window, and must drop the overrun the same way. Its replica is 0; once
    // enabled, (0, 0) + (1, 1) + (0, 1) gives 25 + 9 + 15 = 49 and then 49 + 25 + 35 = 109.
    overrun_flush(2, WINDOW);
    overrun_coefficients(2, 1, 1, 1);
    offsets = '{0, 1};
    codes = '{3, 50};
    overrun_strobes(2, "1 cycle, disabled", offsets, codes, 1);
    wr(part_addr(2, CTRL), 32'd1, "enable, ADAPT 0");
    offsets = '{0, 16};
    codes = '{5, 7};
    overrun_strobes(2, "after the disabled pass", offsets, codes, 2);
    clear_overrun(2, "1 cycle, disabled");

    // Other spacings: 2 and 15 cycles, 14 and 15 cycles, and overruns 1 cycle after another overrun, with
    // accepted strobes 20 and 16 cycles apart, on all three terms.
    overrun_flush(3, WINDOW);
    overrun_coefficients(3, 1, 1, 1);
    wr(part_addr(3, CTRL), 32'd1, "enable, ADAPT 0");
    offsets = '{0, 2, 15, 20, 27, 28, 36, 50, 51, 52, 68};
    codes = '{3, 50, 60, 4, 70, 80, 5, 90, 100, 6, 2};
    overrun_strobes(3, "2 to 15 cycles", offsets, codes, 5);
    clear_overrun(3, "2 to 15 cycles");

    // Every spacing from 1 to 15 cycles, accepted strobes 20 cycles apart, on port 2 with all three terms.
    overrun_flush(2, WINDOW);
    wr(part_addr(2, CTRL), 32'd1, "enable, ADAPT 0");
    offsets.delete();
    codes.delete();
    for (int spacing = 1; spacing <= 15; spacing++) begin
      offsets.push_back(20 * (spacing - 1));
      codes.push_back(1 + spacing % 7);
      offsets.push_back(20 * (spacing - 1) + spacing);
      codes.push_back(-40 - 5 * spacing);
    end
    offsets.push_back(300);
    codes.push_back(2);
    overrun_strobes(2, "1 to 15 cycles", offsets, codes, 16);
    clear_overrun(2, "1 to 15 cycles");

    // Two overruns right behind an accepted strobe, and one 1 cycle after a strobe 16 cycles after the last.
    overrun_flush(0, WINDOW);
    overrun_coefficients(0, 1, 1, 1);
    wr(part_addr(0, CTRL), 32'd1, "enable, ADAPT 0");
    offsets = '{0, 1, 2, 16, 17, 32, 48};
    codes = '{3, 50, 60, 4, 70, 5, 6};
    overrun_strobes(0, "1 and 2 cycles, 16 apart", offsets, codes, 4);
    clear_overrun(0, "1 and 2 cycles, 16 apart");

    // The lagged window feeds the update. With ADAPT, MU 0, an error of 1 before every strobe and coefficients
    // from 0, each pass adds x(n-4)^2, x(n-5)^2 and x(n-4) x(n-5) to the coefficients: 9 each while the window
    // holds 3s, so c_hi stays 0 and the replicas 0. Were the overrun's 50 in the window, the update of the pass
    // 4 symbols later would add 2,500 and the replicas after it would show c_hi 9; the words read back at the
    // end give the coefficients and ages exactly.
    overrun_flush(1, WINDOW + 8);
    overrun_coefficients(1, 0, 0, 0);
    wr(part_addr(1, MU), 32'd0, "MU 0");
    wr(part_addr(1, CTRL), 32'd3, "enable, ADAPT 1");
    offsets = '{0, 16, 17, 32, 48, 64, 80, 96, 112, 128};
    codes = '{3, 3, 50, 3, 3, 3, 3, 3, 3, 3};
    overrun_strobes(1, "1 cycle, ADAPT", offsets, codes, 9, 1, 1);
    wr(part_addr(1, CTRL), 32'd2, "disable");
    for (int lane = 0; lane < LANES; lane++)
      check_read(part_addr(1, BANK + overrun_bank(lane)), "1 cycle, ADAPT: coefficient");
    clear_overrun(1, "1 cycle, ADAPT");

    // The scorer keeps its own window from the west-edge registers. On port 3, disabled, random codes and errors,
    // with overruns 1, 2, 15, and 1 and 2 cycles after the accepted strobes in turn. With LEAK 0 one alignment of
    // the sweep to the accepted strobes must explain all 665 scores from the errors and windows of the model.
    wr(part_addr(3, CTRL), 32'd0, "disable");
    wr(PROMOTE_ADDR, 32'h7FFF, "PROMOTE_LEVEL out of reach");
    score_record[3] = 1;
    record_error[3].delete();
    record_window[3].delete();
    tx_at[3].delete();
    tx_overruns[3] = 1;
    start_traffic(3, CODE_RANDOM, ERROR_RANDOM, 26);
    wait_cycles(24 * SYMBOL);
    wr(SCORE_CTRL_ADDR, 32'h0000_9081, "RUN, port 3, LEAK 0, SCORE_SHIFT 9");
    wait_cycles(3 * 800);
    wr(SCORE_CTRL_ADDR, 32'h0000_9080, "RUN off");
    wait_stopped("overrun scores");
    stop_all_traffic();
    tx_overruns[3] = 0;
    score_record[3] = 0;
    check_read(part_addr(3, STATUS), "scorer with overruns: STATUS");
    check_read(part_addr(3, PASS_COUNT), "scorer with overruns: PASS_COUNT");
    for (int w = 0; w < WORDS; w++) begin
      bit [31:0] low;
      bit [31:0] high;
      raw_read(score_addr(3, w, 0), low, "score word");
      raw_read(score_addr(3, w, 1), high, "score word");
      sweep_scores[w] = {high, low};
    end
    check_sweep(3);
    clear_overrun(3, "scorer with overruns");
  endtask

  // MAIN

  initial begin : main
    string tests [$];
    string rest;
    int comma;

    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_list))
      test_list = "ahb";
    void'($value$plusargs("turn=%d", turn_arg));
    void'($value$plusargs("case_dir=%s", case_dir));
    for (int t = 0; t < TERMS; t++)
      pool[t] = term_of(t);
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0)
      random_state = 1;

    rest = test_list;
    while (rest.len() > 0) begin
      comma = -1;
      for (int i = 0; i < rest.len(); i++)
        if (rest[i] == ",") begin
          comma = i;
          break;
        end
      if (comma < 0) begin
        tests.push_back(rest);
        rest = "";
      end else begin
        tests.push_back(rest.substr(0, comma - 1));
        rest = (comma + 1 < rest.len()) ? rest.substr(comma + 1, rest.len() - 1) : "";
      end
    end

    start_clocks();
    if (tests.size() > 0 && tests[0] == "both_resets") begin
      $display("bench: test both_resets, seed %0d", seed);
      test_both_resets();
    end else
      bring_up();

    foreach (tests[i]) begin
      if (i > 0)
        full_reset();
      if (tests[i] != "both_resets")
        $display("bench: test %s from %0.1f ns", tests[i], $realtime);
      case (tests[i])
        "workload":     test_workload();
        "ahb":          test_ahb();
        "core_reset":   test_core_reset();
        "fabric_reset": test_fabric_reset();
        "both_resets":  ;
        // Sign-off takes at most twelve runs, so the corner entry also runs overrun.
        "corner": begin
          test_corner();
          full_reset();
          $display("bench: test overrun from %0.1f ns", $realtime);
          test_overrun();
        end
        "scorer":       test_scorer();
        "saturated":    test_saturated();
        "overrun":      test_overrun();
        default:        run_case(tests[i]);
      endcase
    end
    wait_quiet();
    finish_bench();
  end

endmodule
