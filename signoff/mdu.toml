# ==============================================================================
# mdu.toml : sign-off configuration of the MDU block
# ==============================================================================

include = "signoff/mdu.limits.toml"
design  = "design.json"

[files]
synth = "build/mdu/1_synth.v"
odb   = "build/mdu/6_final.odb"
gds   = "build/mdu/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/mdu_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/mdu_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram7_256x32"
model = ["models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The sustained workload gives the activity, over its measured window only.
# The supplies are fed at the block's M9 pins, as in the SoC.
[power]
workload = "test=workload"
from_ns  = "workload_start_ns"
to_ns    = "workload_end_ns"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in and the chains stitched after placement"

# ------------------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------------------

# The SoC grid and the block share the 3% static drop, so the block takes half
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["drn_addr[0]", "drn_addr[1]", "drn_addr[2]"]
reason = "addresses name doublewords, so the three low address bits are zero"
