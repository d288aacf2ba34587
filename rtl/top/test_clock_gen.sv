// ------------------------------------------------------------------
// test_clock_gen.sv    Shift phases and clock selection
// ------------------------------------------------------------------

module test_clock_gen (
  input  logic       clk,
  input  logic       csr_clk,
  input  logic       test_clk,
  input  logic       test_rst_n,
  input  logic       test_mode,

  output logic [3:0] slice_clk,
  output logic       core_clk,
  output logic       csr_core_clk,
  output logic       shift_ph0
);

  // ------------------------------------------------------------------
  // Divider reset
  // ------------------------------------------------------------------

  // The divider keeps its synchronizer in test mode too, because it
  // makes the shift phases and sits in no scan chain.
  logic divider_rst_n;

  reset_sync u_test_reset (
    .clk       (test_clk),
    .rst_n_in  (test_rst_n),
    .test_mode (1'b0),
    .rst_n_out (divider_rst_n)
  );

  // ------------------------------------------------------------------
  // Phase counter
  // ------------------------------------------------------------------

  // phase_q[1:0] is a two-bit Johnson counter. Phases 2 and 3 are its
  // complements, registered one clock later, so that every phase leaves
  // a flop and the counter recovers from any state.
  logic [3:0] phase_q;

  always_ff @(posedge test_clk) begin
    if (!divider_rst_n) begin
      phase_q <= 4'b1100;
    end else begin
      phase_q[0] <= ~phase_q[1];
      phase_q[1] <= phase_q[0];
      phase_q[2] <= phase_q[1];
      phase_q[3] <= ~phase_q[0];
    end
  end

  // ------------------------------------------------------------------
  // Phase buffers
  // ------------------------------------------------------------------

  logic [3:0] shift_ph;

  clock_buf u_phase_buf0 (
    .clk_in  (phase_q[0]),
    .clk_out (shift_ph[0])
  );

  clock_buf u_phase_buf1 (
    .clk_in  (phase_q[1]),
    .clk_out (shift_ph[1])
  );

  clock_buf u_phase_buf2 (
    .clk_in  (phase_q[2]),
    .clk_out (shift_ph[2])
  );

  clock_buf u_phase_buf3 (
    .clk_in  (phase_q[3]),
    .clk_out (shift_ph[3])
  );

  assign shift_ph0 = shift_ph[0];

  // ------------------------------------------------------------------
  // Clock selection
  // ------------------------------------------------------------------

  clock_mux u_slice_mux0 (
    .clk0    (clk),
    .clk1    (shift_ph[0]),
    .select  (test_mode),
    .clk_out (slice_clk[0])
  );

  clock_mux u_slice_mux1 (
    .clk0    (clk),
    .clk1    (shift_ph[1]),
    .select  (test_mode),
    .clk_out (slice_clk[1])
  );

  clock_mux u_slice_mux2 (
    .clk0    (clk),
    .clk1    (shift_ph[2]),
    .select  (test_mode),
    .clk_out (slice_clk[2])
  );

  clock_mux u_slice_mux3 (
    .clk0    (clk),
    .clk1    (shift_ph[3]),
    .select  (test_mode),
    .clk_out (slice_clk[3])
  );

  clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (shift_ph[0]),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  clock_mux u_csr_mux (
    .clk0    (csr_clk),
    .clk1    (shift_ph[0]),
    .select  (test_mode),
    .clk_out (csr_core_clk)
  );

endmodule
