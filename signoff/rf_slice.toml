# ------------------------------------------------------------------------------
# rf_slice.toml    Slice partition sign-off configuration
# ------------------------------------------------------------------------------

include = "signoff/rf_slice.limits.toml"
design  = "designs/rf_slice.json"

[files]
synth = "build/rf_slice/synth.v"
def   = "build/rf_slice/final.def"
gds   = "build/rf_slice/final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/rf_slice/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/rf_slice/shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# The slice's share of the top's cycle, derived in constraints/rf_slice/interface.sdc
[[timing.port]]
name     = ["grt_*", "rst_n", "bist_start"]
input_ns = [0.0, 0.650]

[[timing.port]]
name     = ["wr_data0", "wr_data1"]
input_ns = [0.0, 0.532]

[[timing.port]]
name      = ["rd_data0", "rd_data1", "rd_data2", "rd_data3"]
output_ns = [0.0, 0.437]

[[timing.port]]
name      = "map_ret_*"
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["bist_done", "bist_fail"]
output_ns = [0.0, 0.650]

# Scan pins are idle in func but stay constrained
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["func"]
input_ns  = [0.0, 0.100]
output_ns = [0.0, 0.100]

# Scan ports against the slice clock in shift, from the tester's window at the top
[[timing.port]]
name      = ["scan_in", "scan_out"]
modes     = ["shift"]
input_ns  = [0.0, 4.35]
output_ns = [0.0, 4.45]

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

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
scheme = "static"
from   = ["test_mode", "scan_en"]
reason = "test controls change only while the clocks are stopped or the slice is in reset"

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

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Committed views
# ------------------------------------------------------------------------------

# The abstract that integration reads is committed under views/ and must
# equal the one that make handoff builds from this layout. The Liberty views
# (2.7 MB each) and the SDC views are built, not committed.
[[rebuilt]]
committed = "views/rf_slice/rf_slice.lef"
built     = "build/handoff/rf_slice/rf_slice.lef"
