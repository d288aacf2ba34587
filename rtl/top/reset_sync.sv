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

  assign rst_n_out = test_mode ? rst_n_in : stage_q[1];

endmodule
