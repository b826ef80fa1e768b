Bank first synthesis and eviction depth
=======================================

The bank RTL was synthesized with the flow's own script (Kogge-Stone carries,
ABC delay script, LVT cells, scan flops) at every ``EVICT_DEPTH`` that the
specification allows, to choose the depth that brings the partition nearest
the planned 24,000 cells. The depth was set with ``read_slang -G`` in scratch
copies of ``flow/synth.tcl``. Cell counts include buffers, ties and the
four SRAMs. Areas are Liberty areas (the SRAMs count 4,128 um² there, and
4,213 um² by their LEF outlines).

.. list-table::
   :header-rows: 1

   * - ``EVICT_DEPTH``
     - cells
     - flops
     - area (um²)
   * - 2
     - 19,993
     - 5,318
     - 7,433
   * - 3
     - 20,615
     - 5,510
     - 7,540
   * - 4
     - 21,163
     - 5,702
     - 7,657
   * - 5
     - 22,182
     - 5,894
     - 7,771
   * - 6
     - 23,324
     - 6,474
     - 8,072
   * - 7
     - 26,161
     - 7,054
     - 8,462
   * - 8
     - 28,489
     - 7,634
     - 8,827

Depth 6 is nearest to 24,000 cells (676 below), so it is the depth that the
sizing rule picks. The step from 5 to 6 is larger than the ones before it,
because the write buffer grows from two to three entries per pair there.

The partition's default is now 6, and the outline in
``flow/settings/sack_bank/floorplan.tcl`` is sized from that netlist: the
cells take 3,944 um², so the core is (3,944 + 4,213) / 0.54 = 15,106 um².
The SRAM column (84 um window, 2.16 um gap, 42 um meta) and a 2.7 um band of
rows below it make the core 130.95 um high, and so 115.4 um wide. The die
adds a 1.08 um margin on each side. Whenever the netlist's cell area moves,
``cell_area`` must follow, and ``scripts/check_floorplan.tcl`` fails on the
start utilization until it does.

Not checked here: the counts at depths other than 6 come from synthesis only.
Those netlists were not placed, and no bench ran on them.
