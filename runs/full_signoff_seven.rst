Seventh full sign-off run: the reset mends and the shift-mode constraints
=========================================================================

The run lays out and signs off both levels with the RTL of commit 605b2a5
(the AHB-Lite slave leaves a fabric reset at the first ``hclk`` edge after
``hresetn`` rises, and the core's read word has no reset) and with
shift-mode constraints that hold ``scan_en`` at the scan flops' SE pins, so
that the clock gates pass the clock and every scan register is timed.

In a fresh clone with an empty build folder, ``make sack_bank-final``
started at commit 903ed44 at 18:09 (the checkout moved on to commits
605b2a5, e4aa00a and fc6afa1 while it ran, none of which changes a
partition input), and ``make signoff SIGNOFF_FLAGS=--record``
followed in the same build folder at commit fc6afa1 once it had ended
(20:10), on 8 threads (10 in detailed routing), sign-off on 8 cores and the
partition's side chain on 5. The partition's inputs are the same at both
commits: between them only the top's RTL, the shift-mode constraints, the
top's route and ECO settings, the top's sign-off configurations, the
documents and the bench changed. ``make signoff`` checked the partition's
stages by content and ran none of them again. The top's synthesis ran
beside the partition's last stages with ``make sack_cache-synth``.

The partition's sign-off and the NACK ECO partition's ended SIGNOFF OPEN on
setup alone. The top's detailed route was stopped at 22:39 in its
second pass, because the top could not have reached sign-off before the
session had to land, so the top was neither routed nor signed off in this
run.

Times
-----

.. list-table::
   :header-rows: 1

   * - step
     - from
     - to
   * - partition, synthesis to global route
     - 18:09
     - 18:28
   * - partition, detailed route (0 markers)
     - 18:28
     - 19:26
   * - partition, ECO stage, route retry (31 markers to 0), final, GDS
     - 19:26
     - 20:10
   * - top, synthesis (beside the partition's ECO stage)
     - 19:34
     - 19:35
   * - ``make signoff``: partition's views
     - 20:10
     - 20:13
   * - top, floorplan to global route
     - 20:13
     - 21:08
   * - beside it: partition sign-off, own checks, NACK ECO, ECO sign-off
     - 20:13
     - 22:20
   * - top, detailed route (first pass 15,880 markers; stopped in
       the second, at 8,163 markers 60% through it)
     - 21:08
     - 22:39

The partition's detailed route took 58 minutes against 30 in run
``full_signoff_five`` on the same database and threads. The machine also
ran the bench's directed tests and mutants (3 cores) and two short timing
sessions beside it, so the stages of this run are slower than run five's.

Partition
---------

The partition's databases are run ``full_signoff_five``'s: the same
inputs gave the same figures at every stage. Its sign-off::

    SIGNOFF OPEN sack_bank (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.004958 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 3 of 13396 endpoints miss, by 0.006969 ns in all
    SIGNOFF OPEN sack_bank_eco (not signed off): 27 passed; open: slack; not applicable: lock, antenna, rebuilt, levels, faults, record
    fail setup/func/SS: -0.00537 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[86]_reg/D; 5 of 13404 endpoints miss, by 0.008085 ns in all

With the new shift-mode constraints, shift mode times the clock gates'
test enables from ``scan_en`` (setup +4.59 ps at SS, for example
``scan_en`` to ``u_arrival_fifo.g_entry[7].u_gate/SE``), and hold in shift
mode passes at every corner, as in functional mode:

.. list-table::
   :header-rows: 1

   * - item
     - SS
     - TT
     - FF
   * - hold, shift mode
     - +26.9 ps
     - +16.7 ps
     - +9.6 ps
   * - hold, functional mode
     - +26.9 ps
     - +16.7 ps
     - +9.6 ps
   * - timed endpoints (sign-off's figure)
     - 27,447
     -
     - (27,406 in run five)

The 41 added endpoints are the clock gates' test enables. Sign-off's own
timing had reached the gated registers before too: its timed endpoints
grew by the gates alone, and its hold figures did not change. The
project's flat sessions read the same SDC, and on the partition's placed
database a gated register's SI pin went from "No paths found" to timed
(+40.8 ps), with check_setup's unconstrained endpoints from 11,904 lines to
none.

The other figures equal run five's: IR drop 0.60% (VSS; VDD 0.57%) on
28.9 mW at TT from the bench's ``test=workload`` (26.4 mW of it in the
SRAMs), clock slew 25.7 ps, port skew 22.2 ps, SLVT share 3.16% of 28,354
cells, start utilization 54.06%, the scan flush through the four chains
(2,131 shift cycles) and the four-state reset pass. The early sign-off runs
(``--early``) of both levels pass their sdc, constrained and exceptions
checks with the new files (the top's on this run's global-route database:
47,258 timed endpoints, 14 exceptions).

Top
---

* Synthesis: 27,709 cells.
* After the clock tree, the stage's report read -311.8 ps of setup at SS,
  ``scan_en`` into ``u_bank2``: the flow times the scan enable's tree in a
  core cycle, and the tree is buffered at global route. 2,851 hold
  buffers at the tree.
* Global route: two rounds of extra iterations, no overflow at the end;
  1,084 hold buffers and 437 long-wire buffers. Its final timing read
  -144.0 ps of setup (TNS -8,231 ps) and -83.4 ps of hold. The worst setup
  paths end at the spare eviction entries (``u_evict_port.g_spare.entry[296]``
  and ``[104]``), whose data net from ``place5885`` carries 58.8 fF and
  reaches 994 ps of slew at the register after the stage's last route,
  against -40.4 ps in the stage's repair just before that route. Run
  ``top_signoff_six`` read -14.2 ps there. The worst slews lie on nets
  between the north strip (y about 320 um) and the spine (y about 182 um):
  ``net5885`` from ``place5885`` in the spine to the two spare entries at
  the north edge (141 um apart), and ``net6214`` from ``place6214`` at the
  north edge to the inverter before ``u_fill.wait_data[102]_reg`` in the
  spine (137 um, 1,249 ps of slew). On the placement's estimate each is
  shorter than the 150 um wire limit, so the repair left them unbuffered,
  and their routes run round the partitions through the channels. A slew
  repair on the global routes' parasitics after the stage's last route
  would see them; it was not tried. The ECO stage's slew repair comes
  after the detailed route, and whether it would have mended these nets
  was not seen.
* Detailed route: the first pass took 44 minutes and ended at 15,880
  markers (14,657 in run five). The second read 8,163 markers 60% through
  it, 34 minutes in, when the run was stopped.

Trial: slew repair after the global-route stage's last route
-------------------------------------------------------------

A session on the top's global-route database of this run routed it again
as the stage's last route does, and then ran the stage's slew and
long-wire repair on those routes, with an incremental route that had to
end with no overflow (it did). On 4 threads, the route gave slightly other
figures than the stage's own report:

.. list-table::
   :header-rows: 1

   * - figure
     - before the repair
     - after
   * - setup, SS
     - -125.0 ps (TNS -7,776 ps)
     - -95.5 ps (TNS -3,315 ps)
   * - hold, FF
     - -73.5 ps
     - -73.5 ps (TNS -6,106 ps)
   * - slew and capacitance report
     - 141 lines
     - 7 lines
   * - buffers
     -
     - 471 in 396 nets (98 slew violations, 391 long wires)

The worst setup endpoints after it were ``scan_out[0]`` (-95.5 ps),
``fill_ready_reg`` (-83.9 ps), ``event_chain_data[179]_reg`` (-78.1 ps) and
``u_bank7/fill_data[107]`` (-60.5 ps), each of them well behind run
``top_signoff_six``'s -14.2 ps at the same stage, so the repair alone does
not explain this run's top. Their paths, read in a second such session:

* ``scan_out[0]`` in functional mode comes from
  ``u_registers.counter[119]_reg``, the chain's last register, through four
  wire buffers (about 330 ps) to the south pins.
* ``fill_valid`` into ``fill_ready_reg``: the register's clock arrives at
  777.1 ps, 110 ps before the budget's reference register (887.4 ps), and
  the input's wire buffers take 156 ps.
* ``event_chain_data[179]_reg``: a skid buffer's valid flag into the event
  chain, through a net of 38 loads and an OR3 with 192 ps of slew at the
  register, captured at 801.6 ps against a launch at 894.7 ps. Commit ce518c1 adds the repair to the top's
global-route stage; it has not run in a whole flow.

Not done
--------

* The top's detailed route, ECO stage, sign-off, own checks and the NACK
  ECO's top. The top's setup at global route (-144.0 ps against -14.2 ps
  in run ``top_signoff_six``) was not traced further than the nets above.
* The flat timing of both levels with the new shift-mode constraints,
  which needs the top's routed database.

.. image:: images/full_signoff_seven_bank.png

The partition's routed database (``make pictures`` view, from this run).
