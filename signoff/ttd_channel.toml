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
