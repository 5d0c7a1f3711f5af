# ==============================================================================
# mdu.toml : sign-off configuration of the MDU block
# ==============================================================================

include = "signoff/mdu.limits.toml"
design  = "design.json"

# A run on an earlier stage's database sets -D layout=build/mdu/3_place
[vars]
layout = "build/mdu/6_final"

[files]
synth = "build/mdu/1_synth.v"
odb   = "$layout.odb"
gds   = "$layout.gds"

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

# The outline was fixed at RTL freeze
[[goal]]
figure = "die_width_um"
min    = 189.64
max    = 189.66

[[goal]]
figure = "die_height_um"
min    = 118.52
max    = 118.54

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["drn_addr[0]", "drn_addr[1]", "drn_addr[2]"]
reason = "addresses name doublewords, so the three low address bits are zero"

[[allow]]
what   = "unread_input"
names  = ["ld0_addr[0]", "ld0_addr[1]", "ld0_addr[2]", "ld1_addr[0]", "ld1_addr[1]", "ld1_addr[2]",
          "st_addr[0]", "st_addr[1]", "st_addr[2]"]
reason = "addresses name doublewords, so the MDU ignores the three low address bits"

[[allow]]
what   = "unread_input"
names  = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]",
          "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "word transfers only, SEQ is taken as NONSEQ, and no register has bits above 23"

# ------------------------------------------------------------------------------
# Clock-domain crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_control.request", "u_control.acknowledge", "u_control.acknowledge_tag", "u_control.core_armed",
          "u_control.core_configured", "core_rst_n"]
reason = "handshake request, acknowledge, tag, arming and configured flags, and the core reset seen by the fabric side, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_control.request_config", "u_control.request_index", "u_control.request_read_table",
          "u_control.request_tag"]
reason = "request data is held stable while the request is high and is taken in the core domain on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_control.response_data"]
reason = "response data is held stable while the acknowledge is high and is taken in the fabric domain on the synchronized acknowledge"
