Second full sign-off run from an empty build folder
===================================================

``make signoff SIGNOFF_FLAGS=--record`` ran once in a fresh clone of commit
8d7747c with an empty build folder, on 8 threads (10 in detailed routing),
sign-off on 8 cores and the partition's side chain on 5, from 23:22 to
03:44 (4 hours 22 minutes of wall time). It is the second of the closure's three attempts and the
first run of ``make signoff`` in its parallel form (commit b17c15e): the
partition's sign-off, own checks, NACK threshold ECO and ECO sign-off ran
beside the top's flow. It is the first routed top of the eviction port's
stage (commit 72d125d) with the port's entries held over their pins
(commits 9037ab7 and 626f87c), and the first full run of the partition with
its scan chains grouped by clock (commit 1834264). Scratch trials of this
session on 4 threads ran beside it (runs ``hold_finish`` and
``top_select_trial``), so its stages ran slower than the first run's.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, synthesis to global route
     - 23:22
     - 23:31
   * - partition, detailed route (6 passes), final, GDS, views
     - 23:31
     - about 00:00
   * - top, synthesis to global route
     - 00:00
     - 00:19
   * - beside it: partition sign-off, own checks, NACK ECO, ECO sign-off
     - about 00:00
     - about 01:20
   * - top, detailed route (23 passes, 74 minutes; 14,666, 2,162, 1,570, 24 and then 1 to 5 markers until the last)
     - 00:19
     - 01:33
   * - top, timing ECO stage (route of 3,057 nets), final, GDS
     - 01:33
     - 02:31
   * - top sign-off (drc 30 minutes of it)
     - 02:31
     - 03:02
   * - top's own checks, NACK ECO top, its sign-off
     - 03:02
     - 03:44

Results
-------

Both levels and the ECO partition end SIGNOFF OPEN, so nothing is signed
off::

    SIGNOFF OPEN sack_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sack_bank_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN sack_cache (not signed off): 26 passed; open: slack, levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN sack_cache_eco (not signed off): 27 passed; open: slack, levels; not applicable: lock, antenna, rebuilt, faults, record

With ``--record`` the record check writes each run's figures to
``runs/signoff.csv`` instead of comparing them, so it is not applicable
here; the lock check has nothing to compare in a clone outside the
project's folder, as in CI. ``make signoff`` itself exits with an error,
since the top's port window and flat timing fail (below). The ECO top's
frozen check passes (8 items) and its slack items equal the frozen top's,
since the NACK change adds no path at the partition's pins.

Partition: every figure equals run ``bank_scan_groups`` (setup -52.5 ps at
SS on 258 endpoints, the meta SRAMs' reads into B2; hold -4.8 ps at FF on
59 endpoints, the fill inputs' pin registers; 1,887 hold buffers; routes of
9,433, 1,338, 917, 24, 9, 9 and 0 markers). The NACK ECO changed 0.13% of
its instances against the 3% bound, and its partition ends with -52.7 and
-4.8 ps.

The top's open items::

    fail setup/func/SS: -0.13584 ns (at least 0), u_evict_port.g_input[0].u_skid.count[0]_reg/QN to u_evict_port.g_spare.entry[279]_reg/D; 245 of 23125 endpoints miss
    fail hold/func/FF: -0.039582 ns (at least 0), arr_data[0] to u_arrival.port_data[0]_reg/D; 55 of 23118 endpoints miss
    fail hold/func/TT: -0.027148 ns, arr_data[53] to u_arrival.port_data[53]_reg/D; 55 endpoints
    fail hold/func/SS: -0.003019 ns, arr_valid to u_arrival.port_valid_reg/D; 8 endpoints
    fail hold/shift/TT: -0.028667 ns, rst_n to u_reset.u_core_sync.stage1_reg/D; 56 endpoints
    fail hold/shift/FF: -0.039582 ns, arr_data[0] to u_arrival.port_data[0]_reg/D; 58 endpoints

Against run ``full_signoff_one`` (the RTL before the stage) the top's setup
went from -36.2 to -135.8 ps. The eviction port's stage moved the worst
path from the columns' merge registers to the staged skid buffers' counts,
through the round robin and the select lines' buffer tree to all 192 bits,
and up to the port entries in the north strip (run ``top_select_trial``
gives the path at global route: -92.5 ps, 211 ps in the select's buffer
tree, launch clock 886.6 ps against 754.9 ps at the port entries). The
stage's premise, that a select starting at registers beside the centre
merge would fit, did not hold. Commit 8add08c moves the select itself into
registers (eight copies along the word), which takes the same path to
+105.9 ps at global route on estimates.

Hold at FF on the arrival inputs went from -25.9 to -39.6 ps, and the top
took 4,958 hold buffers (2,737 at the clock tree, 1,110 at global route,
1,111 in the ECO stage) against 2,724. In shift mode ``rst_n`` misses by
28.7 ps at TT against 33.6 ps; the stage's shift repair again added two
buffers (``7_eco.log``; both of its hold repairs end at -39.0 ps on the
arrival inputs in its own timing).

The top's ECO stage routed 3,057 nets, stopped once on ``DRT-1231`` (retried
by the stage) and then went 6,560 markers and 171 in each of its last
passes, as the partition's stage did in run ``hold_finish``. Sign-off's
routing and DRC still pass: its DRC ran the deck on 344 of the die's 1,716
windows, so markers outside those windows were not read. The route retry
stage of commit 25893e6 routes such markers' nets again in a session of its
own.

The own checks of the top: SLVT share passes (3.32% of 39,676 cells),
utilization 80.11% of the core (figures only), channels pass, the scan flush
through all nine chains passes (8,287 shift cycles; it built this time), and
the four-state reset passes. The port window fails (172 of 9,151 registers
more than 42 ps from the mean of 832.0 ps at SS, the partitions' fill and
arrival pin registers 52.3 ps early among them), and flat timing fails at
its first session (functional, SS: setup -135.8 ps, hold -3.0 ps), where
the target stops. The partition's own checks pass (SLVT 3.12%,
utilization, scan flush, four-state reset).

The first global-route pass on the top's clock-tree database
(``scripts/first_pass_congestion.tcl``) overflows 1,352 on 1,039 gcells, as
trial 5 of run ``top_evict_trials`` did; the stage's global route needed 4
extra passes in each of its two routes.

.. image:: images/full_signoff_two_first_pass_cts.png

The first global-route pass: red marks the gcells over capacity.

.. image:: images/full_signoff_two_route.png

The routed top (``make pictures``' script on the run's ``7_final.odb``).
