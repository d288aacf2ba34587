// ------------------------------------------------------------------
// fakeram7_64x28.v    Simulation model of the 64x28 segment map macro
// ------------------------------------------------------------------

module fakeram7_64x28 (
  output reg  [27:0]  rd_out,
  input  wire [5:0]   addr_in,
  input  wire         we_in,
  input  wire [27:0]  wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [27:0] mem [0:63];

  // A write leaves the read port holding its last value. A disabled
  // cycle drives X so that a read without ce is caught.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

endmodule
