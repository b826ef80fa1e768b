Trial bank_capture_vt: the last capture registers in the SLVT scan flop
=======================================================================

On 2026-12-25, beside run ``full_signoff_eight``, on the partition's routed
database of run ``full_signoff_seven`` (which run eight reused unchanged).
Sessions on 2 and 4 threads; the flow runs on 8, so the stage figures below
may differ slightly from a flow run's.

Cause
-----

After the ECO stage the partition missed setup at SS in sign-off on three
endpoints: the meta SRAM's read into ``b2_window[86]_reg`` (-5.0 ps) and
``b2_window[5]_reg`` (-1.1 ps), and ``b2_window[0]_reg`` into
``b3_base[23]_reg`` (-0.9 ps). The stage's later clocks (a BUFx2 on a
register's clock pin, 18 to 32 ps at SS) had left ``b2_window[86]`` and
``b2_window[5]``, whose outputs had 17.4 and 10.4 ps of room. The sizing
works on the data path and never on the capture register, whose setup
time it does not weigh. ``b2_window[86]`` and ``b3_base[23]`` are LVT scan
flops (``SDFHx1_ASAP7_75t_L``); ``b2_window[5]`` was already SLVT.

The kit's Liberty at SS gives the scan flop's setup (data falling, 10 to 20
ps of data slew, 20 ps of clock slew) as about 16 to 17 ps for
``SDFHx1_ASAP7_75t_L`` and 12 to 13 ps for ``SDFHx1_ASAP7_75t_SL``, with
the same footprint, so a swap moves no wire.

Step 1: swaps on the final database
-----------------------------------

An OpenROAD session read the routed partition with sign-off's extracted
parasitics (SS and FF) and the functional constraints. It read the same
figures as sign-off before any change (-4.96 ps, TNS -6.97 ps, hold +9.60
ps at FF), then swapped the two LVT capture registers:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst setup, SS
     - -4.96 ps (``b2_window[86]``)
     - -1.15 ps (``b2_window[86]``)
   * - TNS, SS
     - -6.97 ps
     - -2.23 ps
   * - ``b3_base[23]`` setup
     - -0.93 ps
     - +1.96 ps
   * - ``b2_window[86]`` outputs' setup
     - 17.4 ps (stage's figure)
     - 34.3 ps
   * - hold, FF
     - +9.60 ps
     - +8.04 ps (``b2_window[76]/SI``, behind ``b2_window[86]``)

After ``swapMaster`` the timer's worst slack read -994.7 ps while every
path reported -1.2 ps at worst; ``sta::find_timing -full_update`` gave the
true figure. ``flow/lib/capture_vt.tcl`` runs it after its swaps.

Step 2: the whole ECO stage
---------------------------

``flow/eco.tcl`` with ``capture_vt`` between the sizing and the later
clocks (setup margin 0 in this trial), then the route retry, final and GDS
stages, in a scratch clone from the routed database:

::

    capture_vt: 22 of 23 registers swapped
    setup_skew: round 1, 9 buffers, 1 registers left
    setup_skew: round 2, 1 buffers, 1 registers left
    setup_skew: round 3, b2_window\[5\]_reg setup -0.4 left: launch 10.446532, hold 43.487171
    eco: after
    worst slack max -1.52
    tns max -2.68
    worst slack min 8.07

The stage's later clocks took 10 buffers (20 in run seven), since the
swapped registers need less. Its route ended with 0 markers (1,009, 71,
28, 0). ``signoff run signoff/sack_bank.toml --only slack`` on the result:

::

    fail setup/func/SS: -0.001518 ns (at least 0), g_pair[0].u_meta_sram.u_ram/rd_out[17] to b2_window[5]_reg/D; 5 of 13396 endpoints miss, by 0.002684 ns in all
    figures: period_ns=0.84 setup_slack_ns=-0.001518 hold_slack_ns=0.00807

The misses are ``b2_window[5]`` (-1.5 ps), ``b3_base[23]`` (-1.0 ps), and
``b2_window[64]``, ``[105]`` and ``[85]`` (-0.1 ps to 0.0 ps). The stage
had read ``b2_window[5]`` at -0.4 ps and the other four as met, so it
reads about 1 ps above sign-off here.

Result and what follows
-----------------------

The ECO stage now swaps the capture registers with less than 3 ps of setup
after the sizing (``eco_capture_vt_setup_margin``), to cover that gap; on
the final database of step 1 that margin swapped 28 registers and read
-1.13 ps. The margin has not run in a whole stage. ``b2_window[5]`` stays
short: it is already SLVT, and its outputs' 10.4 ps of room are less than
the 15 to 18 ps that the fastest buffer in front of its clock pin adds at
SS (``BUFx2_ASAP7_75t_SL``, ``HB1xp67_ASAP7_75t_SL``). Its worst output
path runs through ``place2658`` (``BUFx2_ASAP7_75t_L``, 15 loads, 111.7
ps); sizing that path up would give the later clock room, and was not
tried. The change reaches a signed-off partition only through a new run
of both levels, since the partition's views change.
