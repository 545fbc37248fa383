package nlec_tb_pkg;

  localparam int LATENCY = 30;
  localparam int SYMBOL = 16;
  localparam int LANES = 3;
  localparam int WINDOW = 14;
  localparam int TERMS = 665;
  localparam int ENTRIES = 16 * LANES;
  localparam int WORDS = 222;               // words of the pool in each bank
  localparam int BANK_SIZE = 256 * LANES;

  typedef int window_t[16];

  // TERM POOL

  typedef struct packed {
    bit       order;  // 0 pair, 1 triple
    bit [3:0] i;
    bit [3:0] j;
    bit [3:0] k;
  } term_t;

  function automatic term_t term_of(int t);
    term_t term;
    int n;
    n = 0;
    term = '0;
    for (int i = 0; i < WINDOW; i++)
      for (int j = i; j < WINDOW; j++) begin
        if (n == t) begin
          term.order = 0;
          term.i = 4'(i);
          term.j = 4'(j);
          return term;
        end
        n++;
      end
    for (int i = 0; i < WINDOW; i++)
      for (int j = i; j < WINDOW; j++)
        for (int k = j; k < WINDOW; k++) begin
          if (n == t) begin
            term.order = 1;
            term.i = 4'(i);
            term.j = 4'(j);
            term.k = 4'(k);
            return term;
          end
          n++;
        end
    return term;
  endfunction

  function automatic int index_of(term_t term);
    for (int t = 0; t < TERMS; t++)
      if (term_of(t) == term)
        return t;
    return -1;
  endfunction

  function automatic int pair_term(int i, int j);
    term_t term;
    term = '0;
    term.i = 4'(i);
    term.j = 4'(j);
    return index_of(term);
  endfunction

  // LIST word of a term as the scorer would write it
  function automatic bit [31:0] list_word(int t, bit valid, bit is_new);
    term_t term;
    term = term_of(t);
    return {valid, is_new, 1'b0, term.order, term.i, term.j, term.k, 8'h00, 8'(t / LANES)};
  endfunction

  // ARITHMETIC

  function automatic int sat(longint value, int bits);
    longint top;
    top = (longint'(1) <<< (bits - 1)) - 1;
    if (value > top)
      return int'(top);
    if (value < -top - 1)
      return int'(-top - 1);
    return int'(value);
  endfunction

  function automatic int sext(longint value, int bits);
    longint shifted;
    shifted = value <<< (64 - bits);
    return int'(shifted >>> (64 - bits));
  endfunction

  function automatic int product(bit order, int i, int j, int k, window_t w);
    if (!order)
      return w[i] * w[j];
    return (w[i] * w[j] * w[k]) >>> 8;
  endfunction

  function automatic int term_product(int t, window_t w);
    term_t term;
    term = term_of(t);
    return product(term.order, int'(term.i), int'(term.j), int'(term.k), w);
  endfunction

  function automatic int magnitude16(int value);
    return (value < 0) ? -value : value;
  endfunction

  // PARTITION MODEL

  class port_model;
    bit          enable;
    bit          adapt;
    int          mu;
    int          out_shift;
    int          retire_level;
    int          retire_age;
    int          age_shift;

    bit          valid[ENTRIES];
    bit          fresh_entry[ENTRIES];
    bit [31:0]   entry[ENTRIES];    // LIST fields as written, VALID and NEW excluded
    bit [31:0]   bank[BANK_SIZE];
    bit          bank_known[BANK_SIZE];

    int          history[$];
    bit          window_known;
    int          update_count;
    int          pass_count;
    bit          overrun;
    bit          saturated;
    bit          saturated_known;   // false once a pass in doubt or a clear against a clip leaves it open
    longint      clip_cycle;        // strobe of the last enabled pass that clipped or may have
    bit          has_last;
    longint      last_cycle;
    bit          error_fresh;
    int          error_value;

    bit          retired[ENTRIES];
    bit          list_known;        // false while the scorer may have written the list
    bit          unknown_updated;   // an update ran while the list was not known
    bit          coefficients_known;
    longint      list_change_cycle;

    function new();
      for (int a = 0; a < BANK_SIZE; a++) begin
        bank[a] = '0;
        bank_known[a] = 0;
      end
      reset();
    endfunction

    function void reset();
      enable = 0;
      adapt = 1;
      mu = 10;
      out_shift = 10;
      retire_level = 4;
      retire_age = 64;
      age_shift = 4;
      for (int e = 0; e < ENTRIES; e++) begin
        valid[e] = 0;
        fresh_entry[e] = 0;
        entry[e] = '0;
        retired[e] = 0;
      end
      history.delete();
      window_known = 1;
      update_count = 0;
      pass_count = 0;
      overrun = 0;
      saturated = 0;
      saturated_known = 1;
      clip_cycle = -1000;
      has_last = 0;
      last_cycle = 0;
      error_fresh = 0;
      error_value = 0;
      list_known = 1;
      unknown_updated = 0;
      coefficients_known = 1;
      list_change_cycle = -1000;
    endfunction

    function bit [31:0] list_read(int e);
      bit [31:0] word;
      word = entry[e] & 32'h1FFF_00FF;
      word[31] = valid[e];
      word[30] = fresh_entry[e];
      return word;
    endfunction

    function int active_count();
      int count;
      count = 0;
      for (int e = 0; e < ENTRIES; e++)
        count += int'(valid[e]);
      return count;
    endfunction

    function bit [2:0] lanes_with_room();
      bit [2:0] lanes;
      lanes = '0;
      for (int e = 0; e < ENTRIES; e++)
        if (!valid[e])
          lanes[e / 16] = 1;
      return lanes;
    endfunction

    // returns 1 when the write must be refused as a duplicate
    function bit list_duplicate(int e, bit [31:0] word);
      int lane;
      lane = e / 16;
      if (!word[31])
        return 0;
      for (int other = lane * 16; other < lane * 16 + 16; other++)
        if (other != e && valid[other] && entry[other][7:0] == word[7:0])
          return 1;
      return 0;
    endfunction

    function void list_write(int e, bit [31:0] word);
      valid[e] = word[31];
      fresh_entry[e] = word[31];
      entry[e] = word & 32'h1FFF_00FF;
      retired[e] = 0;
    endfunction

    function int code_at(int n);
      if (n < 0 || n >= history.size())
        return 0;
      return history[n];
    endfunction

    // delays 14 and 15 select a code of 0
    function window_t window_of(int n);
      window_t w;
      for (int d = 0; d < 16; d++)
        w[d] = (d < WINDOW) ? code_at(n - d) : 0;
      return w;
    endfunction

    function void error_in(int value);
      error_fresh = 1;
      error_value = value;
    endfunction

    function bit entry_product(int e, window_t w, output int p);
      bit [31:0] f;
      f = entry[e];
      p = product(f[28], int'(f[27:24]), int'(f[23:20]), int'(f[19:16]), w);
      return 1;
    endfunction

    // One accepted or dropped transmit strobe. Returns 1 when a pass starts.
    function bit transmit(longint cycle, int code, int lag, output int replica, output bit replica_known);
      window_t current;
      window_t lagged;
      longint acc;
      bit known;
      bit update;
      bit step;
      int n;

      replica = 0;
      replica_known = 1;
      if (has_last && cycle - last_cycle < SYMBOL) begin
        overrun = 1;
        return 0;
      end
      has_last = 1;
      last_cycle = cycle;
      pass_count = (pass_count + 1) & 16'hFFFF;

      history.push_back(sext(code, 8));
      n = history.size() - 1;
      current = window_of(n);
      lagged = window_of(n - lag);

      acc = 0;
      // Entries that the scorer added are new, so they add nothing until an update has run on them.
      known = (list_known || !unknown_updated) && coefficients_known && window_known;
      for (int e = 0; e < ENTRIES; e++)
        if (valid[e] && !fresh_entry[e]) begin
          int p;
          int address;
          void'(entry_product(e, current, p));
          address = (e / 16) * 256 + int'(entry[e][7:0]);
          if (!bank_known[address])
            known = 0;
          acc += longint'(sext(bank[address][31:16], 16)) * longint'(p);
        end
      if (enable) begin
        longint shifted;
        shifted = acc >>> out_shift;
        replica = sat(shifted, 14);
        if (!known || longint'(replica) != shifted)
          clip_cycle = cycle;
        if (known && longint'(replica) != shifted) begin
          saturated = 1;
          saturated_known = 1;
        end else if (!known && !saturated)
          saturated_known = 0;
      end else
        replica = 0;
      replica_known = enable ? known : 1;

      update = enable && adapt && error_fresh;
      error_fresh = 0;
      if (update) begin
        if (!list_known)
          unknown_updated = 1;
        step = (update_count % (1 << age_shift)) == 0;
        for (int e = 0; e < ENTRIES; e++)
          if (valid[e]) begin
            int p;
            int address;
            int c;
            int age;
            int delta;
            int c_new;
            int c_high;
            bit is_weak;
            int age_new;
            void'(entry_product(e, lagged, p));
            address = (e / 16) * 256 + int'(entry[e][7:0]);
            if (fresh_entry[e]) begin
              c = 0;
              age = 0;
            end else begin
              if (!bank_known[address])
                coefficients_known = 0;
              c = sext(bank[address][31:8], 24);
              age = int'(bank[address][7:0]);
            end
            delta = (error_value * p) >>> mu;
            c_new = sat(longint'(c) + longint'(delta), 24);
            c_high = c_new >>> 8;
            is_weak = magnitude16(c_high) < retire_level;
            age_new = is_weak ? ((age + int'(step) > 255) ? 255 : age + int'(step)) : 0;
            bank[address] = {c_new[23:0], age_new[7:0]};
            bank_known[address] = 1;
            fresh_entry[e] = 0;
            if (is_weak && retire_age != 0 && age_new >= retire_age) begin
              valid[e] = 0;
              retired[e] = 1;
              list_change_cycle = cycle;
            end
          end
        update_count = (update_count + 1) & 8'hFF;
      end
      return 1;
    endfunction
  endclass

endpackage
