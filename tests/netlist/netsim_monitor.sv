// ------------------------------------------------------------------
// netsim_monitor.sv    Macro enable watch during scan shift
// ------------------------------------------------------------------

package netsim_pkg;

  bit    shifting;
  int    macros_watched;
  int    enable_events;
  int    write_events;
  int    we_only_events;
  string first_event;
  int    faults_injected;

  function automatic bit has_text(string text, string part);
    for (int start = 0; start + part.len() <= text.len(); start++)
      if (text.substr(start, start + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

endpackage

module netsim_macro_monitor (
  input logic clk,
  input logic ce,
  input logic we
);

  import netsim_pkg::*;

  initial macros_watched++;

  // Every level change counts, not only clock edges, because an
  // enable that pulses between edges can still write a macro.
  always @(posedge clk or ce or we) begin
    if (shifting) begin
      if (ce !== 1'b0) begin
        if (enable_events == 0)
          first_event = $sformatf("%m at %0t ns: ce=%b we=%b", $time, ce, we);
        enable_events++;
        if (we !== 1'b0)
          write_events++;
      end
    end
  end

  // The write enable alone is not gated in test mode and writes nothing
  always @(posedge clk) begin
    if (shifting && ce === 1'b0 && we !== 1'b0)
      we_only_events++;
  end

endmodule

bind fakeram_256x128 netsim_macro_monitor u_netsim_monitor (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);

bind fakeram7_64x28 netsim_macro_monitor u_netsim_monitor (
  .clk (clk),
  .ce  (ce_in),
  .we  (we_in)
);
