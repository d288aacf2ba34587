# ------------------------------------------------------------------------------
# nilgai_rf.toml    Top-level sign-off configuration
# ------------------------------------------------------------------------------

include  = ["signoff/nilgai_rf.limits.toml", "signoff/nilgai_rf_bumps.toml"]
design   = "design.json"
patience = 4

[files]
synth = "build/nilgai_rf/synth.v"
def   = "build/nilgai_rf/final.def"
gds   = "build/nilgai_rf/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/nilgai_rf/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/nilgai_rf/shift.sdc"]

# ------------------------------------------------------------------------------
# Clocks and ports beyond the specification's
# ------------------------------------------------------------------------------

[timing]
# shift_ph0 forwarded to the tester
[[timing.clock]]
name           = "test_ph0_out"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan pins are idle in func but stay constrained
# The shift constraints create clk and csr_clk as well, so that neither pin
# is taken for an input without a delay. The clock muxes keep them from
# every register in shift, and they keep the limits of the functional mode.
[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "csr_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Tester window in shift for every scan and functional pin. Each pin counts
# from the rising or falling edge of test_ph0_out, whichever suits its phase.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.2, 0.5]
output_ns = [0.4, 0.6]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros and blocks
# ------------------------------------------------------------------------------

# The top is routed against a copy of the slice's abstract whose
# obstructions leave the pins open (flow/scripts/top_slice_access.py).
[[macro]]
name = "rf_slice"
lef  = "build/nilgai_rf/rf_slice_access.lef"
gds  = "build/rf_slice/final.gds"
lib  = { slow = "build/rf_slice/rf_slice_slow.lib", typical = "build/rf_slice/rf_slice_typ.lib", fast = "build/rf_slice/rf_slice_fast.lib" }

# Own models: a write replaces the word, and a read without ce gives X
[[macro]]
name  = "fakeram_256x128"
model = ["model/macros/fakeram_256x128.v"]

[[macro]]
name  = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "csr_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer on each clock that it serves: csr_rst_n on csr_clk, rst_n on clk and on csr_clk for the register port"

[[crossing]]
scheme = "other"
from   = ["rst_n", "csr_rst_n"]
modes  = ["shift"]
reason = "test mode bypasses the synchronizers so that scan controls the resets, and the tester holds them through shift"

[[crossing]]
scheme = "reset"
from   = ["test_rst_n"]
reason = "the divider's reset synchronizer on test_clk is kept in both modes"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.creq_q*"]
reason = "four-phase request from the register port's csr_clk side, two stages on clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.req_write_q*", "u_csr_port.req_addr_q*", "u_csr_port.req_start_q*"]
reason = "loaded at the csr_clk edge at which creq_q rises and held until it falls; one core period bounds the path (set_max_delay 943), and clk samples the fields only after two synchronizer stages have passed creq_q"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.ack_q*", "u_csr_port.ready_q*"]
reason = "core acknowledge and core readiness into two stages each on csr_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.rdata_q*"]
reason = "loaded at the clk edge at which ack_q rises and held until it falls; one core period bounds the path (set_max_delay 943), and csr_clk samples the data only after two synchronizer stages have passed ack_q"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls change only while the clocks are stopped or the design is in reset"

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

# BIST_CTRL takes bit 0 of a write, and the counters clear on any write, so
# the other bits of the write data are never read.
[[allow]]
what   = "unread_input"
names  = [
  "csr_wdata[1]", "csr_wdata[2]", "csr_wdata[3]", "csr_wdata[4]",
  "csr_wdata[5]", "csr_wdata[6]", "csr_wdata[7]", "csr_wdata[8]",
  "csr_wdata[9]", "csr_wdata[10]", "csr_wdata[11]", "csr_wdata[12]",
  "csr_wdata[13]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]",
  "csr_wdata[17]", "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]",
  "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]", "csr_wdata[24]",
  "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]",
  "csr_wdata[29]", "csr_wdata[30]", "csr_wdata[31]"
]
reason = "only BIST_CTRL bit 0 is written; RANGE_READS, RANGE_WRITES and ALLOC_ERRORS clear on any write and every other register is read-only"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by location after the first placement"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The bumps alternate VDD and VSS on a 50 um pitch in an array centred on
# the die, and each 16 um pad feeds the three M9 straps of its own net under
# it at four points along each. The feed points are in the included
# nilgai_rf_bumps.toml, which flow/scripts/top_bumps.py writes from the
# floorplan.
[power]
workload = "test=workload"

