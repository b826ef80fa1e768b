Bank: rebuilt from an empty build folder
========================================

The build folder was empty at the start of this run, so the partition was
built again from its RTL with the committed files of commit 531e0ca, by
``make kit``, then ``make sack_bank-final sack_bank-views`` (8 threads),
beside ``make sack_cache-synth``. Synthesis started at 11:13 and the last
of the three timing views was written at 12:20 (67 minutes in all; the
detailed route took 40 minutes of it).

Result
------

Every figure read equals run ``bank_fifth_route``'s, so the partition's
flow repeats exactly at a fixed thread count:

* global route: setup -70.04 ps (TNS -7429.72 ps), hold -12.97 ps, as
  before;
* detailed route, markers after each pass (``7_route.log``)::

    [INFO DRT-0199]   Number of violations = 9097.
    [INFO DRT-0199]   Number of violations = 1140.
    [INFO DRT-0199]   Number of violations = 882.
    [INFO DRT-0199]   Number of violations = 42.
    [INFO DRT-0199]   Number of violations = 0.

* final stage (``7_final.log``)::

    worst slack max -56.30
    tns max -6016.23
    worst slack min -15.00
    tns min -330.53
    Design area 9038 um^2 60% utilization.

The layout is that of run ``bank_fifth_route`` (picture
``doc/images/sack_bank_route.png``, not drawn again).

Sign-off
--------

``make signoff-bank SIGNOFF_CORES=6`` on this database, started beside the
top's flow (``make sack_cache-final``, 8 threads):

    CI: 7 passed, 0 failed
    SIGNOFF OPEN sack_bank (not signed off): 28 passed; open: slack;
    not applicable: frozen, antenna, rebuilt, levels, faults

Slack is the only open check, with the listed misses of run
``bank_fifth_route``: setup -56.3 ps at SS (253 endpoints), hold -5.0 ps
at SS, -12.5 ps at TT and -15.0 ps at FF. The four own checks of the
partition (SLVT share, utilization, scan flush, four-state reset) pass.

What was not run
----------------

The top was not rebuilt. Its flow (``make sack_cache-final``), started in
the same checkout at the same moment as ``make signoff-bank``, stopped at
once: both make processes checked the partition's stage checksums, and one
moved ``build/sack_bank/2_floorplan.sum.new`` away under the other
(``mv: cannot stat``). Two make processes in one build folder must not
share prerequisites; the top's flow is to be started alone, or after the
partition's sign-off. The top's synthesis of this run (``make
sack_cache-synth``) finished.
