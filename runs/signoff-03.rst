signoff-03: clean make signoff with the TopMetal2 straps and the kit's Liberty
==============================================================================

``make signoff`` ran from a fresh clone of commit ``ab66c6f`` with an empty
build folder (``/var/cache`` on this machine, the clone's ``build`` a link
to it). It synthesized and laid out both levels to GDS, filled both GDS
files, ran the whole ``signoff run`` on the tile and then on the top, and
then the project's own checks with their bad inputs. The routed layouts are
those of runs trg_channel-05 (tile, unchanged, ``final.def`` SHA-256
``0061c8b1``) and albertite_trg-11 (top, ``bae72896``), equal byte for byte
to the ones built in the working tree before.

Sign-off, as printed (shortened)::

    PASS  slack        42 of 42 items passed, 60 s
    PASS  clocks       10 of 10 items passed, 139 s
    PASS  lvs          9 of 9 items passed, 178 s
    PASS  drc          3 of 3 items passed, 260 s
    PASS  ir           2 of 2 items passed, 315 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS trg_channel: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

    PASS  slack        48 of 48 items passed, 97 s
    PASS  clocks       13 of 13 items passed, 193 s
    PASS  ir           2 of 2 items passed, 378 s
    PASS  lvs          11 of 11 items passed, 493 s
    PASS  drc          3 of 3 items passed, 1399 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults

The tile's drc ran the kit's deck without the density rules, as its
configuration now says; the top's ran it with them ("ran 862 KLayout rules,
density") on the GDS that holds the four tiles, all fill and the TopMetal2
straps, and found no marker. The top's lvs took the tiles' inside from the
tile's passing run. Both levels timed their cells with the kit's own
Liberty. The record check compared with ``runs/signoff.csv`` as committed in
``ab66c6f`` (figures of the first layout with the straps) and passed; the
file was then renewed from this run's figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel
     - albertite_trg
   * - Verdict
     - PASS
     - PASS
   * - Setup WNS, slow, func
     - +0.331 ns
     - +0.091 ns
   * - Hold WNS
     - +0.049 ns (fast)
     - +0.036 ns (fast, shift)
   * - Clock-pin slew, typical
     - 85 ps
     - 144 ps
   * - Power, typical
     - 6.73 mW
     - 53.4 mW, tiles included
   * - Static IR drop
     - 0.030% (VSS)
     - 0.074% (VDD)
   * - Outline (die_area_um2 goal)
     - 372,761 um2 (limit 372,762)
     - 3,002,741 um2 (limit 3,002,742)
   * - Density after fill, Metal1 to Metal5
     - 40.9 to 49.6% (not judged alone)
     - 41.9 to 50.2%
   * - TopMetal1, TopMetal2, Activ
     - none, none, 35.6%
     - 48.2%, 45.3%, 37.4%
   * - Mutants caught, coverage
     - 28 of 30 (control 16 of 20); 100%, 100%
     - 26 of 30 (control 20 of 20); 99.3%, 98.2%

The project's own checks on the same layouts::

    flat timing func slow: pass   setup +0.091 ns, hold +0.113 ns, insertion 2.014 ns, skew 0.334 ns
    flat timing func fast: pass   hold +0.040 ns, insertion 0.843 ns, skew 0.146 ns
    flat timing shift slow: pass
    flat timing shift fast: pass  hold +0.031 ns
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    level targets: pass (IR 0.030% + 0.074%)
    worst paths: every session 0.0 ps from sign-off; the worst-path record written
    pass fill timing trg_channel: worst slack change setup -132.0 ps, hold -3.8 ps
    pass fill timing albertite_trg: worst slack change setup -77.5 ps, hold -8.2 ps
    FAIL chain scan_in[18]: 0 scan inputs after 0 flops, not one
    FAIL chain scan_in[19]: 0 scan inputs after 0 flops, not one
    checks: check-floorplan-layout failed

Make ended with status 2 on that one check. The routed repair had put delay
cells (``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``) behind the
``scan_in[18]`` and ``scan_in[19]`` ports for hold, and the floorplan
check's chain trace followed only buffers and inverter pairs, so it found
no flop behind those ports, while the scan flush simulation passed all 24
chains. Commit ``8049e5c`` lets the trace follow delay cells; ``make
checks`` from that commit, on the same build, then passed every check and
every bad input (status 0; the top's chains 16 to 23 traced at 568 and
569 flops).

The worst paths, as ``make worst-paths`` wrote them into the worst-path
record (five at the slow corner, overall and register to register, and the
worst hold of each mode at the fast corner; each session 0.0 ps from
sign-off's own report)::

    trg_channel func slow setup:    +0.331 ns u_mac/coef[2][1]/Q -> u_mac/product[0][2][21]/D, logic depth
                                    +0.342 ns u_divider/divisor3[1]/Q -> u_divider/frac[0]/D, logic depth
                                    +0.385 ns rst_n -> u_mac/coef[5][11]/RESET_B, port budget (5th)
    trg_channel func slow setupreg: +0.331, +0.342, +0.364, +0.377, +0.391 ns, all Hilbert multiply-add
                                    and fraction divider paths, logic depth
    trg_channel hold (both modes):  +0.049 ns scan_in[0] -> u_window/even[7]/SCD, port budget
    albertite_trg func slow setup:  +0.091, +0.110, +0.132, +0.165, +0.181 ns, channel 2's SRAM
                                    A_DOUT -> u_spine2/u_record_writer/read_data, SRAM
                                    (the same five register to register)
    albertite_trg func fast hold:   +0.049 ns write_address_q[4] -> u_record_ram0/u_sram/A_ADDR[4], SRAM
    albertite_trg shift fast hold:  +0.042 ns s_axi_araddr[7] -> u_axi_slave/address[5]/D, port budget

Each bad input failed as it must (the floorplan and flow checks, flat timing
with a slowed tile clock, a scan chain one flop longer, the four-state check
without a core reset, the level targets, the worst paths with the wrong
corner's parasitics, with a cut report and with a port path among register
paths, the fill timing with a GDS without fill).

Not checked: sign-off times the layout without its fill (measured apart, as
above), and the fill inside the tiles is left out of the top's measurement.

Hand-off on the same build (commit ``56a3518``, ``make handoff``)::

    build/handoff/albertite_trg.lef: 6 obstructions widened to the outline, 2 TopMetal2 obstruction lines and 110 supply pin shapes off TopMetal2 left out
    pass albertite_trg.lef: supply pins VDD VSS on TopMetal2 (VDD 16 straps, VSS 16 straps), obstructions on Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1
    hand-off check: pass, 20 files in build/handoff
    pass macro to timebase setup: worst slack 0.685 ns at u_timebase_trig_index_7/D
    pass timebase to macro setup: worst slack 1.043 ns at u_macro/trig_arm
    pass macro to timebase hold: worst slack 0.171 ns at u_timebase_trig_frac_valid/D
    pass timebase to macro hold: worst slack 0.229 ns at u_macro/trig_arm

``make handoff-check-bad`` gave its 9 failures (the VDD straps cut short
among them), and ``make handoff-budget-bad`` failed at -0.265 ns as it
must. A first ``make handoff`` from commit ``32d8c5f`` had failed its check
on the clock insertion: the integration notes still gave that of layout
albertite_trg-10 (1.384 and 0.897 ns against the models' 1.409 and 0.902 ns
at the slow and typical corners); the notes now give the new figures.

