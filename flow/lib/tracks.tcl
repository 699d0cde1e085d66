# Routing tracks on the cells' grid: the kit's pitches miss the pins on
# Metal1 to Metal5, so every layer takes the site width in x and the
# Metal1 pitch in y.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
flow_routing_layers
