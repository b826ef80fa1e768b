Tenth full sign-off run: the top laid out on the mended fabric reset
====================================================================

In the clone and build folder of runs ``full_signoff_seven`` to
``full_signoff_nine``, on 8 threads (10 in the top's detailed route),
sign-off on 8 cores and the partition's side chain on 5. The flow checks
each stage's inputs by content. The run started twice:

* 13:00 to 14:08, ``make signoff SIGNOFF_FLAGS=--record`` at commit
  f604409 (the clone moved to 8b1a15c at 13:22, which changed only
  documents and sign-off configurations). The partition's stages were
  reused and its side chain ran whole: the partition's sign-off read
  SIGNOFF PASS (27 passed), its own checks passed, its NACK ECO stage was
  reused and the ECO partition's sign-off read SIGNOFF PASS (28 passed),
  each with the figures of run ``full_signoff_nine``, on the same
  databases. The top ran from synthesis into its detailed route, and was
  stopped there at 14:08 (the make's process group killed) for the
  constraint change of commit 6da1b24 (see Port budgets below), which the
  top's stages from the floorplan on read.
* 14:08 to 14:53, at commit 6da1b24: the second half of ``make signoff``
  alone (``scripts/ci_steps.sh`` with the top's final stage, its sign-off
  and own checks, the NACK ECO top and its sign-off,
  ``SIGNOFF_FLAGS=--record``), since the partition's side chain had ended.
  The top ran again from its floorplan to its global route, and was
  stopped for commit 9f93ff4 (see Port budgets), which the same stages
  read.
* From 14:53, at commit 9f93ff4, the same command. The top ran again from
  its floorplan.

Why
---

Commit f604409 gates the AHB-Lite request into the core with ``hresetn``
(``rtl/top/top_ahb_slave.sv``): the slave enters its own reset two to
three ``hclk`` edges after ``hresetn`` falls, and until then it launched a
write whose first data-phase cycle met the fall with the data that a
master in reset drives. On the RTL before the commit, the bench's new
sweep (``test=fabric_reset``, 40 falls from 0.01 to 3.91 ns after the
address phase ends) stopped at its tenth error::

    ERROR in cycle 2583: hresetn fell 0.01 ns into the data phase of a write of 0x00000051 over 0x00000031: CTRL reads 0x00000000
    ...
    BENCH FAIL: 10 errors, stopping

and on the commit it passed, with ``CTRL`` at 0x31 for every fall in the
first data-phase cycle and at 0x31 or 0x51 after it::

    fabric_reset: hresetn fell 0.01 ns into the data phase of a write of 0x00000051, CTRL reads 0x00000031
    fabric_reset: hresetn fell 2.51 ns into the data phase of a write of 0x00000051, CTRL reads 0x00000051
    fabric_reset: hresetn fell 2.61 ns into the data phase of a write of 0x00000051, CTRL reads 0x00000031
    fabric_reset: hresetn fell 3.91 ns into the data phase of a write of 0x00000051, CTRL reads 0x00000051
    BENCH PASS

``test=core_reset``, ``test=registers`` and ``test=workload`` passed on
the same build (Verilator, outside sign-off). The change is in the top's
RTL, so the top ran from synthesis; the partition's stages were reused.

Crossings, before the run reached sign-off
------------------------------------------

A probe of sign-off's crossings check on this run's placed top
(``4_place.odb``, ``--only crossings`` with a copy of the configuration
in the build folder) failed::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: hresetn (asynchronous) to u_registers.u_request_sync.stage1_reg (clk), u_ahb_slave.request_reg (hclk) to u_registers.u_request_sync.stage1_reg (clk).

The request register had been named ``request_reg`` while it drove the
core directly. With a reset entry for ``hresetn`` into that stage and the
synchroniser entry renamed (commit 8b1a15c), the probe passed 8 of 8
items. On the same database ``structure``, ``equiv`` and ``rtl`` passed,
and ``--early`` passed ``placement``, ``exceptions``, ``constrained`` and
``sdc``.

Top
---

Synthesis gave 27,083 cells (27,709 on the RTL before f604409; ABC mapped
the changed netlist differently, 1% less area, and the equivalence probe
above passed). Start utilization 79.15%.

Clock tree (13:18 to 13:26)::

    clock strays: 8 leaf buffers of port registers farther than 40 um from their driver
    clock strays: 78 pins farther than 40 um from their driver, on 14 nets, moved to 19 buffers with 25 repeaters
    balance: 836 port registers in 15 groups, moved to the mean after the rest

Global route (13:26 to 13:43), in the flow's own view::

    clock_advance: after, 836 port registers, mean 909.8 ps, from 876.8 to 924.3 ps, 33.0 ps from the mean at most
    [INFO RSZ-0032] Inserted 1008 hold buffers.
    worst slack max -39.32
    tns max -321.31
    worst slack min -32.88
    tns min -2126.55

0 overflow at the end (extra iterations ran). Run nine's global route had
read -81.1 ps (TNS -196 ps) and its port registers within 30.1 ps of the
mean. The detailed route started at 13:43, with its end at 24 passes
(commit f604409), and was stopped at 14:08 (see above).

Third start (commit 9f93ff4), in the flow's own view. Floorplan and
placement came out as in the first start (the same database sizes); the
clock tree (15:06 to 15:15) read::

    clock strays: 78 pins farther than 40 um from their driver, on 14 nets, moved to 19 buffers with 25 repeaters
    [INFO RSZ-0032] Inserted 2375 hold buffers.
    worst slack max -190.98
    worst slack min -32.41

(first start: -242.45 and -55.75) and the global route (15:15 to 15:35)::

    clock_advance: after, 836 port registers, mean 892.9 ps, from 876.5 to 909.7 ps, 16.8 ps from the mean at most
    [INFO RSZ-0032] Inserted 1057 hold buffers.
    worst slack max -44.21
    tns max -909.68
    worst slack min -34.34
    tns min -1226.33

The worst setup endpoints are ``event_chain_data[58]_reg`` and its
neighbours (-44.2 to -30.9 ps), the event chain of run eight's misses; the
worst hold endpoint is a scan input
(``u_event_merge3.g_input[0].u_skid.g_pin_copy.ready_pin_reg/SI``). On that
database, in a two-corner session with the constraints read after
placement estimates (setup at SS / hold at FF, ps)::

    arr_data in        2.70 /  17.99
    fill_data in     -27.55 / -29.16
    evict_ready in   -33.35 / 121.69
    evt_ready in     104.48 /  63.23
    evt_data out      68.16 /  43.24
    evict_data out    71.08 / -18.50
    fill_ready out    42.36 /  88.65
    arr_credit out    21.20 /  30.33
    scan_out out      -8.54

The detailed route (15:35 to 17:30, 10 threads) ended with 0 markers
after 8 passes: 15,709, 2,291, 1,802, 59, 5, 5, 2 and 0 (the first pass
37 minutes, the second 28, the third 35).

The ECO stage started at 17:30. On the route's extraction, with the port
delays moved as above::

    eco: before
    worst slack max -254.64
    worst slack min -18.63

(the setup figure with the test controls free, which times ``scan_en``
into the partitions in one core cycle). With the test controls held for
the setup repair, the sizing took the worst endpoint
(``event_chain_data[72]_reg``) from -28.3 ps to 0.0 with 6 cells resized;
the clock advance moved 7 clock gates of the eviction and event paths
(25 to 27 ps late) onto earlier taps; hold repair inserted 692 buffers,
to +10.0 ps, and the hold finish found no endpoint under 10 ps::

    eco: 1731 cells added, 9 resized, 0 moved, 7 removed
    eco: 3426 nets to route (1693 unwired here, the rest by the incremental global route)

Its route (3,426 nets, 10 threads) ended at 18:14 with 0 markers after 5
passes (4,084, 249, 184, 8, 0). The ECO stage's report after the route, in
the flow's view with the test controls free::

    eco: after
    worst slack max -260.88
    worst slack min 2.14
    tns min 0.00

With no marker left, the route retry and route fix stages wrote the
database unchanged (18:16). The threshold stage (18:16 to 18:19)::

    path_vt: before, functional (test controls at 0)
    worst slack max -2.15
    tns max -2.35
    path_vt: round 1, 20 endpoints below 5 ps (worst -2.2 ps), 48 cells swapped, 0 kept for hold
    path_vt: round 2, 12 endpoints below 5 ps (worst 0.0 ps), 0 cells swapped, 0 kept for hold

The final stage and GDS followed (18:20 and 18:23), and the top's sign-off
started at 18:23. When the session had to land (18:30), its first checks
had passed (design, size, structure, equiv, bench 16 of 16) and the rest
were running; the run was stopped there, with no verdict line. The
databases up to the GDS stay in the build folder, so the next run of the
same command starts at the top's sign-off.

Top sign-off (next session)
---------------------------

In the next session (2026-12-25, from 18:58) the clone moved to commit
ee77d06, which changed no flow input, and the same command ran from
18:59 (``scripts/ci_steps.sh`` with the top's final stage, its sign-off
and own checks, ``SIGNOFF_FLAGS=--record``): every stage up to the GDS
was reused, and the top's sign-off ran on this run's GDS (18:59 to
19:52; DRC 52 minutes of it)::

    SIGNOFF FAIL sack_cache (not signed off): 26 passed; failed: slack, clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record

``slack`` failed only on the seven pending rows of the top (setup at SS,
hold in both modes at SS, TT and FF), each "nothing fails under the
pending row ...: remove the row": setup and hold pass at every corner in
both modes, setup 0.0 ps at SS and hold +2.1 ps at FF
(``runs/signoff.csv`` figures of this run: ``setup_slack_ns`` 0,
``hold_slack_ns`` 0.002139). ``clocks`` failed on two rows that cover
nothing (port skew at TT and FF) and on the port skew at SS::

    fail port_skew/func/SS/clk: 0.043381 ns (at most 0.042), u_evict_port.g_spare.entry[361]_reg/CLK at 0.7616, mean 0.805; 58 of 851 port registers over

The arrival inputs' registers, over the bound in run eight, now lie
inside it. The 384 spare entries of the eviction port were clocked 35.2
to 43.4 ps before the mean, below two clock gates that hang on one delay
buffer of the tree's balance step (``delaybuf_0_clk``); commit 965eb9e
answers that (run ``full_signoff_eleven``). DRC, LVS, routing, IR,
electrical, crossings, bench (16 of 16), mutants and coverage passed.

The own checks that followed on the same databases::

    PASS slvt_share: 1.21% of 38485 standard cells are SLVT, at most 35%
    PASS channel_width_max / channel_width_min / spine_height / north_strip / south_strip / channel_density
    FAIL port_window: 13 of 9151 registers more than 42.0 ps from the mean of 864.7 ps (range 829.0 to 907.9) u_bank2/fill_data_pin[144]_reg/CLK +43.2, ...
    FAIL setup_func_slow: worst slack -5.3 ps, total negative slack -5.3 ps
    PASS hold_func_slow: worst slack 18.3 ps
    PASS setup_func_fast / hold_func_fast: worst slack 0.0 ps / 2.1 ps
    PASS setup_shift_slow / hold_shift_slow: worst slack 0.0 ps / 18.3 ps
    PASS setup_shift_fast / hold_shift_fast: worst slack 0.0 ps / 2.1 ps

The flat functional setup miss is one path across the levels,
``bank_arr_data[37]_reg`` into ``u_bank7/arr_data_pin[37]_reg`` (-5.3
ps), which the partition's views time as met. The scan flush and
four-state reset checks were not run on this run's databases: the
command was stopped at 20:24, when the scan flush had just started, to
run the port window stage of commit 965eb9e. The ECO top's final stage
and GDS were made on this run's databases (19:00 to 19:30, 4 threads) and
its sign-off was not run.

Port budgets
------------

The hold misses of run eight on the arrival inputs (-54.7 ps at FF with
about 40 ps of setup left at SS) were read again on this run's first
global route, in one-corner sessions with the derates on (placement
estimates, ``report_checks -from arr_data[*]``)::

    SS, setup into u_arrival.port_data[32]_reg:
     979.17  979.17   clock network delay (propagated)
     546.00 1525.17 v input external delay
     837.67 1677.67   clock network delay (propagated)
            -37.99   slack (VIOLATED)
    FF, hold:  -9.90 slack (VIOLATED)
    mean_clock_arrival clk: 903.4 ps at SS, 610.4 ps at FF
    arrival port registers: 948.5 ps at SS, 635.1 ps at FF

The input budget counted from a reference register (the register nearest
the mean), whose clock path took the late derate for setup and the early
one for hold, so the outside launch came 75.8 ps after the mean at SS.
With the budgets counted from ``mean_clock_arrival`` in sessions of one
corner (commit 6da1b24), the same database reads::

    SS, setup:  1449.39 input external delay (903.39 + 546)   37.79 slack (MET)
    FF, hold:    610.44 input external delay                   11.87 slack (MET)
    SS, hold:                                                  51.72 slack (MET)

Sign-off's ``sdc`` check accepts budgets written so: ``signoff run
--only sdc,slack,clocks`` with these constraints on run eight's final top
(the only routed top in the build folder, on the RTL before f604409)
passed ``sdc`` (21 of 21 items). Its slack moved as above: hold at FF on
the arrival inputs -54.7 to -23.8 ps, at TT -44.5 to -6.0 ps, at SS to a
pass; but output setup at SS now failed by 38.2 ps (79 endpoints,
``u_event_merge0.g_spare.read_pointer_reg`` to ``evt_data[10]``), where
the reference register's clock path had shared the launch registers'
branch and its derate had partly cancelled.

The flow's sessions hold both corners, where one number cannot be the mean
at both, and commit 6da1b24 left them counting from the reference
register. On the first start's global route, in a session of two corners
like the flow's, that read every port group differently from the
one-corner sessions (setup at SS / hold at FF, ps)::

    port group      one corner, mean     two corners, reference register
    arr_data in       37.79 /  11.87        -33.74 / -10.09
    fill_data in      45.55 / -24.83        -25.98 / -46.79
    evict_ready in    15.61 / 110.58        -55.92 /  88.62
    evt_data out      68.19 /  43.22        139.72 /  65.18
    evict_data out    71.12 / -17.79        142.65 /   4.17
    arr_credit out    -1.23 /  37.29         70.30 /  59.25
    scan_out out     -56.95                  14.58

(that two-corner session read the constraints before its parasitics, as
the stages do first; the stages read them again after their parasitics
before each repair). So the flow would not have seen ``arr_credit``,
``scan_out`` or the eviction outputs' hold. Commit 9f93ff4 moves each
delay in the two-corner sessions by the reference register's distance
from the mean (59.0 ps late at the slow corner, 39.4 ps early at the
fast one on that database). Read after the parasitics, the two-corner
session then gave the one-corner figures of every group above exactly.
