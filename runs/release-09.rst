release-09: make release of release 2.1
=======================================

``make release`` ran at commit ``f5bf1af`` in a clone of its own, on the
build of signoff-11 (its layouts stood as built; the commits after
``dd4a082`` change no input of a layout stage or of sign-off's
configurations), beside that run's project checks, 20 minutes for both
levels. Both configurations ran with the release bars, each into a folder
of its own, and compared their figures with the ones that signoff-11 wrote
to ``runs/signoff.csv``::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 568 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
            note: survivor 7 (all): rtl/trg_reset_release.sv:35: '!wait_q' stuck at 1 in '!wait_q || settings_reset_n',
                  in the logic of u_input_stage.settings_known
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL albertite_trg (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The top is not signed off at the release bars. At a release sign-off
counts mutants caught by the design's own bench alone, and that bench is
the top's bench of release 2.0, which stays locked. It never presents a
pair between a core reset and the release of ``s_axi_aresetn``, so the new
wait flag's mutant 7 survives it: 25 of 30 against the bar of 26. The
power-up bench, an extra bench, catches it (26 of 30 in signoff-11), and
``make check-powerup-bad``'s RTL without the flag fails its power-up runs.
The other survivors are release 2.0's (3, 26 and 30, lost resets that
reload from a cleared neighbour at the first edge of any reset) and 19, the
spine register's lost reset, which its gate also loads from the cleared
west register in reset. ``tb/pending`` lists the item with a reason that
starts with 'tool:', and the release bars leave nothing open, so the run
fails; every other check passed at the release bars, the control logic's
mutants at 95% by the design's own bench alone.

At a release, sign-off leaves the kit's extra DRC rules out at this size;
signoff-11 ran them and passed. ``lock`` is not applicable in the clone;
in the working tree ``signoff lock`` passed (226 locked files, no pending
row off the locked list).
