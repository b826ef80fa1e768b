Top: first clock tree and global route
======================================

The top went through placement, clock tree and global route on 8 threads,
first with the 30 um spine. While the partition was still routing, it was
placed and its tree built with partition views written from the partition's
clock-tree database (placement parasitics, one corner per session), using
``make -o`` to keep make from rebuilding the partition. That run decided two
changes, below. The run after them used the routed partition's views.

Scan enable at the top
----------------------

The scan enable tree reaches 8,712 loads across the die, among them each
partition's ``scan_en`` pin, whose view asks for it 511 ps after the clock
because the partition's own tree follows. With the partition's budget of
420 ps outside the pin, the top's placement ended at -913 ps, all on scan
enable paths. Since ``scan_en`` is held in every signed-off mode, the top's
SDC now gives it the whole cycle in the flow only (input delay 0). After
that the scan enable paths still missed by up to 143 ps at placement, and
the worst other path was -17.7 ps.

Partition clock balance
-----------------------

The tree builder puts the partitions' clock pins and the 63 clock gates on
one macro tree. It balanced the partitions against the gates' clock pins,
not against the registers behind the gates, so with its own insertion delay
(192 to 293 ps in that view) each partition's registers came out about 90 ps
ahead of the top's. ``flow/balance_blocks.tcl`` now adds buffers in front of
each partition pin until the pin's arrival plus the middle of the view's
insertion delay meets the mean arrival at the top's registers::

    balance: mean register arrival 725.5 ps
    balance: round 0 u_bank3/clk arrival 344.3 short by 138.6 ps
    ...
    balance: round 4 u_bank7/clk arrival 481.8 short by 1.1 ps

Each ``BUFx4`` adds about 25 ps, so every partition ends within about 15 ps
of the target. The top's own tree is still slow and wide: registers reach
from 680 to 800 ps, and the clock gates' enables miss by up to 229 ps after
repair, as in the partition. Hold repair inserted 7,190 buffers and stopped
at -140 ps on the arrival port registers, which are clocked about 125 ps
after the mean arrival that their input budget counts from.

Global route of the 30 um spine
-------------------------------

Global route did not converge: after 20 of its 50 extra passes it still had
overflow and took about 2.5 minutes a pass, so it was stopped. A separate
global route with one congestion pass and ``-allow_congestion`` gave the map::

    M2  usage 24.43%  overflow 16289
    M3  usage 22.68%  overflow 54349
    M4  usage 29.04%  overflow  7466
    M5  usage 10.31%  overflow 11363
    Total overflow 90890

``scripts/congestion_map.py`` sums the report's overflow on 32 by 20 um
tiles (the report holds only its first 20,000 gcells). Nearly all of it lies
in the spine between x = 192 and 352 um::

    y (um) \ x (um)   160   192   224   256   288   320   352
                180   264   443   460   288   403   458   234
                160   119   361  1958  1232  2883  4694   281
                140     2   303  2173  1083  2429  3057    46

Summed over the spine's 53 gcell rows, the worst cut (x = 329 um) lacks
about 250 routes against a capacity of about 1,110, so the spine needs some
23% more height. The design review sized it for about 630 wires. The
eviction merge at the centre takes the four centre banks directly, which
brings three eviction streams through that cut, and the spine's own logic
routes there too. The second, smaller group of overflow lies over the upper
partitions at capacity 0, where the global router pushed fill and eviction
wires from the north pins across the M7 strap columns.

The spine is now 42 um high, 14% over the measured need.

.. list-table::
   :header-rows: 1

   * - figure (30 um spine, trial views)
     - detailed placement
     - clock tree
   * - setup WNS (ps), all paths / without scan enable
     - -142.8 / -17.7
     - -255.0 / -228.8
   * - hold WNS / TNS at FF (ps)
     - not timed
     - -139.3 / -42,884
   * - cells, with the 8 partitions as one each
     - 38,865
     - 47,675

Global route of the 42 um spine
-------------------------------

The run after the change (``make sack_cache-grt``) used the routed
partition's views. Placement ended at -0.4 ps on the top's own paths (the
scan enable paths, which only the flow times, at -170 ps). The partition
balance added its buffers again (mean register arrival 707 ps), and hold
repair inserted 7,987 buffers and stopped at -141 ps at FF.

Global route converged after 11 extra passes with no overflow::

    M2  usage 22.28%   M3 19.91%   M4 26.40%   M5 13.73%   M6 23.45%   M7 2.40%
    Total overflow 0
    [INFO GRT-0018] Total wirelength: 736153 um

A route with one congestion pass had left 69,893 gcells of overflow, of
which only 1,699 were horizontal in the spine. Nearly all of the rest sat over
the partitions at a vertical capacity of 0, so the global router does not see
M7 over a partition as free, although the partition's abstract blocks only
M1 to M6. M7 carries 2.4% of the demand. Why is not known yet.

Timing on global-route parasitics is far from met, so detailed routing was
not started::

    worst slack max -744.52    (u_fill.u_port_gate/ENA, from fill_valid)
    worst slack min -272.89

The worst path runs from the north pin ``fill_valid`` through an ``INVx8``
that drives a long wire (413 ps) to the fill port's clock gate. The stage does
no repair after global route yet. The top's clock latency at the port
reference is 957 ps at SS with these parasitics. The asynchronous
``rst_n`` also fails its 840 ps bound by 211 ps, because its input delay
counts from the mean register arrival while ``set_max_delay
-ignore_clock_latency`` ignores only the capture side. The top's SDC now
gives both asynchronous resets an input delay on the clock alone, which
sign-off's early run on the synthesized netlist accepts; the layout has not
been rebuilt with it.

A repair on global-route parasitics was then tried inside the stage
(``repair_design`` and setup and hold repair between ``global_route
-start_incremental`` and ``-end_incremental``). Setup repair made it worse,
so the trial was stopped during hold repair and the stage was left as it was::

    [INFO RSZ-0094] Found 6263 endpoints with setup violations.
        final |      83 |     714 |      264 |     18 |    37 |    +0.0% | -3001.226 |   -54771.0 | -1340612.1 |   7331 | u_fill.port_data\[95\]_reg/D

It removed 83 buffers on the way. Why the slack fell from -745 to -3,001 ps
was not looked into. The global-route database above is the one from before
the trial.

.. list-table::
   :header-rows: 1

   * - figure (42 um spine)
     - detailed placement
     - clock tree
     - global route
   * - setup WNS at SS (ps), top's own paths
     - -0.4
     - -235.2 with scan enable
     - -744.5
   * - hold WNS / TNS at FF (ps)
     - not timed
     - -141.3 / -30,935
     - -272.9 / -162,098
   * - overflow
     -
     -
     - 0
   * - cells, with the 8 partitions as one each
     - 39,414
     - 48,974
     - 48,974
