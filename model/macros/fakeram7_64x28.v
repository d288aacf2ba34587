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

  // ----------------------------------------------------------------
  // Injected faults
  // ----------------------------------------------------------------

  // Both are off unless a plusarg names this instance by its slice and
  // bank. A stuck cell stores VALUE whatever is written:
  //   +map_stuck=SLICE:BANK:ENTRY:BIT:VALUE
  // A write that raises BIT of entry AGGRESSOR also sets BIT of entry VICTIM:
  //   +map_coupling=SLICE:BANK:AGGRESSOR:VICTIM:BIT
  reg        stuck_on;
  reg [5:0]  stuck_entry;
  reg [27:0] stuck_mask;
  reg [27:0] stuck_value;
  reg        coupling_on;
  reg [5:0]  aggressor_entry;
  reg [5:0]  victim_entry;
  reg [27:0] coupling_mask;
  reg        ce_reported;

  function automatic bit has_text(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit names_this(input string path, input integer slice, input integer bank);
    return has_text(path, $sformatf("u_slice%0d.", slice)) && has_text(path, $sformatf("g_bank[%0d].u_map", bank));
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
    stuck_entry = 6'd0;
    stuck_mask = 28'd0;
    stuck_value = 28'd0;
    coupling_on = 1'b0;
    aggressor_entry = 6'd0;
    victim_entry = 6'd0;
    coupling_mask = 28'd0;
    ce_reported = 1'b0;

    if ($value$plusargs("map_stuck=%s", text)
        && $sscanf(text, "%d:%d:%d:%d:%d", slice, bank, first, second, third) == 5
        && names_this(path, slice, bank)) begin
      stuck_on = 1'b1;
      stuck_entry = first[5:0];
      stuck_mask = 28'd1 << second[4:0];
      stuck_value = third[0] ? stuck_mask : 28'd0;
      $display("NOTE fault: %s entry %0d bit %0d stuck at %0d", path, first, second, third[0]);
    end

    if ($value$plusargs("map_coupling=%s", text)
        && $sscanf(text, "%d:%d:%d:%d:%d", slice, bank, first, second, third) == 5
        && names_this(path, slice, bank)) begin
      coupling_on = 1'b1;
      aggressor_entry = first[5:0];
      victim_entry = second[5:0];
      coupling_mask = 28'd1 << third[4:0];
      $display("NOTE fault: %s bit %0d of entry %0d rising sets it in entry %0d", path, third, first, second);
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
        if (stuck_on && addr_in == stuck_entry) begin
          mem[addr_in] <= (wd_in & ~stuck_mask) | stuck_value;
        end else begin
          mem[addr_in] <= wd_in;
        end
        if (coupling_on && addr_in == aggressor_entry && |(wd_in & ~mem[addr_in] & coupling_mask)) begin
          mem[victim_entry] <= mem[victim_entry] | coupling_mask;
        end
      end else begin
        rd_out <= mem[addr_in];
      end
    end else begin
      rd_out <= {28{1'bx}};
    end
  end

  // ----------------------------------------------------------------
  // Chip enable in test mode
  // ----------------------------------------------------------------

  // The package lies in the bank model's file.
  always @(posedge clk) begin
    if (ce_in === 1'b1 && fakeram_test_pkg::test_mode && !ce_reported) begin
      ce_reported = 1'b1;
      $error("%m: chip enable high in test mode");
    end
  end

endmodule
