Third full sign-off run from an empty build folder
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
d0c2a3f with an empty build folder, on 8 threads (10 in detailed routing),
sign-off on 8 cores and the partition's side chain on 5, from 05:03 to
09:38 (4 hours 35 minutes of wall time). It is the closure's third attempt. Against
run ``full_signoff_two`` it adds the centre merge's select registers
(commit 8add08c), the fill port's wait registers held in the spine (commit
850cedd), a buffer at each hold endpoint that the resizer leaves, the
partition's ECO stage and the route retry stage (commit 25893e6). Scratch
trials of this session on 4 threads ran beside it (runs
``bank_repair_passes`` and ``top_port_balance``).

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, synthesis to global route
     - 05:03
     - 05:13
   * - partition, detailed route (8 passes: 9,548, 1,377, 954, 39, 5, 3, 3 and 0 markers)
     - 05:13
     - 05:38
   * - partition, ECO stage (route to 0 markers), route retry (nothing to do), final, GDS, views
     - 05:38
     - 05:53
   * - top, synthesis to global route
     - 05:53
     - 06:12
   * - beside it: partition sign-off, own checks, NACK ECO, ECO sign-off
     - 05:53
     - 06:47
   * - top, detailed route (49 passes, 73 minutes; 14,662, 2,143, 1,497, 55, 7, 7, 3 and then 1 marker)
     - 06:12
     - 07:25
   * - top, ECO stage (route of 2,300 nets), route retry, final, GDS
     - 07:25
     - 08:24
   * - top sign-off (drc 30 minutes of it)
     - 08:24
     - 08:54
   * - top's own checks, NACK ECO top, its sign-off
     - 08:54
     - 09:38

Results
-------

