Top sign-off run six: fill ready, lockup clocks, reset hold, route fix
=====================================================================

``make signoff-top SIGNOFF_FLAGS=--record`` in a clone of commit 8da4cc3
on 2026-12-24, with run ``full_signoff_five``'s build folder copied in: the
partition's databases, views and sign-off folder and the top's synthesis,
floorplan and grid, whose inputs are the same at 8da4cc3. Make redid the
top from global placement on (the only changed inputs), on 8 threads (10
in detailed routing), sign-off on 8 cores. The first three starts stopped
at global route and were restarted after the commits named below; the
stages they had finished were kept where their inputs did not change.
The NACK ECO top was not run again, and neither was ``make handoff``.

Changes since run ``full_signoff_five``
---------------------------------------

- 04f48f3: ``fill_ready_reg`` held in the spine under its pin
  (``flow/port_seeds.tcl``); the scan lockup latches into the partitions
  clocked on the partitions' clock pins; the reset inputs' shift-mode hold
  repaired on the global routes (``flow/lib/grt_repair.tcl``).
- 6993bb5, 0cebf46, 1adc6aa: the global-route repair's own stops on that
  change (EST-0104 twice, then check_setup reading the synchronizers'
  first stages as unconstrained), each fixed and the stage started again.
- 8da4cc3: a route fix stage (``flow/route_fix.tcl``) between the route
  retry and the final stage. The main route and the route retry both ended
  with one Short between ``net12322`` and ``u_bank6``'s obstruction, an M2
  wire at y = 141.94 um along the partition's top edge (142.04 um); the
  stage routed that net again, globally and in detail, to 0 markers.

Times: global route 04:30 to 04:44, detailed route to 05:55, ECO stage to
06:07 (1,261 cells added, 273 hold buffers and 54 from hold_finish), route
retry to 06:43 (3,010 markers to 1), route fix 07:14 to 07:39, sign-off and
own checks to about 08:45.

Results
-------

Sign-off verdict::

    SIGNOFF FAIL sack_cache (not signed off): 26 passed; failed: levels; open: slack

``levels`` fails with ``no run of its own has judged this GDS``: the
partition's sign-off folder in this clone came from run five's clone, and
no partition run was made here. It is an effect of how this run was set up,
not a design figure; a whole ``make signoff`` runs the partition's
sign-off first. Every other check passes except slack (routing, DRC, LVS,
clocks, electrical, IR, mutants, coverage among them).

Slack (sign-off, against run ``full_signoff_five``):

.. list-table::
   :header-rows: 1

   * - item
     - run five
     - run six
   * - setup, functional, SS
     - -76.6 ps (fill_valid into fill_ready_reg; lockups -15.9)
     - -3.7 ps on 2 endpoints: ``u_fill.u_wait_gate/ENA`` from
       ``u_fill.port_data[177]_reg``, and ``u_evict_port.g_spare.g_entry[1].u_gate/ENA`` (-0.02 ps)
   * - hold, functional, SS / TT / FF
     - -9.8 / not listed / -44.0 ps
     - +4.9 / -22.2 (55 endpoints) / -38.8 ps (56), all arrival inputs
   * - hold, shift, SS
     - -35.4 ps (rst_n)
     - +4.9 ps (rst_n passes)
   * - fill_valid into fill_ready_reg, SS
     - -76.6 ps
     - passes; at TT +85.1 ps
   * - port skew / clock slew
     - 34.4 ps / 48.2 ps
     - 38.2 ps / 42.3 ps
   * - static IR drop
     - 1.75%
     - not a design figure (see below)

The IR check passed with ``ir_drop_pct`` 0.57%, a third of run five's
1.75% on the same floorplan, grid and partition views. The run's report was
not kept, so the power that the check used cannot be stated. The run had no
partition sign-off of its own on the same GDS (the levels check failed for
that reason), and at the top each partition counts with its own run's
power (8 x 28.9 mW in the partition's sign-off, of about 242 mW in run five), so the figure most
likely left the partitions' power out. It is not quoted anywhere as the
top's drop.

At global route setup read -14.2 ps (-59.1 in run five) and hold -59.8 ps
(-68.6). Hold buffers: 3,109 at the clock tree, 1,093 at global route, 327
in the ECO stage (4,529; 5,397 in run five).

Own checks: SLVT share 1.19% of 39,132 cells, scan flush through all nine
chains (8,296 cycles) and the four-state reset pass. The port window fails
on 14 of 9,151 registers (308 in run five), up to 44.2 ps from the mean of
835.5 ps, partition 2's fill data pin registers and one of partition 4's.
Flat timing now runs all four sessions: functional SS setup -12.2 ps (TNS
-88.5 ps) and hold +3.2 ps; functional FF hold -38.8 ps; shift SS passes
(hold +17.2 ps); shift FF hold -32.1 ps.

The arrival inputs' hold
------------------------

On run five's routed top, ``arr_data[47]`` into its port register read
(own session, one corner loaded) -32.9 ps of hold at FF with +17.2 ps of
setup at SS. At FF the budget's reference register was clocked at 469.8 ps
(early) and the port register at 545.8 ps (late), and the path's three
BUFx2 and its input buffer gave 56.7 ps; at SS the same cells gave 139 ps,
2.45 times as much with the derates. 33 ps more at FF would cost about
80 ps at SS against 17 ps of room, so buffers cannot meet both. About half
of the clock difference is the 5% derate on each side of some 500 ps of
insertion that the reference path shares with the port register only in
the clock port's two wire buffers (the timer gives a reference pin no
reconvergence credit). On run six's tree the builder's delay chains (13
buffers at the registers' root, 10 or 11 before most gates) put the other
groups 45 to 156 ps after the partitions' registers; trimming them to the
partitions in a session on that tree lowered the balance target from 839.6
to 804.8 ps, too little alone. The insertion would have to fall by about
200 ps at FF: a trunk that reaches the partitions' clock pins early and a
partition tree with less insertion. Neither was built.
