# Channel tile, hardened and placed four times at the top
include = "signoff/trg_channel.limits.toml"
design = "designs/trg_channel.json"
patience = 2

[files]
synth = "build/trg_channel/0_synth.v"
def = "build/trg_channel/final.def"
gds = "build/trg_channel/final.gds"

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

[[mode]]
name = "func"
sdc = ["constraints/trg_channel.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trg_channel.shift.sdc"]

# The tile's own port budget: 60% of the period outside the tile
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Top cells drive the tile's inputs and load its outputs; taken as the
# block's own port driver and load
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan and stitched after global placement"

# The bench runs the whole top around the tile, so it needs the SRAM's model
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The kit's density rules are left out of the tile's DRC: a tile is a
# partition of the macro, never a die, and the global densities of a die
# are judged in the top's GDS, which holds the four tiles and their fill
# (Albertite-TRG floorplan, Density fill). The tile keeps its Metal1 to
# Metal5 fill.
