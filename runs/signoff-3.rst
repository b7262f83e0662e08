signoff-3: partial sign-off of shift mode, ports and antennas
============================================================

Two partial runs were made with ``--only slack,electrical,clocks,antenna,
routing,placement`` on the final DEF in ``build/flow``, each about 4 minutes
on 8 cores.

First run
---------

The first was made on the layout of cts-3 with the kit's cell LEF in the flow.
Slack, electrical, clocks and placement passed, and one net failed the
antenna rule that the flow's own check had passed:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed
           fail nets: 1 nets break an antenna rule: net2301 on met4 at load_slew6564/A
                (ratio 3346.42, at most 3308.48)

Sign-off reads the platform's cell LEF, in which the antenna diode has only a
diffusion area. The kit's cell LEF also gives the diode's pin a gate area of
0.4347 um², so the flow counted each diode as a gate and saw the net at a
ratio of 896. The flow now reads a run-time copy of the kit's cell LEF without
that gate area, and the check after the ECO repairs and routes again until it
is clean. A final check by the open tool on the DEF, with the LEFs that
sign-off reads, stands between the ECO and the stream and fails the build on
any violation.

Second run
----------

The second was made on final-3.

.. code-block:: text

   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   28 of 28 items passed
   PASS  slack        69 of 69 items passed
   PASS  routing      6 of 6 items passed
   PASS  clocks       21 of 21 items passed
   SIGNOFF PARTIAL barrow_acq (not signed off): 6 passed

.. list-table::
   :header-rows: 1

   * - Worst slack (ns)
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - ss_100C_1v60
     - 0.360
     - 0.486
     - 9.211
     - 0.486
   * - tt_025C_1v80
     - 3.015
     - 0.189
     - 15.883
     - 0.189
   * - ff_n40C_1v95
     - 3.451
     - 0.093
     - 16.921
     - 0.093

Shift-mode items that failed in signoff-1 now read as follows.

.. list-table::
   :header-rows: 1

   * - Item
     - signoff-1
     - signoff-3
   * - hold/shift/ss_100C_1v60
     - -2.482 ns
     - 0.486 ns
   * - output_hold/shift (apb_prdata)
     - -1.76 ns
     - 0.326 ns at ff
   * - removal/shift (resets)
     - -0.044 ns
     - 0.496 ns at ff
   * - port_skew/shift/ss_100C_1v60/clk_scan
     - 2.602 ns
     - 0.221 ns
   * - electrical/port_buffers
     - 83 ports
     - pass
   * - electrical/slew (``scan_en``)
     - 1.407 ns
     - pass

Not checked here: the groups left out by ``--only``, among them equivalence
and gate-level simulation of the netlist with its new port buffers and test
clock delay cells, DRC and LVS of the GDS, and the hand-off views.
