Run 9: every cell that joins two channels moved out after placement (failed)
=============================================================================

Run 9 moved, after global placement, every cell in an SRAM channel that had a pin in another channel of its column
to that channel's mouth: 577 cells from the eight channels, mostly the page muxes and capture buffers of the
coefficient and history memories.

.. code-block:: text

   [INFO FLW-0971] 577 cells moved from 8 channels to their mouths
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first global route still converged (15 extra iterations, usage 27.3% against 26.3% in run 8), but the
incremental route after repair failed. The overflow stood round T1's pins and below it (x 216 to 612 um, y 280 to
345 um), where the moved cells and the repair buffers crowded the west mouths. The move was taken out of placement
and kept only for the cells of failing paths, in the timing ECO of run 10.
