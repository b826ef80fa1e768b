Top: trials of the eviction port's stage to the clock tree
==========================================================

The RTL of commit 72d125d (the centre merge stores every column's word
before its round robin) was built from synthesis on the partition of run
``bank_scan_groups`` in the main checkout, on 8 threads beside run
``full_signoff_one``, five times. Each trial was judged at the clock tree
by the eviction paths on placement estimates and by the first global-route
pass (``scripts/first_pass_congestion.tcl``, no extra passes), against the
same figures of run ``full_signoff_one`` on the RTL before the stage. Trial
1 was built in the same way to global route.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - placement of the eviction port's registers
     - first pass overflow
     - outcome
   * - 1
     - placer's own
     - not measured (the full route needed 23 extra passes, 726,768 um)
     - setup -348.2 ps at SS at global route into ``evict_data[80]``: the port's entries were pulled from the north strip (y 321 um) into the spine (y 180 um) and the wire up to the pins took 451 ps
   * - 2
     - staged entries held in 48 by 40 um at the foot of the centre channel, port entries and ``evict_valid_reg`` in the north strip (``flow/port_seeds.tcl``)
     - 22,107 on 6,080 gcells, all around the held box
     - stopped in the global route's 20th extra pass
   * - 3
     - as 2, with the staged box 144 um wide
     - 43,744 on 10,112 gcells
     - stopped at the clock tree
   * - 4
     - port entries and ``evict_valid_reg`` held in the north strip only, staged entries by the placer (x 115 to 420 um)
     - 2,687 on 2,329 gcells
     - output paths 52 ps worse than before the stage
   * - 5
     - as 4, with each of the port's entry registers over the pin of its bit of ``evict_data`` (``seed_words``)
     - 1,352 on 1,039 gcells
     - kept (commit of this record)

Held on a grid in name order, the staged entries put the eight words that
one output bit selects from far apart in the box, and every bit's select
crossed it, so the held box made the congestion instead of relieving it.
With only the port's registers held, the first pass overflows 2,687
against 1,097 on the RTL before the stage.

Trials 4 and 5 on placement estimates (openroad ``report_checks`` on each
``5_cts.odb``), against run ``full_signoff_one``::

    before:  u_evict_port.g_spare.entry[208]_reg/D   0.45 (MET)      evict_data[190] 46.42 (MET)
    trial 4: u_evict_port.g_spare.entry[173]_reg/D  16.13 (MET)      evict_data[60]  -6.23 (VIOLATED)
    trial 5: u_evict_port.g_spare.entry[202]_reg/D -27.76 (VIOLATED) evict_data[120] 27.96 (MET)

In trial 4 the port's entries stood on a grid in name order, so each output
select gathered its two entries from across the strip, and the outputs lost
52 ps. Over their own pins (trial 5) the outputs are back within 18 ps of
before, and the first pass overflows 1,352. The worst path into the port
entries now starts at a staged skid buffer's count
(``u_evict_port.g_input[0].u_skid.count[0]_reg``) and runs through the
round robin (AND2, OR4, AND5), the select's buffer tree (188 ps on one
buffered wire) and the select to the north strip, 712.6 ps in all. Its
capture clock arrives at 706.9 ps and its launch clock at 823.4 ps, so the
tree leaves the north strip's port entries 116.5 ps early at this stage,
which costs more than the path lost. The timing ECO stage's clock advance
put the same entries on the median in run ``top_eco_two``, and no trial
went that far.

Not run
-------

No trial went through global route with repair, detailed route or
sign-off, so whether the stage closes the setup miss is still open. The
next step is the north strip's clock balance against the staged entries,
at the clock tree rather than in the ECO stage.

.. image:: images/top_evict_seed_trial_first_pass.png

The first global-route pass of trial 2: red marks the gcells over capacity,
around the box held at the foot of the centre channel.

.. image:: images/top_evict_north_first_pass.png

The first pass of trial 5.