Nothing is signed off. Both partition runs end SIGNOFF FAIL for one reason
only: their hold now passes, and sign-off fails a pending row that covers
nothing (``nothing fails under the pending row sack_bank:slack:hold/*:
remove the row``). The top fails on items that the pending list did not
hold::

    SIGNOFF FAIL sack_bank (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sack_bank_eco (not signed off): 27 passed; failed: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL sack_cache (not signed off): 24 passed; failed: routing, slack, clocks, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL sack_cache_eco (not signed off): 25 passed; failed: routing, slack, clocks, levels; not applicable: lock, antenna, rebuilt, faults, record

With the two hold rows taken out of the pending list, ``signoff run
signoff/sack_bank.toml --only slack`` on the same databases reads ``OPEN
slack 35 of 36 items passed``, and the ECO partition's the same
(``OPEN slack 35 of 36 items passed``). The pending list of the commit that records this run has
them removed. The top's ``levels`` check fails because it reads the
partition's report.

Partition
~~~~~~~~~

Hold passes at every corner for the first time: +9.9 ps at FF (+9.5 ps on
the ECO partition), against -4.8 ps in run ``full_signoff_two``. The clock
tree stage's buffers at the endpoints that the resizer leaves and the ECO
stage (67 hold buffers after the route, routed to 0 markers) did it. Setup
misses by 52.2 ps at SS on 139 endpoints, all but two of them the meta
SRAMs' reads into the B2 registers::

    fail setup/func/SS: -0.052166 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_duplicate_reg/D; 139 of 13396 endpoints miss, by 3.693 ns in all

The ECO stage's sizing took it from -61.7 to -52.2 ps in its own timing, and
the paths from B2 into B3 now meet setup by 5.6 ps. Run
``bank_repair_passes`` shows that the repair stopped early at 10 passes.
The NACK ECO changed 0.13% of the partition's instances against the 3%
bound, and its partition ends with -51.9 and +9.5 ps. The partition's
mutants pass with one survivor (``b3_payload[128]`` stuck at 0, the bit
that the verification plan argues cannot reach an output when inverted).
Its own checks pass: SLVT share 3.52% of 28,325 cells, start utilization
54.06%, the scan flush (2,131 shift cycles) and the four-state reset.

Top
~~~

The centre merge's select registers worked: setup went from -135.8 to
-29.6 ps on 42 endpoints, now in the event chain::

    fail setup/func/SS: -0.029582 ns (at least 0), u_event_merge1.g_input[2].u_skid.in_valid_reg/QN to event_chain_data[85]_reg/D; 42 of 23255 endpoints miss
    fail output_setup/func/SS: -0.005722 ns (at least 0), u_evict_port.g_spare.read_pointer_reg/QN to evict_data[1]; 10 of 335 endpoints miss
    fail hold/func/FF: -0.053992 ns (at least 0), arr_data[53] to u_arrival.port_data[53]_reg/D; 55 of 23248 endpoints miss
    fail hold/shift/FF: -0.059677 ns (at least 0), rst_n to u_reset.u_core_sync.stage1_reg/D; 58 of 23250 endpoints miss
    fail port_skew/func/SS/clk: 0.051842 ns (at most 0.042), fill_ready_reg/CLK at 0.7909, mean 0.739; 5 of 851 port registers over
    fail port_skew/func/FF/clk: 0.04216 ns (at most 0.042), u_arrival.port_data[50]_reg/CLK at 0.5143, mean 0.4721; 7 of 851 port registers over
    fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_bank2 and net9022 at 262.269 237.328 um

Three of these are new against run ``full_signoff_two``, and hold got worse
(-39.6 to -54.0 ps at FF, and ``rst_n`` in shift mode from -28.7 to -59.7
ps). The output path runs from the spare entries' read pointer through two
buffers of 46 and 47 loads to ``evict_data[1]``. The port registers broke
the window because the clock balance moved their leaves to the 90th
percentile of the groups' means: ``fill_ready_reg`` sits behind
``clkbuf_balance_127`` (56 ps at SS) and the arrival inputs' registers
behind ``clkbuf_balance_135`` (64 ps at FF), 52 and 42 ps after the mean
from which the port budgets count, which is also what costs the arrival
inputs their hold. Run ``top_port_balance`` moves those leaves to the
registers' mean instead.

The one router marker is a short between ``net9022`` and partition 2's
obstruction on M6, 45 nm inside the partition's left edge. The net's driver
(``rebuffer9024``, a repair buffer) stands in the channel beside the edge,
and its loads lie above and below the partition, so the router climbs to
M7 at the edge, where its via's M6 landing overlaps the obstruction. The
main route, the ECO stage and the route retry all ended on the same marker.
Sign-off's LVS and DRC (on 344 of 1,716 windows) passed, since the
obstruction covers no metal of the partition's at that spot, but its
routing check reads the router's marker. A scratch route retry on this
run's ECO database, with 0.4 um strips of M7 obstruction over the
partitions' side edges, took 45 passes and ended on the same short, now
from 262.224 to 262.571 um on M6, so the climb to M7 does not explain it;
the strips were not committed.

Sign-off's other items pass: IR drop 1.75% (limit 2%), clock slew 41.7 ps,
LVS, DRC on the windows drawn, power, electrical, bench, mutants (the known
survivor ``offset[13]``), coverage and equivalence. The top took 4,098 hold
buffers before the ECO stage (2,952 at the clock tree and 1,146 at global
route) and 100 in it, against 4,958 in all in run ``full_signoff_two``.

The project's own checks on the top: SLVT share 1.21% of 38,824 cells,
channels pass, and the port window fails (427 of 9,151 registers more than
42 ps from the mean of 799.5 ps, the partitions' fill data registers at the
top at +51.4 ps first). Flat timing fails at its first session
(functional, SS: setup -49.5 ps, the partitions' own misses among them,
and hold -14.9 ps), where the target stops. The scan flush through all nine
chains (8,296 shift cycles) and the four-state reset pass.

The ECO top's sign-off equals the frozen top's on every timing, clock and
routing item, since the NACK change adds no path at the partition's pins;
its frozen check passes.

The first global-route pass on the top's clock-tree database
(``scripts/first_pass_congestion.tcl``) overflows 2,908 on 1,145 gcells,
against 1,352 in run ``full_signoff_two``; the stage's route again needed
8 extra passes. Most of the new overflow lies in the spine's top gcell row
under partitions 0 and 1, where commit 850cedd holds the fill port's wait
registers.

.. image:: images/full_signoff_three_first_pass_cts.png

The first global-route pass: red marks the gcells over capacity.

.. image:: images/full_signoff_three_route.png

The routed top (``make pictures``' script on the run's ``7_final.odb``).

Release
-------

Release 1.0 is not tagged on this run. The top's setup improved by 106 ps
and the partition's hold closed, but the top regressed on hold, broke the
port window and the output budget at ``evict_data``, and left a router
marker, so its sign-off fails on items that were clean in run
``full_signoff_two``.
