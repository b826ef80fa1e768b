Hand-off views of run full_signoff_five
=======================================

After run ``full_signoff_five`` had ended, ``make -k flat-timing-eco`` and
then ``make -k handoff`` ran in the same clone (commit 9d0a02c; its only
uncommitted change is the sign-off record's ``runs/signoff.csv``, which no
stage reads) on that run's databases, from 03:13 to 03:32 on 2026-12-24,
with flat sessions on 4 threads. No stage of the flow ran again: every
stage's inputs were unchanged, so make took the run's databases as they
were. The frozen flat sessions had been run by hand after the run (the
run's own flat-timing step stopped after its first session, see
``runs/full_signoff_five.rst``).

What ran
--------

- ``flat-timing-eco``: the four flat sessions (functional and shift mode,
  slow and fast) of the ECO top with its eight ECO partitions. All four ran
  to their verdicts; the make step exits 2 because the sessions read the
  same misses as the frozen design:

  ::

      FAIL setup_func_slow: worst slack -76.6 ps, total negative slack -292.0 ps
      FAIL hold_func_slow: worst slack -9.8 ps, total negative slack -23.7 ps
      FAIL hold_func_fast: worst slack -44.0 ps, total negative slack -1941.4 ps
      FAIL hold_shift_slow: worst slack -27.3 ps, total negative slack -29.0 ps
      FAIL hold_shift_fast: worst slack -41.0 ps, total negative slack -1815.3 ps

- ``handoff``: the top's own LEF and Liberty at SS, TT and FF (each corner
  in a session of its own), the same for the ECO top, the pin order of
  every level folder, the partition's port budget tables in both modes
  (``port_budgets sack_bank func: 3 checks, 0 failed``, and so for shift,
  for the frozen and the ECO partition), and the four hand-off folders.
  The step ended with exit 0:

  ::

      handoff: build/handoff/frozen/sack_bank, 14 files
      handoff: build/handoff/frozen/sack_cache, 28 files
      handoff: build/handoff/eco/sack_bank, 14 files
      handoff: build/handoff/eco/sack_cache, 28 files

  Each folder holds a README listing every file with its size, md5 and
  source: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF under each
  corner's name (one extraction, hard links), the SDC of each mode, the pin
  order, the partition's port budgets, and for the top the flat setup and
  hold reports of both modes at both corners (16 files). Sizes: 115 MB for
  each partition folder and 318 MB for each top folder. The views are not
  committed; ``make handoff`` writes them again from a run's databases.

What this does not show
-----------------------

The views are of a design that is not signed off: the top's setup and hold
misses and the partition's setup miss of run ``full_signoff_five`` are in
its flat reports and in the README's table. The hand-off READMEs name the
commit as 9d0a02c with uncommitted changes (the record file above).
