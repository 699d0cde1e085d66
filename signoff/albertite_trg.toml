# Top level with the four hardened channel tiles and four record SRAMs
include = "signoff/albertite_trg.limits.toml"
design = "designs/albertite_trg.json"
patience = 3

[files]
synth = "build/albertite_trg/0_synth.v"
def = "build/albertite_trg/final.def"
gds = "build/albertite_trg/final.gds"

# Sign-off times the cells with the kit's own Liberty, the files that
# synthesis, layout and the hand-off views read, in place of the flow
# platform's older copy
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
lib = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

# Release 1.1's power goal on the workload at the typical corner: 45.0 mW,
# with the tiles at their own run's figure, from 53.4 mW in release 1.0
[[goal]]
figure = "power_mw"
max = 45.0

# Release 1.2's timing margins, kept
[[goal]]
figure = "setup_slack_ns"
min = 0.100

[[goal]]
figure = "hold_slack_ns"
min = 0.028

[[mode]]
name = "func"
sdc = ["constraints/albertite_trg.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/albertite_trg.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/albertite_trg.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "trg_channel"
lef = "build/trg_channel/views/trg_channel.lef"
gds = "build/trg_channel/final.gds"
lib = { slow = "build/trg_channel/views/trg_channel_slow.lib", typical = "build/trg_channel/views/trg_channel_typ.lib", fast = "build/trg_channel/views/trg_channel_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# Reset pins, synchronized on both edges
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "outside reset pins; two-stage synchronizers with no reset of their own"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "in shift mode the synchronizers are bypassed and the resets act directly"

# Capture mode holds both resets high by case analysis, so it has no reset
# crossing and no entry here

# The register file is 32 bits wide and word aligned
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "byte offset within a word; the interface ignores address bits 1 and 0"

# The GDS carries density fill, so the kit's density rules run with DRC
[decks]
density = true
