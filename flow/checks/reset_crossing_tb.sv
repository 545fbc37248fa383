// Core reset at offsets across an fclk cycle while a partition read waits, on the top's netlist with its delays.
`timescale 1ns/1ps

module reset_crossing_tb;

  localparam int FCLK_PS = 20000;
  localparam real CLK_NS = 7.5;
  localparam int DRIVE_PS = 1000;             // inputs change 1 ns after a rising fclk edge
  localparam int SAMPLE_PS = 1000;            // outputs are sampled 1 ns before one
  localparam real RST_LOW_NS = 80.0;          // the minimum length of rst_n alone
  localparam real FRST_LOW_NS = 40.0;
  localparam int WAIT_EDGES = 6;              // edges of the waiting read before edge n
  localparam int END_CYCLES = 12;             // cycles after edge n within which the read must end
  localparam int SERVE_TRIES = 40;            // ID reads after a release before the core must serve
  localparam int WAIT_LIMIT = 80;             // fclk cycles within which every transfer completes
  localparam bit [15:0] PORT_ADDR = 16'h8000; // port 0, CTRL
  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [31:0] ID_VALUE = 32'h4E4C_4543;

  // OFFSETS
  // The offset is the time from the fall of rst_n to the next rising fclk edge at the pins (edge n+1). Fine steps
  // cover the last fine_before_ps before that edge and the first fine_after_ps after edge n, where the clock tree
  // still holds edge n from the flops, and coarse steps the rest of the cycle. Where two coarse neighbours differ,
  // the offsets between them are run in fine steps as well.
  int fine_ps = 5;
  int coarse_ps = 250;
  int fine_before_ps = 2000;
  int fine_after_ps = 1000;
  int only_ps = -1;
  string sdf_file = "none";
  string corner = "";

  logic clk = 1'b0;
  logic fclk = 1'b0;
  logic rst_n = 1'b1;
  logic frst_n = 1'b1;

  initial begin
    #1.3;
    forever begin
      clk = 1'b1;
      #(CLK_NS / 2.0);
      clk = 1'b0;
      #(CLK_NS / 2.0);
    end
  end

  initial begin
    #5.0;
    forever begin
      fclk = 1'b1;
      #(FCLK_PS / 2000.0);
      fclk = 1'b0;
      #(FCLK_PS / 2000.0);
    end
  end

  // DUT
  // Functional mode, idle ports. The master drives hready from the slave's hreadyout, as for a single slave.
  logic        hsel = 1'b0;
  logic [15:0] haddr = 16'd0;
  logic [1:0]  htrans = 2'd0;
  wire  [31:0] hrdata;
  wire         hreadyout;
  wire         hresp;
  wire  [13:0] p0_rep_data;
  wire  [13:0] p1_rep_data;
  wire  [13:0] p2_rep_data;
  wire  [13:0] p3_rep_data;
  wire  [3:0]  rep_valid;
  wire  [18:0] scan_out;

  nlec_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .p0_tx_code   (8'd0),
    .p0_tx_valid  (1'b0),
    .p0_err_data  (12'd0),
    .p0_err_valid (1'b0),
    .p0_rep_data  (p0_rep_data),
    .p0_rep_valid (rep_valid[0]),
    .p1_tx_code   (8'd0),
    .p1_tx_valid  (1'b0),
    .p1_err_data  (12'd0),
    .p1_err_valid (1'b0),
    .p1_rep_data  (p1_rep_data),
    .p1_rep_valid (rep_valid[1]),
    .p2_tx_code   (8'd0),
    .p2_tx_valid  (1'b0),
    .p2_err_data  (12'd0),
    .p2_err_valid (1'b0),
    .p2_rep_data  (p2_rep_data),
    .p2_rep_valid (rep_valid[2]),
    .p3_tx_code   (8'd0),
    .p3_tx_valid  (1'b0),
    .p3_err_data  (12'd0),
    .p3_err_valid (1'b0),
    .p3_rep_data  (p3_rep_data),
    .p3_rep_valid (rep_valid[3]),
    .fclk         (fclk),
    .frst_n       (frst_n),
    .hsel         (hsel),
    .haddr        (haddr),
    .htrans       (htrans),
    .hwrite       (1'b0),
    .hsize        (3'd2),
    .hready       (hreadyout),
    .hwdata       (32'd0),
    .hrdata       (hrdata),
    .hreadyout    (hreadyout),
    .hresp        (hresp),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (19'd0),
    .scan_out     (scan_out)
  );

  initial begin
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
    end
  end

  // UNKNOWN OUTPUTS
  // Any X or Z on the response outputs after the first reset, sampled or not, fails the run.
  bit      judging = 1'b0;
  int      unknowns = 0;
  realtime first_unknown = 0;

  always @(hresp or hreadyout or hrdata) begin
    if (judging && ^{hresp, hreadyout, hrdata} === 1'bx) begin
      if (unknowns == 0) begin
        first_unknown = $realtime;
      end
      unknowns++;
    end
  end

  // The delay from a rising fclk edge to hreadyout at the pins shows that the delays were annotated.
  realtime edge_time = 0;
  realtime ready_delay = -1;
  bit      measure = 1'b0;

  always @(posedge fclk) edge_time = $realtime;

  always @(hreadyout) begin
    if (measure && hreadyout === 1'b0) begin
      ready_delay = $realtime - edge_time;
      measure = 1'b0;
    end
  end

  // TRANSFERS
  // The master stands DRIVE_PS after a rising edge. A response cycle is sampled SAMPLE_PS before the edge that ends
  // it, and then the master moves on to DRIVE_PS after that edge.
  task automatic next_edge();
    @(posedge fclk);
    #(DRIVE_PS / 1000.0);
  endtask

  task automatic sample(output logic ready, output logic error, output logic [31:0] data);
    #((FCLK_PS - DRIVE_PS - SAMPLE_PS) / 1000.0);
    ready = hreadyout;
    error = hresp;
    data = hrdata;
  endtask

  // One read, from its address phase to the end of its data phase. The outcome is "okay", "error" for the
  // two-cycle ERROR, or what went wrong. fall_ps is the time of the fall of rst_n from the address edge, or -1;
  // a response before it is wrong. first_error is the data-phase cycle of the ERROR's first cycle.
  task automatic read(input bit [15:0] addr, input int cycles, input longint fall_ps, output string outcome,
                      output logic [31:0] data, output int first_error, output int end_cycle);
    logic ready;
    logic error;
    bit   error_first;
    realtime address_edge;

    hsel = 1'b1;
    htrans = 2'b10;
    haddr = addr;
    @(posedge fclk);
    address_edge = $realtime;
    #(DRIVE_PS / 1000.0);
    hsel = 1'b0;
    htrans = 2'b00;
    error_first = 1'b0;
    first_error = 0;
    end_cycle = 0;
    outcome = "";
    for (int cycle = 1; cycle <= cycles && outcome == ""; cycle++) begin
      sample(ready, error, data);
      end_cycle = cycle;
      if (^{ready, error, data} === 1'bx) begin
        outcome = $sformatf("unknown response in data-phase cycle %0d: hreadyout %b, hresp %b, hrdata %h",
                            cycle, ready, error, data);
      end else if (fall_ps >= 0 && ($realtime - address_edge) * 1000.0 < fall_ps && (ready || error)) begin
        outcome = $sformatf("answered before rst_n fell: hreadyout %b, hresp %b", ready, error);
      end else if (error_first) begin
        if (ready && error) begin
          outcome = "error";
        end else if (ready) begin
          outcome = $sformatf("ERROR first cycle followed by OKAY, hrdata %h", data);
        end else if (error) begin
          outcome = "ERROR first cycle repeated";
        end else begin
          outcome = "ERROR first cycle followed by a wait state";
        end
      end else if (!ready && error) begin
        error_first = 1'b1;
        first_error = cycle;
      end else if (ready && error) begin
        outcome = "one-cycle ERROR (hresp and hreadyout high without the first cycle)";
      end else if (ready) begin
        outcome = "okay";
      end
      next_edge();
    end
    if (outcome == "") begin
      outcome = $sformatf("no response within %0d cycles", cycles);
    end
  endtask

  // After a release, ID reads until one is served. Every answer before it must be the two-cycle ERROR, and the
  // served read must have waited for the core.
  task automatic await_service(output string problem);
    string       outcome;
    logic [31:0] data;
    int          first_error;
    int          end_cycle;

    problem = "";
    for (int tries = 1; tries <= SERVE_TRIES; tries++) begin
      read(ID_ADDR, WAIT_LIMIT, -1, outcome, data, first_error, end_cycle);
      if (outcome == "okay") begin
        if (end_cycle == 1) begin
          problem = $sformatf("the slave answered an ID read OKAY without a wait state, so without the core (hrdata %h)",
                              data);
        end else if (data !== ID_VALUE) begin
          problem = $sformatf("an ID read after the release returned %h", data);
        end
        return;
      end
      if (outcome != "error") begin
        problem = $sformatf("an ID read after the release: %s", outcome);
        return;
      end
    end
    problem = $sformatf("the core did not serve within %0d ID reads after the release", SERVE_TRIES);
  endtask

  // frst_n for 40 ns from 1 ns after a rising edge, so that the next trial starts from an idle slave.
  task automatic fabric_reset();
    frst_n = 1'b0;
    #(FRST_LOW_NS);
    @(posedge fclk);
    #(DRIVE_PS / 1000.0);
    frst_n = 1'b1;
    next_edge();
  endtask

  // TRIAL
  // A read of a partition register, which the stub never answers, waits; rst_n falls offset_ps before edge n+1
  // and is released RST_LOW_NS later. The read must end with the two-cycle ERROR, and the core must be served
  // again after the release. After a failure the slave is reset, so that every offset starts from the same state.
  bit recovered;

  task automatic trial(input int offset_ps, output string result, output bit ok);
    longint      fall_ps;
    string       outcome;
    string       problem;
    logic [31:0] data;
    int          first_error;
    int          end_cycle;
    bit          released;

    fall_ps = longint'(WAIT_EDGES + 1) * FCLK_PS - offset_ps;
    released = 1'b0;
    fork
      begin
        #((FCLK_PS - DRIVE_PS + fall_ps) / 1000.0);
        rst_n = 1'b0;
        #(RST_LOW_NS);
        rst_n = 1'b1;
        released = 1'b1;
      end
    join_none
    read(PORT_ADDR, WAIT_EDGES + END_CYCLES, fall_ps, outcome, data, first_error, end_cycle);
    ok = outcome == "error";
    if (ok) begin
      result = $sformatf("two-cycle ERROR, its first cycle after edge n+%0d", first_error - WAIT_EDGES - 1);
    end else if (outcome == "okay") begin
      result = $sformatf("OKAY with stale hrdata %h", data);
    end else begin
      result = outcome;
    end
    wait (released);
    next_edge();
    await_service(problem);
    if (problem != "") begin
      result = {result, ok ? ", but then " : "; then ", problem};
      ok = 1'b0;
    end
    recovered = 1'b1;
    if (!ok) begin
      fabric_reset();
      await_service(problem);
      if (problem != "") begin
        result = {result, "; after frst_n: ", problem};
        recovered = 1'b0;
      end
    end
  endtask

  // RUN
  int    passed = 0;
  int    failed = 0;
  bit    stopped = 1'b0;
  string outcomes[$];

  task automatic run_offset(input int offset_ps, output string outcome);
    string result;
    bit    ok;

    trial(offset_ps, result, ok);
    $display("trial %7.3f ns %s %s", offset_ps / 1000.0, ok ? "PASS" : "FAIL", result);
    if (ok) begin
      passed++;
    end else begin
      failed++;
    end
    outcome = {ok ? "PASS " : "FAIL ", result};
    if (!recovered) begin
      $display("the slave did not serve again after frst_n, so the run stops");
      stopped = 1'b1;
    end
  endtask

  initial begin
    int    offsets[$];
    int    extra[$];
    string outcome;
    string problem;

    void'($value$plusargs("fine_ps=%d", fine_ps));
    void'($value$plusargs("coarse_ps=%d", coarse_ps));
    void'($value$plusargs("fine_before_ps=%d", fine_before_ps));
    void'($value$plusargs("fine_after_ps=%d", fine_after_ps));
    void'($value$plusargs("only_ps=%d", only_ps));
    void'($value$plusargs("corner=%s", corner));

    if (only_ps >= 0) begin
      offsets.push_back(only_ps);
    end else begin
      for (int offset = 0; offset < fine_before_ps; offset += fine_ps) offsets.push_back(offset);
      for (int offset = fine_before_ps; offset <= FCLK_PS - fine_after_ps; offset += coarse_ps) begin
        offsets.push_back(offset);
      end
      for (int offset = FCLK_PS - fine_after_ps + fine_ps; offset <= FCLK_PS; offset += fine_ps) begin
        offsets.push_back(offset);
      end
    end

    // Both resets assert together, frst_n is released 1 ns after a rising fclk edge and rst_n asynchronously.
    #0.2;
    rst_n = 1'b0;
    frst_n = 1'b0;
    #(FRST_LOW_NS);
    @(posedge fclk);
    #(DRIVE_PS / 1000.0);
    frst_n = 1'b1;
    #(RST_LOW_NS - FRST_LOW_NS);
    rst_n = 1'b1;
    judging = 1'b1;
    next_edge();
    measure = 1'b1;
    await_service(problem);
    measure = 1'b0;

    $display("corner %s, sdf %s", corner, sdf_file);
    $display("partitions: stubs that never raise cfg_ack (flow/checks/nlec_port_stub.sv)");
    $display("fclk to hreadyout at the pins: %0.3f ns", ready_delay);
    $display("offsets: %0d, fine steps of %0d ps from %0d ps before edge n+1 and up to %0d ps after edge n, coarse %0d ps",
             offsets.size(), fine_ps, fine_before_ps, fine_after_ps, coarse_ps);
    if (problem != "") begin
      $display("first service after reset: FAIL %s", problem);
      $display("0 passed, 1 failed");
      $finish(0);
    end

    foreach (offsets[index]) begin
      if (!stopped) begin
        run_offset(offsets[index], outcome);
        outcomes.push_back(outcome);
      end
    end

    // Where two coarse neighbours differ in outcome, the cycle in which the flops take the reset changes between
    // them, so the offsets between them are run in fine steps too. The clock tree and the wires decide where that
    // happens, so it need not lie in the fine span around the edge.
    for (int index = 0; index + 1 < outcomes.size(); index++) begin
      if (offsets[index + 1] - offsets[index] > fine_ps && outcomes[index] != outcomes[index + 1]) begin
        for (int offset = offsets[index] + fine_ps; offset < offsets[index + 1]; offset += fine_ps) begin
          extra.push_back(offset);
        end
      end
    end
    if (extra.size() > 0) begin
      $display("refined: %0d offsets in fine steps between coarse neighbours whose outcomes differ", extra.size());
    end
    foreach (extra[index]) begin
      if (!stopped) begin
        run_offset(extra[index], outcome);
      end
    end

    if (stopped) begin
      failed++;
    end
    if (unknowns) begin
      $display("unknown response outputs: FAIL, %0d changes to X or Z, first at %0.3f ns", unknowns, first_unknown);
      failed++;
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
