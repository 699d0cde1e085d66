Albertite-TRG integration notes
===============================

Albertite-TRG is a four-channel envelope burst trigger, built as one hard
macro of 2124.00 x 1413.72 um in IHP SG13G2. It runs at 140.625 MHz from a
single clock pin, takes its samples on the west edge, gives the timebase its
trigger on the east edge and is programmed over AXI4-Lite on the north edge.
Its signals route on Metal1 to TopMetal1, and it takes VDD and VSS on
TopMetal2 straps that continue the chip's grid across it; the chip routes
nothing else over it on TopMetal2. The ports and registers are in *Albertite-TRG
interface*, the function in *Albertite-TRG specification* and the layout in
*Albertite-TRG floorplan*.

Hand-off views
--------------

``make handoff`` builds the views of the macro from a clean checkout. It
first brings the layout of both levels up to date, then writes the views into
``build/handoff/`` from each level's final routed database and its sign-off
run, checks the folder and ends with the timebase budget run below. From
release 2.2 the views come from the ECO layouts of tile and top; release
2.4's are ``final.def`` ``48d1a1a9`` and ``dbf8983f`` (records
albertite_trg-16 and albertite_trg-18), and their sign-off run is
signoff-14.
The views are written only from a sign-off run of the current layout, and
``make handoff-files`` stops when the layout has changed since that run.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, with the cells, SRAMs and tiles merged in
     - ``albertite_trg.gds``
   * - Abstract: outline, signal pins on their edges and layers, supply pins
       on TopMetal2 (the straps), obstructions up to TopMetal1
     - ``albertite_trg.lef``
   * - Timing model of the whole macro, per corner, with the clock insertion
       on ``clk``
     - ``albertite_trg_slow.lib``, ``albertite_trg_typ.lib``,
       ``albertite_trg_fast.lib``
   * - Netlists of the top and of the tile
     - ``albertite_trg.v``, ``trg_channel.v``
   * - Parasitics of the top and of the tile, per corner
     - ``albertite_trg_<corner>.spef``, ``trg_channel_<corner>.spef``
   * - Constraints per corner, functional, scan shift and scan capture mode
     - ``albertite_trg_<corner>.func.sdc``,
       ``albertite_trg_<corner>.shift.sdc``,
       ``albertite_trg_<corner>.capture.sdc``
   * - Tile pin order
     - ``trg_channel_pins.csv``

The corners pair each cell corner with the wires of sign-off's extraction at
that corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Cells
     - Wires
   * - ``slow``
     - 1.08 V, 125 C
     - capacitance x1.12
   * - ``typ``
     - 1.20 V, 25 C
     - as extracted
   * - ``fast``
     - 1.32 V, -40 C (SRAMs at -55 C)
     - capacitance x0.88

The parasitics are the files of each level's sign-off run, copied
unchanged. Sign-off extracts a level once, with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``) and with via resistances that it sets on the
layout first, since the rules hold none. It then writes that extraction for
every corner with the wire capacitance scaled by 1.12 at the slow corner and
0.88 at the fast one, and the resistance unscaled. The scale stands in each
file's ``*C_UNIT`` line (1.12, 1 and 0.88 PF), so a reader that honours the
unit needs no setting of its own. The top's parasitics hold its own nets,
with the tiles and SRAMs as macros. For flat timing, read the tile's file
once for each of ``u_channel0`` to ``u_channel3`` (``read_spef -path``).

