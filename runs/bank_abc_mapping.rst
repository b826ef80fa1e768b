Bank logic mapping
==================

The first synthesis of ``sack_bank`` stopped in ABC, and once it ran, the
mapped netlist was far from the 840 ps period. This record covers both, on
the bank RTL as it stood before the B1/B2 rework, at ``EVICT_DEPTH`` 4.

ABC stopped
-----------

With the five slow-corner LVT Liberty files passed to ``abc -liberty`` one by
one, ABC stopped before mapping::

    Warnings: genlib library reader cannot detect the buffer gate.
    Warnings: genlib library reader cannot detect the invertor gate.
    ERROR: ABC failed with status B

With Yosys's merged SCL cache turned off it stopped on
``Library with only 2 cell classes cannot be used.`` Two files at a time
sometimes worked, depending on their order. We now unpack the kit's files
into ``build/kit/lib`` and join each threshold's families into one library
(``flow/lib/merge_liberty.tcl``), which ABC and ``dfflibmap`` read without
complaint. The kit's files themselves are not copied into the repository.

Mapping for the period
----------------------

The first mapped netlist missed the period by 431 ps with ideal wires. The
worst paths ran from the SRAM output through the offset subtraction and the
window class compare, and the carry logic came out as long chains of
``OA31``/``AO31`` cells. We tried Yosys's Kogge-Stone carry map and an ABC
script that alternates ``&syn2``, ``&if -g`` and ``&synch2`` between delay
mappings (``flow/lib/abc_speed.script``). Each variant was synthesized from the
same RTL and timed in OpenROAD with the partition's SDC, ideal wires and no
sizing.

.. list-table::
   :header-rows: 1

   * - mapping
     - cells
     - area (um²)
     - WNS (ps)
     - TNS (ps)
   * - ``abc -D 840``, stock script
     - 18,797
     - 7,473
     - -431
     - -81,365
   * - Kogge-Stone carries
     - 18,940
     - 7,483
     - -350
     - -54,928
   * - delay script
     - 21,256
     - 7,653
     - -111
     - -11,355
   * - both
     - 21,346
     - 7,658
     - -96
     - -11,818

The flow now uses both, for 13% more cells and 2.5% more area. The target
given with ``-D`` does not reach this script, so 600 and 700 ps gave the same
netlist as 840. The remaining worst path (``init_done`` into the arrival
FIFO's clock gate enables) is left to placement repair.

Not checked here: the variants were not placed, and the netlists were not
compared for equivalence.
