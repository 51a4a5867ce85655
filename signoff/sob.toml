# sob sign-off configuration
include = "signoff/sob.limits.toml"
design = "design.json"

[files]
synth = "build/synth/sob.v"
def = "build/flow/results/asap7/sob/base/6_final.def"
gds = "build/flow/results/asap7/sob/base/6_final.gds"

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

# Faults: each is planted in the sources or in a patch of a later release, from which build/src is made
[[fault]]
name = "order_fault_chain_step"
patch = "tests/faults/order_fault_chain_step.patch"
build = "make src"
command = "scripts/play_case.sh order_fault_after_next_lookup"
says = "STATUS.early_mismatch is clear, expected set"

[[fault]]
name = "overflow_set_at_limit"
patch = "tests/faults/overflow_set_at_limit.patch"
build = "make src"
fails = "bench"

# Power, 10% under release 1.1's 103.4 mW on the same workload run, window and corner
[[goal]]
figure = "power_mw"
max = 93.0

[power]
mode = "func"
# sources: the feed points on the M7 straps, which come with the power grid
