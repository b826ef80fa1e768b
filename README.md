# Ishigaki-SACK

Ishigaki-SACK is the receive selective-acknowledgment bitmap cache of an
800 Gb/s RDMA NIC. For 4,096 connections it keeps the window of packets
received past the cumulative acknowledgment as a 128-bit bitmap, so that
packets sprayed over eight fabric planes may land out of order and only the
missing ones are retransmitted. It takes one arrival per cycle at 1.19 GHz
(840 ps) in ASAP7, and is built as eight copies of one hardened bank
partition (`sack_bank`, four SRAMs each) around the shared top logic
(`sack_cache`).

![Routed top](doc/images/sack_cache_route.png)

The routed top (`sack_cache`, run `full_signoff_three`): two rows of four
partitions face each other across the 42 um spine, which holds the shared
logic and most of its wiring. Arrivals and events enter at the spine's west
end, the fill and eviction ports lie on the north edge, and the AHB-Lite
and scan ports on the south edge, and the north and south wires reach the
spine through the channels beside partitions 1 and 2 (and 5 and 6).

## Targets and results

The figures come from one `make signoff SIGNOFF_FLAGS=--record` in a fresh
clone of commit d0c2a3f with an empty build folder (run
`full_signoff_three`, 4 hours 35 minutes on 8 threads, beside scratch trials): both
levels to GDS, their whole `signoff run`s, the project's own checks, and
the NACK threshold ECO's partition and top with their two sign-off runs,
the partition's side of it beside the top's flow. Nothing is signed off.
The partition and the ECO partition end SIGNOFF FAIL only because their
hold now passes and a pending row for it was left; with that row removed
(as in this commit) their slack check reads open on setup alone. The top
and the ECO top end SIGNOFF FAIL, on the misses below that the pending
list did not yet name. It names them now, and with it `signoff run
--only slack,clocks,routing` on the same top reads open on all three. The records of all runs are in `runs/`.
Testbench, mutant and coverage figures come from the same run's bench.
Timing rests on the SRAMs' typical-only view with a 10% derate, so every
path through an SRAM is an estimate.

Later commits are not in these figures: the partition's setup repair with
100 passes (run `bank_repair_passes`, to the ECO stage in a scratch
session) and the top's port registers balanced to the registers' mean
(run `top_port_balance`, to global route). Where an earlier run gave a
better figure, the table gives it too.

