// ------------------------------------------------------------------
// fault_bank_macro.v    Bank macro with one stuck read bit
// ------------------------------------------------------------------

// Wraps the project's bank model, renamed fakeram_256x128_model in a
// build copy. The instance in slice +fault_slice, bank +fault_bit reads
// bit +stuck_bit (17 unless given) as 0.
module fakeram_256x128 (
  output wire [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  wire [127:0] model_out;
  reg  [127:0] stuck_mask = 128'b0;

  fakeram_256x128_model u_model (
    .rd_out  (model_out),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  initial begin : select
    integer slice;
    integer bank;
    integer bit_index;
    string  path;
    path = $sformatf("%m");
    bit_index = 17;
    void'($value$plusargs("stuck_bit=%d", bit_index));
    if ($value$plusargs("fault_slice=%d", slice) && $value$plusargs("fault_bit=%d", bank)) begin
      if (netsim_pkg::has_text(path, $sformatf("u_slice%0d.", slice))
          && netsim_pkg::has_text(path, $sformatf("g_bank[%0d].u_bank", bank))) begin
        stuck_mask[bit_index] = 1'b1;
        netsim_pkg::faults_injected++;
        $display("fault: rd_out[%0d] stuck at 0 in %s", bit_index, path);
      end
    end
  end

  assign rd_out = model_out & ~stuck_mask;

endmodule
