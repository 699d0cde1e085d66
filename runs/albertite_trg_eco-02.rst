albertite_trg_eco-02: the metal-only ECO of release 1.4
=======================================================

Release 1.4 adds ``STATUS[3]`` ``TRIGGERED`` and ``ID[7:4]`` ``REVISION``
to release 1.3's routed top (``final.def`` ``81bae00d``, rebuilt by make
from committed files) without touching any layer below Metal1. The RTL
change is ``eco/rtl.patch``, which make applies to a copy of ``rtl/`` and
synthesizes again as sign-off's reference. The layout change is
``eco/albertite_trg.tcl`` (procedures in ``eco/patch.tcl``), run by make
after the top's last stage into ``build/albertite_trg_eco``. It rewires
nine spare cells, routes the changed nets incrementally, and stops if any
instance was added, removed, moved or resized, or if the routing is not
clean. The tile is not touched (``0061c8b1``).

The netlist patch
-----------------

The RTL adds one register to the trigger,
``triggered_q <= fire ? 1 : arm_edge ? 0 : triggered_q``, cleared by the
core reset, and two read terms in the register file. In release 1.3's
netlist each term finds a net that already carries what it needs:

.. list-table::
   :header-rows: 1

   * - RTL term
     - Release 1.3 net (driver)
     - Spare cells
   * - ``fire``
     - ``net6487``, the strobe register's D input (inverter)
     - ``a21o`` in the trigger group: fire, or flag and not arm edge
   * - ``arm_edge``
     - ``_21214_`` (nor2b of the two arm registers)
     - ``inv`` in the trigger group
   * - the flag
     - new net ``eco_triggered``
     - scan flop of the trigger group, clock leaf ``clknet_leaf_75_clk``
       (6 loads), reset branch ``net10089`` (5 loads), scan enable
       ``net3741``; in the chain from ``scan_in[22]`` between
       ``u_trigger/arm_pending_q`` and ``u_trigger/wait_q[1]``
   * - the flag, across the die
     - ``eco_triggered_n``, ``eco_triggered_far``
     - ``inv`` of the writer 2 group, ``inv`` of the register group
   * - STATUS address
     - ``_16020_`` (and2 of the address decode)
     - ``nand2`` in the writer 1 group, with the flag
   * - core in reset
     - ``net6369`` (inverter after the slave's register, which resets to 1
       and holds the complement)
     - ``a22oi`` and ``inv`` in the writer 1 group: input A of the read
       multiplexer's ``nand4`` ``_38044_`` (bit 3) cleared for a STATUS read
       with the flag set and the core out of reset
   * - read execute and ID address
     - ``_16777_`` (nand3, low for an ID read in the read execute state)
     - ``a21o`` in the writer 1 group as an AND: input B1 of the ``o21ai``
       ``_38094_`` (bit 4) cleared for an ID read

The script checks each tapped net's driver against release 1.3's before it
connects anything. ``make equiv-eco`` proved the routed netlist equal to
the patched RTL (EQUIVALENT, exit 0, 2,168 compare points).

Attempts
--------

#. The new terms were first ORed in at the D inputs of the slave's read
   data register, bits 3 and 4, with the cells of the slave group. Those
   endpoints carry the AXI domain's slowest paths, from the tiles'
   thresholds through the read multiplexer (+0.34 and +0.54 ns in the ECO's
   start timing), and a gate with 200 um of wire each way took them to
   -0.341 and -0.553 ns. The equivalence check also failed on bit 3: the
   core-in-reset net taken there was the register's complement. The
   slave's core-in-reset register resets to 1 and is built from a clearing
   flop that holds the complement; a simulation of both netlists from equal
   register states showed bit 3 following the complement, and the true
   value is one inverter further (``net6369``).
