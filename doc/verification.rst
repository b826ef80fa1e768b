Verification
============

The block is verified at the top by one self-checking testbench
(``sack_cache_tb``), written from the specification and the interface
document, and by two Murphi models of the protocol and the bank pipeline
(see the models document). The partition is tested where it stands, inside
the top's testbench.

Testbench
---------

The testbench drives the ports as the neighbours would: a sender that keeps
the credit rule, a context manager that owns connections, answers ``MISS``
events with fills, takes evictions, resends returned arrivals through an
eight-entry queue that drops when full, and restarts lent connections after
``RESET``, and an AHB-Lite master on ``hclk``. A scoreboard applies the
update rule of the interface document one arrival at a time, per connection,
in acceptance order, and checks every event and eviction. Where the
interface leaves the order free (a fill and an arrival to one line within a
few cycles, and the order between connections), it decides from what is
seen at the ports.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - an arrival offered in every cycle with a credit, over all banks, with
       bursts, sprayed order, misses, fills and evictions; prints
       ``FIGURE arrival_rate_pct``
   * - ``test=latency``
     - idle arrivals to every bank; prints ``FIGURE idle_latency_cycles``
   * - ``test=burst``
     - 256 in-order arrivals to one connection, the rates within one bank,
       and lines with the same SRAM address in both pairs
   * - ``test=spray``
     - back-to-back and one-gap sprayed arrivals, NACK-state patterns, fills
       followed closely by arrivals
   * - ``test=fills``
     - misses, fills and evictions, a fill one cycle behind an arrival to
       its line, eight back-to-back evicting fills per pair, fills
       interleaved with one arrival per cycle, a duplicate fill
   * - ``test=backpressure``
     - ``evt_ready`` and ``evict_ready`` held low under full load, then
       released, the resend queue filled, and the merges' fairness
   * - ``test=credits``
     - the credit link at its limit, and a credit overrun
   * - ``test=window``
     - sequence-number wrap, window edges, the full-window hold, the
       half-space case and the advance after a merge
   * - ``test=flush``
     - flushes during traffic, with every resident connection evicted
   * - ``test=registers``
     - every register, reset values, write-1-to-clear, counters, and ERROR
       for a bad size or alignment
   * - ``test=core_reset``
     - a core reset alone in mid-traffic with lent lines, queued evictions
       and credits held, and an access in the first cycle after the sweep
   * - ``test=fabric_reset``
     - a fabric reset alone, asserted in each ``hclk`` cycle of a write, and
       an access in the first cycle after it

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - run
   * - bench runs
     - 12 of 12 pass, about 6 s of simulation in all
     - ``signoff run signoff/sack_cache.toml --only bench``
   * - ``arrival_rate_pct``
     - 100.00 (goal at least 98)
     - ``test=workload``
   * - ``idle_latency_cycles``
     - 12 (goal at most 13)
     - ``test=latency``
   * - mutants, default draw
     - 29 of 30 caught, 20 of 20 in control logic
     - ``signoff run ... --only bench,mutants``
   * - mutants, ``--seed 2``
     - 28 of 30, 18 of 20 in control logic
     - the same with ``--seed 2``
   * - coverage
     - 99.67% of lines and 99.37% of branches (goal 90% each)
     - ``signoff run signoff/sack_cache.toml --only coverage``

Survivors
---------

Each surviving mutant should get a better test. These are left:

* ``bank_lookup``, bit 13 of ``offset`` stuck at 0 in ``offset >=
  24'h800000`` (default draw). The compare reads only bit 23, so the mutant
  changes nothing. The tool did not prove it.
* ``top_reset_event``, ``!evt_valid`` stuck at 0 (``--seed 2``). No test
  was written for it yet.
* ``bank_advance``, ``b3_payload[128]`` inverted (``--seed 2``). The NACK
  state carried from B2 or B3 is always replaced in B4 by the state of the
  operation ahead, so we expect it to be equivalent. It is not proved.
* bank 7's flush end inverted (``--seed 2``). A scripted arrival to each
  bank's line 511 early in a flush should catch it, and is not written yet.
* bank 5's ``match_b3`` stuck at 0 (``--seed 2``). It only adds SRAM reads,
  and none of the rates that the interface gives exposes it.

Known weaknesses
----------------

* The context manager's model stops the run when an ``ACK`` base of a
  connection moves back. The message model showed that an ``ACK`` from an
  earlier lending can legally be taken after a newer fill, because an
  eviction can overtake its connection's events. No run has produced that
  order, but one that did would fail where the design is right.
* The eviction merges have no fairness check, and the one hold in 128 of a
  long in-order burst is covered only by the 256-arrival run.
* ``scan_out``, ``test_mode`` at a core reset, data words while their valid
  is low, and counter wrap are not checked.
* Coverage is not part of CI yet.
