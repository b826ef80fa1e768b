Top: trials of the eviction port's stage to the clock tree
==========================================================

The RTL of commit 72d125d (the centre merge stores every column's word
before its round robin) was built from synthesis on the partition of run
``bank_scan_groups`` in the main checkout, on 8 threads beside run
``full_signoff_one``, four times. Each trial was judged at the clock tree
by the eviction paths on placement estimates and by the first global-route
pass (``scripts/first_pass_congestion.tcl``, no extra passes), against the
same figures of run ``full_signoff_one`` on the RTL before the stage.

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
     - kept (commit of this record)

Held on a grid in name order, the staged entries put the eight words that
one output bit selects from far apart in the box, and every bit's select
crossed it, so the held box made the congestion instead of relieving it.
With only the port's registers held, the first pass overflows 2,687
against 1,097 on the RTL before the stage.

Trial 4 on placement estimates (openroad ``report_checks`` on each
``5_cts.odb``), against run ``full_signoff_one``::

    before: u_evict_port.g_spare.entry[208]_reg/D   0.45 (MET)   evict_data[190] 46.42 (MET)
    trial 4: u_evict_port.g_spare.entry[173]_reg/D 16.13 (MET)   evict_data[60]  -6.23 (VIOLATED)

The worst path into the port entries now starts at a staged skid buffer's
count (``u_evict_port.g_input[1].u_skid.count[1]_reg``) and runs through
the round robin, the select's buffer tree and about 250 ps of buffered wire
to the north strip. Its capture clock arrives 73.7 ps before its launch
clock, so the tree's balance of the north strip costs more than the wire.
The output paths lost 52 ps because the port's entries are held in name
order and not over their pins, so each output select gathers its two
entries from across the strip.

Not run
-------

No trial went through global route with repair, detailed route or
sign-off, so whether the stage closes the setup miss is still open. The
next steps are the port entries held over their own pins and the north
strip's clock balance against the staged entries.

.. image:: images/top_evict_seed_trial_first_pass.png

The first global-route pass of trial 2: red marks the gcells over capacity,
around the box held at the foot of the centre channel.

.. image:: images/top_evict_north_first_pass.png

The first pass of trial 4.
