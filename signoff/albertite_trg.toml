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

# The SRAMs simulate with a test-only copy of the kit's model, which can
# inject a fault into one cell or address by plusargs and is otherwise the
# kit's (make check-sram-model)
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
model = "tb/mbist/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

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

# The memory test's runs: a fault-free run and one a fault kind, each in
# another SRAM, injected by the test-only SRAM model (make check-mbist)
[[extra_bench]]
top = "albertite_trg_mbist_tb"
files = ["tb/mbist/albertite_trg_mbist_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=clean",
    "+case=sa0 +mbist_fault0=sa0 +mbist_addr0=37 +mbist_bit0=5",
    "+case=sa1 +mbist_fault1=sa1 +mbist_addr1=200 +mbist_bit1=63",
    "+case=tf +mbist_fault2=tf_rise +mbist_addr2=99 +mbist_bit2=17",
    "+case=adf +mbist_fault3=adf +mbist_addr3=200 +mbist_word3=77",
    "+case=cf +mbist_fault1=cf +mbist_addr1=150 +mbist_bit1=40 +mbist_edge1=rise +mbist_effect1=invert",
    "+case=cfw +mbist_fault2=cfw +mbist_addr2=9 +mbist_bit2=20 +mbist_edge2=rise +mbist_effect2=1",
    "+case=multi +mbist_fault0=tf_fall +mbist_addr0=0 +mbist_bit0=0 +mbist_fault1=sa1 +mbist_addr1=5 +mbist_bit1=3 +mbist_width1=37 +mbist_fault2=sa1 +mbist_addr2=5 +mbist_bit2=20 +mbist_width2=26 +mbist_fault3=cf +mbist_addr3=254 +mbist_bit3=0 +mbist_edge3=rise +mbist_effect3=0",
    "+case=last +mbist_fault1=cf +mbist_addr1=254 +mbist_bit1=0 +mbist_edge1=fall +mbist_effect1=1 +mbist_fault3=upset +mbist_addr3=255 +mbist_bit3=7 +mbist_count3=10",
    "+case=records",
    "+case=resets +mbist_fault3=sa1 +mbist_addr3=0 +mbist_bit3=0",
    "+case=writes +mbist_fault1=cf +mbist_addr1=150 +mbist_bit1=40 +mbist_edge1=rise +mbist_effect1=invert",
]

# Directed runs of transfers across both resets: a core reset at every
# offset across a record read and a status read, and an AXI reset at every
# offset across a settings write and its copy into the core, at full rate
# and one cycle in three
[[extra_bench]]
top = "albertite_trg_reset_tb"
files = ["tb/resets/albertite_trg_reset_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=core_reset_record +rate=1",
    "+case=core_reset_record +rate=3",
    "+case=core_reset_status +rate=1",
    "+case=core_reset_status +rate=3",
    "+case=axi_reset_settings +rate=1",
    "+case=axi_reset_settings +rate=3",
]

# The sample port and host transfers from power-up and across each reset
[[extra_bench]]
top = "albertite_trg_powerup_tb"
files = ["tb/powerup/albertite_trg_powerup_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=powerup +rate=1 +core_edges=3 +settings_offset=6",
    "+case=powerup +rate=3 +core_edges=4 +settings_offset=9",
    "+case=powerup +rate=1 +core_edges=9 +settings_offset=13",
    "+case=resets +rate=1",
    "+case=resets +rate=3",
    "+case=first_access +rate=1",
    "+case=first_access +rate=3",
    "+case=axi_record +rate=1",
    "+case=axi_record +rate=3",
    "+case=commit +rate=1",
    "+case=commit +rate=3",
    "+case=core_reads +rate=3 +mbist_fault1=sa0 +mbist_addr1=37 +mbist_bit1=5",
]

# A burst's end on a quiet input after a tone, in every channel, a record
# read whose handshake meets the release of a three-edge core reset, a
# burst that ends at y = 0 as its low threshold rises from 0 to 3, and one
# that ends at y = 0 on a low threshold programmed to 0
[[extra_bench]]
top = "albertite_trg_directed_tb"
files = ["tb/directed/albertite_trg_directed_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=burst_end",
    "+case=record_read_reset",
    "+case=end_at_zero",
    "+case=zero_low",
]

# With tracking on, a burst's end once the input is back at its level
# before the burst: DC offsets, noise, and bursts on noise after the timeout
[[extra_bench]]
top = "albertite_trg_settle_tb"
files = ["tb/settle/albertite_trg_settle_tb.sv"]
timescale = "1ns/1ps"
plusargs = [
    "+case=offset_1",
    "+case=offset_2_floor40",
    "+case=offset_minus3",
    "+case=noise",
    "+case=timeout",
    "+case=floor_from_below",
]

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
