# sob16 sign-off configuration: the 16-bank derivative of release 1.3
include = "signoff/sob16.limits.toml"
design = "sob16/design.json"
# Three times every tool's time-out: in the sign-off run of release-1.4 (runs/release-1.4.rst) the timing
# audit of func at SS took 59.6 minutes and that of shift at SS had not finished at the 60-minute time-out, on the
# derivative's 150,870 instances; the product's audits finish well inside it
patience = 3

[files]
synth = "build/sob16/synth/sob.v"
def = "build/sob16/flow/results/asap7/sob/base/6_final.def"
gds = "build/sob16/flow/results/asap7/sob/base/6_final.gds"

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

# Faults that apply to the derivative's sources: both are planted in the sources from which build/sob16/src is made
[[fault]]
name = "order_fault_chain_step"
patch = "tests/faults/order_fault_chain_step.patch"
build = "make VARIANT=sob16 sob16-src"
command = "scripts/play_case.sh order_fault_after_next_lookup sob16/design.json"
says = "STATUS.early_mismatch is clear, expected set"

[[fault]]
name = "overflow_set_at_limit"
patch = "tests/faults/overflow_set_at_limit.patch"
build = "make VARIANT=sob16 sob16-src"
fails = "bench"

# Outline frozen after the first full pass: 336.0 x 212.0 um (doc/floorplan.rst, Derivative sob16)
[[goal]]
figure = "die_area_um2"
max = 71232

# Power, set before the first power run: release 1.3's 75.4 mW on the same workload run, window and corner, plus
# four banks at 3.72 mW, each bank's share in release 1.3 (SRAM 1.82, write queue, bypass and read word 0.14, the
# twelfth of the bank array's other logic 0.49, clock network 0.07, and the fixed 1.2 for its macro); doc/specification.rst, sob16
[[goal]]
figure = "power_mw"
max = 90.3

[power]
mode = "func"
# sources: the feed points on the M7 straps, which come with the power grid
