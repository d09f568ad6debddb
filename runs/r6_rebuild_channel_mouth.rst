Run 6: the flow rebuilt from an empty build folder, overflow at the C3 channel mouth
====================================================================================

The flow was rebuilt from an empty build folder at commit c29cacc, with the same settings as run 5. Synthesis,
placement and the clock tree gave the same kind of result (43,572 cells after the tree, 296 hold buffers, no setup
miss after the tree), but global routing ended after 30 extra iterations with 3 overflows, and the stage stopped
with GRT-0116.

.. code-block:: text

   Metal3          269889        127457           47.23%             1 /  0 /  2
   Metal5          467686         93468           19.99%             1 /  0 /  1
   Total          1276834        329370           25.80%             2 /  0 /  3

All three overflowing gcells stand at x 1,569.6 to 1,576.8 um and y 806.4 to 842.4 um. That is the west mouth of the
channel between C3 (bottom edge at 835.38 um) and H1 (top edge at 772.01 um), just east of H1's west edge. The
channel is a dead end against the east core edge, so every one of C3's address, data and mask pins leaves it
westward through that mouth, and the gcell that reaches over C3's lower edge has no horizontal capacity left on
Metal5 under the macro grid. Run 5 had converged on the same floorplan after 14 extra iterations, so the channel
was at its limit, and the small differences of a rebuild took it over.

The channel under each SRAM was widened from 60 to 80 um, which widens every mouth by a third. Both columns still
fit the core (903.25 and 1,048.47 um of 1,126.44 um). In the same run the clock roots were given repeaters (see
"Run 7").
