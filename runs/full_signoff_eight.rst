Eighth full sign-off run: the top on the reset mends, from global route
=======================================================================

The run signs off both levels on the RTL of commit 605b2a5 and the
shift-mode constraints that time every scan register, with the top's
global-route stage of commit ce518c1 (slew and long-wire repair after its
last route).

``make signoff SIGNOFF_FLAGS=--record`` started at 23:51 on 2026-12-24 at
commit 1c3e934, in the clone and build folder of run
``full_signoff_seven``, on 8 threads (10 in detailed routing), sign-off on
8 cores and the partition's side chain on 5. The flow checks each stage's
inputs by content: between commits fc6afa1 (run seven) and 1c3e934 only
the top's global-route hook and records changed, so the partition's
stages, its views, the NACK ECO partition and the top's synthesis to clock
tree were run seven's databases, and the top ran again from its global
route. The partition's sign-off, own checks and ECO partition's sign-off
ran again beside the top, as ``make signoff`` does.

The partition's and the ECO partition's sign-off ended SIGNOFF OPEN on
setup alone, as in run seven. The top was laid out to 0 router markers and
signed off in every check but DRC, which had not ended after 73 minutes
when the session had to land (05:44); the run was stopped there, with the
top's and the ECO top's DRC unfinished and no verdict line printed. The
checks that ended give the top's verdict as FAIL whatever DRC reads:
hold at SS and the port skew failed with no pending row. The top's own
checks (``make`` steps after its sign-off) did not run.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - top, global route (its inputs unchanged up to the clock tree)
     - 23:51
     - 00:24
   * - beside it: partition sign-off, own checks, ECO partition sign-off
     - 23:51
     - 01:10
   * - top, detailed route (7 passes: 15,322, 2,131, 1,548, 40, 4, 4 and
       0 markers)
     - 00:24
     - 02:53
   * - top, ECO stage: 1,159 cells added, route of 2,367 nets stopped on
       DRT-1231 at ``bank_fill_data[101]_reg/SI`` after its first pass
       (3,185 markers, then 254)
     - 02:53
     - 03:42
   * - top, route retry in a session of its own (3,187, 254, 185, 3, 1, 1 and 0 markers)
     - 03:42
     - 04:27
   * - top, route fix stage, final, GDS
     - 04:27
     - 04:31
   * - top sign-off
     - 04:31
     - stopped at 05:44 in DRC
   * - beside it: the NACK ECO top (``make eco-sack_cache``) and its
       sign-off
     - 04:36
     - stopped at 05:44 in DRC

Beside the run ran the trial ``bank_capture_vt`` on 4 threads
(``runs/bank_capture_vt.rst``), short timing sessions on this run's
global-route database, and two CI checks on clean clones (commits 1c3e934
and 162fbdd, 4 to 5 cores each, both passing), so the top's stages ran on
a loaded machine.

Partition
---------

The partition's and the ECO partition's databases are run
``full_signoff_seven``'s, and their sign-off gave the same figures::

    SIGNOFF OPEN sack_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.004958 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 3 of 13396 endpoints miss, by 0.006969 ns in all
    SIGNOFF OPEN sack_bank_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.00537 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 5 of 13404 endpoints miss, by 0.008085 ns in all

Its own checks pass as in run seven: SLVT share 3.16% of 28,354 cells,
start utilization 54.06%, the scan flush through four chains and the
four-state reset.

Top: global route
-----------------

The stage's figures up to its last route equal run seven's (1,084 hold
buffers, 437 long-wire buffers, two rounds of extra iterations and no
overflow at the end). The repair after the last route then buffered 397
nets (471 buffers: 93 slew violations and 395 long wires), and the
incremental route ended with no overflow. The stage's final report read
-112.6 ps of setup (TNS -7,455 ps) and -87.8 ps of hold, against -144.0 ps
and -83.4 ps in run seven.

A session on this database (global route again on 4 threads, which gave
-95.7 ps, TNS -1,160 ps) read the worst paths and the places of their
cells:

