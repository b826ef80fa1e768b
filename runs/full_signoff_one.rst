Full sign-off run from an empty build folder
============================================

``make signoff`` ran once in a fresh clone of commit 0ccc27f with an empty
build folder, on 8 threads (10 in detailed routing) and sign-off on 8 cores,
from 18:02 to 22:24 (4 hours 21 minutes of wall time). That commit's ``make signoff`` ran its steps one
after the other: both levels to GDS, both whole sign-off runs, the own
checks, then the NACK threshold ECO's partition and top and their two
sign-off runs. It is the first time the whole target has run in one go.
The partition's scan grouping (run ``bank_scan_groups``) and the eviction
port's stage (run ``top_evict_trials``) came later and are not in it.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, synthesis to global route
     - 18:02
     - 18:11
   * - partition, detailed route (5 passes, 21.5 minutes), final, views
     - 18:11
     - 18:37
   * - top, synthesis to global route
     - 18:37
     - 18:53
   * - top, detailed route (6 passes, 63 minutes)
     - 18:53
     - 19:59
   * - top, timing ECO stage (route of 1,610 nets, 6 passes), final, GDS
     - 19:59
     - 20:28
   * - sign-off of the partition, then of the top
     - 20:28
     - 21:11
   * - own checks of both levels
     - 21:11
     - about 21:25
   * - NACK ECO partition and top
     - about 21:25
     - 21:42
   * - sign-off of the ECO partition, then of the ECO top
     - 21:42
     - 22:24

Every figure of the partition and of the top's stages up to the detailed
route equals runs ``bank_fifth_route`` and ``top_fourth_run``: the
partition's routes ended after 9,097, 1,140, 882, 42 and 0 markers, and the
top's after 16,994, 2,785, 2,154, 111, 14, 7 and 0, with the first
global-route pass of the top at 1,097 overflow again.

.. image:: images/full_signoff_one_first_pass_cts.png

The first global-route pass on the top's clock-tree database of this run.

Results
-------

Both levels end SIGNOFF OPEN, so nothing is signed off::

    SIGNOFF OPEN sack_bank (not signed off): 27 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN sack_cache (not signed off): 27 passed; open: slack, levels; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check has nothing to compare in a clone outside the project's
folder, as in CI. The top's open items::

    fail setup/func/SS: -0.036153 ns (at least 0), g_evict_column[3].u_evict_merge.out_valid_reg/QN to u_evict_port.g_spare.entry[208]_reg/D; 49 of 21569 endpoints miss
    fail hold/func/FF: -0.025898 ns (at least 0), arr_data[53] to u_arrival.port_data[53]_reg/D; 100 of 21562 endpoints miss
    fail hold/shift/FF: -0.032455 ns (at least 0), rst_n to u_reset.u_core_sync.stage1_reg/D; 103 of 21564 endpoints miss

The ECO stage's repair of the reset inputs' shift-mode hold (commit bf648c8)
ran for the first time here and did not take: it found 59 endpoints, added
two buffers and left ``u_reset.u_core_sync.stage1_reg/D`` at -36.6 ps in its
own timing (``7_eco.log``)::

    0 |       0 |       0 |            0 |    +0.0% | -36.560 | -919.785 | u_reset.u_core_sync.stage1_reg/D
    final |       0 |       2 |            0 |    +0.0% | -36.560 | -910.291 | u_reset.u_core_sync.stage1_reg/D

The resizer's hold repair stops short in the same way on the partition's
SRAM write data and fill inputs (run ``bank_scan_groups``), and a scratch
repair with ``-allow_setup_violations`` stopped at the same figure, so its
setup check is not what stops it. The cause is open.

The own checks:

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - SLVT share
     - pass, 2.67% of 31,584 cells
     - pass, 1.30% of 38,271 cells
   * - utilization
     - pass, 54.06% at the start
     - figures only, 79.80% of the core
   * - channels
     -
     - pass
   * - port window
     -
     - fail, 44 of 9,143 registers more than 42 ps from the mean of 816.8 ps
   * - flat timing
     -
     - fail in functional mode at SS (setup -53.7 ps, hold -5.0 ps), where the target stops
   * - scan flush
     - pass, 2,131 shift cycles
     - fail: Verilator's hierarchical build exited with 2 after linking ``sim``
   * - four-state reset
     - pass, 15 control outputs over 400 cycles
     - pass, 6 control outputs over 400 cycles

The top's scan flush passed in run ``top_eco_two`` on the same flow. Its
build stopped here on a sub-make of Verilator's hierarchical build with no
other message in the log. Run again alone on the same netlists
(``make scan-flush-sack_cache`` in the same clone after the run), it built
and passed::

    scan flush: PASS after 8190 shift cycles
    scan flush sack_cache: PASS

So the build fails now and then while other work loads the machine, and the
cause inside Verilator's hierarchical build was not found.

NACK threshold ECO
------------------

The ECO routed 37 cells into the frozen partition, 0.12% of its 31,588
instances against the 3% bound, and the top was timed and streamed again on
the ECO partition's views::

    SIGNOFF OPEN sack_bank_eco (not signed off): 28 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF FAIL sack_cache_eco (not signed off): 27 passed; failed: record; open: slack, levels; not applicable: lock, antenna, rebuilt, faults

The ECO top's frozen check now passes against the frozen top's DEF (commit
bf648c8). Its record check failed because ``runs/signoff.csv`` had no row
for the configuration yet, since its only earlier run had ended SIGNOFF
FAIL. Run again on the same databases with ``signoff run
signoff/sack_cache_eco.toml --record`` after the run, it wrote its 17
figures to ``runs/signoff.csv`` and ended::

    SIGNOFF OPEN sack_cache_eco (not signed off): 27 passed; open: slack, levels; not applicable: lock, antenna, rebuilt, faults, record
