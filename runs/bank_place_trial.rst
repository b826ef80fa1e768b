Bank placement trial
====================

The partition went through synthesis, floorplan, power grid, global and
detailed placement with ``make sack_bank-place``, on 8 threads. Timing is at
the slow corner with the partition's functional SDC, placement parasitics,
5% derates, the SRAMs derated 10% more, and ideal clocks.

First pass
----------

The first pass used the netlist mapped for delay (see the record of the
bank's logic mapping), at ``EVICT_DEPTH`` 4. Three faults came up and were
fixed on the way:

* ``place_macro`` put the window SRAMs 18 nm above the core, on the M4 track
  pitch. The floorplan now rounds the column down onto that pitch, and
  ``check_macros`` stops the stage on any macro outside the core.
* The scan flops' SI pins had no driver, so ``check_setup`` reported 5,696
  unconstrained endpoints. Chains are now stitched by location right after
  global placement, four chains of 1,425 or 1,426 flops.
* Global placement put 31 cells inside the SRAM keep-out, because it honours
  neither the row cuts nor hard blockages exactly. Legalization clears them,
  so the floorplan check judges the keep-out by the rows.

Timing after repair was close to the target. The lines from the detailed
placement log::

    [INFO RSZ-0051] Resized 1430 instances: 389 up, 0 up match, 0 down, 1041 VT
    worst slack max -6.69
    tns max -19.26
    Design area 7822 um^2 56% utilization.

The worst path then ran from a meta SRAM's output through the forwarding
select, the offset and the window class into ``b2_window[114]``.

Later passes
------------

The bank RTL changed three times during the trial (B1/B2, the write buffer,
and ``EVICT_DEPTH`` 6 as the default). The flow reran from synthesis each
time, since its checksums saw the new sources. For the last pass the outline
was resized to the depth-6 netlist (115.4 um of core width instead of 107.2).

.. list-table::
   :header-rows: 1

   * - pass
     - synthesized cells
     - WNS after global placement (ps)
     - WNS / TNS after repair (ps)
     - area (um²)
   * - first
     - 21,346
     - -188
     - -6.7 / -19.3
     - 7,822
   * - second RTL
     - 21,319
     - -138
     - +0.6 / 0
     - 7,838
   * - third RTL
     - 21,163
     - -101
     - -4.1 / -4.1
     - 7,791
   * - depth 6, resized outline
     - 23,324
     - -147
     - -36.1 / -2,208
     - 8,246
   * - half-space hold in the lookup stage
     - 23,259
     - -216
     - -8.8 / -8.8
     - 8,252

All five are inside the aim of 5% of the period (-42 ps). The last pass
came from the flow's own rerun after the lookup stage's hold was widened to
offsets just past half the sequence space (the pipeline model's finding).
The fourth, with 6 ps to spare, had its worst path from a meta SRAM's output through the
forwarding select and the offset into ``b2_duplicate``, the window bit test
at the offset. The first pass made 1,041 threshold swaps (about 5% of the
cells). After the fourth, the floorplan check counted 1.8% SLVT cells, against
the limit of 35%, and all 13 of its checks passed.

Two runs of the detailed placement stage on the same inputs, at 8 threads,
wrote byte-identical databases, so the partition's views were not rebuilt
the second time.

Not run or not checked: clock tree, hold, routing and its overflow, DRC.
The figures rest on the SRAMs' typical-only view with its 10% derate, and
are estimates.
