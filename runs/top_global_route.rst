Top global route (G-01, G-02)
=============================

The top's first global route (G-01, run C-05's database, layers M2 to M7) ran 50 rounds of
overflow removal and did not converge. A route with five rounds and congestion allowed showed where:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M3             1061621        157458           14.83%             0 /  4 / 83976
   M5              769135        129469           16.83%             1 / 14 / 49216
   M7              524239         39187            7.48%             0 /  8 / 5049
   Total          4288675        524335           12.23%            19 / 28 / 141997

Usage was 12%, so the overflow was local. Most of it sat in gcells over port 0 with a vertical
capacity of 0, on the link buses of ports 1 and 2 (5,520 of the 11,518 reported gcells), with the
lookup and feedback buses of ports 2 and 3 beside the route-table partition next. M7 had 777,085
tracks of gcell capacity before derating, about a third of what the die offers, the same share as M5,
which the partitions' abstracts obstruct. The global router takes the top layer of its range as
blocked over a macro when the layer under it is obstructed there, since a net could not turn on it.
With M7 as the top of the range, no net could cross a partition.

G-02 put M8 into the global range with an adjustment of 1.0, so it has no capacity. M7 then had
1,389,890 tracks before derating, and detailed routing stays on M7 (``flow/scripts/route.tcl``). The
congestion that remains after this change was not yet measured when the record was written; the
top's run on the interim views (L-04) gives it.
