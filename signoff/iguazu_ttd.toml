include = "signoff/iguazu_ttd.limits.toml"
design = "designs/iguazu_ttd.json"
patience = 4

[files]
synth = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/1_2_yosys.v"
odb = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/6_final.odb"
gds = "build/iguazu_ttd/results/ihp-sg13g2/iguazu_ttd/base/6_final.gds"

# The kit's extra rule decks are left out here, as signoff's release bar does
# above 10,000 cells. In run R09 four of them ran side by side at about 36 GB
# each, took memory and swap in use to 132 GB, and had not ended after three
# hours. The partition's runs keep them.
[decks]
extra_rules = false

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

# CROSSINGS
# clk and ring_clk are asynchronous (Iguazu-TTD specification, Clock-domain
# crossings and Resets).

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "The core reset pin is asserted asynchronously and released through the two-stage core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "The ring reset pin is asserted asynchronously and released through the two-stage ring reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "In shift test_mode bypasses both reset synchronizers so that the chains see the reset pins directly, and the tester holds both pins inactive for the whole shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request_toggle"]
to = ["u_regs.u_request_sync.stage"]
stages = 3
reason = "Request toggle, ring to core, through three flops, one more than the ring reset state so that the mask is in place before a change can arrive"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.response_toggle"]
to = ["u_ring.u_response_sync.stage"]
stages = 3
reason = "Response toggle, core to ring, through three flops, one more than the core reset state"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_reset_sync.stage[1]"]
to = ["u_regs.u_ring_state_sync.stage"]
stages = 2
reason = "Reset state of the ring domain, a level, synchronized into clk to mask the request change detector"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]"]
to = ["u_ring.u_core_state_sync.stage"]
stages = 2
reason = "Reset state of the core domain, a level, synchronized into ring_clk to mask the response change detector and refuse transfers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_word", "u_ring.segment_word0", "u_ring.segment_word1", "u_ring.segment_word2"]
reason = "Request command, address and data are held in the ring domain before the request toggle changes, and the core copies them only in the clock after the synchronized change"

[[crossing]]
scheme = "qualified"
from = ["u_regs.response_data", "u_regs.response_drop"]
reason = "Read data and the drop bit are held in the core domain before the response toggle changes, and the ring side loads them only on the synchronized change"

# INSERTED LOGIC

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The RTL declares the scan ports with scan_out tied low, and the flow replaces the flops and stitches the chains after synthesis"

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
patch = "tests/faults/late_response_taken.patch"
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
