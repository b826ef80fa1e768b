Eleventh full sign-off run: the port window stage on run ten's top
===================================================================

In the clone and build folder of runs ``full_signoff_seven`` to
``full_signoff_ten`` (2026-12-25), at commit 965eb9e for the flow and
f6932a7 for the pending list (the clone moved to f6932a7 at 20:25, while
the new stage ran; that commit changed only the pending list and
records, which no stage reads). The flow checks each stage's inputs by
content, so only the new stage and those after it ran. Two chains ran
side by side (``scripts/ci_steps.sh``, ``SIGNOFF_FLAGS=--record``):

* from 20:24: ``sack_cache-final signoff-run-sack_cache`` and the top's
  own checks (``slvt-share-sack_cache utilization-sack_cache channels
  port-skew flat-timing scan-flush-sack_cache xcheck-sack_cache``), flow
  stages on 8 threads and sign-off on 8 cores;
* from the start of the top's sign-off: ``eco-sack_cache
  signoff-run-sack_cache_eco`` (the NACK ECO top's final stage on 4
  threads, its sign-off on 8 cores).

The partition and the ECO partition were not run again: their databases
and sign-offs are those of runs ``full_signoff_nine`` and
``full_signoff_ten``.

Why
---

Run ``full_signoff_ten``'s sign-off of the top passed every check but the
port skew at SS (``runs/full_signoff_ten.rst``, Top sign-off)::

    fail port_skew/func/SS/clk: 0.043381 ns (at most 0.042), u_evict_port.g_spare.entry[361]_reg/CLK at 0.7616, mean 0.805; 58 of 851 port registers over

A one-corner session on that run's final top, with sign-off's own
latency measure (midway between the early and late arrival, from its
SDC helper), read the same: mean 805.0 ps, 58 port registers over, the
eviction port's 384 spare entries at 761.6 to 769.8 ps. Their two clock
gates (``u_evict_port.g_spare.g_entry[0].u_gate`` and ``[1]``) hang on
one delay buffer of the tree's balance step, ``delaybuf_0_clk``
(BUFx12 in LVT, fanout 2). Trial swaps in that session, at each corner
(earliest port register from the mean / worst setup / worst hold, ps)::

    SS  before                     -43.4   0.0   18.3
    SS  delaybuf_0_clk in RVT      -35.6   0.0   18.3   (spare entries 771.1 to 779.2)
    SS  both gates in RVT                 -6.4          (setup, gate enable checks)
    TT  before / after             -34.8 / -35.0  hold 13.9 / 13.9
    FF  before / after             -35.8 / -35.9  hold 2.1 / 2.1

The buffer's swap moved the spare entries by 9.5 ps at SS, 5.9 at TT and
3.4 at FF; a gate in RVT also delays its own enable check and lost setup.

Port window stage
-----------------

Commit 965eb9e adds the stage (``flow/port_window_vt.tcl``, 7_vt.odb to
7_window.odb, read by the final stage and by the ECO top). A first
version chose the highest buffer on the earliest register's clock path
whose port registers all lay early and checked setup and hold at SS only;
on run ten's database it chose ``delaybuf_51_clk`` (576 port registers
below), and a fast-corner session then read hold at FF -1.3 ps (from
+2.1) into the eviction port's skid entries. The committed stage loads
both corners, checks hold at FF with the test controls free, and after an
undone swap takes the highest buffer with fewer port registers below. In
this run (20:24 to 20:30)::

    port_window: before, clock clk: 852 port registers, mean 805.0 ps, earliest u_evict_port.g_spare.entry[361]_reg -43.4 ps, latest u_registers.flush_busy[4]_reg +17.0 ps, 58 beyond 42.0 ps
    port_window: clock clk, round 1, delaybuf_51_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (576 port registers below): earliest u_evict_port.g_spare.entry[361]_reg -43.4 to -37.2 ps, latest +14.8 ps, setup 0.0 to 0.0 ps, hold 2.1 to -1.3 ps, undone
    port_window: clock clk, round 2, delaybuf_0_clk BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_R (384 port registers below): earliest u_evict_port.g_spare.entry[361]_reg -43.4 to -34.3 ps, latest +16.7 ps, setup 0.0 to 0.0 ps, hold 2.1 to 2.1 ps, kept
    port_window: after, clock clk: 852 port registers, mean 805.4 ps, earliest u_fill.port_data[74]_reg -35.6 ps, latest u_registers.flush_busy[4]_reg +16.7 ps, 0 beyond 42.0 ps
    port_window: after, clock hclk: 78 port registers, mean 154.6 ps, earliest request_data[0]_reg -4.1 ps, latest u_ahb_slave.phase_address[7]_reg +4.3 ps, 0 beyond 100.0 ps
    port_window: 1 clock buffers swapped: delaybuf_0_clk

