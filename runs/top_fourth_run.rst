Top: fourth run, to sign-off on the final partition views
==========================================================

The top was built from synthesis with ``make sack_cache-final`` on the RTL
of commit dbabfae (port merges with two entries) and on the views of the
partition of run ``bank_fifth_route``, written from its routed database.
Synthesis, floorplan, placement and the clock tree ran once (commit
920f485). The global-route stage stopped, was changed, and ran again from
the clock tree's database (commit f45f0a0). Detailed routing ran on 10
threads, beside a probe of the partition's ECO routes on 4.

Global route
------------

The stage first stopped in the incremental route that follows the repair's
397 wire buffers, although the full route before it had ended with no
overflow after 4 extra passes::

    [INFO RSZ-0038] Inserted 397 buffers in 391 nets.
    [ERROR GRT-0116] Global routing finished with congestion.

The incremental routes only give the next repair its parasitics, so they
may now end congested, and after the repair every net is routed again from
scratch, without leave to end congested (``flow/lib/grt_repair.tcl``,
sourced only by levels that repair at global route). The three incremental
routes ended congested, and the route from scratch ended with no overflow
after 4 extra passes, with 695,969 um of wire.

The first pass alone, on the clock tree's database with the stage's layers
and adjustments, left 1,097 overflow on 694 gcells (523 of it on M2), most
of it on the spine's top gcell row west of the centre and along one
column over a partition, so the goal of no overflow and no extra
passes is still not met:

.. image:: images/top_fourth_run_first_pass_cts.png

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - hold buffers
   * - placement
     - -76.8 ps
     -
     -
   * - clock tree
     - -166.1 ps (scan enable, flow only)
     - -58.6 ps
     - 1,694
   * - global route (after repair)
     - -24.7 ps (``evict_ready`` to ``evict_valid_reg``)
     - -128.0 ps (``read_pointer`` to an eviction entry's SI)
     - 768 more

The worst setup path after global route shows the port budget's cost of
the derate: the budget's reference register is clocked at 851 ps (late)
and ``evict_valid_reg`` at 743 ps (early) at SS, and the 295 ps inside the
block would fit in the 420 ps budget without that difference. The hold
miss is a scan path from a register of the spine's tree (451 ps at FF) into
an eviction port entry, which is balanced with the partitions' clock pins
(643 ps at FF).

Detailed route
--------------

The route ended clean after six passes in 2 hours 46 minutes, with 618,218
um of wire and 430,298 vias::

    [INFO DRT-0199]   Number of violations = 16994.
    [INFO DRT-0199]   Number of violations = 2785.
    [INFO DRT-0199]   Number of violations = 2154.
    [INFO DRT-0199]   Number of violations = 111.
    [INFO DRT-0199]   Number of violations = 14.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

Timing ECO stage (stopped)
--------------------------

The stage read -71.7 ps of setup (scan enable into the partitions, flow
only) and -148.9 ps of hold at FF on the extracted routes, and its hold
repair left -19.6 ps with 1,456 buffers at ``u_arrival.port_data[53]_reg/D``.
It counted 4,252 new cells, which the 1,460 buffers that the repairs
report do not explain, moved cells by up to 60 um in legalization, and left
7,731 nets to route. Its detailed route read 9,837 markers after the first
pass (28 minutes) and was stopped in its second pass, because at that pace
it would have ended too late for sign-off in this session. The top was
finished from its routed database instead (``ECO_LEVELS=`` on the command
line), so post-route hold repair is not in these figures.

Final stage and sign-off
------------------------

``make sack_cache-final ECO_LEVELS=`` finished the top from its routed
database and streamed its GDS, and ``make signoff-top ECO_LEVELS=`` ran the
whole ``signoff run`` with the pending list of commit 1845984 and then the
project's own checks. The routed top:

.. image:: ../doc/images/sack_cache_route.png

Sign-off's routing, LVS, grid, parasitics, power, IR, macros, clocks'
slew and pulse width checks pass. The static IR drop is 1.74% on VDD and
1.67% on VSS against 2.0%, so the grid of commit a88cb95 holds on the
routed top (2.83% and 4.96% in run ``top_first_signoff``). The rows for
IR, clock slew and pulse width were removed from the pending list, which
the run had flagged as matching nothing. What fails::

    fail setup/func/SS: -0.048404 ns, fill_data[66] to u_fill.port_data[66]_reg/D; 13 of 21569 endpoints miss
    fail output_setup/func/SS: -0.002872 ns, u_evict_port.g_spare.entry[275]_reg/QN to evict_data[83]
    fail hold/func/FF: -0.1489 ns, u_evict_port.g_spare.read_pointer_reg/QN to u_evict_port.g_spare.entry[238]_reg/SI; 860 of 21562 endpoints miss
    fail port_skew/func/SS/clk: 0.11637 ns, u_evict_port.g_spare.entry[7]_reg/CLK at 0.8745, mean 0.7581; 389 of 852 port registers over
    fail slew/func/SS: 40 pins over; worst wire9437/A 0.3907 ns

.. list-table::
   :header-rows: 1

   * - figure
     - ``top_first_signoff``
     - ``top_fourth_run``
   * - setup WNS at SS
     - -284 ps (274 endpoints)
     - -48.4 ps (13 endpoints)
   * - hold WNS at FF
     - -327 ps (823 endpoints)
     - -148.9 ps (860 endpoints)
   * - port registers over 42 ps
     - 110, up to 304 ps
     - 389, up to 116.4 ps
   * - clock slew over 60 ps at TT
     - 281 pins, up to 734 ps
     - none
   * - slew over 320 ps at SS
     - 132 pins, up to 1,055 ps
     - 40 pins, up to 390.7 ps
   * - IR drop, VDD and VSS
     - 2.83% and 4.96%
     - 1.74% and 1.67%
   * - router markers
     - 0
     - 0

The hold misses sit mostly where the spine's registers feed the eviction
port entries, which the clock balance puts about 190 ps later at FF, and
the port skew check reads the same entries as late port registers. Why
the balance leaves them late, and the nets behind the slew misses, have not
been read yet. The ECO stage's hold repair and its route of 7,731 nets
are the next step for hold, and a shared clock trunk for the budget's
reference register and the port registers the next for the port paths.

The project's own checks in the same target: SLVT share 1.27% of 37,456
cells, utilization 79.76% of the core, the channels, the scan flush and
the four-state reset pass. The port window check reads 425 of 9,143
registers more than 42 ps from the mean of 807.6 ps at SS, and flat timing
across both levels in functional mode at SS reads -53.7 ps of setup and
-109.2 ps of hold; the flat-timing target stops at that first failing
mode and corner, so the other three were not run. The run's verdict was
SIGNOFF FAIL: the failures beyond the open rows were the three rows that
matched nothing and the record check. ``signoff run signoff/sack_cache.toml
--only bench,size,placement,power,slack,routing --record`` then renewed
the top's rows of ``runs/signoff.csv``, except the timed endpoint count
(43,806 against 39,474), which comes from a check outside that list.
