# ------------------------------------------------------------------------------
# nilgai_rf.toml    Top-level sign-off configuration
# ------------------------------------------------------------------------------

include  = "signoff/nilgai_rf.limits.toml"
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

# shift_ph0 forwarded to the tester
[[timing.clock]]
name           = "test_ph0_out"
modes          = ["shift"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.028]

# Scan pins are idle in func but stay constrained
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Tester window around test_ph0_out in shift, for every scan and functional pin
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

[[macro]]
name = "rf_slice"
lef  = "build/rf_slice/rf_slice.lef"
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
reason = "asserted asynchronously, released through a two-stage synchronizer on its own clock"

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
from   = ["csr_req"]
reason = "four-phase request from the register port, two stages on clk"

[[crossing]]
scheme = "qualified"
from   = ["csr_write", "csr_addr", "csr_wdata"]
reason = "held by the requester while csr_req is high, sampled once the synchronized request is seen"

[[crossing]]
scheme = "synchroniser"
from   = ["u_csr_port.ack_q*"]
reason = "core acknowledge into two stages on csr_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_csr_port.rdata_q*"]
reason = "held from before ack_q rises, taken on the rising edge of the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls change only while the clocks are stopped or the design is in reset"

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

# Bumps alternate VDD and VSS on a 50 um grid from (25, 25). Each feeds the M9
# straps of its net under its 16 um pad. The strap places follow the mesh of
# flow/top/pdn.tcl on the trial die of 921 x 335 um, and must follow the final
# floorplan when it moves.
[power]
workload = "test=workload"
sources.VDD = [
  ["M9",  21.7,  25.0], ["M9",  31.7,  25.0], ["M9", 121.7,  25.0], ["M9", 131.7,  25.0],
  ["M9", 221.7,  25.0], ["M9", 231.7,  25.0], ["M9", 321.7,  25.0], ["M9", 331.7,  25.0],
  ["M9", 421.7,  25.0], ["M9", 431.7,  25.0], ["M9", 521.7,  25.0], ["M9", 531.7,  25.0],
  ["M9", 621.7,  25.0], ["M9", 631.7,  25.0], ["M9", 721.7,  25.0], ["M9", 731.7,  25.0],
  ["M9", 821.7,  25.0], ["M9", 831.7,  25.0],
  ["M9",  71.7,  75.0], ["M9",  81.7,  75.0], ["M9", 171.7,  75.0], ["M9", 181.7,  75.0],
  ["M9", 271.7,  75.0], ["M9", 281.7,  75.0], ["M9", 371.7,  75.0], ["M9", 381.7,  75.0],
  ["M9", 471.7,  75.0], ["M9", 481.7,  75.0], ["M9", 571.7,  75.0], ["M9", 581.7,  75.0],
  ["M9", 671.7,  75.0], ["M9", 681.7,  75.0], ["M9", 771.7,  75.0], ["M9", 781.7,  75.0],
  ["M9", 871.7,  75.0], ["M9", 881.7,  75.0],
  ["M9",  21.7, 125.0], ["M9",  31.7, 125.0], ["M9", 121.7, 125.0], ["M9", 131.7, 125.0],
  ["M9", 221.7, 125.0], ["M9", 231.7, 125.0], ["M9", 321.7, 125.0], ["M9", 331.7, 125.0],
  ["M9", 421.7, 125.0], ["M9", 431.7, 125.0], ["M9", 521.7, 125.0], ["M9", 531.7, 125.0],
  ["M9", 621.7, 125.0], ["M9", 631.7, 125.0], ["M9", 721.7, 125.0], ["M9", 731.7, 125.0],
  ["M9", 821.7, 125.0], ["M9", 831.7, 125.0],
  ["M9",  71.7, 175.0], ["M9",  81.7, 175.0], ["M9", 171.7, 175.0], ["M9", 181.7, 175.0],
  ["M9", 271.7, 175.0], ["M9", 281.7, 175.0], ["M9", 371.7, 175.0], ["M9", 381.7, 175.0],
  ["M9", 471.7, 175.0], ["M9", 481.7, 175.0], ["M9", 571.7, 175.0], ["M9", 581.7, 175.0],
  ["M9", 671.7, 175.0], ["M9", 681.7, 175.0], ["M9", 771.7, 175.0], ["M9", 781.7, 175.0],
  ["M9", 871.7, 175.0], ["M9", 881.7, 175.0],
  ["M9",  21.7, 225.0], ["M9",  31.7, 225.0], ["M9", 121.7, 225.0], ["M9", 131.7, 225.0],
  ["M9", 221.7, 225.0], ["M9", 231.7, 225.0], ["M9", 321.7, 225.0], ["M9", 331.7, 225.0],
  ["M9", 421.7, 225.0], ["M9", 431.7, 225.0], ["M9", 521.7, 225.0], ["M9", 531.7, 225.0],
  ["M9", 621.7, 225.0], ["M9", 631.7, 225.0], ["M9", 721.7, 225.0], ["M9", 731.7, 225.0],
  ["M9", 821.7, 225.0], ["M9", 831.7, 225.0],
  ["M9",  71.7, 275.0], ["M9",  81.7, 275.0], ["M9", 171.7, 275.0], ["M9", 181.7, 275.0],
  ["M9", 271.7, 275.0], ["M9", 281.7, 275.0], ["M9", 371.7, 275.0], ["M9", 381.7, 275.0],
  ["M9", 471.7, 275.0], ["M9", 481.7, 275.0], ["M9", 571.7, 275.0], ["M9", 581.7, 275.0],
  ["M9", 671.7, 275.0], ["M9", 681.7, 275.0], ["M9", 771.7, 275.0], ["M9", 781.7, 275.0],
  ["M9", 871.7, 275.0], ["M9", 881.7, 275.0],
  ["M9",  21.7, 325.0], ["M9",  31.7, 325.0], ["M9", 121.7, 325.0], ["M9", 131.7, 325.0],
  ["M9", 221.7, 325.0], ["M9", 231.7, 325.0], ["M9", 321.7, 325.0], ["M9", 331.7, 325.0],
  ["M9", 421.7, 325.0], ["M9", 431.7, 325.0], ["M9", 521.7, 325.0], ["M9", 531.7, 325.0],
  ["M9", 621.7, 325.0], ["M9", 631.7, 325.0], ["M9", 721.7, 325.0], ["M9", 731.7, 325.0],
  ["M9", 821.7, 325.0], ["M9", 831.7, 325.0],
]
sources.VSS = [
  ["M9",  76.7,  25.0], ["M9", 176.7,  25.0], ["M9", 276.7,  25.0], ["M9", 376.7,  25.0],
  ["M9", 476.7,  25.0], ["M9", 576.7,  25.0], ["M9", 676.7,  25.0], ["M9", 776.7,  25.0],
  ["M9", 876.7,  25.0],
  ["M9",  26.7,  75.0], ["M9", 126.7,  75.0], ["M9", 226.7,  75.0], ["M9", 326.7,  75.0],
  ["M9", 426.7,  75.0], ["M9", 526.7,  75.0], ["M9", 626.7,  75.0], ["M9", 726.7,  75.0],
  ["M9", 826.7,  75.0],
  ["M9",  76.7, 125.0], ["M9", 176.7, 125.0], ["M9", 276.7, 125.0], ["M9", 376.7, 125.0],
  ["M9", 476.7, 125.0], ["M9", 576.7, 125.0], ["M9", 676.7, 125.0], ["M9", 776.7, 125.0],
  ["M9", 876.7, 125.0],
  ["M9",  26.7, 175.0], ["M9", 126.7, 175.0], ["M9", 226.7, 175.0], ["M9", 326.7, 175.0],
  ["M9", 426.7, 175.0], ["M9", 526.7, 175.0], ["M9", 626.7, 175.0], ["M9", 726.7, 175.0],
  ["M9", 826.7, 175.0],
  ["M9",  76.7, 225.0], ["M9", 176.7, 225.0], ["M9", 276.7, 225.0], ["M9", 376.7, 225.0],
  ["M9", 476.7, 225.0], ["M9", 576.7, 225.0], ["M9", 676.7, 225.0], ["M9", 776.7, 225.0],
  ["M9", 876.7, 225.0],
  ["M9",  26.7, 275.0], ["M9", 126.7, 275.0], ["M9", 226.7, 275.0], ["M9", 326.7, 275.0],
  ["M9", 426.7, 275.0], ["M9", 526.7, 275.0], ["M9", 626.7, 275.0], ["M9", 726.7, 275.0],
  ["M9", 826.7, 275.0],
  ["M9",  76.7, 325.0], ["M9", 176.7, 325.0], ["M9", 276.7, 325.0], ["M9", 376.7, 325.0],
  ["M9", 476.7, 325.0], ["M9", 576.7, 325.0], ["M9", 676.7, 325.0], ["M9", 776.7, 325.0],
  ["M9", 876.7, 325.0],
]
