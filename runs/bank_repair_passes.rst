Setup repair passes
===================

The partition's setup miss has stayed near -52 ps through four attempts,
and the resizer ended every stage's setup repair with ``RSZ-0062`` well
short of zero. Its pass limit was 10 at placement and after the clock tree.
A scratch session on run ``full_signoff_two``'s placed partition ran the
same repair again with 100 passes, and the worst slack went from -54.4 to
-35.5 ps in 32 seconds. The sizing-only repair of the ECO stage does not
gain from more passes: on the routed partition of the same run, 10 and 100
passes both stopped at -47.2 ps.

Trials
------

All trials ran in scratch checkouts of commit d0c2a3f on 4 threads, beside
run ``full_signoff_three`` (the same commit with 10 passes), whose stages
give the other column.

* Partition, from synthesis to the final database, with 100 passes at
  placement and after the clock tree (``repair_passes``,
  ``cts_repair_passes``).
* Partition, the global-route stage again with the repair on the global
  routes that the top uses (``grt_repair``, 100 passes). It ended at -37.1
  ps against -36.2 ps without it, so it was dropped.
* Top, from run ``full_signoff_three``'s global placement through global
  route, with 100 passes at placement, after the tree and at global route.

The partition's placement repair with 100 passes resized fewer cells than
with 10 and reached a better slack from the same global placement::

    10 passes:  final |  0 | 469 | 16 | 6 | 55 | +0.1% | -54.013 | ... | 138 | b2_window\[118\]_reg/D
    100 passes: final |  0 | 319 | 12 | 4 | 31 | +0.1% | -19.232 | ... |   1 | b2_duplicate_reg/D

.. list-table:: Partition, worst setup at SS in each stage's own timing
   :header-rows: 1

   * - stage
     - 10 passes (run ``full_signoff_three``)
     - 100 passes (trial)
   * - detailed placement
     - -54.0 ps
     - -19.2 ps
   * - clock tree
     - -59.2 ps
     - -36.2 ps
   * - global route
     - -69.3 ps
     - -36.2 ps
   * - routed, extracted (ECO stage before its repair)
     - -61.7 ps, TNS -5,402 ps
     - -34.1 ps, TNS -1,544 ps
   * - after the ECO stage
     - -52.2 ps, TNS -3,712 ps
     - -24.8 ps, TNS -86 ps
   * - hold after the ECO stage
     - +9.9 ps
     - +9.6 ps
   * - hold buffers at the clock tree
     - 1,887
     - 1,885
   * - cell area at the clock tree
     - 8,796 um2
     - 8,795 um2
   * - router markers after the route retry
     - 0
     - 0

Sign-off read -52.2 ps on run ``full_signoff_three``'s partition, equal to
its ECO stage. The trial's partition did not go through sign-off.

The top went the other way. At global route the trial read -53.0 ps and a
TNS of -2,704 ps, against -43.6 ps and -159 ps with 10 passes, with the
same area and 1,135 hold buffers against 1,146 at global route. Its worst
paths moved to the event chain's data registers (``event_chain_data[180]``).
The top keeps 10 passes.

What is left
------------

The partition's worst path after the trial's ECO stage is still a meta
SRAM's read into ``b2_duplicate_reg`` (-24.8 ps), followed by the SRAM
reads into ``b2_window`` at about -7 ps. ``b2_duplicate_reg`` is clocked at
275.3 ps against 294.5 ps at ``b2_window[126]_reg``, on leaves of the same
gated tree, so about 19 ps of the miss is the spread of that tree. The
register's only functional load is ``b3_duplicate_reg``, so a later clock
on it alone is the next thing to try.

Not checked: the trial's partition views were not written and no top was
built on them, and neither trial went through sign-off.
