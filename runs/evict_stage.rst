Top: stage at the eviction port merge's inputs (RTL)
====================================================

In run ``top_eco_two`` the routed top missed setup by 51.9 ps at SS on 86
endpoints, most of them the eviction port's two entries
(``u_evict_port.g_spare.entry[*]``). Those paths (764 ps at SS) ran from the
four columns' merge registers along the spine, through the bypass of the
centre merge's one-entry skid buffers and its round-robin select, to the
north strip. The grant, and with it ``evict_valid`` (-44.9 ps before the
stage's route), also depended on the columns' valid flags through the
bypass. Sizing alone did not shorten them, and evictions have no latency
bound.

Change
------

``top_skid`` takes a parameter ``STAGED``: such a skid buffer has two
entries, writes every arriving word, offers only stored words to the round
robin, and keeps its ready high while an entry is free. ``top_merge`` passes
``CHAIN_STAGE`` to its chain inputs, and only ``u_evict_port`` sets it. The
specification's Top units and latency section gives the new path and its
reason, and a plan review of the change gave findings T14 to T18 (see the
design review).

Bench
-----

``signoff run signoff/sack_cache.toml --only lock,design,bench,mutants,coverage
-j 4`` on the changed files, in a separate checkout::

    PASS  bench        16 of 16 items passed, 88 s
    PASS  coverage     3 of 3 items passed, 88 s
    PASS  mutants      2 of 2 items passed, 493 s
            note: survivor 3 (all): rtl/bank/bank_lookup.sv:157: u_bank3.u_lookup.offset[13] stuck at 0 in 'offset >= 24'h800000' ...
    figures: bench_arrival_rate_pct=100 bench_cycles=15947 bench_idle_latency_cycles=12 bench_idle_eviction_cycles=10

The eviction latency goes from 9 to 10 cycles, and the event latency stays at
12. Coverage stays at 99.68% of lines and 99.38% of branches, and the only
survivor is the one argued equivalent before. A hand-made change that
raised the staged skid buffer's ready only when empty (half a column's rate)
passed the old bench, so ``test=backpressure`` now also releases the two
banks of column 2 alone and checks that their evictions leave one cycle
apart. The ECO's patches still apply with no fuzz, and the ECO top's
configuration passed the same checks before a last change of comments only.

Not run
-------

No synthesis of the project's flow, no layout and no timing of this RTL has
been made, so the setup miss it targets is still open. A Yosys mapping outside
the flow gave 776 more flops and about 930 more cells for the top's own logic
(estimates). ``runs/signoff.csv`` still records 9 cycles of eviction latency,
so sign-off's record check fails on this RTL until a run with ``--record``.
