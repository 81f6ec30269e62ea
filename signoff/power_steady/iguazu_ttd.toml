include = "signoff/iguazu_ttd.limits.toml"
design = "designs/iguazu_ttd.json"
name = "iguazu_ttd-steady"
patience = 4

# POWER ON STEADY STREAMING
# For `signoff run ... --only power` alone: the sign-off configuration's files,
# macros and modes, with the steady workload of tests/cases/generate_steady.py
# (all four channels streaming on moving delays) in place of the sign-off one.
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

# A run with --only power lists no GDS among its inputs, so the top cannot take
# it as the partition's own run, and the partition's abstract Liberty carries no
# power. Each partition therefore counts with the partition's steady figure,
# which must follow the partition's layout (run R23).
[power]
workload = "+test=steady +seed=12"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
macro_mw = { ttd_channel = 54.662 }
