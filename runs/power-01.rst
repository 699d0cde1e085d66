power-01: the top's power before and after the clock gating
===========================================================

Both figures are sign-off's power check on the workload run (``+case=traffic
+mode=workload``, 29,300 cycles, 208 us) at the typical corner, each from a
clean ``make signoff``: release 1.0 from run signoff-04 (commit
``9734ec2``), release 1.1 from run signoff-06 (commit ``430ea8c``). The check simulates the final
netlist, so the clock gates' stopped clocks count, and glitches do not. The
tiles count with their own run's figure and the SRAMs by their models.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Power, whole macro
     - 53.40 mW
     - 39.58 mW
   * - of which the four tiles
     - 26.91 mW (6.728 each)
     - 26.67 mW (6.667 each)
   * - of which the top's own cells and the SRAMs
     - 26.49 mW
     - 12.91 mW
   * - Clock gates at the top
     - 17
     - 109
   * - Synthesized top cells
     - 25,364
     - 24,362

The tables below group sign-off's ``power/instances.tsv`` of each run by cell
class, and the flip-flops and clock gates by the unit in their names (the
four channels' units together); combinational cells carry flattened names
and count only by class. ``checks/power_by_unit.py`` writes them into
``runs/power_by_unit.rst``::

    python3 checks/power_by_unit.py --run 1.0 SIGNOFF_1_0/power/instances.tsv \
        --run 1.1 SIGNOFF_1_1/power/instances.tsv --out runs/power_by_unit.rst

.. include:: power_by_unit.rst

What moved
----------

The record writers fell from 5.07 to 0.67 mW: their pending record, write
data and capture registers change only on burst ends, record writes and
host reads, and their inputs are quiet between those events. The
qualifiers and trackers fell by 1.47 and 1.62 mW with the settings copies
gated; the trackers keep 0.82 mW in the averages, whose gate opens on every
advance, and in the threshold registers on the advance gate. The deskew
rings fell from 4.12 to 1.50 mW only once the spine registers loaded with
valid: valid is high in 28% of the workload's cycles, and the bench's
samples change in every cycle, so that before, each ring entry saw new data
at D in every cycle although its clock ran once in 16 advances (run
albertite_trg-12). The input stage fell from 1.55 to 1.16 mW with the spine
registers; its west registers still load in every cycle. The clock tree
fell from 6.77 to 3.85 mW with more buffers (975 against 779 named as tree
buffers), since the leaves below closed gates stop. The register file
(1.93 mW), the trigger, the AXI slave, the sample counter and the commit
pipeline are not gated and stayed as they were; the register file was gated
on the way and its gates were taken out again for the flat skew (run
signoff-05).

The tiles' figure moved from 6.728 to 6.667 mW each, since their inputs
now hold the last valid pair between steps.

Not measured: power in other workloads (for example valid at full rate
throughout, where the rings and spine registers load in every cycle), at
the slow or fast corner, and glitch power.
