include = "signoff/iguazu_ttd.limits.toml"
design = "designs/iguazu_ttd.json"
patience = 4

[files]
synth = "build/iguazu_ttd/results/1_synth.v"
odb = "build/iguazu_ttd/results/6_final.odb"
gds = "build/iguazu_ttd/results/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "ttd_channel"
lef = "build/ttd_channel/views/ttd_channel.lef"
gds = "build/ttd_channel/results/6_final.gds"
lib = { slow = "build/ttd_channel/views/ttd_channel_slow.lib", typical = "build/ttd_channel/views/ttd_channel_typ.lib", fast = "build/ttd_channel/views/ttd_channel_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/iguazu_ttd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iguazu_ttd_shift.sdc"]
