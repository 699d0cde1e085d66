release-12: make release of release 2.4
=======================================

``make release`` ran at commit ``fcdddee`` in the clone of signoff-14, on
that run's build, beside that run's project checks. Both configurations
ran with the release bars, each into a folder of its own, and compared
their figures with the ones that signoff-14 wrote to ``runs/signoff.csv``::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 656 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
            note: survivor 7 (all): rtl/trg_reset_release.sv:35: '!wait_q' stuck at 1 in '!wait_q || settings_reset_n',
                  in the logic of u_input_stage.settings_known
            note: survivor 114 (control): rtl/trg_qualifier.sv:55: u_reset_release.core_ready stuck at 0 in '!core_ready',
                  in the logic of u_spine0.u_qualifier.u_bounds_gate.enable
            mutants control pass 95 % (at least 70), 19 of 20 caught
    PASS  goals        7 of 7 items passed          (setup +0.1064 ns, hold +0.041388 ns, 40.164 mW)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL albertite_trg (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The tile passes at the release bars (mutants 27 of 30 and 16 of 20,
coverage 100% and 98.4%). The top fails on the same item as in release-09
to release-11: at a release sign-off counts mutants caught by the design's
own bench alone, the locked top bench, which never presents a pair between
a core reset and the release of ``s_axi_aresetn``, so the wait flag's
mutant 7 survives it (25 of 30 against the bar of 26). The power-up bench,
an extra bench, catches it (26 of 30 in signoff-14). The other survivors in
that draw are those of release 2.1 (3, 19, 26 and 30). In the control draw
mutant 114 (``core_ready`` stuck at 0 in the enable of the qualifier's
bounds gate) survives every bench, as in signoff-11 and signoff-12; the
control bar passes with 19 of 20. ``tb/pending`` lists the ``all`` item with
a reason that starts with 'tool:'; the row was tried again here and still
fails, so the run fails. Every other check passed at the release bars. The
top's own bench covers 99.4% of lines and 98.3% of branches.

At a release, sign-off leaves the kit's extra DRC rules out at this size;
signoff-14 ran them and passed. ``lock`` is not applicable in the clone; in
the working tree ``signoff lock`` passed.
