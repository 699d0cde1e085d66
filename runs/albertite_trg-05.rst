albertite_trg-05: NCOEF 8 on the tile width of NCOEF 6
======================================================

The design moved to NCOEF 8 (13,800 tile cells, 187,158 um2; 208,066 um2
with scan flops). Rebuilt from a clean build folder with the tile still
480.48 um wide, the tile grew to 774.90 um in height (core 470.88 x 763.56
um, 57.9%), and the top's rows shrank with it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Top cells with scan flops
     - 478,791 um2
   * - Top utilization at the floorplan
     - 82.0% (583,772 um2 of rows)
   * - Top utilization after placement
     - 87.5%, outside the check's 51% to 61%

The floorplan check failed on the top's utilization::

    FAIL utilization 0.875 outside 0.51 to 0.61

``flow/plan.tcl`` gave a tile width of 508.32 um for these areas, which
trg_channel-03 and albertite_trg-06 use. The timing of this run was not
recorded, since its floorplan was discarded.
