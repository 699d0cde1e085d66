# A routed design takes on a new netlist: cells and wires that still serve
# stay, and new cells are placed, repaired and routed globally
proc take_netlist {netlist top} {
    update_layout -top $top $netlist
}
