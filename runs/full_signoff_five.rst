Fifth full sign-off run from an empty build folder
==================================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit
9d0a02c with an empty build folder, on 8 threads (10 in detailed routing),
sign-off on 8 cores and the partition's side chain on 5, from 21:39. It is
the closure's fifth attempt. Against run ``full_signoff_four`` it adds M7
kept out of the gcell columns that a partition's side edge cuts (commit
22de4be), later clocks for the partition's registers that the ECO stage's
sizing leaves short of setup (commit aa7c88b), and route restarts after
DRT-1231 in sessions of their own (commit 9d0a02c). Commit bf7f072 adds a
test of that handling to CI and changes no input of any stage.

The run went through: both levels reached GDS, and every sign-off run,
own check and NACK ECO step ran. Nothing is signed off. The partition and
the ECO partition end SIGNOFF OPEN on setup alone (-5.0 and -5.4 ps). The
top ends SIGNOFF FAIL only because three rows of the pending list that it
read covered nothing any more (the output budget, the port skew and the
router marker at partition 2 now pass); with those rows removed its setup
(-76.6 ps) and hold (-44.0 ps at FF) misses stay open. The ECO top ends the same way
(frozen check 8 of 8 and 25 checks passing), on the frozen top's misses.
The make took 4 hours 54 minutes and ended with exit 2, since the top's
and the ECO top's sign-off steps, the port window and flat timing fail.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, synthesis to global route
     - 21:39
     - 21:50
   * - partition, detailed route (7 passes: 9,381, 1,408, 967, 8, 2, 2 and 0 markers)
     - 21:50
     - 22:20
   * - partition, ECO stage: its route stopped on DRT-1231 at ``b2_window[110]_reg``, which left the route to the next stage
     - 22:20
     - 22:32
   * - partition, route retry in a session of its own (794, 57, 31 and 0 markers), final, GDS, views
     - 22:32
     - 22:43
   * - top, synthesis to global route
     - 22:43
     - 23:04
   * - beside it: partition sign-off, own checks, NACK ECO, ECO sign-off
     - 22:43
     - 23:43
   * - top, detailed route (15 passes: 14,657, 1,999, 1,226, 18, 3, 3, then 1 for eight passes, and 0)
     - 23:04
     - 00:11
   * - top, ECO stage: 1,450 cells added, route of 2,906 nets stopped on DRT-1231 at ``bank_arr_data[24]_reg/SI`` in its third pass
     - 00:11
     - 00:37
   * - top, route retry in a session of its own (3,227, 205, 130, 6, 3, 3 and 0 markers)
     - 00:37
     - 01:03
   * - top, final, GDS
     - 01:03
     - 01:05
   * - top sign-off (drc 35 minutes of it)
     - 01:05
     - 01:40
   * - top's own checks (flat timing stopped at its first session)
     - 01:40
     - 01:51
   * - NACK ECO top, its sign-off; make exit 2 (the sign-off verdicts FAIL, port window and flat timing)
     - 01:51
     - 02:33

Partition
---------

The partition's sign-off and the ECO partition's read SIGNOFF OPEN, on
setup alone, with every other check passing::

    SIGNOFF OPEN sack_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.004958 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 3 of 13396 endpoints miss, by 0.006969 ns in all
    SIGNOFF OPEN sack_bank_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.00537 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 5 of 13404 endpoints miss, by 0.008085 ns in all

Setup went from -24.8 ps on 21 endpoints (run ``full_signoff_four``) to
-5.0 ps on 3, TNS from -86 to -7 ps, as in the scratch trial of run
``bank_setup_skew``: the ECO stage gave 20 registers a later clock (19 in
its first round, ``b2_duplicate_reg`` a second buffer in its second) and
left four whose launched paths have less room than a buffer:
``b2_window[86]`` (-5.4 ps in the stage's timing, 17.4 ps on the paths it
launches), ``[5]`` (-0.4, 10.4 ps), ``[118]`` (-0.1, 9.3 ps) and ``[75]``
(-0.0, 0.9 ps). Sign-off reads ``b2_window[86]`` (-5.0 ps),
``b2_window[5]`` (-1.1 ps) and ``b3_base[23]`` (-0.9 ps, from
``b2_window[0]``). A BUFx2 of the kit's fastest threshold gives about 18
to 21 ps at SS on one clock pin (the Liberty table at 25 ps of input slew
and 0.7 fF, read with ``report_dcalc``), more than these registers' room
less the stage's reserve of 3 ps, so a finer step is needed for them
(a later existing leaf of the same gate, for instance); that was not tried.

