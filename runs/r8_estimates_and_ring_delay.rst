Run 8: routing estimates fitted to extraction, the ring tree delayed
=====================================================================

Run 8 rebuilt the flow at commit 306301a with the fixes that run 7 called for (see "Run 7"): per-layer wire
capacitance fitted to the kit's extraction rules for the global-route estimates, repair at the typical corner as
well, 20% slew and capacitance margins, ten repeaters after the ring mux and chains that end on ordinary
registers. Repair at global route now buffered 397 nets against 190 in run 7, because it saw the Metal5 detours
round the SRAMs at their extracted cost. Detailed routing ended with no violation and no antenna fault.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off item
     - run 7
     - run 8
   * - setup, slow, func and capture
     - -4.08 ns, 24 endpoints
     - -1.25 ns, 1 endpoint
   * - hold in shift, slow
     - -0.69 ns, 55 endpoints (ring handshakes)
     - met
   * - hold in shift, fast
     - -0.43 ns, 82 endpoints
     - -0.07 ns, 32 endpoints (data inputs to their port registers)
   * - hold in func, fast
     - -0.08 ns, 4 endpoints
     - -0.04 ns, 1 endpoint (an SRAM data input)
   * - slew, slow
     - 174 pins
     - 2 pins (the same two-pin net)
   * - unlisted crossings
     - 8 in func, 9 in capture
     - none

The one setup miss was the page mux between the C1 and C3 capture registers again: an ``o21ai`` in the channel
under C1 drove a 271 fF net round C3 to an ``a21oi`` in the channel under C3. Its extracted slew of 4.0 ns at the
slow corner was the remaining slew miss as well. The shift hold misses at the data inputs were not seen by the
flow, whose constraints time those ports against the functional clocks only.
