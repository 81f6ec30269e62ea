include = "signoff/ttd_channel.limits.toml"
design = "designs/ttd_channel.json"

[files]
synth = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/1_2_yosys.v"
odb = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/6_final.odb"
gds = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's queue memory, in the testbench's files only
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PORT BUDGETS
# The partition's own, derived from the top's in constraints/ttd_channel.sdc.
[[timing.port]]
name = ["ch_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 4.85]
output_ns = [0.0, 4.85]

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
input_ns = [0.0, 6.35]

# rst_n takes the reset budget of constraints/ttd_channel.sdc and the plan
# (Reset distribution), 3.5 ns after the clock.
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ttd_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttd_channel_shift.sdc"]

[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# CROSSINGS
# The partition has clk alone. rst_n is released by the top's core reset
# synchronizer and timed against clk by its input delay, so it is no crossing.

# INSERTED LOGIC

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low, and the flow replaces the flops and stitches the chains after synthesis"

# FAULTS

[[fault]]
patch = "tests/faults/early_refill.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/jump_tap_kept.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/read_offset.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ready_falls_late.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/stop_keeps_segment.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/written_count_ignored.patch"
fails = "bench"
