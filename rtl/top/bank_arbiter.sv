// ------------------------------------------------------------------
// bank_arbiter.sv    One-cycle grant or stall of six requests
// ------------------------------------------------------------------

module bank_arbiter
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Port registers
  input  logic [REQ_PORTS-1:0]           port_valid,
  input  logic [REQ_PORTS*NUM_BANKS-1:0] port_bank,
  input  logic [REQ_PORTS-1:0]           port_range_ok,
  input  logic [REQ_PORTS-1:0]           port_group_stall,

  // Map operation offered, and the one granted in this cycle
  input  logic                           map_valid,
  input  logic [NUM_BANKS-1:0]           map_bank,
  output logic                           map_accept,
  input  logic                           map_stage_valid,
  input  logic [NUM_BANKS-1:0]           map_stage_bank,

  // Outcome
  output logic [REQ_PORTS-1:0]           stall,
  output logic [REQ_PORTS-1:0]           access_grant,
  output logic [REQ_PORTS-1:0]           range_grant
);

  localparam int P = REQ_PORTS;

  // Port q beats port p where rank[q][p] is set. The matrix is built
  // from the next pointer and mark one cycle early, so the stall path
  // sees only a register here.
  function automatic logic [P*P-1:0] rotation_rank(input logic [P-1:0] pointer);
    logic [P*P-1:0] rank;
    rank = '0;
    for (int i = 0; i < P; i++) begin
      for (int q = 0; q < P; q++) begin
        for (int p = 0; p < P; p++) begin
          if (pointer[i] && (((q - i + P) % P) < ((p - i + P) % P))) begin
            rank[q*P+p] = 1'b1;
          end
        end
      end
    end
    return rank;
  endfunction

  // ------------------------------------------------------------------
  // Priority state
  // ------------------------------------------------------------------

  logic [P-1:0]   pointer_q;
  logic [P*P-1:0] rank_q;
  logic           mark_valid_q;
  logic [P-1:0]   mark_q;
  // ------------------------------------------------------------------
  // Map operation
  // ------------------------------------------------------------------

  // A map operation is accepted one cycle ahead of its grant, when its
  // bank differs from the operation granted now. In its grant cycle it
  // therefore always wins, and the banks it blocks (its own and that of
  // the previous operation) are registered a cycle early, so that only a
  // register meets the port banks on the stall path.
  logic [NUM_BANKS-1:0] stage_bank;
  logic [NUM_BANKS-1:0] blocked_next;
  logic [NUM_BANKS-1:0] blocked_q;

  assign stage_bank   = map_stage_bank & {NUM_BANKS{map_stage_valid}};
  assign map_accept   = map_valid & ~(|(map_bank & stage_bank));
  assign blocked_next = stage_bank | (map_bank & {NUM_BANKS{map_accept}});

  // ------------------------------------------------------------------
  // Group stall, range and bank hold
  // ------------------------------------------------------------------

  logic [P-1:0] group_stalled;
  logic [P-1:0] in_range;
  logic [P-1:0] held;
  logic [P-1:0] contender;

  always_comb begin
    for (int p = 0; p < P; p++) begin
      group_stalled[p] = port_valid[p] & port_group_stall[p];
      in_range[p]      = port_valid[p] & ~port_group_stall[p] & port_range_ok[p];
      range_grant[p]   = port_valid[p] & ~port_group_stall[p] & ~port_range_ok[p];
      held[p]          = |(port_bank[p*NUM_BANKS +: NUM_BANKS] & blocked_q);
      contender[p]     = in_range[p] & ~held[p];
    end
  end

  // ------------------------------------------------------------------
  // Bank conflicts
  // ------------------------------------------------------------------

  logic [P*P-1:0] same_bank;
  logic [P-1:0]   lost;

  always_comb begin
    for (int q = 0; q < P; q++) begin
      for (int p = 0; p < P; p++) begin
        same_bank[q*P+p] = |(port_bank[q*NUM_BANKS +: NUM_BANKS] & port_bank[p*NUM_BANKS +: NUM_BANKS]);
      end
    end
  end

  always_comb begin
    for (int p = 0; p < P; p++) begin
      lost[p] = 1'b0;
      for (int q = 0; q < P; q++) begin
        if (q != p) begin
          lost[p] = lost[p]
                  | (rank_q[q*P+p]
                     & contender[q]
                     & same_bank[q*P+p]);
        end
      end
    end
  end

  assign access_grant = contender & ~lost;
  assign stall        = group_stalled | (in_range & held) | (contender & lost);

  // ------------------------------------------------------------------
  // Starvation mark
  // ------------------------------------------------------------------

  // Ports that lost a conflict wait until they are served or idle for two
  // cycles. A new mark goes to the first waiting port after the last one
  // marked, in fixed port order. Marking only this cycle's losers let ports
  // whose replays fall in the same cycles pass the mark among themselves
  // while another port, replaying in the other cycles, never got it
  // (protocol model, four and six ports).
  logic [P-1:0] conflict_lost;
  logic [P-1:0] served;
  logic [P-1:0] idle_q;
  logic [P-1:0] waiting_q;
  logic [P-1:0] waiting_next;
  logic [P-1:0] last_mark_q;
  logic [P-1:0] mark_pick;
  logic         mark_valid_next;
  logic [P-1:0] mark_next;

  assign conflict_lost = contender & lost;
  assign served        = access_grant | range_grant | group_stalled;
  assign waiting_next  = (waiting_q | conflict_lost) & ~served & ~(~port_valid & idle_q);

  always_comb begin
    logic found;
    mark_pick = '0;
    found     = 1'b0;
    for (int last = 0; last < P; last++) begin
      if (last_mark_q[last]) begin
        for (int step = 1; step <= P; step++) begin
          if (!found && waiting_next[(last + step) % P]) begin
            mark_pick[(last + step) % P] = 1'b1;
            found = 1'b1;
          end
        end
      end
    end
  end

  // The mark clears once the marked port's request ends in any way other
  // than a conflict or a bank hold, or the port stays idle for two cycles,
  // so a port that stops replaying cannot hold the mark from the others.
  // A mark that clears is given out again in the same cycle.
  logic mark_resolved;
  logic mark_idle;
  logic mark_idle_q;
  logic mark_keep;

  assign mark_resolved = |(mark_q & served);
  assign mark_idle     = ~|(mark_q & port_valid);
  assign mark_keep     = mark_valid_q & ~mark_resolved & ~(mark_idle & mark_idle_q);

  always_comb begin
    mark_valid_next = mark_keep;
    mark_next       = mark_q;
    if (!mark_keep && |waiting_next) begin
      mark_valid_next = 1'b1;
      mark_next       = mark_pick;
    end
  end

  // ------------------------------------------------------------------
  // Rank for the next cycle
  // ------------------------------------------------------------------

  logic [P-1:0]   pointer_next;
  logic [P*P-1:0] rotation_next;
  logic [P*P-1:0] rank_next;

  assign pointer_next  = {pointer_q[P-2:0], pointer_q[P-1]};
  assign rotation_next = rotation_rank(pointer_next);

  always_comb begin
    for (int q = 0; q < P; q++) begin
      for (int p = 0; p < P; p++) begin
        if (mark_valid_next && mark_next[q]) begin
          rank_next[q*P+p] = (q != p);
        end else if (mark_valid_next && mark_next[p]) begin
          rank_next[q*P+p] = 1'b0;
        end else begin
          rank_next[q*P+p] = rotation_next[q*P+p];
        end
      end
    end
  end

  // ------------------------------------------------------------------
  // State registers
  // ------------------------------------------------------------------

  localparam logic [P-1:0] POINTER_RESET = P'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocked_q    <= '0;
      pointer_q    <= POINTER_RESET;
      rank_q       <= rotation_rank(POINTER_RESET);
      mark_valid_q <= 1'b0;
      mark_q       <= '0;
      mark_idle_q  <= 1'b0;
      idle_q       <= '0;
      waiting_q    <= '0;
      last_mark_q  <= P'(1) << (P - 1);
    end else begin
      blocked_q    <= blocked_next;
      pointer_q    <= pointer_next;
      rank_q       <= rank_next;
      mark_valid_q <= mark_valid_next;
      mark_q       <= mark_next;
      mark_idle_q  <= mark_keep & mark_idle;
      idle_q       <= ~port_valid;
      waiting_q    <= waiting_next;
      if (!mark_keep && |waiting_next) begin
        last_mark_q <= mark_pick;
      end
    end
  end

endmodule
