albertite_trg_eco-01: the timing ECO of release 1.2
===================================================

Release 1.1's top was signed off at +0.012 ns of setup slack (run
signoff-06), and with its density fill in it stood below zero: the fill
check, rewritten for this release to time every endpoint on sign-off's own
extraction and to count the tiles' fill as well, reads release 1.1's top at
-0.020 ns with fill (the figure is defined below). Release 1.2 mends that by
an ECO on release 1.1's routed database. RTL, constraints and flow scripts
are release 1.1's, so ``make`` still rebuilds that top exactly (``final.def``
``61161bb6``, tile ``0061c8b1``). The ECO is ``eco/albertite_trg.tcl``
(procedures in ``eco/capture.tcl``), run by make after the top's last stage
into ``build/albertite_trg_eco`` (database, DEF, netlist, the SPEF of its
own extraction, GDS with fill), and signed off by its own configuration,
``signoff/albertite_trg_eco.toml``: the same locked limits and settings,
release 1.1's power goal, the goals of this release and a ``[frozen]``
table with release 1.1's routed top as its start.

The paths before
----------------

Sign-off's netlist and extraction of release 1.1 were timed again with
every cell's place (openroad on ``final.def`` with sign-off's slow SPEF; it
gives sign-off's +0.0119 ns). Only 15 endpoints of the top had less than
0.25 ns, and all of them were capture registers of the record SRAMs of
channels 2 (14) and 1 (one). The worst:

.. code-block:: text

   clkbuf_leaf_61_clk/X      1.81  SRAM clock, a leaf of the core tree
   u_record_ram2/u_sram/A_DOUT[13]   5.45  7.26  clock to output, 0.00 pF
   max_cap10867/X (buf_2)    0.55  7.81  0.23 pF, 0.72 ns slew, at the pin (1266.7, 1009.3)
   rebuffer5503/X (buf_1)    0.47  8.27  in the north strip (1250.4, 1292.8)
   read_data[13]/D                 8.27
   capture clock (capture gate tree) 8.74, uncertainty -0.21, CRPR +0.09, setup -0.33
   slack                          +0.012

The SRAMs of channels 1 and 2 stand unflipped with their pins down to the
spine, those of channels 0 and 3 flipped with their pins up into the north
strip. Each capture register feeds the AXI slave's read multiplexer in the
north strip, next to the SRAMs of channels 0 and 3, so the placer put 53 of
channel 1's and 62 of channel 2's registers there or in the east column
(y 1,240 to 1,323 um),
across the SRAM block from their pins (y 1,025 um). The repair then drove
the 290 um wire with what the placement's estimate asked for: a buf_2 at
the pin and a buf_1 or an inverter pair near the register, 149 cells on
these two channels. The wire's 0.23 pF behind a buf_2 cost 0.55 ns and
left a slow edge at the second buffer and at the register (setup time
0.33 ns). The capture clock is early against the SRAM's: the SRAM clock
pin hangs on a leaf of the core tree at 1.81 ns, the capture registers
behind their record writer's capture gate, whose leaves reach them at 1.63
to 1.87 ns; with the reconvergence credit that costs 47 to 93 ps. The
registers of channels 0 and 3 stand at their pins and kept +0.49 ns and
more. No other kind of path was under 0.41 ns.

The fill made it worse where the wire is long and its driver weak: the
rewritten fill check read 172.5 ps of fill delay on channel 1's
``read_data[53]`` (+0.152 ns in sign-off, -0.020 ns with fill) and put a
second endpoint, sign-off's worst, under the bar of +0.030 ns.

Attempts
--------

#. The capture registers of the two unflipped SRAMs were moved under their
   pins, in two rows below the halo, their clock leaves dealt out again by
   place under the same capture gates, and their reset and scan enable fed
   by new local buffers from their trees (128 registers). The read paths
   then kept about 1 ns in sign-off, but the design's setup fell to
   +0.019 ns and hold to +0.013 ns. The scan chains, stitched by place in
   release 1.1, run through the north strip from channel to channel, so
   the moved registers took their scan links across the SRAM block: a
   qualifier register of channel 3 now drove a scan input 300 um away
   beside its own logic (0.101 pF became 0.260 pF on its output), and the
   routes crossing over the SRAMs on TopMetal1, the only vertical layer
   there, grew. With each such link buffered at its driver (94 buffers) and
   hold padded, a nand4 that drives a net across the SRAMs came out with
   245 fF in place of 84 fF and 4.9 ns of slew, and setup read -2.19 ns.
   Moving the registers pulls their scan chain across the block and cannot
   be restitched under the frozen logic, so this was dropped.
#. Every read path whose register lay more than 50 um from its pin lost its
   chain for one buf_8 beside the pin (224 paths). Sign-off passed every
   timing and electrical check (setup +0.415 ns, hold +0.044 ns, fill
   figure +0.181 ns), but the added area took the top to 61.3% utilization,
   over the floorplan check's window of 51 to 61%, for paths that mostly
   kept half a nanosecond already.
#. The final form picks the read paths before any edit: register more than
   50 um from its pin and under 0.5 ns of setup slack on sign-off's
   extraction, which the session makes as sign-off does (the kit's rules
   with via resistances, 1.12 and 0.88 times the capacitance). Each of
   these 67 paths loses its chain, and one buf_4 beside the pin drives the
   wire. Utilization 60.9%.

