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

# The peak average learns a burst's peak through a subtraction of its own
# from the record writer's peak register. Its operators are new to the
# choices file, and timed to the period alone they came out as ripple
# chains of 5.6 ns behind the register's gated clock, which left those
# paths +0.08 ns at sign-off where the same operators from the tile's y
# keep more. 4.5 ns from the launching edge asks for the structure of the
# path from y.
set_max_delay 4.5 -from [get_cells {u_spine*/u_record_writer/peak_q*}] -to [get_cells {u_spine*/u_tracker/peak_q*}]
