# Kit, corners, the level's settings and the stage's input

set level    $::env(LEVEL)
set stage    $::env(STAGE)
set previous $::env(PREVIOUS)
set build    build/$level
set reports  $build/reports
file mkdir $reports

set_thread_count $::env(THREADS)

# Kit views
set kit      $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The layout takes the flow platform's technology LEF, which sign-off reads
# too: the kit's own names a TopVia1 rule that the platform's lacks.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set cell_lib(slow) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_lib(fast) $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set cell_lib(typ)  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram.lef
set sram_lib(slow) $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
set sram_lib(fast) $kit/sg13g2_sram/lib/${sram}_fast_1p32V_m55C.lib
set sram_lib(typ)  $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib

# Level settings; they name the level's macros
set macros {}
source flow/$level/setup.tcl

# Views of the macros: the kit's SRAM and the placed tile
set macro_lefs {}
foreach corner {slow fast typ} {
    set macro_libs($corner) {}
}
foreach macro $macros {
    if {$macro eq $sram} {
        lappend macro_lefs $sram_lef
        foreach corner {slow fast typ} {
            lappend macro_libs($corner) $sram_lib($corner)
        }
    } else {
        lappend macro_lefs build/$macro/views/$macro.lef
        foreach corner {slow fast typ} {
            lappend macro_libs($corner) build/$macro/views/${macro}_$corner.lib
        }
    }
}

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $cell_lib($corner)
    foreach lib $macro_libs($corner) {
        read_liberty -corner $corner $lib
    }
}

# Stage input
if {$previous eq "0_synth"} {
    read_verilog $build/0_synth.v
    link_design $level
} else {
    read_db $build/$previous.odb
}

# Constraints; behind the tree the port budgets follow the clock arrival.
# Timing views take them without the port drivers, whose delay would
# otherwise count into every arc of the model.
proc flow_constraints {{drivers 1}} {
    global level build
    set sdc constraints/$level.func.sdc
    if {!$drivers} {
        set handle [open $sdc]
        set lines [lsearch -all -inline -not [split [read $handle] \n] {set_driving_cell *}]
        close $handle
        set sdc $build/views/$level.func.sdc
        set handle [open $sdc w]
        puts $handle [join $lines \n]
        close $handle
    }
    read_sdc $sdc

    # The layout times the scan enable as a free input, so that repair
    # also sees the shift paths and fixes their hold
    unset_case_analysis [get_ports scan_en]
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
}
set ::clock_tree_built [expr {[scan $previous %d] >= 6}]
file mkdir $build/views
flow_constraints [expr {![info exists ::env(VIEWS)]}]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules

# Cells the layout never adds
set_dont_use {sg13g2_dfrbp_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_antennanp}

# Signal and clock layers, once the floorplan has made the tracks
proc flow_routing_layers {} {
    global top_routing_layer
    set_routing_layers -signal Metal2-$top_routing_layer -clock Metal2-$top_routing_layer
}
if {$previous ne "0_synth"} {
    flow_routing_layers
}