Hold passes at every corner (+9.6 ps at FF), with 1,885 hold buffers from
the clock-tree stage's repair, 659 from ``hold_finish`` there (500 and
159 in its two rounds), and 82 in the ECO stage. IR drop 0.60% (limit
1%), SLVT share 3.16% of 28,354 cells, start utilization 54.06%, the scan
flush through the four chains (2,131 shift cycles) and the four-state
reset pass. The mutants pass with the known survivor
(``b3_payload[128]`` stuck at 0). The NACK ECO changed 0.13% of the
partition's instances against the 3% bound.

The ECO stage's route stopped on DRT-1231 at ``b2_window[110]_reg``, one
of the registers that the stage had just given a later clock, so the
stage unwired that register's three nets, wrote its database with the
route unfinished and left the route to the route retry stage (commit
9d0a02c). That stage routed the block in a session of its own to 0
markers in four passes (8 minutes). The later clock's buffer is inserted
at the register's clock pin and then legalized beside it; whether that
neighbour closed the register's pin access was not checked. In the
scratch trial of run ``bank_setup_skew``, before commit 9d0a02c, the same
stop came on the same stage, whose route then started again in the
session it stopped in and ended with 64 markers, which the route retry
cleared.

Top
---

The top's flow ran through to GDS on commit 9d0a02c:

* The first global-route pass on the clock-tree database
  (``scripts/first_pass_congestion.tcl``, run on this run's database after
  the run) overflows 1,805 on 1,021 gcells, against 2,531 in run
  ``full_signoff_four`` and 2,908 in run ``full_signoff_three``; the
  stage's two routes took 7 and 4 extra passes. Most of the overflow is
  horizontal in the spine's top gcell row under partitions 0 and 1 (1,091),
  and 231 is vertical in one column over partition 2 at x = 337 um, where
  the north and south wires cross it on M7; that column was not read
  further.
* At global route the worst setup was -59.1 ps (``fill_ready_reg``, then
  ``rst_n`` of partitions 7 and 3 and ``u_fill.u_wait_gate/ENA``, TNS
  -202 ps) and hold -68.6 ps at FF (TNS -13,126 ps), against -59.0 and
  -67.1 ps in run ``full_signoff_four``. A scratch session on this run's
  global-route database, on the placement's estimates (-61.3 ps, TNS
  -4,916 ps), read every hold endpoint under 10 ps: 250, of which 54 are
  ``arr_data`` into ``u_arrival.port_data`` (-61.3 ps, TNS -2,555 ps), 192
  ``fill_data`` into ``u_fill.port_data`` (-15.4 ps, TNS -2,329 ps), one
  ``arr_valid`` (-25.0 ps), and three register paths of -4.1 ps and less.
  The top's hold is therefore a matter of its input ports' budgets against
  the port registers' clock, as the pending list states for the arrival
  inputs; the fill inputs are new in it.
* Hold buffers: 2,967 at the clock tree, 1,045 at global route, and 1,385
  in the ECO stage (1,352 from the repair, 33 from ``hold_finish``),
  against 2,615, 1,121 and 1,526 in run ``full_signoff_four``.
* The detailed route ended with 0 markers after 15 passes (67 minutes).
* The ECO stage moved 14 clock gates onto earlier taps, added 1,450
  cells, resized 12, removed 19 and routed 2,906 nets. Its route stopped
  in its third pass on DRT-1231 (``bank_arr_data[24]_reg/SI``, a port
  register beside the arrival FIFO), so the stage unwired that register's
  three nets and wrote its database with the route unfinished (commit
  9d0a02c). The route retry stage then routed the block in a session of
  its own to 0 markers in seven passes (26 minutes), with no DRT-1231. In
  run ``full_signoff_four`` the same stage restarted its route four times
  in the session it stopped in and stalled at 3,599 markers.

