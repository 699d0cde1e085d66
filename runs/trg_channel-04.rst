trg_channel-04: first routed tile and its sign-off run
======================================================

The tile of trg_channel-03 was taken on through the new stages: global route
(8_groute), detailed route (9_droute) and fill (10_fill), then copied to
``final.def`` and streamed to ``final.gds`` with the kit's cells merged in.
Its views were written from the routed database with extracted parasitics,
one corner a session. The layout itself was clean at every step::

    route: global route overflow 0 tracks on 0 gcell edges
    route: 0 router markers, 0 antenna violations, 0 wiring faults

Global routing used the adjustments of 0.65 on Metal2, 0.5 on Metal3 and
0.15 on Metal4 and Metal5. Repair on the global routes added 169 buffers and
57 hold buffers, the detailed router cured the antenna violations it met
with 18 jumpers, and 16,888 filler cells (no decap cells) filled the rows.

Sign-off (``build/signoff/trg_channel``) failed on two items::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 27 ports meet logic with no buffer or pad between:
          env_y[0], env_y[10], env_y[11], env_y[1], env_y[2] and 22 more
    ERROR record       0 of 1 items passed
          error run: runs/signoff.csv has no row for trg_channel

Every output of the tile comes straight from a register, as the plan asks,
and the 27 ports were those outputs whose net had no buffer of repair's on
it: ``env_y``, ``ev_start``, ``ev_end``, ``ev_half``, ``frac``,
``frac_valid``, ``frac_end`` and the four ``scan_out``. The inputs all had a
buffer already. The repair stage of both levels now starts with
``buffer_ports``. The record check only needs the run to be made with
``--record`` once. Both were fixed in trg_channel-05.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Value
   * - Setup WNS, slow corner
     - +0.452 ns
   * - Hold WNS, fast corner
     - +0.087 ns
   * - Router violations, DRC markers
     - 0, 0
   * - Cell area
     - 219,031 um2
