Run 31: scan enable timed, release 2.1
======================================

Run 31 built release 2.1 in a clean clone with ``build/`` linked to an empty folder, on 8 threads. ``make final``
at commit 477b731 ran the flow to the GDS in 53 minutes; the flow's bound on ``scan_en`` from the clock tree on is
in that commit. ``make signoff`` at 39c7c7b, whose flow inputs are the same by content, then reused every stage and
signed the database off at both grades with the own checks, among them the new scan enable timing, in 30 minutes.

Result
------

.. code-block:: text

   SIGNOFF PASS xpc_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xpc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SCAN ENABLE PASS: 10 rows over both modes and corners, worst slack 3.458 ns     (150 MHz)
   SCAN ENABLE FAIL: capture slow wave miss bound rule                              (bad input)
   SCAN ENABLE PASS: 10 rows over both modes and corners, worst slack 4.580 ns     (137.5 MHz)

Every other own check passed as in run 29. On the same build ``signoff run --release`` ended SIGNOFF PASS for
``xpc_150`` and ``xpc`` (30 checks each), and ``make handoff handoff-check`` wrote the views of both grades and
passed (HANDOFF PASS; 310 pins compared with the abstract, 0 differ). The final database, its DEF and its netlist are byte for byte those of
release 2.0 as rebuilt in run 30, and every sign-off figure equals run 29's (setup +0.254944 ns, hold +0.050275
ns, power 70.9187 and 66.1963 mW). The flow's tighter bound changed no repair: the logs of every stage report the
same repairs as run 30's rebuild, and the timing ECO started at -0.10 ns and ended at +0.257 and +0.052 ns again.
The global-route database differs in bytes but not in any repair it reports, and the ECO's output is the same.

Scan enable, before and after
-----------------------------

Before, no sign-off mode timed ``scan_en``, and the flow bounded it by the tester's window alone (20 ns after the
edge against ``clk_scan``, 18.8 ns with the uncertainty). The figures for release 2.0 below come from the new check
on run 30's rebuild of its database, which is also run 31's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0
     - release 2.1 (run 31)
   * - ``scan_en``'s fall timed in capture
     - nowhere
     - own check, slow and fast, both grades
   * - flow's bound from the pin, from the tree on
     - 18.8 ns less setup, against ``clk_scan``
     - 12.332 ns less setup and 1.2 ns, against ``clk_scan``
   * - latest arrival at a scan enable, slow (fast)
     - 10.051 ns (3.549), not checked
     - 10.051 ns (3.549)
   * - capture slack against the bound, 150 MHz, slow
     - not checked
     - wave +3.458, tone +4.580, ring +13.505 ns
   * - capture slack against the rule, 150 MHz, slow
     - not checked
     - wave +7.257, tone +8.669 ns
   * - the same at 137.5 MHz
     - not checked
     - wave +4.670 (rule +8.469), tone +4.580 (rule +8.669) ns
   * - capture at fast, 150 MHz
     - not checked
     - wave +9.165 (rule +10.680), tone +11.310 (rule +13.001), ring +17.622 ns
   * - OCC mux select driver, latest, slow
     - not checked
     - 2.818 ns against 20 ns
   * - shift, against ``clk_scan``
     - not checked
     - setup +8.357 ns (slow), hold +0.217 ns (fast)

The fall reaches the OCCs' first control registers at 2.00 ns at slow and 0.78 ns at fast. Each domain's latest
scan enable is in the wave engine's lane 6 (``u_wave.g_lane[6].u_lane.acc[9]``, 8.316 ns) and in the tone
coefficient store (``u_tone.u_coef.crosstalk_word[29]``, 10.051 ns). The tree starts with a 0.6 ns hold delay cell at
the port, which the flow's shift hold repair put there. The worst bound slack is at
``u_wave.u_coef.capture[246]``, where the setup time of the scan enable is larger than at the latest pin.

The bad input puts that latest wave scan enable behind 40 delay cells. Its arrival becomes 32.233 ns, and the
check fails against the bound (-20.254 ns) and against the rule (-16.345 ns).

Not checked
-----------

- The check times ``scan_en`` with constraints of its own, since sign-off's crossing search takes every scan port
  as 0 once a mode leaves ``scan_en`` free (run 30), so sign-off's own reports do not show these paths.
- The flow's placement keeps the tester's window alone; the bound enters from the clock tree on.
- The eight OCC control registers are bounded by the check only, because ``clk_scan`` does not reach them in the
  flow's constraints.
- The shift-mode hold check counts ``scan_en``'s change from the rise of ``clk_scan``, although the tester changes
  it at the fall, so it is pessimistic by 20 ns.
