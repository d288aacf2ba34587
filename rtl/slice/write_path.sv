// ------------------------------------------------------------------
// write_path.sv    Write data pipeline and bank write multiplexers
// ------------------------------------------------------------------

module write_path
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                                 clk,
  input  logic [LANE_BITS-1:0]                 wr_data0,
  input  logic [LANE_BITS-1:0]                 wr_data1,
  input  logic [NUM_BANKS-1:0]                 write_port,
  input  logic                                 fill_active_next,
  input  logic                                 fill_data,
  output logic [NUM_BANKS-1:0][LANE_BITS-1:0]  bank_wdata
);

  localparam int STAGES = 4;

  // Data stages, R0 to R3
  logic [STAGES-1:0][LANE_BITS-1:0] port0_stage;
  logic [STAGES-1:0][LANE_BITS-1:0] port1_stage;

  always_ff @(posedge clk) begin
    port0_stage[0] <= wr_data0;
    port1_stage[0] <= wr_data1;
    for (int i = 1; i < STAGES; i++) begin
      port0_stage[i] <= port0_stage[i-1];
      port1_stage[i] <= port1_stage[i-1];
    end
  end

  // Test pattern, applied once per port ahead of the bank multiplexers,
  // each port with its own copy of the select
  logic                 port0_fill;
  logic                 port1_fill;
  logic [LANE_BITS-1:0] port0_data;
  logic [LANE_BITS-1:0] port1_data;

  always_ff @(posedge clk) begin
    port0_fill <= fill_active_next;
    port1_fill <= fill_active_next;
  end

  assign port0_data = port0_fill ? {LANE_BITS{fill_data}} : port0_stage[STAGES-1];
  assign port1_data = port1_fill ? {LANE_BITS{fill_data}} : port1_stage[STAGES-1];

  // Bank write multiplexers
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_wdata[b] = write_port[b] ? port1_data : port0_data;
    end
  end

endmodule
