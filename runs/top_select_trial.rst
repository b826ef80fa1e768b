Top: the centre merge's select registers, to global route
=========================================================

Why
---

In run ``full_signoff_two`` the top built on the eviction port's stage
(commit 72d125d) and the port's entries held over their pins missed setup
by 92.5 ps at SS at global route (``grt_setup_path.rpt``), and by about
89 ps after the ECO stage's sizing. The worst path::

    u_evict_port.g_input[3].u_skid.count[0]_reg/CLK   886.6  (launch clock)
    round robin (AO21, AND4)                           +54
    select lines' buffer tree to 192 bits of the input +211 (BUFx24, BUFx16f, rebuffers)
    AND-OR select, OR3, buffers, wire to the north strip  +423
    u_evict_port.g_spare.entry[83]_reg/D               1647.8, capture clock 754.9, slack -92.5

The same database read on placement estimates gave -91.2 ps into the port
entries, +28.1 ps at ``evict_data`` and +199.5 ps into the staged entries.

Change
------

Commit of this record: each staged skid buffer of the centre merge drives
its select from registers, one pair for each of eight 24-bit slices of the
word, loaded with the next cycle's grant and read pointer (``top_skid``
``g_registered``, ``top_merge`` ``SELECT_COPIES = 8``; the specification's
Top units and latency section states the rule). Synthesis would merge the
eight copies of each pair into one, as a first synthesis of the merge alone
showed (33 reset flops where 89 were expected), so ``flow/synth.tcl`` marks
their flops keep (``keep_registers``) and fails unless it finds 64 of them;
with 63 expected it failed.

Bench, mutants and coverage on the changed RTL (``signoff run
signoff/sack_cache.toml --only design,bench,mutants`` and ``--only
coverage``): bench 16 of 16 items pass, eviction latency 10 cycles, arrival
rate 100%; mutants 29 of 30 caught with the known equivalent survivor
(``offset[13]``), none of the draw in the new logic; coverage 99.69% of
lines and 99.39% of branches.

Trial
-----

The top was built from synthesis to global route in a separate checkout on
4 threads (the flow pins 8), on the partition views of run
``full_signoff_two``, with the flow changes of the same day (hold finish,
route retry). Its global placement, run again on 8 threads as the flow
pins, wrote a database equal byte for byte to the one of 4 threads, so the
placement differences below come from the RTL change, not the thread count.

.. list-table::
   :header-rows: 1

   * - figure (global route, SS, placement estimates where marked)
     - run ``full_signoff_two``
     - this trial
   * - synthesized cells
     - 28,186
     - 27,291 (64 more flops)
   * - into the port entries (estimates)
     - -91.2 ps
     - +105.9 ps
   * - into the select registers, the staged entries (estimates)
     - +199.5 ps (staged entries)
     - +108.4 ps (select registers)
   * - ``evict_data`` outputs (estimates)
     - +28.1 ps
     - +77.4 ps
   * - worst setup of the stage's own timing
     - -92.5 ps, port entries
     - -133.8 ps, ``u_fill.u_wait_gate/ENA``
   * - worst hold of the stage's own timing
     - -60.3 ps
     - -143.8 ps, ``u_fill.wait_data[29]_reg/SI``
   * - global route
     - 4 extra passes, 697,416 um
     - 11 extra passes, 734,331 um

The eviction paths meet setup with about 100 ps at global route. The fill
port's wait register moved: its clock gate ``u_fill.u_wait_gate`` stood at
x 251.5, y 246.2 um (in the centre channel) instead of x 191.2, y 182.8 um
beside its registers, and some of its 192 registers were placed up to the
north strip (y up to 323.7 um against 178.7 to 194.4); the spread is there
already after global placement (y up to 323.9 um, against 203.2 um in run
``full_signoff_two``), with the gate still in the spine (x 215.5, y 170.3
um), so the gate moved in a later stage. The gate is then
clocked 488 ps at SS against its launch registers' 842 ps, and its enable
from the fill port's compare misses by 72.9 ps on estimates. The
``u_evict_port.g_spare.count`` misses (-26 ps) start at ``test_mode``,
which the flow's constraints leave free and sign-off's modes hold.

The gate moves in the clock-tree stage in both runs (full_signoff_two: from
x 238.7, y 177.9 to x 191.2, y 182.8 um; this trial: from x 215.5, y 170.4
to x 251.5, y 246.8 um): the tree builder puts it at its registers' centre,
which the 31 registers in the north strip pulled into the channel.

Trials 2 and 3: the wait registers held in the spine
----------------------------------------------------

``flow/port_seeds.tcl`` now holds the registers named in
``seed_spine_words`` in the spine's top rows, each at the x of the pin of
its bit, while the global placer runs, and the top holds the fill port's
192 wait registers so. Both trials ran from global placement on 8 threads
in the same checkout.

In trial 2 the registers stood in the spine's two top rows. They filled
those rows over the pins' span, and the global-route stage's repair stopped
on ``DPL-0036``: it could not legalize one buffer (``wire12013``).

In trial 3 they stand in the four top rows, by bit. At global route::

    wait registers: x 129.1 to 255.2 um, y 181.7 to 183.1 um; gate at x 192.2, y 175.8 um
    setup (stage's own timing, SS): -30.1 ps at event_chain_data[115]_reg/D, u_fill.u_wait_gate/ENA -21.2 ps, then -8.4 ps
    hold (FF): -63.3 ps at u_arrival.port_data[53]_reg/D (the arrival inputs, -60.3 ps in run full_signoff_two)
    global route: 4 extra passes in each of its two routes, 692,228 and 706,181 um

The port entries are no longer among the five worst endpoints. The worst
setup at global route goes from -92.5 ps (run ``full_signoff_two``) to
-30.1 ps.

Not run: the stages after global route and sign-off of this RTL, and the
first-pass congestion measure on trial 3.