The final stage (to 20:32) and the GDS (20:35) followed. No wire
changed, and the layout picture is byte for byte that of run ten
(``runs/images/full_signoff_ten_top.png``).

Top sign-off
------------

20:35 to 21:33 (DRC ended last, at 3,401 s)::

    SIGNOFF PASS sack_cache: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Slack passes every item (setup 0.0 ps at SS, hold +2.1 ps at FF, as in
run ten), and clocks 16 of 16: in sign-off's clock sinks at SS,
``u_fill.port_data[74]_reg`` lies at 769.8 ps and
``u_evict_port.g_spare.entry[361]_reg`` at 771.1 ps (761.6 in run ten),
against the stage's mean of 805.4 ps. IR drop 1.75% (VDD) and 1.68%
(VSS).

ECO top
-------

The ECO top's final stage ran again on the new frozen database (20:35 to
20:37, GDS 20:40), and its sign-off from 20:40 to 21:39, beside the top's::

    SIGNOFF PASS sack_cache_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

with the frozen top's figures: setup 0.0 ps, hold +2.1 ps at FF, 29 of
29 checks (``frozen`` 8 of 8 items). Both sign-offs wrote their figures
to ``runs/signoff.csv``.

Own checks
----------

The top's own checks on this run's databases (21:33 on)::

    PASS slvt_share: 1.21% of 38485 standard cells are SLVT, at most 35%
    PASS channel_width_max / channel_width_min / spine_height / north_strip / south_strip / channel_density
    FAIL port_window: 13 of 9151 registers more than 42.0 ps from the mean of 864.7 ps (range 829.0 to 907.9) u_bank2/fill_data_pin[144]_reg/CLK +43.2, ...
    FAIL setup_func_slow: worst slack -5.3 ps, total negative slack -5.3 ps
    PASS hold_func_slow: worst slack 18.3 ps
    PASS setup_func_fast / hold_func_fast: worst slack 0.0 ps / 2.1 ps
    PASS setup_shift_slow / hold_shift_slow: worst slack 0.0 ps / 18.3 ps

The project's port window reads the registers on both sides of each
partition pin, not the top's own port registers, and gave run ten's
figures again: the eviction port's spare entries are not among its
registers. The flat setup miss is run ten's path (``bank_arr_data[37]_reg``
into ``u_bank7/arr_data_pin[37]_reg``). ``make flat-timing-eco`` (started
at 21:40 beside them, 4 threads) read -3.3 ps on the same path at SS and
passed functional hold at FF (+2.1 ps).

The scan flush (``make scan-flush-sack_cache``, Verilator) failed to
build at its first try (22:02 to 22:07): the hierarchical build's link
stopped on two functions of the partition's model that no object held::

    Vsack_bank___024root__14.cpp:(.text+0xb866): undefined reference to `Vsack_bank___024root___nba_sequent__TOP__1(Vsack_bank___024root*)'
    scan flush sack_cache: FAIL, build

The script empties its folder before each build, so no object was left
from an earlier one. The same target, run again alone at 22:13 with
nothing changed, built and passed::

    scan flush: PASS after 8296 shift cycles
    scan flush sack_cache: PASS

The cause of the failed build was not found (the first try ran beside
the ECO flat sessions and CI's pre-check, the second beside the hand-off
step). The four-state reset check passed::

    xcheck: PASS, 6 control outputs over 400 cycles after reset

Hand-off views
--------------

``make -k handoff`` (22:13 to 22:24, in the same clone at f6932a7; its
only uncommitted change is ``runs/signoff.csv``, which no stage reads)
wrote the four folders from this run's databases::

    port_budgets sack_bank func: 3 checks, 0 failed      (frozen and ECO partition, and so for shift)
    handoff: build/handoff/frozen/sack_bank, 14 files
    handoff: build/handoff/frozen/sack_cache, 28 files
    handoff: build/handoff/eco/sack_bank, 14 files
    handoff: build/handoff/eco/sack_cache, 28 files

115 MB for each partition folder and 315 MB for each top folder. The top
folders' flat reports carry the flat functional setup miss above (-5.3 ps
frozen, -3.3 ps ECO). The views are not committed; ``make handoff``
writes them again from a run's databases.