* ``scan_out[0]`` (-95.7 ps): the chain's last register,
  ``u_registers.counter[119]_reg`` at about (252, 146) um, is the core-clock
  flop nearest the port (145.8 um, the placement stage's figure). Its wire
  ran west to the channel at x = 130 um, down it, and back east along the
  south edge to the pin at (256.9, 0) um, through five wire buffers (420
  ps), instead of down the centre channel.
* ``fill_valid`` into ``fill_ready_reg`` (-78.9 ps) and into
  ``u_fill.port_valid_reg`` (-44.6 ps): the pin stands at the west end of
  the fill group, (128.4, 326.1) um, and the fill port's logic in the
  spine at about (252, 190) um, so the input crosses 127 um westward as
  well as down to the spine: 170 ps of wire through four buffers. Run
  seven's record read the register's clock as 110 ps before the budget's
  reference; on the clock tree's database both lie about 825 ps from the
  clock port at nominal delays, and the gap is the 5% derate, which reads
  the capture clock early and the reference's late on two trees that part
  at the port buffer, about 80 ps over that insertion.
* ``event_chain_data[187]`` and its neighbours (-43.0 ps and less): a skid
  buffer's valid flag into the event chain through a buffer that drives
  96 loads (86 ps of wire to the farthest).

Commit 162fbdd moves ``fill_valid`` beside ``fill_ready`` at the centre
channel, for the next run of the top; it has not run.

Top: detailed route and ECO stage
---------------------------------

The detailed route ended with 0 markers after 7 passes in 2 hours 29
minutes (run five: 15 passes, 67 minutes). The ECO stage read, on the
route's extraction with the test controls free (the flow's own view,
which times ``scan_en`` into the partitions in a core cycle)::

    eco: before
    worst slack max -450.40
    tns max -13255.85
    worst slack min -69.10
    tns min -5967.59

With the test controls held at 0 for the setup repair, the sizing resized
30 cells and ended at -42.8 ps on 2 endpoints (``fill_ready_reg/D``
worst). The clock advance moved 4 of the event merge's gates onto earlier
taps (their registers had been 29 to 32 ps late) and removed 5 cells of
the branches left empty. Hold repair inserted 355 buffers and the hold
finish rounds more on the arrival inputs (``u_arrival.port_data[53]`` at
-69.1 ps of hold with 77.1 ps of setup before them).

The route retry routed the block in a session of its own to 0 markers in
seven passes; the route fix stage had nothing to mend, and the final
stage and GDS followed. The final stage's report (the flow's view, with
the test controls free) read -435.2 ps of setup and -53.3 ps of hold.

Top: sign-off
-------------

Every check but DRC ended; 23 passed (design, size, structure, equiv,
bench, coverage, crossings, mutants, gatesim, rtl, placement, grid,
parasitics, electrical, corners, lvs, macros, power, exceptions,
constrained, sdc, ir, routing among them), and two failed: slack and
clocks.

Sign-off's slack items (23 of 30 passed)::

    fail hold/func/SS: -0.020916 ns (at least 0), arr_data[30] to u_arrival.port_data[30]_reg/D; 27 of 23249 endpoints miss, by 0.2887 ns in all
    fail hold/shift/SS: -0.020916 ns (at least 0), arr_data[30] to u_arrival.port_data[30]_reg/D; 27 of 23331 endpoints miss, by 0.2887 ns in all
    fail setup/func/SS: -0.046337 ns (at least 0), u_event_merge1.g_input[1].u_skid.g_pin_copy.ready_pin_reg/QN to event_chain_data[6]_reg/D; 82 of 23254 endpoints miss, by 1.208 ns in all
    fail hold/func/TT: -0.044483 ns (at least 0), arr_data[43] to u_arrival.port_data[43]_reg/D; 55 of 23249 endpoints miss, by 1.637 ns in all
    fail hold/func/FF: -0.0547 ns (at least 0), arr_data[43] to u_arrival.port_data[43]_reg/D; 55 of 23249 endpoints miss, by 2.405 ns in all
    fail hold/shift/TT: -0.044483 ns (at least 0), arr_data[43] to u_arrival.port_data[43]_reg/D; 55 of 23331 endpoints miss, by 1.637 ns in all
    fail hold/shift/FF: -0.0547 ns (at least 0), arr_data[43] to u_arrival.port_data[43]_reg/D; 56 of 23331 endpoints miss, by 2.41 ns in all