Each timing model is written in a session of its own corner, from the routed
database with that corner's parasitics. The constraints that it is written
from leave out the port driving cells, so the model's arcs start at the pins
and the chip's own drivers add to them. A second session of the same corner
then sets ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` to
the mean insertion from the ``clk`` pin to the port registers, the first
column of the table under Clocks. Like the model's own session, it reads
the constraints without the driver on ``clk``, so the insertion starts from
an ideal edge at the pin. No port register takes the falling edge, and the
falling value is taken at the register that the port delays count from.

The constraint files are those of the project, one for each corner and
mode, with the clock arrival written in as numbers. The project's
constraints count the core-clock budgets from the port register nearest the
mean clock arrival, which they find through the sign-off installation. The
handed-off files instead set ``late_arrival`` and ``early_arrival`` to that
register's late and early arrival at the corner, add them to the input
delays and take them from the output delays, late for ``-max`` and early for
``-min``. They read in any timer without the sign-off installation. For
example, the slow functional file that ``make handoff-files`` wrote from run
signoff-08 has 1.931 ns late and 1.714 ns early, and the samples' maximum
input delay is 2.85 ns plus the late arrival. Like the
project's constraints they keep the ``sg13g2_buf_4`` on every input, so their
arrivals count from that buffer's input and are larger than the insertion
from the pin.

The pin order has one row a pin of the tile: its order, name, direction,
edge, center in um and layer, from west to east and, at equal x, from south
to north.

The abstract LEF is a new file (SHA-256 ``1c4756eab3d24ff3``, against
``c30ad5a6cc6bb2ba`` in releases 1.1 and 1.2), but its pins are release
1.2's. ``make check-pins-1.2`` found the routed top's 292 pins equal to
those of release 1.2's top, rebuilt from its last commit up to its pin
placement, in name, order, direction, layer, shape and place. The abstract
of run signoff-08 was then compared with that placement: its 290 signal
pins have the same names, order, directions, layers and rectangles, and
each supply pin has the same 48 TopMetal2 shapes (the abstract lists the
supply pins last and leaves out their TopMetal1 stubs on the north and
south edges). Its pins also give the edges, layers, positions, width, depth
and pitches of the table under Ports, and each edge holds its pins in the
order of the top's pin script. Release 1.2's abstract is not kept, so the
pins' antenna figures could not be compared with it.

The abstract's obstructions cover each of Metal1 to TopMetal1 over the
whole outline, the pin shapes included, as the macro's fill fills those
layers. On TopMetal2 the abstract has the supply straps as pins and nothing
else. A router must therefore reach each pin from outside the outline on
the pin's own layer; one that needs the obstructions cut back around the
pins will not find that here.

The check at the end of ``make handoff-files`` fails unless

* every file of the table above is there and not empty,
* the abstract's pins equal the ports of the top netlist in name and
  direction, its power and ground pins lie on TopMetal2 only, each strap
  reaching from the die's west edge to the outline's east edge, its
  obstructions reach TopMetal1 and no higher, and its obstructions and pins
  together cover Metal1 to TopMetal1 over the whole outline,
* every timing model's pins equal those ports, a bus counted by its bits,
* both clock tree paths on ``clk`` in every model are within 1 ps of the
  insertion from the ``clk`` pin in the table under Clocks,
* no constraints file sources a script or calls on the sign-off
  installation, and
* under every handed-off constraints file, the worst setup and hold slack
  of every port is within 1 ps of its slack under the project's constraints
  at the same corner and mode, on sign-off's layout and parasitics.

``make handoff-check-bad`` runs the check on a copy with a pin dropped and
another turned in the abstract, its Metal4 obstruction and its VDD straps
cut short, a port renamed in the fast model, the typical model's clock
insertion 0.1 ns late, the late clock arrival of the fast functional
constraints 50 ps late and an empty slow shift constraints file. It must
fail with 9 failures.

Timebase budget run
~~~~~~~~~~~~~~~~~~~

``make handoff-budget`` times the timebase interface at chip level from the
hand-off views alone: the abstract, the corner's timing model and the kit's
cells. Its netlist holds the macro, a ``sg13g2_buf_4`` that drives the
macro's ``clk`` pin as the constraints assume, and a ``sg13g2_dfrbpq_1`` on
the timebase side of each of the 45 ``trig_*`` bits. These registers are
clocked from the net at the macro's ``clk`` pin, and the wire to their clock
pins stands for the chip's tree with the insertion from the ``clk`` pin in
the table under Clocks. Every ``trig_*`` wire takes the whole 4.62 ns
outside the macro in max paths and nothing in min paths. The clock has the
specification's uncertainty (0.21 ns setup, 0.05 ns hold) and 5% on-chip
variation, except on the macro, whose model already holds it, and on the
budget wires. Setup is timed at the slow corner and hold at the fast one.

The worst slacks below are those that the sessions of
``make handoff-budget`` printed on the views of layout ``dbf8983f`` that
run signoff-14 handed off, with the insertion of the table under Clocks.
Release 2.3 gave 1.131, 1.001, 0.166 and 0.223 ns, releases 2.1 and 2.2
1.137, 0.981, 0.159 and 0.230 ns, release 2.0 1.181, 0.880, 0.179 and
0.226 ns.

.. list-table::
   :header-rows: 1

   * - Paths
     - Check, corner
     - Worst slack
     - Endpoint
   * - macro to timebase
     - setup, slow
     - 1.132 ns
     - ``u_timebase_trig_index_7/D``
   * - timebase to macro
     - setup, slow
     - 1.002 ns
     - ``u_macro/trig_arm``
   * - macro to timebase
     - hold, fast
     - 0.166 ns
     - ``u_timebase_trig_frac_4/D``
   * - timebase to macro
     - hold, fast
     - 0.222 ns
     - ``u_macro/trig_arm``

``make handoff-budget-bad`` repeats the slow run with the timebase's clock
2 ns earlier than the table under Clocks asks, where setup from the macro's
outputs must fail (1 ns, as until release 1.4, no longer breaks the 1.132
ns). It fails at -0.768 ns (``u_timebase_trig_index_7/D``, run of release
2.4's hand-off).

Placement
---------

The macro is placed in orientation N and in no other, so that its pin sides
keep their meaning to the chip. The samples enter on the west edge and the
timebase interface is on the east edge, both at the height of the spine, and
the clock, the resets, AXI4-Lite and scan are on the north edge. The south
edge has no signal pins. Turned by 90 degrees, the macro's TopMetal2 supply
straps would also run north to south and no longer continue the chip's
east-to-west TopMetal2 straps.

The abstract's origin lies 0.24 um west of the die's south-west corner, so
the abstract is 2124.24 um wide and the west pins start 0.24 um inside its
west edge. All positions in these notes are in the abstract's coordinates.

Keep a halo of 10 um on every side free of the chip's cells and
macros. The macro's signal pins, TopMetal1 straps and TopMetal2 supply pins
reach right to its edge,
while its fill stops 1 um inside the edge on Metal1 to Metal5 and Activ and
3 um inside on TopMetal1 (*Albertite-TRG floorplan*, section Density fill).
The chip's own wires must therefore keep the kit's spacing from the outline
itself, its fill the filler keep-out of 0.45 um (3 um on TopMetal1), and its
cells 1.5 um from the macro's Activ fill, as the top keeps its own Activ fill
from its cells. That needs 3 um. The rest of the halo gives the chip's router
room to fan the pins out before any cell is in the way, since the west edge
has 81 pins at a pitch of 1.68 um and the east edge 45 at 2.94 um, all on
Metal3. The top keeps the same 10.08 um around its own SRAMs and above the
tiles for that reason. The chip's TopMetal2 straps cross the halo to meet
the macro's (see Power).

The front end belongs west of the macro, facing the sample pins 741.30 to
875.70 um above the south edge, and the timebase east of it, facing the pins
743.82 to 873.18 um up. Their port registers should sit within a short wire
of these pins, because the samples have 2.85 ns outside the macro and the
timebase 4.62 ns, both counted from a clock that reaches them with the
macro's insertion from its ``clk`` pin (see Clocks). The
AXI host and the test controller belong north of the macro. Pin positions and
budgets are in the next section.

Ports
-----

Apart from the two clock pins, every input is registered next to its pin and
every output comes from a register next to its pin. The budgets are those of
the constraint files, *max* being the time that the chip may take outside the
macro and *min* the least it must take. An input's time runs from the clock
edge to the pin, an output's from the pin to the capturing edge. Budgets on
``clk`` count from a clock balanced to the insertion from the ``clk`` pin
in the table under Clocks, the AXI
budgets from ``s_axi_aclk`` at its pin. In shift mode every port has 20 ns
outside (half of 40 ns), against ``clk``.

Edges, layers and positions come from the abstract ``albertite_trg.lef``
of run signoff-08 (layout albertite_trg-13, whose pins equal those of
release 1.2's layouts albertite_trg-12 and albertite_trg_eco-01).
Positions are pin centres, x along the north edge and y along the west and
east edges. Bit 0 of a bus is its westmost or lowest pin.

.. list-table::
   :header-rows: 1
   :widths: 30 8 12 18 32

   * - Port
     - Dir
     - Edge, layer
     - Position, um
     - Budget outside, functional mode (max, min)
   * - ``smp_data[79:0]``, ``smp_valid``
     - in
     - west, Metal3
     - y 741.30 to 875.70
     - ``clk``: 2.85 ns, 0
   * - ``trig_arm``
     - in
     - east, Metal3
     - y 743.82
     - ``clk``: 4.62 ns (65% of the period), 0
   * - ``trig_strobe``, ``trig_mask[3:0]``, ``trig_index[31:0]``,
       ``trig_frac[5:0]``, ``trig_frac_valid``
     - out
     - east, Metal3
     - y 746.76 to 873.18
     - ``clk``: 4.62 ns (65% of the period), 0
   * - ``clk``
     - in
     - north, Metal2
     - x 1102.80
     - clock, 7.111 ns (40 ns in shift mode)
   * - ``rst_n``
     - in
     - north, Metal2
     - x 1091.28
     - Asynchronous. Inside the macro its path to the synchronizer is
       bounded by 3.556 ns, and hold is not timed.
   * - ``s_axi_aclk``
     - out
     - north, Metal2
     - x 1114.32
     - forwarded ``axi_clk``, 14.222 ns
   * - ``s_axi_aresetn``
     - in
     - north, Metal2
     - x 1125.84
     - ``s_axi_aclk``: 7.1 ns, 0
   * - AXI write channels, ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``
     - in, out
     - north, Metal2
     - x 423.12 to 1079.76
     - ``s_axi_aclk``: 7.1 ns, 0
   * - AXI read channels, ``s_axi_ar*``, ``s_axi_r*``
     - in, out
     - north, Metal2
     - x 1137.36 to 1724.88
     - ``s_axi_aclk``: 7.1 ns, 0
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``
     - in
     - north, Metal2
     - x 123.60 to 411.60
     - ``clk``: 3.556 ns (half the period), 0
   * - ``scan_out[23:0]``
     - out
     - north, Metal2
     - x 1736.40 to 2001.36
     - ``clk``: 3.556 ns (half the period), 0

The pins are 0.20 um wide and reach 0.72 um into the macro. The north pins
stand 11.52 um apart. Every port sees a ``sg13g2_buf_4`` as its driver and a
load of 20 fF in the constraints, so a larger load or a weaker driver on
the chip's side counts against the budget.

Power
-----

The macro's supply pins are its TopMetal2 straps, 16 of VDD and 16 of VSS,
each 20 um wide and running east to west across the whole die, from the
die's west edge (x = 0.24 um, 0.24 um inside the abstract's outline) to the
east edge of the outline (x = 2124.24 um). VSS and VDD alternate 44.1 um
apart, so each net repeats every 88.2 um: the VSS straps are centred at
y = 23.31 + 88.2 k um and the VDD straps at y = 67.41 + 88.2 k um, for k = 0
to 15 (the last VDD strap at 1390.41 um). Inside, TopVia2 arrays join them
to the macro's TopMetal1 straps (6 um wide, 75.6 um pitch, north to south),
which are not pins. The SRAMs' array supply is tied to VDD inside, so there
are no other supply pins. Why this width and pitch is in *Albertite-TRG
floorplan*, Power grid.

The chip's grid continues these straps at the macro's east and west edges:
each of the chip's TopMetal2 straps that meets the macro runs onto the pin
of its net at the same height and width, across the halo, and overlaps the
pin at the edge (at the west edge the pin starts 0.24 um inside the
outline). Where the chip's own TopMetal2 pitch differs, its straps are
brought to the macro's heights in the halo or beyond it, not over the
macro. The chip routes nothing else over the macro on TopMetal2: the
abstract shows the straps as pins and leaves the rest of that layer open,
but the macro's TopMetal2 density (45.3%, see Fill and density) and its
supply are reckoned without any other shape there. Sign-off fed each net
over all its TopMetal2 pin shapes at once, so the chip should continue
every strap, on both edges where it can, and not only a few.

The power figure is the mean over the workload run of the bench
(``case=traffic``, ``mode=workload``, 208 us) at the typical corner, from the
power check of run signoff-08, whose cells are timed and powered with the
kit's own Liberty. Its activity comes from a simulation without cell
delays, so glitch power is left out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Power, typical corner (1.20 V, 25 C)
     - 40.15 mW (39.6 mW in release 1.2, 53.4 mW in release 1.0)
     - power check, run signoff-08
   * - of which the four tiles
     - 26.7 mW, 6.667 mW each
     - the tile's power check, run signoff-08
   * - of which the four SRAMs
     - 0.04 mW
     - instance table of the power check, run signoff-08
   * - Mean supply current at 1.20 V
     - 33.45 mA (33.0 mA in release 1.2, 44.5 mA in release 1.0)
     - 40.15 mW over 1.20 V

In this workload valid is high in 28% of the cycles. The top's clock gates
and its spine registers save most between steps, so a front end that
delivers pairs at full rate throughout draws more than this figure; that
case was not measured.

The specification's limit on static IR drop is 3% of the supply per rail
(36 mV at 1.20 V), from the macro's supply pins to its cells. It is split as
1.5% in the tile (from its Metal5 pins) and 1.5% at the top (from its
TopMetal2 straps). The drop in the chip's grid down to the straps is not
part of it and must fit the chip's own budget. Sign-off measured the drops
below in run signoff-08 (ir check, static, with ideal supplies on the pins
of each level: at the top, every TopMetal2 pin shape of the net).

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile, limit 1.5%
     - Top, limit 1.5%
     - Together, limit 3%
   * - VDD
     - 0.028% (0.335 mV)
     - 0.094% (1.123 mV)
     - 0.122% (1.458 mV)
   * - VSS
     - 0.030% (0.357 mV)
     - 0.043% (0.514 mV)
     - 0.073% (0.871 mV)

The tester and the chip's grid also see the current of scan shift and of the
memory test. Both were simulated at the typical corner in run signoff-08
(``make power-shift``, ``make power-mbist`` and
``make power-mbist-stream``). The simulator runs both levels' routed
netlists without cell delays, the timer prices the activity on sign-off's
netlists and typical parasitics, and the SRAMs are priced by their own reads
and writes from their Liberty. Scan shift runs 300 cycles at 25 MHz once the
chains are full. The memory test is started over AXI as
*Albertite-TRG interface* prescribes and measured over 4,840 cycles of its
run, in which every SRAM reads or writes in every cycle. The samples are
either held, as on a tester, or streamed at full rate through the test,
which the specification allows. Like the workload's figure, these leave out
glitch power.

.. list-table::
   :header-rows: 1

   * - Case
     - ``clk``
     - Power
     - Mean current at 1.20 V
     - Source, run signoff-08
   * - Workload (above)
     - 140.625 MHz
     - 40.15 mW
     - 33.45 mA
     - power check
   * - Scan shift, random data
     - 25 MHz
     - 39.78 mW
     - 33.15 mA
     - ``make power-shift``, simulated
   * - Scan shift, every scan flop changing in every cycle
     - 25 MHz
     - 54.54 mW
     - 45.45 mA
     - ``make power-shift``, simulated
   * - Memory test, samples held
     - 140.625 MHz
     - 58.18 mW
     - 48.48 mA
     - ``make power-mbist``, simulated
   * - Memory test, samples at full rate
     - 140.625 MHz
     - 153.04 mW
     - 127.53 mA
     - ``make power-mbist-stream``, simulated
   * - Memory test, rest of the macro at the workload's figure
     - 140.625 MHz
     - 75.8 to 78.1 mW
     - 63.1 to 65.1 mA
     - ``make power-mbist-estimate``, estimate

The last row is an estimate, not a simulation. It prices March C- on the
four SRAMs from their Liberty (33.31 mW), adds 2.30 to 4.62 mW for the
memory test's controller and takes the workload's 40.15 mW for the rest of
the macro. With the samples held the four SRAMs draw 36.00 mW of the
58.18 mW and the tiles sit idle, while at full rate the tiles draw
82.19 mW, so a host that starts the memory test during traffic draws about
3.8 times the workload's current.

Within a cycle the current is far above its mean. The timer's current
profile, itself an estimate that spreads each cell's energy between the
earliest and latest arrival at its output, gives about 1.05 A over the
highest 1 ns of a shift cycle with random data and 1.51 A with toggling
data, against 0.14 A (samples held) and 0.61 A (full rate) in the memory
test. In shift the tester's supply and its decoupling therefore see a
pulse at 25 MHz far above the mean. The slow and fast corners were not
run, and no drop was analysed for these currents. The static drops above
are the workload's, and dynamic drop was not analysed in any mode.

Clocks
------

The core-clock ports (samples, timebase, and scan in functional mode) are
constrained against an outside clock whose arrival equals the mean clock
arrival at the block's own port registers, at each corner. The budgets of
2.85 ns for the samples and 65% of the period for the timebase hold only if
the chip's clock tree delivers ``clk`` to the front end's and the timebase's
registers at that same arrival. The chip team must therefore balance those
registers' clock to the insertion in the first column below, which runs from
the macro's ``clk`` pin to its port registers. The timing models carry the
same figure as ``min_clock_tree_path`` and ``max_clock_tree_path`` on
``clk``, so a clock tree builder that reads them balances to it.

.. list-table:: Mean clock insertion at the port registers
   :header-rows: 1

   * - Corner
     - ``clk``, from the ``clk`` pin, ns
     - ``clk``, as sign-off counts it, ns
     - ``axi_clk``, as sign-off counts it, ns
   * - slow (1.08 V, 125 C, wire capacitance x1.12)
     - 1.446
     - 1.608
     - 1.751
   * - typical (1.20 V, 25 C)
     - 0.915
     - 1.009
     - 1.102
   * - fast (1.32 V, -40 C, wire capacitance x0.88)
     - 0.615
     - 0.667
     - 0.733

Sign-off's constraints count from the input of the ``sg13g2_buf_4`` that
they put on ``clk`` as its driver, so their figures are larger by that
buffer's delay and by the slower first stages of the tree behind its slew,
0.162 ns at the slow corner, 0.094 ns at the typical one and 0.052 ns at the
fast one on release 2.4's layout. The driver's own delay, as sign-off's functional setup reports
give it at the ``clk`` pin, is 0.148 to 0.177 ns at the slow corner, 0.088
to 0.109 ns at the typical one and 0.053 to 0.069 ns at the fast one (early
to late), so its slew makes the macro's tree about 0.08 to 0.11 ns, 0.04 to
0.06 ns and 0.01 to 0.03 ns slower (those driver figures are release
1.3's, run signoff-08, and were not timed again). The second and third
columns come from the clocks check of run signoff-14, on layout
``dbf8983f``, with the kit's own cell Liberty. The first was timed on
the same layout and parasitics with the driver taken off and is printed by
``make handoff-files`` (lines ``insertion <corner>``, run signoff-14).
Release 2.0 gave 1.671, 1.052 and 0.703 ns in the first column, releases
1.3 and 1.4 1.570, 0.993 and 0.666 ns, and release 1.2's ECO layout 1.518,
0.968 and 0.656 ns; release 2.1's tree, which may use inverters, is 0.23
ns shorter than release 2.0's at the slow corner, release 2.2's is
release 2.1's with one more leaf buffer in the ``axi_clk`` tree (``axi_clk``
up to 2 ps later), and release 2.2 gave 1.442, 0.913 and 0.614 ns; on
release 2.3's layout the mean at the ``clk`` port registers was 3 to 7 ps
later than release 2.2's (1.448, 0.917 and 0.617 ns); release 2.4 keeps
release 2.3's clock tree cell for cell, and its rerouted neighbours move
the means by 2 ps or less.

For example, at the slow corner the timebase's register that samples
``trig_strobe`` must see its ``clk`` edge 1.446 ns after the edge at the
macro's ``clk`` pin, within the chip's own skew budget. The timebase then has
65% of the period (4.62 ns) for its wires and logic, and the macro's
``trig_*`` outputs have arrived 35% into the period. A chip tree that
delivers the timebase's clock earlier takes the difference from the
timebase's budget. The port registers of ``clk`` lie within 0.112 ns of
each other at the slow corner (clocks check of run signoff-13, on release
2.3's tree, which release 2.4 keeps; run signoff-14 gives them 0.061 ns
from their mean at the latest).

The AXI4-Lite ports are timed against the forwarded clock ``s_axi_aclk``, so
the host must clock its side of the bus from that pin. The register file runs
on the divided clock, whose cycle is 14.222 ns, and the host has 7.1 ns of
it on either side. The host's own clock tree behind the pin counts within
that time. As sign-off counts it, from the input of the driver on ``clk``,
``s_axi_aclk`` leaves its pin 2.17 to 2.50 ns after the ``clk`` edge at the
slow corner, 1.36 to 1.58 ns at the typical corner and 0.90 to 1.06 ns at
the fast corner, early and late derating included. These are the arrivals
at the pin on the capture side of the AXI output paths in the functional
setup (early) and hold (late) reports of run signoff-08, on layout
albertite_trg-13 of release 1.3, and were not timed again on release 2.0's
layout, whose ``axi_clk`` arrives about 0.08 ns later at its port
registers (second table column). Release 1.2 gave 2.13 to 2.45, 1.33 to 1.53 and 0.87
to 1.02 ns, and release 1.0 gave 1.92 to 2.12, 1.18 to 1.31 and 0.76 to
0.84 ns. A host that runs on a divided clock of its own would have to
cover this delay itself.

``axi_clk`` is ``clk`` divided by two in a register that has no reset, so
``s_axi_aclk`` keeps running while either reset is asserted. When the core
reset ends, the divider is held low for one cycle, which fixes its phase.
With R the first ``clk`` edge that samples ``rst_n`` high, ``s_axi_aclk`` is
low at edge R+2, rises at R+3 and then at every second ``clk`` edge. The
cycle that ends at R+3 lasts three ``clk`` cycles (21.3 ns) when
``s_axi_aclk`` rose at R, so the host sees one long cycle at the end of a
core reset. In simulation the divider is unknown until the first core reset
ends, and ``s_axi_aclk`` with it. In a four-state simulation of the
macro's netlists that unknown clock also reaches the memory test's start
register at R+3, and the record pointers then read unknown until the next
core reset, where the RTL runs clean; silicon gives the divider a value.
A chip's gate-level simulation should therefore give the divider register
(``u_clock_div``'s ``divider_q``) a value at time zero, or apply a second
core reset once the AXI reset has acted, which cleared that state in the
four-state runs on release 2.0's netlists (record powerup-01).

Resets
------

Both resets are active low and pass two-stage synchronizers on assertion and
on release, so a reset acts only with its clock running. ``clk`` runs
whenever the scope acquires. The exact cycles are in *Albertite-TRG
interface*, section Resets.

.. list-table::
   :header-rows: 1
   :widths: 16 18 44 22

   * - Reset
     - Synchronizer
     - Clears
     - Hold asserted for at least
   * - ``rst_n``
     - two stages on ``clk``
     - every pipeline, tracker, qualifier and record pointer, the sample
       index and the trigger state, and the outputs go low. Configuration and
       shadow coefficients keep their values. A pending record read or
       commit ends with SLVERR.
     - 3 ``clk`` edges sampled low (21.3 ns); from release 2.0 a shorter
       pulse is outside the specification (*Albertite-TRG interface*,
       section Resets)
   * - ``s_axi_aresetn``
     - two stages on ``axi_clk``
     - the AXI slave, which drops any transfer without a response, and the
       register file, which returns to its reset values. A commit that has
       not loaded is cancelled. The core keeps running.
     - 2 ``axi_clk`` cycles, that is 4 ``clk`` cycles (28.4 ns)

Three edges make sure that at least one clock edge samples the asserted
reset cleanly, whenever it arrives, and that the AXI side sees the core in
reset at both phases of ``axi_clk``. The core is then in reset from the next edge
and leaves it one edge after ``rst_n`` is sampled high. The SRAMs are not
cleared by either reset.

At power-up both synchronizers and the divider start unknown, so the resets
are applied in this order:

#. Start ``clk`` with ``rst_n`` and ``s_axi_aresetn`` low and ``test_mode``
   and ``scan_en`` low.
#. Release ``rst_n`` after at least 3 ``clk`` edges.
#. Release ``s_axi_aresetn`` after ``clk`` edge R+5, so that two edges of
   ``s_axi_aclk`` (R+3 and R+5) have sampled it low. On silicon the divider
   runs from power-up, but in simulation ``axi_clk`` starts only at R+3.

From release 2.1 the sample port takes its first pair two ``clk`` edges
after the first edge that samples ``s_axi_aresetn`` high; pairs presented
earlier are dropped, so the front end may present samples from power-up.
After a core reset alone the first pair is the one at R+2, as before.

In shift mode the synchronizers are bypassed and both resets act at once on
their domains, so they must be held high while the chains shift.

Test
----

``test_mode`` and ``scan_en`` must be low in functional use. The macro has
three test functions: scan shift and capture through 24 chains, a memory
test of the four record SRAMs that the host starts, and spare cells for a
later metal-only change.

Scan shift
~~~~~~~~~~

In shift mode ``test_mode`` and ``scan_en`` are high: ``clk`` runs at
25 MHz (40 ns), the test clock multiplexer gives the AXI domain ``clk`` in
place of ``axi_clk``, every clock gate passes the clock (``scan_en`` is
also the test enable of every clock gate) and the reset synchronizers are
bypassed.

The chains run from ``scan_in[n]`` to ``scan_out[n]``. Bits 4c to 4c+3 are
the four chains inside channel tile c, and bits 16 to 23 the eight chains
of the top. The lengths come from the chain reports of release 2.2's
layouts (record albertite_trg-16), and all 24 chains passed a flush of the
final netlists (``make check-scan``, SCAN-SHIFT PASS: 24 chains).

.. list-table::
   :header-rows: 1

   * - Bits
     - Partition
     - Scan flops per chain
   * - 4c (c = 0 to 3)
     - tile ``u_channel<c>``
     - 360
   * - 4c+1 to 4c+3
     - tile ``u_channel<c>``
     - 359
   * - 16, 17, 19, 20, 22, 23
     - top
     - 601
   * - 18, 21
     - top
     - 600

That makes 10,554 scan flops, the memory test's registers and the
``TRIGGERED`` register among them, and a full load takes 601 shift cycles
(24.0 us at 25 MHz). Release 2.1 stitched the top's chains anew, and
release 2.2 adds one flop to chain 23. The divider register
of ``axi_clk`` is a scan flop but stays off the chains, because as a chain
member its output net would carry both shift data and the source of the
divided clock. It holds its state during shift. The SRAMs see no access
while the chains shift, since ``A_MEN`` is held low whenever ``scan_en`` is
high.

Scan capture
~~~~~~~~~~~~

In capture mode ``test_mode`` is high and ``scan_en`` low. ``clk`` gives
the capture pulse at the shift rate (40 ns), the AXI domain takes ``clk``
through the test clock multiplexer, every flop takes its functional input
and every clock gate follows its own enable. The tester holds ``rst_n`` and
``s_axi_aresetn`` high through the capture, because with the synchronizers
bypassed a low reset would clear its domain at once. The other inputs are
set before the capture edge and held, with half the 40 ns period outside
the macro, as in shift mode. ``constraints/albertite_trg.capture.sdc``
states this, and the hand-off gives it per corner as
``albertite_trg_<corner>.capture.sdc``.

Sign-off times capture mode at every corner. In run signoff-08 its
worst setup slack was +16.9 ns at the slow corner, on an AXI slave register
fed from a port, and its worst hold slack +0.044 ns at the fast corner, on
the scan input of a record writer register of channel 1 fed from channel
0's tracker (the worst AXI slave register fed from a port has +0.046 ns).
Flat timing over both levels (``make check-flat``) times it too: in run
signoff-08 capture mode kept +16.921 ns of setup at the slow corner and
+0.028 ns of hold at the fast one.

``make check-capture`` loads every chain of the final netlists of both
levels with a random state, gives one capture pulse, unloads, and compares
every scan flop with what the functional netlists compute from the same
state. One flipped expected bit and a wrong chain length must fail it
(``make check-capture-bad``).

After shift or capture, functional use starts with both resets as in the
power-up order above. ``make check-shift-exit`` shows on the final netlists
that this equals a normal power-up in every output, and that leaving shift
mode without them does not (review row CG-6).

At-speed capture at the functional period (7.111 ns) is not part of this
release: capture mode is constrained and timed at 40 ns only, and no test
patterns or fault coverage exist for the macro.

Memory test
~~~~~~~~~~~

The memory test runs March C- over a solid and a checkerboard background
on all four SRAMs at once, at the core clock, through each SRAM's
functional port (*Albertite-TRG specification*, section Memory test). The
SRAMs' own BIST port stays tied off (``A_BIST_EN`` low). The host starts it
and reads its results through the register file (*Albertite-TRG
interface*, section Memory test registers):

#. Write 1 to ``MBIST_CTRL`` (0x14, bit 0).
#. Poll ``MBIST_STATUS`` (0x18) until ``BUSY`` reads 0. The test takes
   5,127 ``clk`` cycles from the write handshake, 36.46 us at 140.625 MHz.
#. With ``DONE`` 1, ``MBIST_STATUS[7:4]`` gives FAIL for each SRAM, and
   ``MBIST_RESULT[c]`` the first failing read of SRAM c: its address,
   element, background and the number of failing bits.

While the test runs the channels and the trigger run on, but no record is
written and host reads of the record windows answer SLVERR. After the test
every ring reads empty (``REC_PTR`` 0), and the records written before it
are lost, since the test overwrote every word. Only a core reset cancels a
test; a second start while it runs is ignored.

``make check-mbist`` runs the memory test bench on the RTL and on the top's
synthesized and routed netlists, with fault-free SRAMs and with faults that
a test-only copy of the SRAM model injects (stuck-at 0 and 1, transition,
two addresses decoded as one, coupling between neighbouring cells, each in
another SRAM). Each fault fails exactly its SRAM with the expected address
and bits (33 of 33 runs pass). The same cases run in sign-off's bench, and
two runs of the top's own testbench start the test over AXI with a fault in
every SRAM.

Spare cells
~~~~~~~~~~~

224 spare cells stood in the top's rows in 16 groups of 14, beside each
channel's deskew ring and tracker, qualifier and record writer, the
register file, the AXI slave, the trigger and the memory test controller
(*Albertite-TRG floorplan*, section Spare cells). Each group has two flops
(one with scan), two each of NAND2, NOR2 and inverters, a MUX2, an XOR2, an
AND-OR and an AND-OR-invert cell, and its own tie cells. Their inputs are
tied, their outputs open, and they are in no chain, so a metal-only change
can rewire them. Their places are in the layout's ``reports/spares.txt``.
Release 1.4 took nine of them into use; release 2.0 builds that function
from the RTL, so all 224 stand free and tied again, in the same groups
(*Albertite-TRG floorplan*, section Spare cells in release 2.0).

Release 2.4
-----------

Release 2.4 changes no function. Its top is release 2.3's ECO with the
threshold trackers' new operators in smaller forms (every register and
output as in release 2.3) and a last stage that takes out buffers and
makes cells smaller where the routed paths keep far more slack than the
margins ask, so that the top's cells fill 64.9% of its rows. The tile is
release 2.2's layout. The outline, ports, pin shapes, pin order, grid, scan
chains and clock tree cells are release 2.3's. The chip takes a new GDS and
new base masks for the macro, and new timing models and parasitics of the
top; for software nothing changes, and ``ID`` still reads 0x5447_0038.
The clock insertion, the budgets and the models above are release 2.4's.

Release 2.3
-----------

Release 2.3 changes the top's threshold trackers alone. The tile is release
2.2's layout; the top is release 2.1's routed layout with release 2.2's and
2.3's cells added by ECO (1,836 cells added and 196 removed, no register
beyond release 2.2's one), and a last routed timing repair. The outline,
ports, pin shapes, pin order, grid and scan chains are release 2.2's. The
chip takes a new GDS and new base masks for the macro, and new timing
models and parasitics of the top.

For software, ``ID`` still reads 0x5447_0038 (``REVISION`` 3), so software
cannot tell release 2.3 from releases 2.1 and 2.2. With ``TRK_EN`` 1:

* A burst ends once the input is back at the level that it had before the
  burst, for a steady input (a DC offset or a constant envelope) and for
  noise (*Albertite-TRG specification*, section Hysteresis). In releases
  up to 2.2 the peak average learned from y down the burst's decaying tail,
  the low threshold came down with it, and on an input that settled above
  0 the channel stayed in one burst with no record and no trigger.
* The peak average learns each burst's peak once, on the step after its
  end, and both averages hold inside a burst, so a burst's thresholds
  keep the values from before it (section Threshold tracker). Between
  bursts the peak average learns from y after ``TRK_TIMEOUT`` as before.
* Both thresholds, and so ``THRESH``, are at least one above the floor
  average rounded up. A steady input that the floor has reached no longer
  starts a burst.
* The floor average rises by at least 1/256 a step while y lies above it,
  so it reaches a steady input exactly.

Records and triggers change wherever tracking is on; with ``TRK_EN`` 0 the
specification gives every output as release 2.2's. An input whose level rises for good after a burst
starts stays in that burst until the level falls back, since the averages
hold inside it.

For the chip, the scan chains are release 2.2's.

Release 2.2
-----------

Release 2.2 is a base-layer ECO of release 2.1's tile and top. Each level
is release 2.1's routed layout with the cells of two function mends added:
about twenty gates in each tile and, at the top, one register, a few gates
and a second leaf buffer on one branch of the AXI clock tree. Every other
cell keeps its place and nearly every net its wires. The outline, ports,
pin shapes, pin order and grid are release 2.1's; the tile's abstract
differs only in its pins' antenna figures. The chip takes a new GDS and new
base masks for the macro, and new timing models and parasitics.

For software, two behaviours change, and ``ID`` still reads 0x5447_0038
(``REVISION`` 3), so software cannot tell release 2.2 from release 2.1.

* A channel in a burst also ends it at a step where y is 0 (*Albertite-TRG
  specification*, section Hysteresis). In release 2.1 a burst whose low
  threshold had followed y down to 0 never ended, and the channel wrote no
  record and gave no trigger until its settings changed or a core reset.
  That happened after an exactly quiet input with tracking on, or with
  tracking off, ``FLOOR_INIT`` 0 and a small ``PEAK_INIT``. Such a burst
  now ends once y has decayed to 0, which takes some hundreds of steps at
  ``RELEASE`` 6. Every burst that ended in release 2.1 ends at the same step
  with the same record.
* A low-word record read whose handshake completes before the AXI side
  sees a three-edge core reset, and whose execute edge falls in the one
  ``axi_clk`` cycle in which it does, answers SLVERR with data 0 and keeps
  the latched high word, as *Albertite-TRG interface*, section Transfers
  across a reset, gives. Release 2.1 answered OKAY with the record there.

For the chip, scan chain 23 holds 601 flops (the new register of the AXI
slave), so test patterns made for release 2.1 do not apply.

Release 2.1
-----------

Release 2.1 is a base-layer revision of the top, laid out again from
synthesis in the same outline, with release 1.2's ports, pin shapes and
pin order and the same tile (``final.def`` ``0061c8b1``). The chip takes a
new GDS and new base masks for the macro; the abstract's pins are release
2.0's, and its obstructions, timing models and parasitics follow the new
layout.

For software, ``ID[7:4]`` ``REVISION`` reads 3 (``ID`` 0x5447_0038 at
NCOEF 8). No register, field or access changes otherwise, and every output
is release 2.0's in every cycle except the sample port's first pair after
a core reset. From release 2.1 the port takes no pair after a core reset
until the core has seen ``s_axi_aresetn`` high (*Albertite-TRG interface*,
section Samples after a core reset). After a core reset alone nothing
changes. After a power-up, or both resets together, the first pair taken is
the one presented two ``clk`` edges after the first edge that samples
``s_axi_aresetn`` high, and the sample index, ``trig_index`` and the
records' start indices count from that pair. A front end that starts its
samples at once may keep doing so; the pairs before are dropped. Software
that programs the channels after releasing the AXI reset sees the same
settings as before: the reset values until its first write.

For the power-up sequence, nothing changes at the pins: hold both resets
low from power-up, release ``rst_n`` first and ``s_axi_aresetn`` after
``clk`` edge R+5 (section Resets). Release 2.0 could take pairs at R+2 and
R+3 with the settings of a register file that the AXI reset had not yet
cleared, if the host asserted ``s_axi_aresetn`` late; release 2.1 waits
for the AXI reset instead. A host that asserts ``s_axi_aresetn`` only after
``rst_n`` has been released is still outside the sequence.

For the chip, ``s_axi_aresetn`` now also feeds a two-stage synchronizer on
``clk``. Its budget against ``s_axi_aclk`` is unchanged. The path from the
pin into the new first stage is bounded by one ``clk`` period past the
host's 7.1 ns and has no hold check. The reset groups' trees are planned from each group's place (the
floorplan document's section Reset nets), the clock tree uses inverters as
well as buffers, and the scan chains are stitched anew, so test patterns
made for release 2.0 do not apply; the chain lengths are in section Scan
shift.

Release 2.0
-----------

Release 2.0 is a base-layer revision of the top: its layout is new from
synthesis on, in release 1.4's outline, with release 1.4's ports, pin
shapes and pin order (``make check-pins-1.2``: 292 pins equal) and the same
tile (``final.def`` ``0061c8b1``). The chip takes a new GDS and new base
masks for the macro. The abstract's pins are release 1.4's; its
obstructions and the timing models and parasitics follow the new layout.

For software, one register field changes: ``ID[7:4]`` ``REVISION`` reads
2 (``ID`` 0x5447_0028 at NCOEF 8). Software that identifies the block
tests ``ID[31:16]`` alone; ``REVISION`` 1 or more says that ``TRIGGERED``
exists, and 2 that the reads below are defined. Every other bit and every
output is release 1.4's in every cycle of a zero-delay simulation (``make
check-compare``). What release 2.0 adds is that the reads across a core
reset now behave on silicon as the interface gives them
(*Albertite-TRG interface*, section Transfers across a reset): a record
read is answered exactly once, and a ``STATUS`` read executed at the first
edge after a core reset begins reads ``ARMED`` and ``TRIGGERED`` 0, where
release 1.4 could answer a record read twice and return either flag value.
The read data of a *core* register read at that edge remains of no
account. A core reset must now be sampled low at three ``clk`` edges at
least (section Resets).

For the chip, the reset pins keep their budgets and their synchronizers;
each synchronizer's second stage now drives one bypass multiplexer for
each group of units (*Albertite-TRG specification*, section Clocks, resets
and modes). The scan chains are stitched anew on the new layout, so test
patterns made for release 1.4 do not apply; the chain lengths are in
section Scan shift.

Release 1.4
-----------

Release 1.4 was a metal-only revision of release 1.3: every layer below
Metal1 was release 1.3's, and nine spare cells were rewired to add
``STATUS[3]`` ``TRIGGERED`` and ``REVISION`` 1 (0x5447_0018). It builds
from its own commit (see the README).

Fill and density
----------------

Both levels are filled in their own GDS to the kit's density rules, as
*Albertite-TRG floorplan*, section Density fill, describes. The fill lies on
the kit's filler datatype in the top cell of each level and keeps 1 um from
the die's edge (3 um on TopMetal1). The macro fills Metal1 to Metal5,
TopMetal1 over the whole die and Activ where no cell stands. TopMetal2 holds
the supply straps and nothing else; at 45.3% they meet the kit's global
density of 25% to 70% on that layer without fill, which is why the chip
must put nothing else there. Sign-off judges the densities on the top's GDS,
tiles included (drc with the density deck, run signoff-08). The densities
before fill are from the fill report of layout albertite_trg-13 as run
signoff-08 built it, and those after fill from sign-off's density report
of that run, which gives the fill report's figures to the last digit:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before fill
     - After fill
   * - Metal1
     - 38.74%
     - 49.74%
   * - Metal2
     - 28.16%
     - 41.21%
   * - Metal3
     - 31.85%
     - 41.05%
   * - Metal4
     - 33.52%
     - 44.95%
   * - Metal5
     - 34.18%
     - 43.00%
   * - TopMetal1
     - 19.83%
     - 47.68%
   * - TopMetal2
     - 45.27%
     - 45.27% (straps, no fill)
   * - Activ
     - 33.38%
     - 37.53%

The fill is not in the layout database, so neither the parasitics and
timing models of the hand-off nor the clock latency under Clocks include it.
``make fill-timing`` times each level with its fill as grounded wires,
which bounds floating fill from above, extracted as sign-off extracts (run
signoff-08). It asks for +0.030 ns of setup at the slow corner on every
endpoint with the fill, the tiles' fill included. Release 1.3's top keeps
+0.091 ns (a clock gate enable of channel 1's record writer, which takes
the synchronized core reset), and the tile +0.177 ns. Hold at the fast
corner stays at +0.037 ns or more with the fill in functional, shift and
capture mode at the top, and +0.045 ns in the tile. Release
1.2's top kept +0.263 ns with its fill, and release 1.1's stood at
-0.020 ns. The fill's effect on the clock insertion under Clocks was not
measured.
``albertite_trg.gds`` of the hand-off is the filled layout.
