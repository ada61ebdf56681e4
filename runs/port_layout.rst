Port partition toward GDS (L-03)
================================

The port partition ran with ``make gds-ipt_port abstract-ipt_port ABSTRACT_STAGE=6_final THREADS=4
ROUTE_THREADS=8`` on commit bb9b69a. It reached detailed routing, which had not converged when it was
stopped, so the port has no routed database, GDS or whole sign-off run yet.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
     - Note
   * - detailed placement
     - -117.2
     - -23.9
     - -
     - ideal clocks; 7,715 flops on eight chains of 964 and 965
   * - clock tree and repair
     - -16.2
     - -0.24
     - -38.0 at FF
     - 2,760 hold buffers; the misses are buffer SRAM write data
   * - global route and repair
     - -42.2
     - -0.79
     - +7.4
     - 265 more hold buffers; no overflow, 32.7% of the resources used

The worst placed paths all belong to the buffer's fetch into the scheduler's per-VC flit registers,
about 25 cell levels from ``u_sched.g_vc[2].back_present`` to ``u_sched.g_vc[0].front[5]``:

::

   u_sched.g_vc[0].front[5]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  934.1 1051.3 -117.2 (VIOLATED)

A retimed fetch (the request and its round-robin part registered a cycle ahead, pointers decoded
before the choice, a shared stage register) brought that family to -34.9 ps at placement in a
separate folder, with the bench's cycle counts unchanged. It was kept out of this pass, because it
would have restarted the port's layout.

Detailed routing started from 18,490 markers and stood at 3,783 after the first iteration and 2,999
after the second (45 and 37 minutes at eight threads, about 19 GB), mostly M3 spacing and M2
end-of-line keep-out. It was stopped at 1,703 markers, 70% through the third iteration, so that the
session's last checks had the machine. Where they lie was not read, because the router writes its marker file only at
the end:

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
   Metal Spacing       17     77      0    767      0    111      0     38      0     10
   eolKeepOut           0    594      0    149      0    214      0     27      0      0

The route-table partition, which uses the same scripts, went from 3,535 to none in seven
iterations. Not yet known: how far the port's routing converges, the post-route timing, and the
sign-off checks at this level.
