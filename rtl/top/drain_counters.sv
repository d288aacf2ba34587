// ------------------------------------------------------------------
// drain_counters.sv    Accesses in flight at a donor lowering
// ------------------------------------------------------------------

module drain_counters (
  input  logic clk,
  input  logic rst_n,
  input  logic restore,

  // Pipeline occupancy
  input  logic port_busy,
  input  logic grant_busy,

  // Donor table entries lowered in this cycle
  input  logic start,
  output logic busy
);

  // Every access that was checked against the old table is tracked,
  // not only those of donor warps. That costs at most four cycles and
  // needs no per-warp state.

  // ------------------------------------------------------------------
  // Stage occupancy
  // ------------------------------------------------------------------

  logic r3_busy_q;
  logic start_q;
  logic [2:0] pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n || restore) begin
      r3_busy_q <= 1'b0;
      start_q   <= 1'b0;
      pending_q <= '0;
    end else begin
      r3_busy_q <= grant_busy;
      start_q   <= start;
      if (start_q) begin
        pending_q <= {r3_busy_q, grant_busy, port_busy};
      end else begin
        pending_q <= {pending_q[1:0], 1'b0};
      end
    end
  end

  assign busy = start_q | (|pending_q);

endmodule