The top's sign-off ended SIGNOFF FAIL, and only because three rows of
the pending list that the run read covered nothing any more::

    SIGNOFF FAIL sack_cache (not signed off): 24 passed; failed: routing, slack, clocks; open: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record
    fail pending/output_setup/func/*: nothing fails under the pending row sack_cache:slack:output_setup/func/*: remove the row
    fail pending/port_skew/*: nothing fails under the pending row sack_cache:clocks:port_skew/*: remove the row
    fail pending/rules/Short/M6: nothing fails under the pending row sack_cache:routing:rules/Short/M6: remove the row
    fail setup/func/SS: -0.076643 ns (at least 0), fill_valid to fill_ready_reg/D; 5 of 23255 endpoints miss, by 0.1109 ns in all
    fail hold/func/FF: -0.04397 ns (at least 0), arr_data[47] to u_arrival.port_data[47]_reg/D; 55 of 23248 endpoints miss, by 1.941 ns in all
    fail hold/shift/SS: -0.035366 ns (at least 0), rst_n to u_reset.u_core_sync.stage1_reg/D; 9 of 23250 endpoints miss, by 0.05908 ns in all

The output budgets (``evict_data`` missed by 5.7 ps in run
``full_signoff_three``), the port registers' skew (34.4 ps against 42 ps)
and routing (0 router markers; DRC on 344 of 1,716 windows and LVS pass)
now pass. The commit that records this run removes those three rows and
the ECO top's copies of them, and rewrites the setup and hold rows for
this run's figures; with that list, ``signoff run signoff/sack_cache.toml
--only slack,clocks,routing`` on the same databases reads ``OPEN slack 23 of 30 items passed``, with clocks (16 of 16) and routing passing.

* Setup: -76.6 ps at SS on 5 endpoints (TNS -111 ps): ``fill_valid`` into
  ``fill_ready_reg`` (-76.6 ps; the input enters 420 ps after the
  reference register's clock and its path spends 96 ps in one wire buffer,
  ``wire12235``), the scan lockup latches into the scan inputs of
  partitions 3 and 4 in functional mode (-15.9 and -6.2 ps),
  ``u_fill.port_data[168]_reg`` into the fill port's clock gate (-10.4
  ps) and the event merge's ready copy into ``event_chain_data[175]_reg``
  (-1.8 ps). The 42 endpoints of run ``full_signoff_three`` (-29.6 ps)
  pass.
* Hold: -44.0 ps at FF on the 55 arrival inputs, -9.8 ps at SS on 8 of
  them, and -35.4 ps at SS in shift mode at ``rst_n`` into the reset
  synchronizer (-54.0 and -59.7 ps in run ``full_signoff_three``).
* IR drop 1.75% (VDD; VSS 1.68%), clock slew 48.2 ps at TT, 39,086 placed
  cells, 626,926 um of wire, and the outline goal passes (167,265 um2).

The project's own checks on the top: SLVT share 1.24% of 39,086 cells,
channels (widest 11.898 um, spine 42 um, fullest channel 4.4%), the
four-state reset (six control outputs known over 400 cycles after reset)
and the scan flush through all nine chains (8,296 shift cycles, 512 bits
compared on each) pass. The port window fails: 308 of 9,151 registers lie
more than 42 ps from the mean of 821.5 ps at SS, all of them partition
2's port registers (192 fill data and 116 eviction data registers, up to
+53.2 ps), since partition 2's port registers are clocked later (mean
865.3 ps) than the other partitions' (808.9 to 838.0 ps); sign-off's port
window reads the top's own port registers and passes. Flat timing fails
at its first session (functional, SS: setup -76.6 ps, TNS -307.8 ps; hold
-9.8 ps, TNS -23.7 ps), where the make target stops; the other three
sessions were run after the run, in the same clone and build folder
(``make -k flat-timing-func-fast flat-timing-shift-slow
flat-timing-shift-fast``, 02:00 to 02:09, beside the ECO top's
sign-off): functional at FF, setup passes and hold -44.0 ps (TNS -1,941
ps); shift at SS, setup +158.6 ps and hold -27.3 ps (TNS -29.0 ps); shift
at FF, hold -41.0 ps (TNS -1,815 ps). ``make handoff`` was not run on this
run's databases.

NACK threshold ECO
------------------

The ECO partition changed 0.13% of the partition's instances against the
3% bound, and its sign-off passed 27 checks and ended OPEN on setup alone
(-5.4 ps on 5 endpoints, hold +9.5 ps at FF). The ECO top, the frozen top
timed and streamed again on the ECO partition's views, passed its frozen
check (8 of 8) and 25 checks in all, and ended SIGNOFF FAIL on the same
three stale pending rows (its copies of them) and the frozen top's misses
(setup -76.6 ps on 6 endpoints, hold -44.0 ps at FF)::

    SIGNOFF FAIL sack_cache_eco (not signed off): 25 passed; failed: routing, slack, clocks; open: levels; not applicable: lock, antenna, rebuilt, faults, record

With the pending list of the commit that records this run, ``signoff run
signoff/sack_cache_eco.toml --only slack,clocks,routing`` on the same
databases reads ``OPEN slack 23 of 30 items passed``, with clocks (16 of 16)
and routing passing.

.. image:: images/full_signoff_five_first_pass_cts.png

The first global-route pass on this run's clock-tree database: red marks
the gcells over capacity.

.. image:: images/full_signoff_five_top.png

The routed top of this run (``scripts/layout_picture.tcl``, as ``make
pictures`` runs it, on its final database).

Release
-------

Release 1.0 is this run: the annotated tag ``v1.0`` stands on the commit
that records it, whose stage inputs equal those of commit 9d0a02c (the
commits between change CI, the README, the pending list and the records).
The design is not signed off: the README lists what is open with its best
figure. ``make handoff`` was not run on this run's databases.


