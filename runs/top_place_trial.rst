Top placement trial
===================

The top went through floorplan, power grid, global and detailed placement
with ``make sack_cache-place`` on 8 threads, with the eight partitions as the
abstract of the depth-6 bank (LEF from its placed database, and a slow-corner
Liberty view written without driving cells in a session with that corner
alone). The run took 19 minutes, 16 of them in global placement. Timing is
at the slow corner with the top's functional SDC, placement parasitics, 5%
derates and ideal clocks, and the partitions' inner paths come from their
view.

Floorplan
---------

The partitions came out 117.6 by 133.1 um, so the die is 512.4 by 314.6 um.
Across, four partitions and three channels stand between 2.16 um side
strips. Up, the 8 um south strip, the lower row, the 30 um spine, the upper
row and the 8 um north strip follow each other. The die is wider than the
planned 465 um because the partition grew with ``EVICT_DEPTH`` 6.

``place_macro`` moves a partition onto a 0.144 um pitch, common to the M3
and M5 tracks, so that its pins land on the top's tracks. On the first try
that widened one channel to 12.02 um. The floorplan now puts the columns on
that pitch itself, rounding the column pitch down, and the channels are
11.90 um.

Legalization
------------

The first detailed placement failed::

    Total Placement Failures:        289
    [ERROR DPL-0036] Detailed placement failed.

Most of the 289 cells stood in the centre channel, where the fills and
evictions turn north. The legalizer takes the channels' partial blockages
(20% density, meant for the global placer) as hard, and could not move the
cells out within its 27 um reach. With the blockages removed after global
placement it placed every cell (maximum displacement 20.5 um), and the
placement stage now removes them first.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - after global placement
     - after repair
   * - WNS (ps)
     - -601
     - -32.6
   * - TNS (ps)
     - -3,218
     - -479
   * - buffers inserted
     -
     - 89
   * - area with partitions (um²)
     -
     - 130,413

The worst path starts at ``evict_ready`` (420 ps outside) and crosses a
145 ps wire before the eviction port's skid logic, which sits away from the
north pins. The AHB-Lite read crossing (``request_address`` to
``read_data``) meets its 840 ps bound with 7.8 ps to spare. The floorplan
check passed all nine of its checks, the nine scan chains included (eight of
1,068 or 1,069 top flops ahead of their partitions, and 94 fabric flops).

Not run or not checked: clock tree, hold, routing, IR drop. Timing inside
the partitions and at their pins rests on the placed view, an estimate. The
channels and side strips hold 671 cells (252 buffers and inverters, 267
logic cells, 152 flops), so the channels are not yet kept to buffers.
