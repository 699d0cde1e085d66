signoff-01: clean make signoff at commit 2c6a829
================================================

``make signoff`` ran from a fresh clone of commit ``2c6a829`` with an empty
build folder. It synthesized and laid out both levels to GDS (the top's ECO
stage included), ran the whole ``signoff run`` on the tile and then on the
top, and then the project's own checks with their bad inputs. Every step
passed, and make ended with status 0. The layouts were the same as those of
runs trg_channel-05 and albertite_trg-10, and the record check found every
main figure within 2% of ``runs/signoff.csv``.

Sign-off, as printed (checks in the order they ended, shortened)::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults
    PASS  slack        42 of 42 items passed
    PASS  clocks       10 of 10 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          9 of 9 items passed
    PASS  ir           2 of 2 items passed

    SIGNOFF PASS albertite_trg: 31 passed; not applicable: frozen, rebuilt, faults
    PASS  slack        48 of 48 items passed
    PASS  clocks       13 of 13 items passed
    PASS  levels       (the tile's run above, on the same GDS and RTL)
    PASS  goals        3 of 3 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed

.. list-table::
   :header-rows: 1

   * - Figure
     - trg_channel
     - albertite_trg
   * - Setup WNS, slow, func
     - +0.472 ns
     - +0.104 ns
   * - Hold WNS, worst corner
     - +0.092 ns (fast)
     - +0.052 ns (fast)
   * - Clock latency (mean at port registers), skew at port registers
     - 0.865 ns, 0.034 ns
     - 1.673 ns (axi_clk), 0.235 ns
   * - Static IR drop
     - 0.029%
     - 0.069%
   * - Power on the workload
     - 6.6 mW
     - 52.1 mW (26.3 mW in the four tiles, 0.04 mW in the SRAMs)
   * - Cells (synthesized), cell area
     - 13,800, 218,434 um2
     - 25,364, 539,142 um2
   * - DRC markers, router markers
     - 0, 0
     - 0, 0
   * - Coverage, mutants
     - (through the top's bench)
     - 99.3% / 98.2%, 26 of 30 and 20 of 20

The project's own checks on the same layouts::

    flat timing func slow: pass   setup +0.088 ns, hold +0.121 ns, insertion 1.944 ns, skew 0.375 ns
    flat timing func fast: pass   setup +1.774 ns, hold +0.032 ns, insertion 0.838 ns, skew 0.180 ns
    flat timing shift slow: pass
    flat timing shift fast: pass  hold +0.031 ns
    tiles: 0.817 to 0.832 ns of insertion behind their clock pins (slow)
    SCAN-SHIFT PASS: 24 chains
    X-CHECK PASS
    floorplan check: pass (both routed levels)
    pass tile clock insertion 0.940 ns, limit 1.3 ns
    pass static IR drop 0.029% in the tile and 0.069% at the top, 0.098% together, limit 3.0% per rail

Each bad input failed as it must (flat timing with a slowed tile clock, a
scan chain one flop longer, the four-state check without a core reset, the
floorplan and flow checks, the level targets).

Not checked: metal density (no fill was run and the decks as run did not
check it).
