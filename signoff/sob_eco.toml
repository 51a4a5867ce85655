# sob sign-off configuration for the release 1.3 ECO
include = "signoff/sob.limits.toml"
design = "eco/design.json"

[files]
synth = "build/eco/synth/sob.v"
def = "build/flow/results/asap7/sob/eco/6_final.def"
gds = "build/flow/results/asap7/sob/eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Macros
[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain flops after the floorplan and are stitched by location after global placement; the RTL declares the scan ports and ties scan_out low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_half_n", "rst_qtr_n"]
modes = ["func"]
stages = 2
reason = "outside reset pins, asynchronous to every clock; each enters only stage s1 of its own domain's synchronizer, and s2 is the last synchronizing stage, since it drops the domain's readies one edge before s3 asserts the reset"

# Constant outputs
[[allow]]
what = "constant_output"
names = ["msg_ann_out_size[0]", "msg_ann_out_size[1]", "msg_ann_out_size[30]", "msg_ann_out_size[31]",
         "msg_ann_out_size[32]", "msg_ann_out_size[33]", "msg_ann_out_size[62]", "msg_ann_out_size[63]",
         "msg_ann_out_size[64]", "msg_ann_out_size[65]", "msg_ann_out_size[94]", "msg_ann_out_size[95]",
         "msg_ann_out_size[96]", "msg_ann_out_size[97]", "msg_ann_out_size[126]", "msg_ann_out_size[127]"]
reason = "each announced byte size is a 28-bit dword count times 4, so its two low and two high bits are always 0"

# Clocking
[[timing.offset]]
name = ["u_clock_hub/u_divider/*"]
reason = "the divider's two count flops make the enables of the hub's clock gates, so they are clocked from the end of the trunk, ahead of the core tree, and never from it; div_align, which they load, is timed against their real clock arrival at every corner"

# Faults: planted in the OVERFLOW change, from which build/eco/src is made
[[fault]]
name = "overflow_set_at_limit"
patch = "tests/faults/overflow_set_at_limit.patch"
build = "make eco-src"
fails = "bench"

# Power, 10% under release 1.1's 103.4 mW on the same workload run, window and corner
[[goal]]
figure = "power_mw"
max = 93.0

[power]
mode = "func"
# sources: the feed points on the M7 straps, which come with the power grid

# ECO targets, set from the change's gate count before its first layout run: 62 logic cells and 4 flops
# (build/eco/change/cones.log). Added cells allow about 30 hold buffers and fill pieces beside them; removed cells
# allow the dead cells of the four old read cones and about one fill cell under each new cell; each new cell
# touches at most six nets. The frozen check was then seen to count no fill.
[[goal]]
figure = "cells_added"
max = 100

[[goal]]
figure = "cells_removed"
max = 132

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400

# Frozen start: the routed design of release 1.2, as its DEF. Netlist and logic change by design, and the clock tree gains
# the four new flops as sinks, so clock_tree is compared in the clock report instead.
[frozen]
start = "build/flow/results/asap7/sob/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_143848_", "_143849_", "_161998_", "_161999_", "_162000_", "_174279_", "_174280_", "_174281_", "_174282_",
          "_174637_", "_174655_"]
reason = "the cells of the old read cones of rdata_q[3:0] drive nothing after the change and are removed"

