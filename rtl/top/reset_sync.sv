// ------------------------------------------------------------------
// reset_sync.sv    Reset synchronizer, asynchronous assert
// ------------------------------------------------------------------

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  // The only asynchronous reset of the design. In test mode the pin
  // drives the reset directly, so scan controls it.
  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The bypass is an instantiated mux cell, as the clock muxes are. Left to
  // synthesis, it was mapped into an OA222 with the consensus term
  // (!rst_n_in | stage_q[1]), a structural path from the pin around the
  // synchronizer to every register with a synchronous reset.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .A  (test_mode),
    .Y  (test_mode_n)
  );

  AO22x2_ASAP7_75t_R u_bypass (
    .A1 (stage_q[1]),
    .A2 (test_mode_n),
    .B1 (rst_n_in),
    .B2 (test_mode),
    .Y  (rst_n_out)
  );

endmodule
