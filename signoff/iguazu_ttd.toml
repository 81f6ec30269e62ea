include = "signoff/iguazu_ttd.limits.toml"
design = "designs/iguazu_ttd.json"
patience = 4

[files]
synth = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/1_2_yosys.v"
odb = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/6_final.odb"
gds = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ttd_channel"
lef = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/ttd_channel.lef"
gds = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/6_final.gds"
lib = { slow = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/ttd_channel_slow.lib", typical = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/ttd_channel_typ.lib", fast = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/ttd_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/iguazu_ttd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iguazu_ttd_shift.sdc"]

[power]
workload = "test=workload,seed=1"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"

# FAULTS

[[fault]]
patch = "tests/faults/core_reset_replays.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/disabled_channel_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/flags_cleared_whole.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/hop_not_counted.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/push_taken_in_underrun.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/ring_reset_invents.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/round_half_up.patch"
fails = "bench"
