# Stream-out ordering buffer, 16-bank derivative (32 KiB, 18 macros), flat, ASAP7: limits from the specification
kind = "block"
kit = "asap7"
cells = 136000                      # planned size: 123,647 at 12 banks plus about 3,150 cells a bank (first synthesis at 16 and 12 banks)

[limits]
ir_drop_pct = 3.0                   # per rail

[routing]
top_layer = "M7"                    # M8 and M9 belong to the chip's top grid
top_supply_layer = "M7"

[power]
corner = "SS"                       # targets hold at SS, 0.63 V, 100 C
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeram7_64x28 = 0.3

# Clocks, functional mode: 1.06 GHz core and its on-block divide-by-2 and divide-by-4
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 0.943
uncertainty_ns = [0.008, 0.0283]

[[timing.clock]]
name = ["clk_half"]
modes = ["func"]
period_ns = 1.886
uncertainty_ns = [0.008, 0.0566]

[[timing.clock]]
name = ["clk_qtr"]
modes = ["func"]
period_ns = 3.772
uncertainty_ns = [0.008, 0.1132]

# Clock, scan shift mode
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# Capture ports (clk_core, south edge) and the divider-align input
[[timing.port]]
name = ["cap0_*", "cap1_*", "div_align"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# Fabric port (clk_half, east edge): credits in, lines out
[[timing.port]]
name = ["fab_credit*"]
modes = ["func"]
input_ns = [0.0, 0.755]

[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.755]
output_ns = [0.0, 0.945]

# Message channel (clk_qtr, north edge, west half)
[[timing.port]]
name = ["msg_*"]
modes = ["func"]
input_ns = [0.0, 1.7]
output_ns = [0.0, 1.7]

# Register port (clk_qtr, north edge, east half)
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 1.32]
output_ns = [0.0, 1.32]

# Every port in scan shift mode (scan_clk)
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads of every port, clocks included
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained throughput and token forwarding, from the testbench's workload run
[[goal]]
figure = "bench_in_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_out_bits_per_cycle"
min = 256

[[goal]]
figure = "bench_token_forward_qtr_cycles"
max = 4

# Token delay hidden by storage: 64 core cycles per bank (requirements), 16 banks
[[goal]]
figure = "bench_storage_fill_cycles"
min = 1024
