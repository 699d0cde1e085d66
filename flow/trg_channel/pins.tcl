# trg_channel pins, all on the north edge facing the top's spine

# West to east as the spine meets them: scan in, samples and enable from the
# deskew line, the coefficient bus, clock and reset, settings and thresholds
# from the tracker, the results for the tracker, qualifier and record writer,
# scan out.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
set order [concat \
    [bus scan_in 4] scan_en \
    [bus smp_in 20] valid_in coef_load [bus coef_in [expr {[llength [get_ports coef_in*]]}]] \
    clk rst_n \
    [bus release_shift 4] [bus thr_high 12] [bus thr_low 12] \
    [bus env_y 12] burst ev_start ev_end ev_half frac_valid [bus frac 6] frac_end \
    [bus scan_out 4]]

# Even spread over the middle 90% of the edge, on Metal2 tracks
set die [[ord::get_db_block] getDieArea]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $micron}]
set height [expr {double([$die dy]) / $micron}]
set track 0.48
set pitch [expr {floor(0.90 * $width / [llength $order] / $track) * $track}]
set x [expr {round((($width - $pitch * ([llength $order] - 1)) / 2) / $track) * $track}]
set handle [open $reports/pins.csv w]
puts $handle "order,port,x_um,edge,layer"
set index 0
foreach name $order {
    place_pin -pin_name $name -layer Metal2 -location [list $x $height] -force_to_die_boundary
    puts $handle [format "%d,%s,%.2f,north,Metal2" $index $name $x]
    set x [expr {$x + $pitch}]
    incr index
}
close $handle
set signals [lsearch -all -inline -not [lmap bterm [[ord::get_db_block] getBTerms] { $bterm getSigType }] POWER]
set signals [lsearch -all -inline -not $signals GROUND]
if {[llength $order] != [llength $signals]} {
    error "pins: [llength $order] placed of [llength $signals] signal ports"
}
