Bank: first pass to GDS
=======================

The partition went from synthesis to a routed database, GDS and its timing
views with ``make sack_bank-final sack_bank-views``, on 8 threads, at the
commit that holds this record. It is the first run of the clock tree, global
and detailed routing, fill and streaming. Timing up to global route is at SS
for setup and FF for hold with estimated wires. The final figures use
parasitics extracted from the routed database.

Scan enable
-----------

The functional SDC now leaves ``scan_en`` free in the flow, so that its net
is buffered and the shift paths get hold repair. The first placement with
it ended at -505 ps, all on ``scan_en``. The resizer had buffered its 6,515
loads as a chain along the net's Steiner tree, up to 37 buffers in series::

    4_place: worst slack max -504.93
       22   32.8  103.1   54.7  474.7 v scan_en (in)
     ...  (36 more buffers)
       22   25.0   29.0   52.1 1263.9 v load_slew242/Y (BUFx16f_ASAP7_75t_R)

``repair_design -buffer_gain`` is deprecated and stopped with EST-0104, and a
fanout limit of 24 made it worse (-2,556 ps). A short script now takes the
placer's buffers off the net and builds a tree by location instead: the loads
are halved across the longer side of their box down to groups of at most
20, and each group gets a buffer at its centre, level by level (512, 64, 8
and 1 buffers). On the same placement ``scan_en`` then had +98 ps, and the
stage's worst slack went from -505 ps to -16.2 ps.

Clock tree
----------

The tree builder balanced the registers behind the 41 clock gates against
the free-running ones, so the gates are clocked about 190 ps ahead of the
registers that drive their enables. Mapping the gate to ``ICGx4`` (LVT)
instead of ``ICGx1`` (RVT) changed this by only 4 ps::

    Clock clk
     323.83 source latency u_arrival_fifo.read_pointer[2]_reg/CLK ^
    -130.48 target latency u_fill_fifo.g_entry[4].u_gate/CLK ^
     218.35 setup skew

Setup repair brought the enables from -201 ps to within the other paths. The
worst path after repair runs from a meta SRAM's read port into
``b2_duplicate_reg``. The SRAM, hung on the tree next to a leaf buffer, is
clocked at 331 ps and the register at 248 ps, so 83 ps of skew come on top of
the SRAM's derated 240 ps access. Hold repair inserted 6,056 buffers (5.2% of
the area) and stopped at -42 ps on ``rst_n_pin_reg/D``, a port register
clocked 32 ps after the mean arrival that its input budget counts from.

Routing
-------

Global route ended without overflow, with 23% of the capacity used (M2 39%,
M3 37%, M4 30%, M5 14%). Detailed routing took four passes and about 55
minutes: 8,706 markers after the first pass, mostly M2 end-of-line keep-out
and spacing, then 1,178, 774, 30 and none. The first complete detailed route
was lost: its script was edited while OpenROAD was still reading it, so the
write after routing failed, and the stage was run again unchanged.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - detailed placement
     - clock tree
     - global route
     - sign-off
   * - setup WNS at SS (ps)
     - -16.2
     - -77.7
     - -98.3
     - -77.3
   * - hold WNS at FF (ps)
     - not timed
     - -42.3
     - -39.5
     - -32.1 (-46.3 at SS)
   * - area (um²)
     - 8,353
     - 8,996
     - 8,996
     - 8,996
   * - cells
     - 25,660
     - 32,777
     - 32,777
     - 31,069 without taps and fill

Sign-off
--------

``make signoff-run-sack_bank`` ran the whole configuration in both modes at
SS, TT and FF on the final database and GDS (about 19 minutes at ``-j 8``).
The first run failed on ``slack``, ``electrical`` and ``record``. The misses
went into ``signoff/pending`` and a second run with ``--record`` wrote
``runs/signoff.csv``::

    FAIL  slack  setup/func/SS: -0.077264 ns, g_pair[1].u_meta_sram.u_ram/rd_out[17] to b2_duplicate_reg/D; 180 of 13396 endpoints miss
                 hold/func/SS: -0.046269 ns, rst_n to rst_n_pin_reg/D; 272 of 13396 endpoints miss
                 hold/func/FF: -0.032133 ns, rst_n to rst_n_pin_reg/D; 452 of 13396 endpoints miss
    FAIL  electrical  slew: b3_window[0]_reg/D 0.4386 ns (at most 0.32)
                      port_buffers: 2 ports meet logic with no buffer or pad between: arr_valid, fill_valid
    SIGNOFF OPEN sack_bank (not signed off): 25 passed; open: slack, electrical

Sign-off's parasitics put setup at -77 ps, where the flow's own extraction
in ``flow/final.tcl`` had read +5.2 ps on the same path. The setup path shows
the clock structure at work: the tree builder put five delay buffers (125 ps)
ahead of the whole register tree to match the clock gates' branch, the meta
SRAM's clock comes off that tree at 310 ps, and the capture register, behind
the lookup stage's clock gate, is clocked at 238 ps.

Everything else passed, among them DRC (on 36 of 168 windows, as the check
draws them), LVS, routing, grid, equivalence, crossings, gate simulation of
the bench on the final netlist, mutants and coverage. Port registers stay
within 32 ps of the mean arrival (limit 42 ps). The static drop is 0.60% on
VSS and 0.57% on VDD, against 1.0%, and the workload draws 28.6 mW at TT, of
which 26.4 mW is the SRAMs' estimate.

The project's own checks on the final database and netlist pass: SLVT 2.85%
of 31,069 cells, start utilization 54.1%, the scan flush of all four chains
(1,618 and 1,619 flops, with 4,638 hold buffers among them) and the
four-state reset simulation.

Weaknesses
----------

* The clock gates and the SRAMs need their own place in the tree. As built,
  every path from an SRAM read port loses about 80 ps to skew, and the gates'
  enables about 190 ps.
* One slew miss at global route (``b3_window[0]_reg/D``, 480 ps against 320).
* The kit's technology LEF has no antenna rules and the kit no diode, so no
  antenna check or repair was made.
* The log of this clock-tree run was overwritten by a later start of the
  same stage that was stopped after the tree; the figures above are from the
  complete run's output.
