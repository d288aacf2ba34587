// ------------------------------------------------------------------
// response_pipe.sv    Read response valid and error to R6
// ------------------------------------------------------------------

module response_pipe
  import nilgai_rf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Arbiter outcome
  input  logic [READ_PORTS-1:0]  read_grant,
  input  logic [REQ_PORTS-1:0]   range_grant,

  // Read response pins
  output logic [READ_PORTS-1:0]  rd_rsp_valid,
  output logic [READ_PORTS-1:0]  rd_rsp_error,

  // Range misses, one cycle after the grant
  output logic [READ_PORTS-1:0]  range_read_miss,
  output logic [WRITE_PORTS-1:0] range_write_miss
);

  // Stages R2 to R6 of a granted read
  localparam int DEPTH = 5;

  logic [DEPTH-1:0][READ_PORTS-1:0] valid_q;
  logic [DEPTH-1:0][READ_PORTS-1:0] error_q;
  logic [WRITE_PORTS-1:0]           write_miss_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      error_q      <= '0;
      write_miss_q <= '0;
    end else begin
      valid_q[0]   <= read_grant | range_grant[READ_PORTS-1:0];
      error_q[0]   <= range_grant[READ_PORTS-1:0];
      write_miss_q <= range_grant[REQ_PORTS-1:READ_PORTS];
      for (int i = 1; i < DEPTH; i++) begin
        valid_q[i] <= valid_q[i-1];
        error_q[i] <= error_q[i-1];
      end
    end
  end

  assign rd_rsp_valid     = valid_q[DEPTH-1];
  assign rd_rsp_error     = error_q[DEPTH-1];
  assign range_read_miss  = error_q[0];
  assign range_write_miss = write_miss_q;

endmodule
