# Synthesis alone, after constraints/albertite_trg.func.sdc: the tiles'
# threshold pins within a budget that synthesis does not otherwise see.
#
# The tracker's outputs take the larger of the threshold register and the
# bound from the floor average (*Albertite-TRG specification*, section
# Threshold tracker), so gates lie between registers of the top and the
# tile's threshold pins. Synthesis times those pins against the tile's
# Liberty setup alone, which leaves some 5 ns and lets it build the compare
# as a ripple chain. The tile's own constraints give its input ports 60% of
# the period (4.27 ns) from the mean clock arrival at its registers, which
# lies some 1.4 ns after the top's launching registers are clocked less the
# top's own clock latency. 3.5 ns from the launching edge of an ideal clock
# keeps the ports inside that budget with room for wires, and is met, so
# that synthesis does not loosen the clock for it. The layout and sign-off
# do not read this file.
set_max_delay 3.5 -to [get_pins {u_channel*/thr_high[*] u_channel*/thr_low[*]}]

