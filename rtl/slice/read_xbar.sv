// ------------------------------------------------------------------
// read_xbar.sv    Bank to read port crossbar and data registers
// ------------------------------------------------------------------

module read_xbar
  import nilgai_rf_pkg::*;
#(
  parameter int NUM_BANKS = 10
) (
  input  logic                                  clk,
  input  logic [NUM_BANKS-1:0][LANE_BITS-1:0]   bank_rdata,
  input  logic [NUM_BANKS-1:0][READ_PORTS-1:0]  read_select,
  output logic [READ_PORTS-1:0][LANE_BITS-1:0]  read_data
);

  // One-hot AND-OR select. A port with no read this cycle loads zero,
  // and an idle bank's unknown output is masked by its clear select.
  logic [READ_PORTS-1:0][LANE_BITS-1:0] port_data;

  always_comb begin
    for (int p = 0; p < READ_PORTS; p++) begin
      port_data[p] = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        port_data[p] = port_data[p] | (bank_rdata[b] & {LANE_BITS{read_select[b][p]}});
      end
    end
  end

  // R5: read data registers
  always_ff @(posedge clk) begin
    read_data <= port_data;
  end

endmodule
