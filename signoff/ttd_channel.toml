include = "signoff/ttd_channel.limits.toml"
design = "designs/ttd_channel.json"

[files]
synth = "build/ttd_channel/results/1_synth.v"
odb = "build/ttd_channel/results/6_final.odb"
gds = "build/ttd_channel/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ttd_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ttd_channel_shift.sdc"]
