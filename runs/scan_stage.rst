Scan replacement before the floorplan (P-04)
============================================

Synthesis maps every flip-flop to ``DFFHQNx1``, which has a scan twin, ``SDFHx1`` (pins D, SE, SI,
CLK, QN). OpenROAD's ``scan_replace`` does not work on ASAP7, and ``swapMaster`` needs equal pin
sets, so the stage ``flow/scripts/scan.tcl`` makes the swap in the database: each flip-flop is
replaced under its own name with the same D, CLK and QN nets, SE on ``scan_en`` and SI on one tie-low
net that the chain stitching will replace. The stage fails if any register is left without a scan
twin. It writes ``2_0_scan.odb``, from which the floorplan sizes the outline, so the starting
utilization of 54% is measured on the scan netlist.

On 2026-12-21 the same netlists were run with and without the stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - Port, no scan
     - Port, scan
     - Route table, no scan
     - Route table, scan
   * - Flip-flops swapped
     - -
     - 7,715
     - -
     - 1,553
   * - Cell area at floorplan (um2)
     - 5,322.5
     - 5,885.0
     - 703.6
     - 816.9
   * - Core (um)
     - 166.54 x 68.04
     - 181.87 x 68.04
     - 84.62 x 88.56
     - 86.99 x 88.56
   * - Utilization at floorplan
     - 0.533
     - 0.533
     - 0.535
     - 0.535
   * - WNS (ps)
     - -46.0
     - -64.6
     - +110.5
     - +92.0
   * - TNS (ns)
     - -5.19
     - -9.70
     - 0
     - 0

The port loses 18.6 ps, mostly to the scan flip-flop's setup time (23.4 ps against 9.4 ps on the
worst path). The same run showed that ``scan_en`` drove 8,058 loads with no buffer, because the
functional constraints hold it at 0 and ``repair_design`` then leaves its net alone. The placement
stage now lifts the case analysis on ``scan_en`` and ``test_mode`` for the repair, which added 173
buffers in a trial. The tie net on SI (7,715 loads) stays until the chains are stitched.
