// ------------------------------------------------------------------
// realloc_ctrl.sv    Reallocation sequence and allocation table
// ------------------------------------------------------------------

module realloc_ctrl
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           ports_enable,
  input  logic                           bist_busy,
  input  logic                           restore,

  // Request port
  input  logic                           alloc_req_valid,
  input  logic [WARP_BITS-1:0]           alloc_req_warp,
  input  logic [6:0]                     alloc_req_count,
  input  logic [SEG_BITS-1:0]            alloc_req_segments,
  output logic                           alloc_req_ready,
  output logic                           alloc_done,
  output logic                           alloc_error,
  output logic                           alloc_take,

  // Allocation state for the range check
  output logic [NUM_WARPS*SEG_BITS-1:0]  alloc_table,
  output logic [NUM_WARPS-1:0]           group_stall,
  output logic                           busy,

  // Map operation offered to the arbiter
  output logic                           map_valid,
  output logic [NUM_BANKS-1:0]           map_bank,
  input  logic                           map_accept,

  // Map operation granted in this cycle
  output logic                           map_stage_valid,
  output logic [NUM_BANKS-1:0]           map_stage_bank,
  output logic [1:0]                     map_stage_op,
  output logic [WARP_BITS-1:0]           map_stage_warp,
  output logic [1:0]                     map_stage_field,
  output logic [SLOT_BITS-1:0]           map_stage_slot,

  // Free slot lists
  input  logic [NUM_BANKS*7-1:0]         free_count,
  input  logic [NUM_BANKS*SLOT_BITS-1:0] first_free,
  input  logic [NUM_BANKS-1:0]           ret_valid,
  output logic                           pop_valid,
  output logic [NUM_BANKS-1:0]           pop_bank,

  // Drain
  output logic                           drain_start,
  input  logic                           drain_busy
);

  localparam int B         = NUM_BANKS;
  localparam int MAX_SEG   = 4 * NUM_BANKS;
  localparam int NEED_BITS = 9;

  typedef enum logic [3:0] {
    IDLE,
    PARAM,
    SCAN,
    TALLY,
    DECIDE,
    DRAIN,
    CLEAR,
    CLEAR_WAIT,
    SET,
    SET_WAIT,
    FINISH,
    REFUSE
  } state_t;

  // Segments of [low, high) of warp w that land in bank b
  function automatic logic [2:0] bank_share(input logic [WARP_BITS-1:0] warp,
                                            input logic [SEG_BITS-1:0]  low,
                                            input logic [SEG_BITS-1:0]  high,
                                            input int                   bank);
    logic [2:0] total;
    int         first;
    total = '0;
    first = (bank - (int'(warp) % B) + B) % B;
    for (int k = 0; k < 4; k++) begin
      if ((first + k * B >= int'(low)) && (first + k * B < int'(high))) begin
        total = total + 3'd1;
      end
    end
    return total;
  endfunction

  // ------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------

  state_t state_q;
  state_t state_next;

  logic [WARP_BITS-1:0] first_q;
  logic [WARP_BITS-1:0] last_q;
  logic [6:0]           count_q;
  logic [SEG_BITS-1:0]  target_q;

  logic [NUM_WARPS-1:0][SEG_BITS-1:0] range_q;
  logic [NUM_WARPS-1:0][SEG_BITS-1:0] mapped_q;
  logic [NUM_WARPS-1:0]               grow_q;

  logic [B-1:0][NEED_BITS-1:0] need_q;
  logic [B-1:0][NEED_BITS-1:0] release_q;

  logic [WARP_BITS-1:0] walk_warp_q;
  logic [SEG_BITS-1:0]  walk_seg_q;
  logic                 walk_fresh_q;
  logic [3:0]           clears_out_q;

  logic ready_q;
  logic done_q;
  logic error_q;

  logic [NUM_WARPS-1:0] in_group;
  logic                 abort;

  // A request taken as BIST starts goes on to PARAM and is aborted
  // there, so it still ends with alloc_done.
  assign abort = bist_busy & (state_q != IDLE);

  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      in_group[w] = (WARP_BITS'(w) >= first_q) && (WARP_BITS'(w) <= last_q);
    end
  end

  // ------------------------------------------------------------------
  // Take
  // ------------------------------------------------------------------

  logic                 take;
  logic [7:0]           pin_end;
  logic [NUM_WARPS-1:0] pin_grow;

  assign take    = alloc_req_valid & ready_q;
  assign pin_end = 8'(alloc_req_warp) + 8'(alloc_req_count);

  // Growers are stalled from the cycle after the take, so the mask is
  // decoded from the pins rather than from the request registers.
  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      pin_grow[w] = (WARP_BITS'(w) >= alloc_req_warp)
                  && (8'(w) < pin_end)
                  && (alloc_req_segments > range_q[w]);
    end
  end

  // ------------------------------------------------------------------
  // Acceptance check
  // ------------------------------------------------------------------

  // The scan reads one warp's count per cycle into scan_old_q and adds
  // its bank shares in the next, so the table read and the adders sit
  // in different cycles.
  logic                 refuse_params;
  logic                 refuse_banks;
  logic                 scan_valid_q;
  logic [WARP_BITS-1:0] scan_warp_q;
  logic [SEG_BITS-1:0]  scan_old_q;

  assign refuse_params = (int'(target_q) > MAX_SEG)
                       || (count_q == '0)
                       || ((8'(first_q) + 8'(count_q)) > 8'(NUM_WARPS));

  always_ff @(posedge clk) begin
    scan_valid_q <= (state_q == SCAN);
    scan_warp_q  <= walk_warp_q;
    scan_old_q   <= range_q[walk_warp_q];
  end

  always_comb begin
    refuse_banks = 1'b0;
    for (int b = 0; b < B; b++) begin
      if ({1'b0, need_q[b]} > ({1'b0, release_q[b]} + (NEED_BITS+1)'(free_count[b*7 +: 7]))) begin
        refuse_banks = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------
  // Map operation walk
  // ------------------------------------------------------------------

  // The walk visits every warp of the group and every segment between
  // its mapped count and the target: clears for donors, then sets for
  // growers. One operation is offered to the arbiter at a time.
  logic                 clearing;
  logic [SEG_BITS-1:0]  walk_mapped;
  logic [SEG_BITS-1:0]  walk_low;
  logic [SEG_BITS-1:0]  walk_high;
  logic                 walk_more;
  logic                 walk_last;
  logic                 offer_free;
  logic                 issue;
  logic [SEG_BITS:0]    walk_sum;
  logic [B-1:0]         walk_bank;
  logic [SLOT_BITS-1:0] walk_slot;

  assign clearing    = (state_q == CLEAR);
  assign walk_mapped = mapped_q[walk_warp_q];
  assign walk_low    = clearing ? target_q : walk_mapped;
  assign walk_high   = clearing ? walk_mapped : target_q;
  assign walk_more   = ~walk_fresh_q & (walk_seg_q < walk_high);
  assign walk_last   = (walk_warp_q == last_q);
  assign offer_free  = ~map_valid | map_accept;
  assign issue       = ((state_q == CLEAR) || (state_q == SET)) & walk_more & offer_free;
  assign walk_sum    = {1'b0, walk_seg_q} + {1'b0, walk_warp_q};

  always_comb begin
    walk_slot = '0;
    for (int b = 0; b < B; b++) begin
      walk_bank[b] = (32'(walk_sum) % B) == b;
      if (walk_bank[b]) begin
        walk_slot = first_free[b*SLOT_BITS +: SLOT_BITS];
      end
    end
  end

  assign pop_valid = issue & ~clearing;
  assign pop_bank  = walk_bank;

  // ------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:       if (take) state_next = PARAM;
      PARAM:      state_next = refuse_params ? REFUSE : SCAN;
      SCAN:       if (walk_last) state_next = TALLY;
      TALLY:      state_next = DECIDE;
      DECIDE:     state_next = refuse_banks ? REFUSE : DRAIN;
      DRAIN:      if (!drain_busy) state_next = CLEAR;
      CLEAR:      if (!walk_fresh_q && !walk_more && walk_last) state_next = CLEAR_WAIT;
      CLEAR_WAIT: if (offer_free && clears_out_q == '0) state_next = SET;
      SET:        if (!walk_fresh_q && !walk_more && walk_last) state_next = SET_WAIT;
      SET_WAIT:   if (offer_free && !map_stage_valid) state_next = FINISH;
      FINISH:     state_next = IDLE;
      REFUSE:     state_next = IDLE;
      default:    state_next = IDLE;
    endcase
    if (abort) begin
      state_next = IDLE;
    end
  end

  // Ready stays low through the alloc_done cycle
  logic ending;

  assign ending = abort | (state_q == FINISH) | (state_q == REFUSE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_q <= IDLE;
      ready_q <= 1'b0;
      done_q  <= 1'b0;
      error_q <= 1'b0;
    end else begin
      state_q <= state_next;
      ready_q <= ports_enable & (state_next == IDLE) & ~take & ~ending;
      done_q  <= ending;
      error_q <= abort | (state_q == REFUSE);
    end
  end

  // ------------------------------------------------------------------
  // Request registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (take) begin
      first_q  <= alloc_req_warp;
      last_q   <= WARP_BITS'(pin_end - 8'd1);
      count_q  <= alloc_req_count;
      target_q <= alloc_req_segments;
    end
  end

  // ------------------------------------------------------------------
  // Bank need and release
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (state_q == PARAM) begin
      need_q    <= '0;
      release_q <= '0;
    end else if (scan_valid_q) begin
      for (int b = 0; b < B; b++) begin
        if (target_q > scan_old_q) begin
          need_q[b] <= need_q[b] + NEED_BITS'(bank_share(scan_warp_q, scan_old_q, target_q, b));
        end else begin
          release_q[b] <= release_q[b] + NEED_BITS'(bank_share(scan_warp_q, target_q, scan_old_q, b));
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // Walk registers
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    case (state_q)
      PARAM: begin
        walk_warp_q  <= first_q;
      end
      SCAN: begin
        walk_warp_q  <= walk_warp_q + 1'b1;
      end
      DRAIN, CLEAR_WAIT: begin
        walk_warp_q  <= first_q;
        walk_fresh_q <= 1'b1;
      end
      CLEAR, SET: begin
        if (walk_fresh_q) begin
          walk_seg_q   <= walk_low;
          walk_fresh_q <= 1'b0;
        end else if (walk_more) begin
          if (offer_free) begin
            walk_seg_q <= walk_seg_q + 1'b1;
          end
        end else if (!walk_last) begin
          walk_warp_q  <= walk_warp_q + 1'b1;
          walk_fresh_q <= 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // ------------------------------------------------------------------
  // Offered map operation
  // ------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n || bist_busy) begin
      map_valid <= 1'b0;
    end else if (issue) begin
      map_valid <= 1'b1;
    end else if (map_accept) begin
      map_valid <= 1'b0;
    end
  end

  logic [1:0]           map_op;
  logic [WARP_BITS-1:0] map_warp;
  logic [1:0]           map_field;
  logic [SLOT_BITS-1:0] map_slot;

  always_ff @(posedge clk) begin
    if (issue) begin
      map_bank  <= walk_bank;
      map_op    <= clearing ? OP_MAP_CLEAR : OP_MAP_SET;
      map_warp  <= walk_warp_q;
      map_field <= 2'(32'(walk_seg_q) / B);
      map_slot  <= clearing ? '0 : walk_slot;
    end
  end

  // Granted operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_stage_valid <= 1'b0;
    end else begin
      map_stage_valid <= map_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (map_accept) begin
      map_stage_bank  <= map_bank;
      map_stage_op    <= map_op;
      map_stage_warp  <= map_warp;
      map_stage_field <= map_field;
      map_stage_slot  <= map_slot;
    end
  end

  // Clears in flight until slice 0 returns their slots
  logic [3:0] returned;

  always_comb begin
    returned = '0;
    for (int b = 0; b < B; b++) begin
      returned = returned + 4'(ret_valid[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restore) begin
      clears_out_q <= '0;
    end else begin
      clears_out_q <= clears_out_q + 4'(map_accept & (map_op == OP_MAP_CLEAR)) - returned;
    end
  end

  // ------------------------------------------------------------------
  // Allocation tables
  // ------------------------------------------------------------------

  // range_q is what the range check sees. mapped_q follows the maps, so
  // a donor's clears still know its old count after range_q is lowered.
  always_ff @(posedge clk) begin
    if (!rst_n || restore) begin
      for (int w = 0; w < NUM_WARPS; w++) begin
        range_q[w]  <= SEG_BITS'(NUM_BANKS);
        mapped_q[w] <= SEG_BITS'(NUM_BANKS);
      end
    end else begin
      for (int w = 0; w < NUM_WARPS; w++) begin
        if (state_q == DECIDE && !refuse_banks && !bist_busy && in_group[w] && range_q[w] > target_q) begin
          range_q[w] <= target_q;
        end
        if (state_q == FINISH && !bist_busy && in_group[w]) begin
          range_q[w]  <= target_q;
          mapped_q[w] <= target_q;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restore) begin
      grow_q <= '0;
    end else if (take) begin
      grow_q <= pin_grow;
    end else if (state_q == FINISH || state_q == REFUSE || abort) begin
      grow_q <= '0;
    end
  end

  // ------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < NUM_WARPS; w++) begin
      alloc_table[w*SEG_BITS +: SEG_BITS] = range_q[w];
    end
  end

  assign group_stall     = grow_q;
  assign busy            = (state_q != IDLE);
  assign drain_start     = (state_q == DECIDE) & ~refuse_banks & ~bist_busy;
  assign alloc_req_ready = ready_q;
  assign alloc_take      = take;
  assign alloc_done      = done_q;
  assign alloc_error     = error_q;

endmodule
