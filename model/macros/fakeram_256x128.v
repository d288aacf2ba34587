// ------------------------------------------------------------------
// fakeram_256x128.v    Simulation model of the 256x128 bank macro
// ------------------------------------------------------------------

// Test mode as the testbench drives it, for the chip enable check of
// both macro models
package fakeram_test_pkg;
  bit test_mode = 1'b0;
endpackage

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] mem [0:255];

  // ----------------------------------------------------------------
  // Injected faults
  // ----------------------------------------------------------------

  // Both are off unless a plusarg names this instance by its slice and
  // bank. A stuck cell stores VALUE whatever is written:
  //   +bank_stuck=SLICE:BANK:ROW:BIT:VALUE
  // A write that raises BIT of row AGGRESSOR also sets BIT of row VICTIM:
  //   +bank_coupling=SLICE:BANK:AGGRESSOR:VICTIM:BIT
  reg         stuck_on;
  reg [7:0]   stuck_row;
  reg [127:0] stuck_mask;
  reg [127:0] stuck_value;
  reg         coupling_on;
  reg [7:0]   aggressor_row;
  reg [7:0]   victim_row;
  reg [127:0] coupling_mask;
  reg         ce_reported;

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit names_this(input string path, input integer slice, input integer bank);
    return has_text(path, $sformatf("u_slice%0d.", slice)) && has_text(path, $sformatf("g_bank[%0d].u_bank", bank));
  endfunction

  initial begin
    string  path;
    string  text;
    integer slice;
    integer bank;
    integer first;
    integer second;
    integer third;

    path = $sformatf("%m");
    stuck_on = 1'b0;
    stuck_row = 8'd0;
    stuck_mask = 128'd0;
    stuck_value = 128'd0;
    coupling_on = 1'b0;
    aggressor_row = 8'd0;
    victim_row = 8'd0;
    coupling_mask = 128'd0;
    ce_reported = 1'b0;

    if ($value$plusargs("bank_stuck=%s", text)
        && $sscanf(text, "%d:%d:%d:%d:%d", slice, bank, first, second, third) == 5
        && names_this(path, slice, bank)) begin
      stuck_on = 1'b1;
      stuck_row = first[7:0];
      stuck_mask = 128'd1 << second[6:0];
      stuck_value = third[0] ? stuck_mask : 128'd0;
      $display("NOTE fault: %s row %0d bit %0d stuck at %0d", path, first, second, third[0]);
    end

    if ($value$plusargs("bank_coupling=%s", text)
        && $sscanf(text, "%d:%d:%d:%d:%d", slice, bank, first, second, third) == 5
        && names_this(path, slice, bank)) begin
      coupling_on = 1'b1;
      aggressor_row = first[7:0];
      victim_row = second[7:0];
      coupling_mask = 128'd1 << third[6:0];
      $display("NOTE fault: %s bit %0d of row %0d rising sets it in row %0d", path, third, first, second);
    end
  end

  // ----------------------------------------------------------------
  // Array
  // ----------------------------------------------------------------

  // A write leaves the read port holding its last value. A disabled
  // cycle drives X so that a read without ce is caught.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        if (stuck_on && addr_in == stuck_row) begin
          mem[addr_in] <= (wd_in & ~stuck_mask) | stuck_value;
        end else begin
          mem[addr_in] <= wd_in;
        end
        if (coupling_on && addr_in == aggressor_row && |(wd_in & ~mem[addr_in] & coupling_mask)) begin
          mem[victim_row] <= mem[victim_row] | coupling_mask;
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

  // ----------------------------------------------------------------
  // Chip enable in test mode
  // ----------------------------------------------------------------

  always @(posedge clk) begin
    if (ce_in === 1'b1 && fakeram_test_pkg::test_mode && !ce_reported) begin
      ce_reported = 1'b1;
      $error("%m: chip enable high in test mode");
    end
  end

endmodule
