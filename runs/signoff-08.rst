signoff-08: clean make signoff of release 1.3, every check passing
==================================================================

``make signoff`` ran from a fresh clone of commit ``814240c`` with an empty
build folder and took 74 minutes. Make ended with status 0: the tile and
the top both SIGNOFF PASS, and every project check and bad input after
them passed. The layouts equal those of the working build: the tile
``0061c8b1`` and the top ``81bae00d`` (run albertite_trg-13).

An earlier clean run, from commit ``39e0926`` (layout ``70531644``), whose
checkout took two commits of check fixes before its checks ran, also gave
SIGNOFF PASS on both levels, but two of its checks failed: the fill check on
seven recovery paths (-0.021 ns) and the flat timing check on a buffer left
without a load. Record albertite_trg-13 gives both causes and fixes; this
run is of the fixed layout.

Sign-off, as printed (shortened)::

    PASS  drc          3 of 3 items passed, 170 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  lvs          11 of 11 items passed, 447 s
    PASS  mutants      2 of 2 items passed, 792 s
    PASS  drc          3 of 3 items passed, 1235 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

Figures of the top: setup +0.229 ns (goal at least +0.100 ns), hold
+0.043 ns (goal at least +0.028 ns, in shift mode at the fast corner),
power 40.15 mW (goal at most 45.0 mW), capture mode +16.927 ns and
+0.044 ns, clock-pin slew 95 ps at the typical corner, static drop 0.094%
(VDD) and 0.043% (VSS), 27,358 synthesized cells, coverage 99.4% of lines
and 98.2% of branches and mutants 26 of 30 and 18 of 20 in control logic,
all by the top's own bench alone. The tile gave its figures of signoff-07
again (+0.331 ns, +0.049 ns, 6.67 mW).

The project's own checks, on both levels::

    floorplan check: pass (tile, utilization 60.7%), floorplan check: pass (top, 65.3%)
    flat timing func slow: pass (setup +0.229 ns, skew 0.402 ns, insertion 2.175 ns)
    flat timing func fast: pass (hold +0.033 ns)
    flat timing shift slow, shift fast: pass (hold +0.026 ns)
    flat timing capture slow, capture fast: pass (setup +16.921 ns, hold +0.028 ns)
    SCAN-SHIFT PASS: 24 chains
    CAPTURE PASS: 10549 flops compared (3 seeds on the final netlists, 1 on the placed ones)
    SHIFT-EXIT PASS (exit with both resets equal to a power-up; without, or with the AXI reset alone, different)
    X-CHECK PASS
    COMPARE PASS: every compared signal equals release 1.0 in every cycle (4 seeds)
    MBIST: 33 of 33 runs pass
    SRAM-MODEL PASS
    level targets: pass
    worst paths: runs/worst_paths.rst written
    pass fill timing trg_channel: setup figure +0.1769 ns
    pass fill timing albertite_trg: setup figure +0.0914 ns
    power shift_random, shift_toggle, mbist, mbist_stream: pass (record power-02)
    PINS PASS: 292 pins equal to release 1.2's

and each bad input failed as it must, among them a wrong chain length
(SCAN-SHIFT FAIL: 1 of 24 chains), the four-state check without a core
reset, the SRAM model without write-through (A_DOUT differs at 30,878
samples), a moved expected address and a flipped expected result bit in
the memory test's cases, and a pin moved by one site.

This run's checkout was a fresh clone of ``814240c``, and nothing was
changed in it during the run.