| target | specification | partition | top |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | -52.2 ps (139 endpoints), SRAM reads into B2; -24.8 ps after the ECO stage with 100 repair passes (run `bank_repair_passes`, not signed off) | -29.6 ps (42 endpoints), from the event merges' skid buffers into the event chain's data registers, and into the eviction columns' data registers; output budget -5.7 ps at `evict_data` (10 ports) |
| hold at every corner, 8 ps uncertainty | slack >= 0 | passes, +9.9 ps at FF | -54.0 ps at FF in functional mode (55 endpoints), the arrival inputs; -59.7 ps at FF in shift mode at `rst_n` into the reset synchronizer (-39.6 and -28.7 ps in run `full_signoff_two`) |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 1,887 at the clock tree, 67 in the ECO stage | 4,198 (2,952 at the clock tree, 1,146 at global route, 100 in the ECO stage) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 23,369 synthesized | 27,283 synthesized |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,264 um2), goal passes |
| first global-route pass | no overflow and no extra passes | not measured | 2,908 overflow on the clock tree's database (1,352 in run `full_signoff_two`); the stage's routes needed 8 extra passes |
| skew at the port registers | within 42 ps of the mean | passes | fails: `fill_ready_reg` 51.8 ps after the mean at SS, the arrival inputs' registers 42.2 ps at FF (passed in run `full_signoff_two`); the project's port window: 427 of 9,151 registers outside |
| clock slew | 60 ps at TT | passes (28.8 ps) | passes (41.7 ps) |
| slew | 320 ps | passes | passes |
| static IR drop | 1.0% partition, 2.0% top | 0.60% | 1.75% |
| routing, DRC, LVS | clean | clean | one router marker (a short between a channel net and partition 2's obstruction on M6), so sign-off's routing check fails; DRC (344 of 1,716 windows) and LVS pass |
| SLVT cells | at most 35% | 3.52% of 28,325 cells | 1.21% of 38,824 cells |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.69% of lines, 99.39% of branches of the whole bench |

NACK threshold ECO (`make eco-sack_bank`, `make eco-sack_cache`, run
`full_signoff_three`): the change routes into the frozen partition and
changes 0.13% of its instances against the 3% bound, and the top is timed
and streamed again on the ECO partition's views. The ECO partition's
sign-off passes 27 checks (frozen, equivalence, power and IR among them)
and ends SIGNOFF FAIL only on the stale hold row, with setup open at -51.9
ps and hold passing at +9.5 ps. The ECO top's sign-off passes 25 checks,
its frozen check among them, and fails on the frozen top's items
(routing, slack, clocks and levels), with the same figures.

## What is closed and what is open

The design is not signed off. The RTL is frozen at commit 22a05e0, and each
later change names its reason from a report in its commit and run record:
commit 1da1fb2 (skid entries written on every arrival), ad840da (fill port
register enabled from `fill_ready`), 982069a (an eviction merge register in
every column), b4eba1d (a bank's input FIFO entries written on every
arrival), 98484c9 (port merges that take a word from their own registers)
and dbabfae (port merges with two entries read in turn, so that
`evt_ready` and `evict_ready` reach only a pointer, a count and a valid
flag) and 72d125d (the eviction port merge's inputs staged, so that its
select starts beside the centre merge; evictions take 10 cycles instead of
9) and 8add08c (the centre merge's select taken from registers, eight
copies along the word, with no cycle changed). Each passed the bench,
mutants and coverage. Sign-off's record (`runs/signoff.csv`) holds the
figures of run `full_signoff_three`.

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`), with a
  run named for each finding that a run covers. A third review read the
  port changes and the scan port placement as a plan (T10 to T13); its
  finding that the scan ports must stay on the south side (T11) moved them
  back, to the foot of the centre channel.
* The whole RTL of both levels, at full size.
* One `make signoff` from a fresh clone with an empty build folder runs
  through, both levels, their own checks and the NACK ECO included (runs
  `full_signoff_one` to `full_signoff_three`, the last two with the
  partition's side beside the top's flow), and repeats the frozen flow's
  figures where its inputs did not change.
* The partition meets hold at every corner (+9.9 ps at FF in run
  `full_signoff_three`), with a buffer at each endpoint that the resizer's
  repair leaves (`flow/lib/hold_finish.tcl`) and the partition's own ECO
  stage and route retry (67 hold buffers after the route, 0 router
  markers).
* The centre merge's select registers took the top's setup from -135.8 to
  -29.6 ps, and the eviction port's entries now meet setup (run
  `full_signoff_three`).
* A fifth review read the centre merge's select registers as a plan (T19
  to T22); the flow now keeps the 64 copies and fails unless it finds them
  (T19), and the specification states the rule and the new path (T20,
  T21). A checker bound into the merge compares the 64 registers with the
  rule in every run of the bench on the RTL (`make select-check`, T21). It
  reaches inside the design, so sign-off's bench runs leave it out.
* The testbench: sixteen sign-off bench items pass on the RTL, mutants pass
  with one survivor argued equivalent (`offset[13]`), and coverage is
  99.69% of lines and 99.39% of branches (`doc/verification.rst`). Bench,
  mutants and coverage run in CI.
* The Murphi models of the protocol and the bank pipeline pass, and each of
  their 18 fault switches is caught (`make model`, `make model-faults`,
  outside CI; `doc/models.rst`).
* The partition routes clean: with the pin band at 0.5 um the router ended
  with no marker, and sign-off's routing, DRC and LVS pass
  (`runs/bank_fifth_route.rst`).
* The top routed clean on the final partition views in run
  `top_fourth_run`: its global route ended with no overflow after the
  repair, the detailed route with no marker after six passes, and
  sign-off's routing and LVS passed (one marker is open in run
  `full_signoff_three`, below). Its static
  IR drop (1.74% VDD, 1.67% VSS), clock slew and pulse widths now pass,
  and hold buffers fell from about 11,000 to 2,462
  (`runs/top_fourth_run.rst`).
* Both ECO stages route a changed database clean. The markers that no pass
  cleared came from the clock root nets' non-default rule, whose tapers the
  router does not read back from a stored wire; the rule is now taken off
  the kept wires for the route (`runs/bank_nack_eco.rst`).
* The top's timing ECO stage runs in the flow (run `top_eco_two`,
  `runs/top_eco.rst`). Ten clock gates whose registers lay 48 to 128 ps
  after the median (the spare eviction entries' clock ran round partition
  2 to the north strip) now take their clock from earlier taps of the free
  tree, and the branches left empty are removed. With 260 hold buffers,
  slew repair with a margin and a route of 1,606 nets (0 markers in 53
  minutes), hold at FF went from -148.9 to -26.3 ps, and port skew, output
  setup and slew now pass.
* The NACK threshold ECO's specification, RTL patch and bench patch
  (`eco/`, `make eco-rtl`), with directed tests for K = 0, 1, 2, 3, 5 and
  15, holes that fill before K, and writes of K in mid-traffic: 12 of 12
  bench runs pass on the patched RTL, and its mutants 29 of 30 with the
  same equivalent survivor (`doc/verification.rst`, NACK threshold ECO).
* `make handoff` writes the frozen and ECO views of both levels (GDS, LEF,
  Liberty at SS, TT and FF, netlist, SPEF for each corner, SDC for each
  mode, pin order, the partition's port budget tables and the flat timing
  reports) from the databases of runs `bank_fifth_route`, `top_eco_two`
  and the NACK ECO; it ran at commit 9bd0b92 after the flat sessions of
  both designs. The views carry the misses listed below.
* The ECO copies of the RTL, bench and cases now follow the frozen files
  by content: the copy that the ECO configurations read had been left
  older than commits 98484c9 and dbabfae, so the first run of the ECO
  top's sign-off failed its rtl check, and the partition's ECO sign-off
  was run again on the current bench (SIGNOFF OPEN, 28 checks pass).

Open:

* The partition misses setup by 52.2 ps at SS on 139 endpoints in run
  `full_signoff_three`, the meta SRAMs' reads into the B2 registers, where
  the 5% derate reads the capture clock early and the launch late on two
  trees that part at the clock port. The setup repair stopped early at 10
  passes a stage: with 100 passes at placement and after the tree, a
  scratch run reached -24.8 ps after the ECO stage, with the same area
  (run `bank_repair_passes`). What is left there is mostly
  `b2_duplicate_reg`, clocked 19 ps before the other B2 registers on the
  same gated tree.
* The top misses setup by 29.6 ps at SS on 42 endpoints, from the event
  merges' skid buffers into the event chain's data registers and into the
  eviction columns' data registers, and the output budget of `evict_data` by 5.7 ps on 10 ports,
  where the spare entries' read pointer drives the output selects through
  two buffers of 46 and 47 loads.
* The top misses hold by 54.0 ps at FF on the arrival inputs and by 59.7
  ps in shift mode at `rst_n` into the reset synchronizer. The arrival
  inputs' port budget loses about 50 ps to the 5% derate on some 480 ps of
  clock insertion at FF, since the budget's reference register and the
  port registers share only the clock port, and the clock balance moved
  the port registers' leaf past the mean by 42 ps. Balanced to the mean
  instead, the hold at global route went from -62.0 to -54.4 ps (run
  `top_port_balance`). The shift-mode miss at `rst_n` doubled against run
  `full_signoff_two` (-28.7 ps): the synchronizer's first stage sits on a
  leaf that the balance took 35 ps past its target, and the ECO stage's
  shift-mode repair added two buffers that did not land on this path (why
  was not read). That leaf also clocks a port register, so the port
  balance moves it to the mean too (797.8 against 823.5 ps at the tree).
  The top took 4,198 hold buffers against the goal of about 1,100.
* Sign-off's port window fails at the top (`fill_ready_reg` 51.8 ps after
  the mean at SS, 5 of 851 registers), because the clock balance moved the
  port registers' leaves to the 90th percentile of the groups' means. Run
  `top_port_balance` balances them to the registers' mean, which took the
  port registers outside the window at global route from 21 to none, and
  made `fill_ready_reg` the worst setup endpoint there (-43.0 ps). The
  project's own port window also reads the partitions' fill data registers
  at the top (427 of 9,151 registers outside, +51.4 ps the worst), which
  that change does not move.
* The top's router left one marker in every route of the run, main, ECO
  and retry: a short on M6 between `net9022` and partition 2's obstruction,
  45 nm inside its left edge, where the route climbs to M7 beside a repair
  buffer in the channel. Sign-off's routing check fails on it; its LVS and
  DRC pass. A scratch retry on the routed top with M7 kept off the
  partitions' side edges ended on the same short, now 347 nm long on M6, so
  the M7 climb is not the cause and the fix is still to be found.
* The first global-route pass of the top overflows 2,908 (1,352 in run
  `full_signoff_two`), mostly in the spine's top gcell row under
  partitions 0 and 1, where commit 850cedd holds the fill port's wait
  registers.
* In shift mode, OpenSTA times no path into or out of the flops behind
  clock gates while `scan_en` is held at 1, so the project's flat shift-mode
  timing leaves those flops out.
* The NACK threshold ECO is not signed off (see the paragraph above), and
  release 1.0 is not made: run `full_signoff_three` improved the top's
  setup by 106 ps and closed the partition's hold, but the top regressed
  on hold, the port window, the output budget and routing.
* The project's own checks on the top in run `full_signoff_three`: SLVT
  share, channels, the four-state reset and the scan flush through all
  nine chains (8,296 shift cycles) pass. The port window fails (above),
  and flat timing fails at its first session (functional, SS: setup -49.5
  ps, hold -14.9 ps), where the target stops. The scan flush failed to
  build once in run `full_signoff_one` (Verilator's hierarchical build
  exited with 2 with no other message) and built in the two runs since,
  so its build is intermittent for a cause not found.
* The top's own logic is about two and a half times the planned 12,000
  cells, mostly in the skid buffers of the eviction and event paths and
  the two-entry port merges, and the eviction stage adds 776 flops and its
  select registers 64.
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* One `make signoff` from an empty build folder takes about 4 hours 20
  minutes to 4 hours 50 minutes on this machine (runs `full_signoff_one`
  to `full_signoff_three`), so it fits a session when started first thing.

## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench, its mutants and coverage through `signoff run` on the
top, the testbench on the RTL with the select register check and that
check's bad input, the partition's flow through global placement with its
own checks, the floorplan and scan check, and `signoff run --early` on each
level.

Other targets: `make sack_bank-final`, `make sack_cache-final` (a level to
its final database and GDS), `make sack_bank-views` (the partition's views
for the top), `make signoff` (both levels to GDS, both whole sign-off runs, the
own checks, and the NACK threshold ECO's databases and two sign-off runs;
`SIGNOFF_FLAGS=--record` keeps the figures), `make eco-sack_bank` and `make eco-sack_cache` (the NACK
threshold ECO on the frozen databases), `make handoff` (the hand-off views of
the frozen and ECO databases, also `handoff-frozen` and `handoff-eco`), `make
port-budgets-fails`, `make measure`, `make scan-flush-LEVEL`, `make
xcheck-LEVEL`, `make select-check-eco` (the select register check on the
ECO's copy), `make model` (the Murphi protocol models, run outside CI) and
`make pictures`.

## Tools

The project needs the machine's sign-off command `signoff`, which is the
project's sign-off (only SIGNOFF PASS is signed off), and Yosys (with
`read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and the ASAP7
platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The
Murphi models need Debian's `rumur`, which `make model` installs when it is
missing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `bank/` the partition, `top/` the top |
| `tb/`, `tests/cases/` | the self-checking testbench, its reference model, and directed sequences |
| `model/` | Murphi models of the protocol and the bank pipeline |
| `constraints/` | SDC by level and mode (`func`, `shift`) |
| `flow/`, `Makefile` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, review table, models |
| `runs/` | the table of runs and a record of each run that decided something |
| `scripts/` | the project's own checks and the layout picture |
