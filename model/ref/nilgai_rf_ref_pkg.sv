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

endpackage