#. The terms enter the read multiplexer on inputs with time to spare
   instead (``nand4`` input A, +7.2 ns, and ``o21ai`` input B1, +1.1 ns),
   in the writer 1 group within 100 um of those cells. The design's worst
   slack in the ECO's timing stayed at its start (+0.0853 ns setup,
   +0.0331 ns hold), and the equivalence check passed.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, moved, resized
     - 0 (``reports/placement.txt``: 69,683 instances, 0 differing)
   * - Spare cells used
     - 9 (trigger 3, writer 1 four, writer 2 one, register group one)
   * - Nets routed again
     - 25: the 9 new nets and 16 existing ones whose pins changed
   * - Nets whose wiring changed
     - 33: those 25 and 8 neighbours that the router moved
   * - Wire added
     - 1,876.7 um (2,563,623.6 um before, 2,565,500.2 um after), of which
       the flag's three stretches take 1,308.9 um
   * - Router markers, antenna violations, wiring faults
     - 0, 0, 0
   * - Scan chains
     - the chain from ``scan_in[22]`` 601 flops, the one from
       ``scan_in[16]`` 601, the others 600

The worst paths through the new nets, on sign-off's netlist and parasitics
(``make eco-paths`` on run signoff-09)::

    func-slow-setup:  +0.946 ns  u_mbist/done -> ... -> spare_writer1_a21o_1_0 -> s_axi_rdata[4]
    func-slow-setup:  +1.065 ns  spare_trigger_sdfrbpq_1_0 -> (1.3 mm, two inverters) -> s_axi_rdata[3]
    func-slow-setup:  +2.852 ns  -> spare_trigger_sdfrbpq_1_0/D
    func-fast-hold:   +0.265 ns  (worst of the new nets)
    shift-fast-hold:  +0.265 ns  u_trigger/arm_pending_q -> spare_trigger_sdfrbpq_1_0/SCD

On sign-off's extraction the flag's three stretches carry 63, 110 and 64 fF
(limit 300 fF) with slews of 0.33, 0.70 and 0.48 ns at the slow corner
(limit 2.507 ns). The existing ``nand4`` behind them drives 96 fF with a
slew of 1.73 ns, as in release 1.3.

.. image:: albertite_trg_eco.png
   :width: 600
   :alt: Release 1.4's top with the nets that the ECO routed again in white:
         the flag from the trigger group at the east end of the north strip
         across to the register file's read multiplexer, and the nets it
         taps there and at the trigger

Sign-off
--------

``make signoff`` from a fresh clone of commit ``229ab33`` (run signoff-09)
rebuilt release 1.3's top (``81bae00d``), the ECO's top (``final.def``
``b43304a8``, the same as the working build's) and the tile, and gave
SIGNOFF PASS on all three. The ECO's configuration, as printed, with the
items of the frozen and equivalence checks from its report::

    PASS  equiv        6 of 6 items passed, 104 s
        ports      the same port bits as the synthesised netlist
        outputs    86 of 86 outputs proved equal to the synthesised netlist
        registers  4803 of 4803 registers' next states proved equal to the synthesised netlist
        clocks     4803 of 4803 registers' clocks and edges proved equal to the synthesised netlist
        resets     4803 of 4803 registers' resets and sets proved equal to the synthesised netlist
        macros     1740 of 1740 macro inputs proved equal to the synthesised netlist
    PASS  frozen       5 of 5 items passed, 169 s
        base_layers  0 changes
        ports        0 changes
        pins         0 changes
        pin_order    0 changes
        outline      0 changes
        figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 31
    PASS  rtl          7 of 7 items passed, 452 s
    PASS  lvs          11 of 11 items passed, 408 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS albertite_trg_eco: 31 passed; not applicable: rebuilt, faults, record

Sign-off counts 31 nets rerouted where the ECO routed 25 again and the
wiring of 33 changed (``make eco-wires``); the three counts differ in what
they take as a change. The goals: setup +0.228 ns (at least +0.100 ns),
hold +0.044 ns (at least +0.028 ns), power 40.15 mW (at most 45.0 mW).

Not done
--------

The review rows MC-1 and MC-7 (*Design review*) name paths through clear
arcs that neither sign-off nor the project's timing checks time; they stay
open. No gate-level simulation with delays was run.
