Tile outline with a quarter notch (T-02)
========================================

The outline of T-01 was notched 93.26 x 177.66 um of 274.05 x 312.66 um, because the arm took the
width of the ports, which came out larger than planned, and the route table stood right beside it.
That is not the upper-right quarter that the switch floorplan keeps for the neighbouring tile's
repeaters, and ports 2 and 3 stood in it.

The floorplan now makes the die twice the left arm wide and notches exactly its upper-right quarter.
The route table stands in the lower-right quarter, 5.4 um right of the arm and centred on the channel
between ports 0 and 1. The script stops if a port reaches into the notch, a channel exceeds 12 um or
the route table does not fit its quarter, and the floorplan check fails on a copy with a smaller
notch (``make floorplan-check-top-case``).

.. list-table::
   :header-rows: 1

   * - Figure
     - T-01
     - T-02
   * - Die (um)
     - 274.05 x 312.66
     - 362.02 x 312.66
   * - Notch (um)
     - 93.26 x 177.66
     - 181.01 x 156.33
   * - Tile area (um2)
     - 69,116
     - 84,891
   * - Channel from the ports to the route table (um)
     - 10.8
     - 5.4
   * - WNS at SS (ps)
     - +160.7
     - +171.0

The lower-right quarter is now mostly empty rows: of the top's 28,075 um2 of rows about 20,000 are
there, and the top's own cells use 2.9% of its rows. The lookup route of port 3 is about 205 um,
against the 190 um that the first budgets assumed. Global routing of the top was not run.
