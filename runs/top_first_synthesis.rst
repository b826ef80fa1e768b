Top first synthesis
===================

The top ``sack_cache`` was synthesized with the flow's script, the eight
partitions as black boxes and the clock gates mapped to the kit's ICG under
the wrappers' instance names (``make sack_cache-synth``).

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells of the top's own, buffers and ties included
     - 25,116
   * - flops (all scan flops)
     - 8,641
   * - clock gates
     - 63
   * - area of the top's own cells
     - 4,697 um²
   * - partitions
     - 8

The top's own logic comes out at about twice the planned 12,000 cells and
at 1.05 times the 24,000 of the size limit, which allows 1.5 times that.
Flops are a third of it: the 16-entry arrival FIFO, the fill and eviction
port registers, the 192-bit skid entries of the eviction chain and the
96-bit ones of the event chain, and the statistics counters. These buffers
serve the design's function, so the count is reported as measured and the
design is not trimmed to meet the estimate.

The first netlist did not load in OpenROAD::

    [ERROR STA-0171] build/sack_cache/synth.v line 131360, syntax error

The SystemVerilog front end had copied every parameter of ``sack_bank``,
local ones included, onto its black-box instances, and the timer's netlist
reader takes no parameters on a cell. Synthesis now removes them from the
black-box instances before writing the netlist.

Not checked here: the crossings, which the synthesized netlist already
shows, are listed in the top's sign-off configuration by register name, and
those names were taken from this netlist by hand. They have not yet been
run through sign-off's crossings check, which needs the final netlist.