and its clock items (13 of 16 passed)::

    fail port_skew/func/SS/clk: 0.052261 ns (at most 0.042), arr_credit_reg/CLK at 0.8351, mean 0.7829; 36 of 851 port registers over
    fail port_skew/func/TT/clk: 0.048171 ns (at most 0.042), arr_credit_reg/CLK at 0.6494, mean 0.6013; 35 of 851 port registers over
    fail port_skew/func/FF/clk: 0.045257 ns (at most 0.042), arr_credit_reg/CLK at 0.5453, mean 0.5; 33 of 851 port registers over

Hold at SS (both modes) and the port skew had no pending row, because run
``top_signoff_six`` had passed them (+4.9 ps and 38.2 ps), so the top's
verdict is FAIL. The pending list now keys every failing item of this
run by check, mode and corner with its figure; no sign-off has run on it
since.

* Setup: the worst path launches at
  ``u_event_merge1.g_input[1].u_skid.g_pin_copy.ready_pin_reg`` (clocked
  at 854 ps on the register tree, late derate) and reaches
  ``event_chain_data[6]_reg`` (behind the event merge's output gate on the
  other tree) through a select net of 71 loads (``load_slew13664``, 159 ps
  into its farthest AO222) and an OR2 with 179 ps of slew at the register.
  The next endpoints are further event chain registers (-37.1, -34.4,
  -30.3 ps) and ``evict_column_data[370]_reg`` (-32.6 ps). ``scan_out[0]``
  and the fill inputs, the worst at global route, are met.
* Hold: the arrival inputs, as in every run since ``full_signoff_two``;
  the ECO stage's hold finish left them 53 to 56 ps short at FF with about
  40 ps of setup at SS, where it stops.
* Static IR drop: 1.75% on VDD and 1.68% on VSS, with each partition
  counted at the 28.9 mW of its own run (sign-off's note), the same as run
  ``full_signoff_five``.

NACK threshold ECO top
----------------------

``make eco-sack_cache`` ran the top's final stage again from this run's
routed database with the ECO partition's views, and its sign-off read:

every check but DRC ended; slack and clocks failed on the frozen top's
items (the port skew figures equal the frozen top's), the rest passed.

Its slack items are the frozen top's paths: setup -46.3 ps on 85
endpoints (TNS -1,305 ps), and hold -54.7 ps at FF, -44.5 ps at TT and
-20.9 ps at SS in both modes.

How the run was driven
----------------------

To fit the session, two side scripts drove parts of ``make signoff``'s
last chain with its own targets: once the top's sign-off had started,
``make eco-sack_cache`` and ``make signoff-run-sack_cache_eco
SIGNOFF_FLAGS=--record SIGNOFF_CORES=5`` ran beside it. A first start of
that script went off too early, at 04:23, because its trigger (a process
named for the top's configuration) matched the CI check's coverage run:
``make eco-sack_cache`` stopped on the missing route-fix database and the
ECO sign-off read SIGNOFF FAIL with every check unable to find its files;
its record step changed only the clone's uncommitted sign-off table,
which was not copied, and the second start at 04:36 ran both again.
The top's own checks (SLVT share, utilization, channels, port window,
flat timing, scan flush, four-state reset) and ``make handoff`` did not
run on this run's databases, so the pending rows ``port-window`` and
``flat-timing/*`` still name run ``top_signoff_six``.

.. image:: images/full_signoff_eight_top.png

The top's routed database of this run (``scripts/layout_picture.tcl``).
