Run 021: clock nets on every signal layer, trial to global route
================================================================

Runs 018 and 019 traced the late registers of each group to clock nets
that the global route sends two to six times their span around the spine
centre. One possible cause was the clock nets' layer range: the router
plans a net on the capacity of its own layers only, and with clock nets on
M4 to M7 the spine centre has little of it. Run 021 ran the global route
stage of commit 8da39f3 on the release build's last hold stage database
(run 017, commit b3c258a) with the clock nets' lowest layer lowered from
M4 to M2, the signal nets' range. The setting was changed in a copy of the
working tree and not committed. The stage ran on four threads for 76
minutes. The control is run 017's own global route stage on the same
database.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Control, clock nets on M4 to M7
     - Clock nets on M2 to M7
   * - first route, demand
     - 1,651,001 (16.84%), no overflow
     - 1,668,909 (17.03%), no overflow
   * - setup at SS before repair round 1
     - -230.9 ps, TNS -13.44 ns
     - -259.0 ps, TNS -15.17 ns
   * - setup at SS at the end
     - +40.7 ps, TNS 0
     - +35.0 ps, TNS 0
   * - group skew at FF, groups 0 to 3 and ring
     - 124.4, 112.5, 78.5, 52.9, 49.1 ps
     - 121.0, 75.3, 92.4, 112.7, 48.8 ps
   * - subtrees more than 5 ps off at FF
     - 56 of 73 (deviation 17.4 ps)
     - 53 of 73 (deviation 19.2 ps)
   * - hold at FF in func, shift and capture
     - -87.4 ps at 719, -77.4 ps at 128, -87.4 ps at 749 endpoints
     - -80.6 ps at 1,320, -62.9 ps at 250, -80.6 ps at 1,373 endpoints

Counting guides on every layer (``scripts/report_clock_detours.tcl``
counts M4 and above), 49 of the 262 clock nets that spread over 20 um
have guides over twice their spread, against 56 in the control. The
detours move rather than go away:

.. code-block:: text

   net                                     spread   control   M2 to M7   (guide length, um)
   clknet_2_2__leaf_u_result.clock_word     32.0     195.5      76.9
   clknet_2_2__leaf_u_key.clock_access      99.6     404.1     288.4
   delaynet_17_core_clk                     31.5      60.4     188.1
   clknet_2_0__leaf_u_result.clock_raw      48.3      88.9     261.1

The layer range is not the cause. The clock nets take detours wherever
the signal nets fill the spine centre, and the router's overflow
iterations move them as freely as any signal net. The change is not
landed. Run 022 plans the clock nets apart from the signal nets.

Not run
-------

No detailed route, ECO or sign-off, and no clock tree stage with the
changed layers.
