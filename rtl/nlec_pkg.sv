// Sizes and field layouts shared by the port partition and the top.
package nlec_pkg;

  // ARRAY SIZES
  // Three lanes go with a 14-symbol window, four lanes with 16.
  localparam int LANES = 3;
  localparam int WINDOW = 14;                     // symbols in the window
  localparam int ENTRIES = 16;                    // active-list entries per lane
  localparam int ACTIVE_MAX = LANES * ENTRIES;
  localparam int PORTS = 4;
  localparam int LAG_MIN = 3;
  localparam int LAG_MAX = 8;
  localparam int HISTORY = WINDOW + LAG_MAX;      // codes held for the lagged window
  localparam int BANK_WORDS = 256;

  // TERM POOL
  // Term t lives in lane t mod LANES at word t div LANES. The last word can have lanes without a term.
  localparam int PAIR_TERMS = WINDOW * (WINDOW + 1) / 2;
  localparam int TRIPLE_TERMS = WINDOW * (WINDOW + 1) * (WINDOW + 2) / 6;
  localparam int POOL_TERMS = PAIR_TERMS + TRIPLE_TERMS;
  localparam int POOL_WORDS = (POOL_TERMS + LANES - 1) / LANES;
  localparam int LAST_WORD_TERMS = POOL_TERMS - (POOL_WORDS - 1) * LANES;

  // INDEX WIDTHS
  localparam int LANE_W = $clog2(LANES);
  localparam int SLOT_W = $clog2(ENTRIES);
  localparam int DELAY_W = $clog2(WINDOW);
  localparam int BANK_ADDR_W = $clog2(BANK_WORDS);
  localparam int LAG_W = 4;
  localparam int LAG_RESET = 4;                   // ERR_LAG after core reset
  localparam int PORT_W = $clog2(PORTS);

  // DATA WIDTHS
  localparam int CODE_W = 8;
  localparam int ERROR_W = 12;
  localparam int REPLICA_W = 14;
  localparam int WORD_W = 32;
  localparam int COEF_W = 24;                     // word bits 31:8
  localparam int COEF_HI_W = 16;                  // word bits 31:16 enter the multiply
  localparam int AGE_W = 8;                       // word bits 7:0
  localparam int PAIR_W = 2 * CODE_W;
  localparam int TRIPLE_W = 3 * CODE_W;
  localparam int TERM_W = 16;
  localparam int TERM_SHIFT = 8;                  // third-order product cut to TERM_W
  localparam int PRODUCT_W = 30;                  // coefficient times term, exact
  localparam int LANE_SUM_W = PRODUCT_W + SLOT_W; // 16 products of one lane
  localparam int SUM_W = LANE_SUM_W + LANE_W;     // all lanes, exact
  localparam int DELTA_W = 28;                    // error times lagged term
  localparam int UPDATE_W = 29;                   // coefficient plus shifted delta
  localparam int SHIFT_W = 5;
  localparam int LEVEL_W = 16;
  localparam int AGE_SHIFT_W = 3;
  localparam int ACTIVE_W = $clog2(ACTIVE_MAX + 1);
  localparam int PASS_COUNT_W = 16;
  localparam int CFG_ADDR_W = 12;
  localparam int CFG_DATA_W = 32;
  localparam int CMD_DELAYS_W = 3 * DELAY_W;
  localparam int RSP_CODE_W = 2;

  // CONFIGURATION MAP
  localparam int LIST_BASE = 'h040;
  localparam int LIST_LAST = LIST_BASE + LANES * ENTRIES - 1;
  localparam int BANK_BASE = 'h400;
  localparam int BANK_LAST = BANK_BASE + LANES * BANK_WORDS - 1;

  // SCORER
  localparam int SCORE_W = 16;
  localparam int MAGNITUDE_W = SCORE_W - 1;       // |-32,768| counts as 32,767
  localparam int TABLE_WORDS = 256;
  localparam int TABLE_ADDR_W = $clog2(TABLE_WORDS);
  localparam int TABLE_W = 64;
  localparam int TABLE_SLOTS = TABLE_W / SCORE_W; // slots of LANES and above hold no term
  localparam int HOST_W = 32;                     // half of a table word
  localparam int TERM_CODE_W = 1 + CMD_DELAYS_W;  // {order, i, j, k}
  localparam int SWEEP_CYCLES = 2 * POOL_WORDS;   // one word every two cycles
  localparam int SCORE_SETTING_W = 4;             // LEAK and SCORE_SHIFT
  localparam int PROMOTE_LEVEL_W = 15;
  localparam int PROMOTIONS_W = 16;
  localparam int SILENCE_W = 10;                  // 1,024 cycles without a strobe

  // PIPELINE
  // Retirements of entries below this index are decided before the last slot issue of their own pass.
  localparam int EARLY_RETIRE = 8;

  // ACTIVE-LIST ENTRY
  typedef struct packed {
    logic                     valid;
    logic                     is_new;
    logic                     order;              // 0 second, 1 third
    logic [DELAY_W-1:0]       delay_i;
    logic [DELAY_W-1:0]       delay_j;
    logic [DELAY_W-1:0]       delay_k;
    logic [BANK_ADDR_W-1:0]   addr;
  } entry_t;

  // COMMAND RESPONSES
  localparam logic [RSP_CODE_W-1:0] RSP_ACCEPTED = 2'd0;
  localparam logic [RSP_CODE_W-1:0] RSP_DUPLICATE = 2'd1;
  localparam logic [RSP_CODE_W-1:0] RSP_FULL = 2'd2;
  localparam logic [RSP_CODE_W-1:0] RSP_DISABLED = 2'd3;

endpackage
