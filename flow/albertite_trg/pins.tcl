# albertite_trg pins: samples west and timebase east, both at the spine's
# height; AXI and scan north with the clock and resets in the middle

proc bus {name width {first 0}} {
    set bits {}
    for {set bit $first} {$bit < $first + $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Pins of one edge in order (west to east, or south to north), centred on
# centre um at a pitch of a whole number of the layer's tracks
proc edge_pins {edge names layer centre tracks} {
    set die [[ord::get_db_block] getDieArea]
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    set track [expr {$edge in {north south} ? 0.48 : 0.42}]
    set pitch [expr {double($tracks) * $track}]
    set position [expr {round(($centre - $pitch * ([llength $names] - 1) / 2.0) / $track) * $track}]
    foreach name $names {
        switch $edge {
            north { set location [list $position [expr {double([$die yMax]) / $micron}]] }
            west { set location [list [expr {double([$die xMin]) / $micron}] $position] }
            east { set location [list [expr {double([$die xMax]) / $micron}] $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
}

set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set core [[ord::get_db_block] getCoreArea]
set width [expr {double([$die dx]) / $micron}]
set tile_height [expr {double([[[ord::get_db] findMaster trg_channel] getHeight]) / $micron}]
set spine_bottom [expr {double([$core yMin]) / $micron + $tile_height}]

# West: samples, channel 0 lowest, valid above them, at 1.68 um
set west [concat [bus smp_data 80] smp_valid]
edge_pins west $west Metal3 [expr {$spine_bottom + 60}] 4

# East: arm, then the trigger results, at 2.94 um
set east [concat trig_arm trig_strobe [bus trig_mask 4] [bus trig_index 32] [bus trig_frac 6] trig_frac_valid]
edge_pins east $east Metal3 [expr {$spine_bottom + 60}] 7

# North: scan in, AXI write, clock and resets, AXI read, scan out, over the
# middle 90% of the edge
set north [concat \
    scan_en test_mode [bus scan_in 24] \
    [bus s_axi_awaddr 14] s_axi_awvalid s_axi_awready [bus s_axi_wdata 32] [bus s_axi_wstrb 4] \
    s_axi_wvalid s_axi_wready [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
    rst_n clk s_axi_aclk s_axi_aresetn \
    [bus s_axi_araddr 14] s_axi_arvalid s_axi_arready [bus s_axi_rdata 32] [bus s_axi_rresp 2] \
    s_axi_rvalid s_axi_rready \
    [bus scan_out 24]]
edge_pins north $north Metal2 [expr {$width / 2}] [expr {floor(0.9 * $width / [llength $north] / 0.48)}]

set signals [lsearch -all -inline -not [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] POWER]
set signals [lsearch -all -inline -not $signals GROUND]
set placed [llength [concat $west $east $north]]
if {$placed != [llength $signals]} {
    error "pins: $placed placed of [llength $signals] signal ports"
}
