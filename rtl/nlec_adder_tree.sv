// Sum of the lane products per slot, pass accumulator, output shift and saturation.
module nlec_adder_tree
  import nlec_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,
  input  logic                                    scan_en,

  // SLOT PRODUCTS (t+5)
  input  logic                                    product_valid,
  input  logic [LANES-1:0][PRODUCT_W-1:0]         lane_product,

  // ACCUMULATE (t+6)
  input  logic                                    accumulate,
  input  logic                                    accumulate_first,

  // OUTPUT STAGE
  input  logic                                    load,
  input  logic [SHIFT_W-1:0]                      out_shift,
  input  logic                                    out_enable,
  output logic                                    replica_valid,
  output logic [REPLICA_W-1:0]                    replica,
  output logic                                    clip
);

  localparam int PAIRS = (LANES + 1) / 2;
  localparam int PAIR_SUM_W = PRODUCT_W + 1;

  logic [PAIRS-1:0][PAIR_SUM_W-1:0] pair_sum;
  logic signed [SUM_W-1:0]          slot_sum;
  logic signed [SUM_W-1:0]          total;
  logic signed [SUM_W-1:0]          shifted;
  logic                             in_range;
  logic [REPLICA_W-1:0]             saturated;

  logic                             pair_clk;
  logic                             total_clk;
  logic                             replica_clk;

  // LANE PAIRS (t+5)
  nlec_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    if (2 * p + 1 < LANES) begin : g_two
      always_ff @(posedge pair_clk) begin
        pair_sum[p] <= PAIR_SUM_W'($signed(lane_product[2*p])) + PAIR_SUM_W'($signed(lane_product[2*p+1]));
      end
    end else begin : g_one
      always_ff @(posedge pair_clk) begin
        pair_sum[p] <= PAIR_SUM_W'($signed(lane_product[2*p]));
      end
    end
  end

  // PASS ACCUMULATOR (t+6)
  nlec_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (accumulate),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_comb begin
    slot_sum = '0;
    for (int p = 0; p < PAIRS; p++) begin
      slot_sum = slot_sum + SUM_W'($signed(pair_sum[p]));
    end
  end

  always_ff @(posedge total_clk) begin
    total <= (accumulate_first ? '0 : total) + slot_sum;
  end

  // OUTPUT SHIFT AND SATURATION
  // A pass that started on a disabled port returns zero.
  assign shifted = total >>> out_shift;
  assign in_range = (shifted[SUM_W-1:REPLICA_W-1] == '0) || (shifted[SUM_W-1:REPLICA_W-1] == '1);

  always_comb begin
    if (!out_enable) begin
      saturated = '0;
    end else if (in_range) begin
      saturated = shifted[REPLICA_W-1:0];
    end else begin
      saturated = {shifted[SUM_W-1], {(REPLICA_W - 1){!shifted[SUM_W-1]}}};
    end
  end

  assign clip = load && out_enable && !in_range;

  // The gate is open during reset, so the gated flops also reset when rst_n is low from time zero.
  nlec_clock_gate u_replica_gate (
    .clk       (clk),
    .enable    (load || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (replica_clk)
  );

  always_ff @(posedge replica_clk or negedge rst_n) begin
    if (!rst_n) begin
      replica <= '0;
    end else begin
      replica <= saturated;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replica_valid <= 1'b0;
    end else begin
      replica_valid <= load;
    end
  end

endmodule
