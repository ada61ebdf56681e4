Placement at the first landing (F-01 to F-03)
=============================================

``make place-ipt_port place-ipt_rtab abstract-ipt_port abstract-ipt_rtab place-bonefish_ipt`` and the
three pictures were run on commit fb486dc on 2026-12-21 with four threads. The port was placed again
on commit 8dc35b1, which turns the flowlet SRAM to face the lookup pins (the floorplan check had found
its logic on that side), and F-01 gives that run. Every flip-flop is a scan
flip-flop, the clock gates are ``ICGx1`` cells, and timing is at SS with 5% derates, 30 ps setup
uncertainty and ideal clocks. The top reads the partitions' placed abstracts with their SS views.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ns)
   * - ``ipt_port``
     - 184.46 x 70.20
     - sized at 54%, 57% placed with the SRAMs
     - -32.9
     - -2.16
   * - ``ipt_rtab``
     - 89.15 x 90.72
     - sized at 54%
     - +92.0
     - 0
   * - ``bonefish_ipt``
     - L 392.69 x 312.66, notch 196.34 x 156.33
     - the top's own rows nearly empty (2.9% in T-02)
     - +160.4
     - 0

.. code-block:: text

   ipt_port:      worst slack max -32.9   tns max -2164.8
   ipt_rtab:      Design area 6538 um^2 85% utilization.  worst slack max 92.0    tns max 0.0
   bonefish_ipt:  Design area 60813 um^2 50% utilization. worst slack max 160.4   tns max 0.0

Every level is within 5% of the period (50 ps) at placement. The port's worst endpoints are in the
selector's first stage and in the fetch into the scheduler's per-VC queue (see P-03). Clock trees,
hold, global and detailed routing and the sign-off checks beyond the early ones were not run.

.. image:: img/ipt_port_place.png
.. image:: img/ipt_rtab_place.png
.. image:: img/bonefish_ipt_place.png