The ECO's edits
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - Edit
     - Cells
   * - Read paths
     - channel 0: 4, channel 1: 13, channel 2: 50 paths; their buffers and
       inverter pairs removed, one ``sg13g2_buf_4`` (``eco_read_<channel>_<bit>``)
       beside each pin, just outside the halo
     - 67 added, 92 removed
   * - Route
     - only the new cells legalized, every other cell locked; incremental
       global route and detailed route; one marker on a clock net mended
     -
   * - Hold
     - a delay cell (``sg13g2_dlygate4sd1_1``) at each input under 0.05 ns of
       hold at the fast corner in either mode, on the session's extraction,
       where setup keeps 1 ns
     - 39 added
   * - Load limits
     - each driver above 0.85 of its load or slew limit at the slow corner
       gets the next size, or a buf_4 beside it where there is none; round
       2 found none
     - 3 resized, 3 added
   * - End
     - fill cells again, supply check, route check: 0 markers, 0 antenna
       violations, 0 wiring faults
     -

The capture registers keep their places, their clock leaves and their scan
links. A later leaf for them was not needed: after the ECO the worst read
path keeps +0.44 ns with fill.

The frozen check passed on ``ports``, ``pins``, ``pin_order``, ``outline``
and ``logic`` against release 1.1's ``final.def``. Its figures: 109 cells
added, 92 removed, 3 resized, 2 moved (placed cells 31,515 to 31,532), 531
nets rerouted. The detailed router reroutes beyond the nets that changed:
it takes neighbouring wires up while it clears the new ones, so the count
is more than twice the 220 or so nets whose pins changed. Placement and
base layers are not kept, since cells were added and the router moved
wires on every layer, and the clock tree was not asked for.

The paths after
---------------

.. code-block:: text

   u_record_ram2/u_sram/A_DOUT[13]   5.46  7.24
   eco_read_2_13/X (buf_4)   0.29  7.53  0.16 pF, 0.27 ns slew, at the pin
   read_data[13]/D           0.08  7.61
   capture clock 8.78, uncertainty -0.21, CRPR +0.09, setup -0.40
   slack                          +0.64

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, working build)
     - Release 1.1
     - ECO
   * - Setup, func, slow
     - +0.012 ns (SRAM read path, channel 2)
     - +0.415 ns (tracker, channel 2, register to register)
   * - Hold, worst mode, fast
     - +0.028 ns (shift)
     - +0.049 ns
   * - Endpoints under 0.45 ns, setup
     - 55
     - 2
   * - Fill check, setup figure (bar +0.030 ns)
     - -0.020 ns (``u_spine1`` ``read_data[53]``), 2 endpoints below
     - +0.263 ns (``u_sample_counter`` ``index_base[30]``), none below
   * - Worst read path with fill
     - -0.020 ns
     - +0.440 ns (channel 2, ``read_data[26]``)
   * - Hold with fill, func and shift, fast
     - +0.032, +0.032 ns
     - +0.046, +0.053 ns
   * - Power, workload, typical
     - 39.58 mW
     - 39.60 mW
   * - Cell area, placed cells
     - 539,619 um2, 31,515
     - 540,412 um2, 31,532
   * - Utilization (floorplan check)
     - 60.8%
     - 60.9%
   * - Wire length
     - 2,335,970 um
     - 2,336,935 um
   * - Clock-pin slew, IR drop
     - 80 ps, 0.056%
     - 80 ps, 0.056%

The fill check's unfilled sessions gave sign-off's worst slack to 0.0 ps in
each session, on both layouts. With fill the worst endpoint is now the
sample counter's ``index_base[30]``, whose long wire takes 317 ps of fill
delay from +0.580 ns.

Steps
-----

The ECO's slack after each step, on the session's own extraction made as
sign-off's (``reports/steps.txt``), against the last stages of run
albertite_trg-12 in the flow's reports. The session times ``scan_en`` as a
free input, as the layout does, so its worst path at the end is the scan
enable into a register (+0.150 ns), which sign-off holds at 0 in functional
mode and times under the shift constraints' budget in shift mode.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup, hold WNS
   * - albertite_trg-12, 9_droute (flow)
     - +0.04, +0.05 ns
   * - albertite_trg-12, 11_eco (flow)
     - +0.19, +0.05 ns
   * - release 1.1, the session's extraction
     - -0.0004, +0.035 ns
   * - read buffers routed
     - +0.155, +0.017 ns
   * - hold padded, routed
     - +0.150, +0.052 ns
   * - load limits, routed; end
     - +0.150, +0.052 ns
   * - sign-off
     - +0.415, +0.049 ns

The ECO stage takes about 1.5 minutes on 8 threads and gives the same
``final.def`` (``ed559ffc``) on every run.

Sign-off
--------

In the working build the ECO's whole sign-off passed, 32 checks, with its
goals (setup +0.415 ns against at least +0.100 ns, hold +0.049 ns against
at least +0.028 ns, 39.60 mW against at most 45.0 mW). Its figures were
recorded in ``runs/signoff.csv`` with ``--record``. The clean run
signoff-07 built the same ``final.def`` and passed again, and the project's
checks passed on it: flat setup +0.342 ns, flat hold +0.038 ns, flat skew
0.583 ns (release 1.1: 0.556 ns) and insertion 2.278 ns (2.242 ns), since
three nets of the AXI tree carry 8 to 10 fF more wire after the ECO's
routing. The release run is release-05.
