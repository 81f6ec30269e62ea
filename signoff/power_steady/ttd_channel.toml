include = "signoff/ttd_channel.limits.toml"
design = "designs/ttd_channel.json"
name = "ttd_channel-steady"

# POWER ON STEADY STREAMING
# For `signoff run ... --only power` alone: the sign-off configuration's files,
# macros and modes, with the steady workload of tests/cases/generate_steady.py
# (all four channels streaming on moving delays) in place of the sign-off one.
[files]
synth = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/1_2_yosys.v"
odb = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/6_final.odb"
gds = "build/ttd_channel/results/ihp-sg13g2/ttd_channel/base/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# The top's queue memory, in the testbench's files only
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# The sign-off configuration's port drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[mode]]
name = "func"
sdc = ["constraints/ttd_channel_func.sdc"]

[power]
workload = "+test=steady +seed=12"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
