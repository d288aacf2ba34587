// ------------------------------------------------------------------
// nilgai_rf_ref_pkg.sv    Transaction-level reference model of the register file
// ------------------------------------------------------------------

package nilgai_rf_ref_pkg;

  localparam int WARPS     = 64;
  localparam int MAX_BANKS = 10;
  localparam int REGS      = 256;

  typedef logic [1023:0] word_t;

  // Range outcome of one access
  typedef enum int {
    RANGE_IN     = 0,
    RANGE_OUT    = 1,
    RANGE_EITHER = 2
  } range_t;

  // Outcome of a reallocation request
  typedef enum int {
    ALLOC_PASS   = 0,
    ALLOC_REFUSE = 1
  } alloc_outcome_t;

  class rf_ref_model;

    int banks;

    // ------------------------------------------------------------
    // Architectural state
    // ------------------------------------------------------------
    int segments [WARPS];
    int free_slots [MAX_BANKS];
    word_t storage [int];
    longint unsigned range_reads;
    longint unsigned range_writes;
    longint unsigned alloc_errors;

    // Set when a counter may differ from the model by an access whose
    // outcome the specification leaves to timing.
    bit counters_loose;

    // ------------------------------------------------------------
    // Active reallocation
    // ------------------------------------------------------------
    bit active;
    alloc_outcome_t outcome;
    int group_first;
    int group_count;
    int group_segments;
    int need [MAX_BANKS];
    int released [MAX_BANKS];
    int map_ops [MAX_BANKS];

    function new(int banks);
      this.banks = banks;
      storage.delete();
      clear_state();
    endfunction

    // ------------------------------------------------------------
    // Mapping
    // ------------------------------------------------------------
    static function int key(int warp, int reg_index);
      return warp * REGS + reg_index;
    endfunction

    function int bank_of(int warp, int reg_index);
      return ((reg_index >> 2) + warp) % banks;
    endfunction

    function bit in_range(int warp, int reg_index);
      return (reg_index >> 2) < segments[warp];
    endfunction

    function int max_segments();
      return 4 * banks;
    endfunction

    // ------------------------------------------------------------
    // Resets and BIST
    // ------------------------------------------------------------
    function void clear_state();
      for (int w = 0; w < WARPS; w++)
        segments[w] = banks;
      for (int b = 0; b < MAX_BANKS; b++)
        free_slots[b] = 0;
      active = 0;
      range_reads = 0;
      range_writes = 0;
      counters_loose = 0;
    endfunction

    // Register contents are undefined after a core reset and after BIST.
    function void core_reset();
      storage.delete();
      clear_state();
      alloc_errors = 0;
    endfunction

    function void bist_done();
      storage.delete();
      for (int w = 0; w < WARPS; w++)
        segments[w] = banks;
      for (int b = 0; b < MAX_BANKS; b++)
        free_slots[b] = 0;
      active = 0;
    endfunction

    // ------------------------------------------------------------
    // Accesses
    // ------------------------------------------------------------
    function bit is_donor(int warp);
      return active && outcome == ALLOC_PASS &&
             warp >= group_first && warp < group_first + group_count &&
             group_segments < segments[warp];
    endfunction

    // Range outcome of a request taken before or after the take of the
    // active reallocation. A donor's lost segment may still pass until its
    // table entry is lowered. Growers are dropped in that time, which the
    // bench checks.
    function range_t range_of(int warp, int reg_index, bit after_take);
      int segment = reg_index >> 2;
      if (after_take && is_donor(warp) && segment >= group_segments && segment < segments[warp])
        return RANGE_EITHER;
      return in_range(warp, reg_index) ? RANGE_IN : RANGE_OUT;
    endfunction

    // Warps whose count the request would raise, refused or not
    function bit would_grow(int warp);
      return warp >= group_first && warp < group_first + group_count && group_segments > segments[warp];
    endfunction

    function void write(int warp, int reg_index, word_t data);
      storage[key(warp, reg_index)] = data;
    endfunction

    function void forget(int warp, int reg_index);
      storage.delete(key(warp, reg_index));
    endfunction

    function bit known(int warp, int reg_index);
      return storage.exists(key(warp, reg_index));
    endfunction

    // Looks up only entries that exist, because a read of a missing entry
    // creates it in some simulators.
    function word_t read(int warp, int reg_index);
      if (!storage.exists(key(warp, reg_index)))
        return '0;
      return storage[key(warp, reg_index)];
    endfunction

    function void count_range_read();
      if (range_reads < 64'hFFFF_FFFF)
        range_reads++;
    endfunction

    function void count_range_write();
      if (range_writes < 64'hFFFF_FFFF)
        range_writes++;
    endfunction

    // ------------------------------------------------------------
    // Reallocation
    // ------------------------------------------------------------
    function alloc_outcome_t check(int first, int count, int new_segments);
      int need_check [MAX_BANKS];
      int release_check [MAX_BANKS];
      if (new_segments > max_segments() || count == 0 || first + count > WARPS)
        return ALLOC_REFUSE;
      for (int b = 0; b < MAX_BANKS; b++) begin
        need_check[b] = 0;
        release_check[b] = 0;
      end
      for (int w = first; w < first + count; w++) begin
        for (int s = segments[w]; s < new_segments; s++)
          need_check[(s + w) % banks]++;
        for (int s = new_segments; s < segments[w]; s++)
          release_check[(s + w) % banks]++;
      end
      for (int b = 0; b < banks; b++)
        if (need_check[b] > free_slots[b] + release_check[b])
          return ALLOC_REFUSE;
      return ALLOC_PASS;
    endfunction

    function alloc_outcome_t take(int first, int count, int new_segments);
      outcome = check(first, count, new_segments);
      active = 1;
      group_first = first;
      group_count = count;
      group_segments = new_segments;
      for (int b = 0; b < MAX_BANKS; b++) begin
        need[b] = 0;
        released[b] = 0;
        map_ops[b] = 0;
      end
      if (outcome == ALLOC_PASS) begin
        for (int w = first; w < first + count; w++) begin
          for (int s = segments[w]; s < new_segments; s++)
            need[(s + w) % banks]++;
          for (int s = new_segments; s < segments[w]; s++)
            released[(s + w) % banks]++;
        end
        for (int b = 0; b < MAX_BANKS; b++)
          map_ops[b] = need[b] + released[b];
      end
      return outcome;
    endfunction

    // End of a taken request: apply a passed one, count a refused one.
    function void finish();
      if (!active)
        return;
      if (outcome == ALLOC_REFUSE) begin
        count_alloc_error();
      end else begin
        for (int w = group_first; w < group_first + group_count; w++) begin
          for (int s = group_segments; s < segments[w]; s++)
            for (int r = 0; r < 4; r++)
              forget(w, 4 * s + r);
          for (int s = segments[w]; s < group_segments; s++)
            for (int r = 0; r < 4; r++)
              forget(w, 4 * s + r);
          segments[w] = group_segments;
        end
        for (int b = 0; b < banks; b++)
          free_slots[b] += released[b] - need[b];
      end
      active = 0;
    endfunction

    // Abort by BIST start: nothing applied, counted as an error.
    function void abort();
      if (active)
        count_alloc_error();
      active = 0;
    endfunction

    function void count_alloc_error();
      if (alloc_errors < 64'hFFFF_FFFF)
        alloc_errors++;
    endfunction

    function int total_map_ops();
      int total = 0;
      for (int b = 0; b < MAX_BANKS; b++)
        total += map_ops[b];
      return total;
    endfunction

  endclass

  // How a request in R1 may be decided, one bit per rule of the
  // Grant or stall section: group drop, range grant, bank hold, conflict
  localparam int KIND_GROUP   = 0;
  localparam int KIND_RANGE   = 1;
  localparam int KIND_HELD    = 2;
  localparam int KIND_CONTEND = 3;

  localparam int ARB_PORTS    = 6;

  typedef struct packed {
    logic [2:0]           pointer;
    logic                 mark_valid;
    logic [2:0]           mark;
    logic                 mark_idle;
    logic [2:0]           last_mark;
    logic [ARB_PORTS-1:0] waiting;
  } arb_state_t;

  // ----------------------------------------------------------------
  // Arbiter: rotating priority, waiting ports and one mark
  // ----------------------------------------------------------------
  // The pointer phase after a reset, and the waiting ports and mark where
  // a request's rule is not known to the bench, are carried as a set of
  // possible states. Each cycle keeps the states whose predicted stalls
  // equal the observed ones.
  class rf_arbiter_model;

    arb_state_t states [$];
    bit         last_valid [ARB_PORTS];

    // Events seen, so that a run can show it reached them
    int marks_set;
    int remarks;
    int idle_clears;
    int group_clears;
    int range_clears;
    int hold_keeps;
    int marked_wins;

    function new();
      restart();
      marks_set = 0;
      remarks = 0;
      idle_clears = 0;
      group_clears = 0;
      range_clears = 0;
      hold_keeps = 0;
      marked_wins = 0;
    endfunction

    // Pointer phase unknown, nothing waiting and no mark, as after the
    // core reset; the mark search then starts at port 0.
    function void restart();
      arb_state_t state;
      states.delete();
      for (int i = 0; i < ARB_PORTS; i++) begin
        state.pointer = 3'(i);
        state.mark_valid = 0;
        state.mark = 0;
        state.mark_idle = 0;
        state.last_mark = 3'(ARB_PORTS - 1);
        state.waiting = '0;
        states.push_back(state);
      end
      for (int p = 0; p < ARB_PORTS; p++)
        last_valid[p] = 0;
    endfunction

    static function int distance(int from, int to);
      return (to - from + ARB_PORTS) % ARB_PORTS;
    endfunction

    // Outcome of one cycle from one state with every rule decided.
    // Returns the stall vector and the next state; counts events when
    // count is set.
    function bit [ARB_PORTS-1:0] decide(arb_state_t state, bit valid [ARB_PORTS], int kind [ARB_PORTS],
                                        int bank [ARB_PORTS], output arb_state_t next, input bit count);
      bit [ARB_PORTS-1:0] stall;
      bit [ARB_PORTS-1:0] lost;
      bit [ARB_PORTS-1:0] served;
      bit [ARB_PORTS-1:0] idle;
      bit mark_absent;
      bit cleared;
      int pick;
      int mark;
      stall = '0;
      lost = '0;
      served = '0;
      idle = '0;
      mark = state.mark;
      for (int p = 0; p < ARB_PORTS; p++) begin
        idle[p] = !valid[p] && !last_valid[p];
        if (!valid[p])
          continue;
        if (kind[p] == KIND_GROUP || kind[p] == KIND_HELD)
          stall[p] = 1;
        if (kind[p] == KIND_GROUP || kind[p] == KIND_RANGE)
          served[p] = 1;
        if (kind[p] != KIND_CONTEND)
          continue;
        for (int q = 0; q < ARB_PORTS; q++) begin
          if (q == p || !valid[q] || kind[q] != KIND_CONTEND || bank[q] != bank[p])
            continue;
          if (state.mark_valid && mark == q)
            lost[p] = 1;
          else if (!(state.mark_valid && mark == p) && distance(state.pointer, q) < distance(state.pointer, p))
            lost[p] = 1;
        end
        if (!lost[p])
          served[p] = 1;
      end
      stall |= lost;

      // A port waits from a conflict loss until it is served, group
      // dropped or idle for two cycles. The mark clears when its port is
      // served or group dropped, or has no request in two cycles of the
      // mark. That idle count starts with the mark, so a port can hold the
      // mark for one cycle after it has stopped waiting.
      next.waiting = (state.waiting | lost) & ~served & ~idle;
      mark_absent = state.mark_valid && !valid[mark];
      cleared = state.mark_valid && (served[mark] || (mark_absent && state.mark_idle));
      if (count && cleared) begin
        if (mark_absent)
          idle_clears++;
        else if (valid[mark] && kind[mark] == KIND_GROUP)
          group_clears++;
        else if (valid[mark] && kind[mark] == KIND_RANGE)
          range_clears++;
        else if (lost != '0)
          marked_wins++;
      end
      if (count && state.mark_valid && !cleared && valid[mark] && kind[mark] == KIND_HELD)
        hold_keeps++;

      next.pointer = 3'((state.pointer + 1) % ARB_PORTS);
      next.mark_valid = state.mark_valid && !cleared;
      next.mark = state.mark;
      next.mark_idle = next.mark_valid && mark_absent;
      next.last_mark = state.last_mark;
      if (!next.mark_valid && next.waiting != '0) begin
        pick = -1;
        for (int step = 1; step <= ARB_PORTS && pick < 0; step++)
          if (next.waiting[(state.last_mark + step) % ARB_PORTS])
            pick = (state.last_mark + step) % ARB_PORTS;
        next.mark_valid = 1;
        next.mark = 3'(pick);
        next.last_mark = 3'(pick);
        if (count) begin
          marks_set++;
          if (cleared)
            remarks++;
        end
      end
      return stall;
    endfunction

    // One cycle. options[p] holds the rules that request p may meet.
    // Returns 0 when no possible state gives the observed stalls; the set
    // then starts again from every state.
    function bit step(bit valid [ARB_PORTS], int options [ARB_PORTS], int bank [ARB_PORTS],
                      bit [ARB_PORTS-1:0] observed);
      arb_state_t next_states [$];
      arb_state_t next;
      int kind [ARB_PORTS];
      int choice [ARB_PORTS];
      int total;
      bit found;
      bit duplicate;
      bit single;

      total = 1;
      for (int p = 0; p < ARB_PORTS; p++) begin
        choice[p] = 0;
        if (valid[p])
          total *= $countones(4'(options[p]));
      end
      single = states.size() == 1 && total == 1;

      foreach (states[i]) begin
        for (int c = 0; c < total; c++) begin
          int rest = c;
          for (int p = 0; p < ARB_PORTS; p++) begin
            int n = 0;
            int pick;
            kind[p] = KIND_CONTEND;
            if (!valid[p])
              continue;
            pick = rest % $countones(4'(options[p]));
            rest = rest / $countones(4'(options[p]));
            for (int k = 0; k < 4; k++)
              if (options[p][k]) begin
                if (n == pick)
                  kind[p] = k;
                n++;
              end
          end
          if (decide(states[i], valid, kind, bank, next, single) != observed)
            continue;
          duplicate = 0;
          foreach (next_states[j])
            if (next_states[j] == next)
              duplicate = 1;
          if (!duplicate)
            next_states.push_back(next);
        end
      end

      found = next_states.size() != 0;
      if (found) begin
        states = next_states;
        for (int p = 0; p < ARB_PORTS; p++)
          last_valid[p] = valid[p];
      end else begin
        restart();
        for (int p = 0; p < ARB_PORTS; p++)
          last_valid[p] = valid[p];
      end
      return found;
    endfunction

  endclass

endpackage
