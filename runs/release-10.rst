release-10: make release of release 2.2
=======================================

``make release`` ran at commit ``6338277`` in the clone of signoff-12, on
that run's build (its layouts stood as built: the commits after
``b5fc3c0`` change the directed bench, its make file and sign-off's extra
bench entry, no input of a layout stage), beside that run's project checks.
Both configurations ran with the release bars, each into a folder of its
own, and compared their figures with the ones that signoff-12 wrote to
``runs/signoff.csv``::

    SIGNOFF PASS trg_channel: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 665 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
            note: survivor 7 (all): rtl/trg_reset_release.sv:35: '!wait_q' stuck at 1 in '!wait_q || settings_reset_n',
                  in the logic of u_input_stage.settings_known
            mutants control pass 95 % (at least 70), 19 of 20 caught (2 others proved equivalent, 3 set aside)
    PASS  goals        7 of 7 items passed          (setup +0.41345 ns, hold +0.047812 ns, 40.121 mW)
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF FAIL albertite_trg (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, rebuilt, faults

The tile passes at the release bars. The top fails on the same item as in
release-09: at a release sign-off counts mutants caught by the design's own
bench alone, the locked top bench, which never presents a pair between a
core reset and the release of ``s_axi_aresetn``, so the wait flag's mutant
7 survives it (25 of 30 against the bar of 26). The power-up bench, an
extra bench, catches it (26 of 30 in signoff-12). The other survivors are
those of release 2.1 (3, 19, 26 and 30, lost resets that reload from a
cleared neighbour at the first edge of a reset). ``tb/pending`` lists the
item with a reason that starts with 'tool:', and the release bars leave
nothing open, so the run fails. Every other check passed at the release
bars.

At a release, sign-off leaves the kit's extra DRC rules out at this size;
signoff-12 ran them and passed. ``lock`` is not applicable in the clone; in
the working tree ``signoff lock`` passed.
