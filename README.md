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

The partition's figures come from run `full_signoff_four`: one `make
signoff SIGNOFF_FLAGS=--record` in a fresh clone of commit 81b2baf with an
empty build folder, whose partition half (flow, sign-off, own checks and
the NACK ECO's partition with its sign-off) ran through, while its top did
not reach sign-off (below). The top's figures come from one `make signoff
SIGNOFF_FLAGS=--record` in a fresh
clone of commit d0c2a3f with an empty build folder (run
`full_signoff_three`, 4 hours 35 minutes on 8 threads, beside scratch trials): both
levels to GDS, their whole `signoff run`s, the project's own checks, and
the NACK threshold ECO's partition and top with their two sign-off runs,
the partition's side of it beside the top's flow. Nothing is signed off.
In run `full_signoff_four` the partition and the ECO partition end SIGNOFF
OPEN on setup alone (-24.8 and -25.4 ps), with every other check passing.
In run `full_signoff_three` the top
and the ECO top end SIGNOFF FAIL, on the misses below that the pending
list did not yet name. It names them now, and with it `signoff run
--only slack,clocks,routing` on the same top reads open on all three. The records of all runs are in `runs/`.
Testbench, mutant and coverage figures come from the same run's bench.
Timing rests on the SRAMs' typical-only view with a 10% derate, so every
path through an SRAM is an estimate.

Later commits are not in the top's figures: the partition's setup repair
with 100 passes (commit 1345f3c, in run `full_signoff_four`'s partition)
and the top's port registers balanced to the registers' mean (commit
bdd14ed, run `top_port_balance`, to global route; run `full_signoff_four`
did not reach the top's sign-off). Commits after 81b2baf are in no figure
of the table: M7 kept out of the gcell columns that a partition's side
edge cuts (commit 22de4be, run `top_edge_columns`, judged at global
route), and later clocks for the partition's registers that the ECO
stage's sizing leaves short of setup (commit aa7c88b, run
`bank_setup_skew`, -5.0 ps on a copy of run `full_signoff_four`'s routed
partition, not signed off). Where an earlier run gave a better figure,
the table gives it too.

| target | specification | partition | top |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | -24.8 ps (21 endpoints, TNS -86 ps), SRAM reads into B2 (run `full_signoff_four`; -52.2 ps in run `full_signoff_three`); -5.0 ps with later clocks on those registers (run `bank_setup_skew`, not signed off) | -29.6 ps (42 endpoints), from the event merges' skid buffers into the event chain's data registers, and into the eviction columns' data registers; output budget -5.7 ps at `evict_data` (10 ports) |
| hold at every corner, 8 ps uncertainty | slack >= 0 | passes, +9.6 ps at FF | -54.0 ps at FF in functional mode (55 endpoints), the arrival inputs; -59.7 ps at FF in shift mode at `rst_n` into the reset synchronizer (-39.6 and -28.7 ps in run `full_signoff_two`) |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 1,885 at the clock tree, 68 in the ECO stage | 4,198 (2,952 at the clock tree, 1,146 at global route, 100 in the ECO stage) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 23,369 synthesized | 27,283 synthesized |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,264 um2), goal passes |
| first global-route pass | no overflow and no extra passes | not measured | 2,908 overflow on the clock tree's database (1,352 in run `full_signoff_two`, 2,531 in run `full_signoff_four`); the stage's routes needed 8 extra passes |
| skew at the port registers | within 42 ps of the mean | passes | fails: `fill_ready_reg` 51.8 ps after the mean at SS, the arrival inputs' registers 42.2 ps at FF (passed in run `full_signoff_two`); the project's port window: 427 of 9,151 registers outside |
| clock slew | 60 ps at TT | passes (28.8 ps) | passes (41.7 ps) |
| slew | 320 ps | passes | passes |
| static IR drop | 1.0% partition, 2.0% top | 0.60% (VSS) | 1.75% |
| routing, DRC, LVS | clean | clean | one router marker (a short between a channel net and partition 2's obstruction on M6), so sign-off's routing check fails; DRC (344 of 1,716 windows) and LVS pass |
| SLVT cells | at most 35% | 3.16% of 28,320 cells | 1.21% of 38,824 cells |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.69% of lines, 99.39% of branches of the whole bench |

NACK threshold ECO (`make eco-sack_bank`, `make eco-sack_cache`): the
change routes into the frozen partition and changes 0.13% of its
instances against the 3% bound, and the top is timed and streamed again on
the ECO partition's views. In run `full_signoff_four` the ECO partition's
sign-off passes 27 checks (frozen, equivalence, power and IR among them)
and ends SIGNOFF OPEN on setup alone, at -25.4 ps, with hold passing at
+9.5 ps. In run `full_signoff_three` the ECO top's sign-off passed 25 checks,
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
partition's figures of run `full_signoff_four` and the top's of run
`full_signoff_three`.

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
  `full_signoff_three`, +9.6 ps in run `full_signoff_four`), with a buffer at each endpoint that the resizer's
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

* The partition misses setup by 24.8 ps at SS on 21 endpoints in run
  `full_signoff_four` (-52.2 ps on 139 in run `full_signoff_three`, before
  the repair ran 100 passes a stage), the meta SRAMs' reads into
  `b2_duplicate_reg` and twenty B2 window registers, where the 5% derate
  reads the capture clock early and the launch late on two trees that part
  at the clock port. The paths that those registers launch meet setup with
  room (646.7 ps from `b2_duplicate_reg`, 34.9 to 67.3 ps from the window
  registers read), so the ECO stage now gives them later clocks (commit
  aa7c88b): on a copy of that run's routed partition it reached -5.0 ps
  (TNS -7 ps) with 20 clock buffers, hold +9.6 ps and 0 router markers
  after the route retry (run `bank_setup_skew`, not signed off). Four
  registers are left there, `b2_window[86]` (-5.4 ps) first, whose
  launched paths have less room than a buffer's 24 ps.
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
  partitions' side edges ended on the same short, now 347 nm long on M6.
  The cause, read from that run's guides and DEF (run `top_edge_columns`):
  partition 2's left edge falls 24 nm into a 570 nm gcell column, the
  global router counts capacity on the edges between gcell centres and put
  the net's M6-to-M7 climb in that column, and there no M7 track is legal,
  since the core grid's M7 strap lies 32 nm outside the edge and every
  other track needs an M6 landing inside the partition. Commit 22de4be
  keeps M7 out of such columns at global route: from that run's clock-tree
  database no net was guided through them, with no overflow; it has not
  been routed in detail or signed off. Run `full_signoff_four` (without
  it) routed the top to 0 markers in its main route, but its ECO stage did
  not finish (below).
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
  on hold, the port window, the output budget and routing; run
  `full_signoff_four` did not reach the top's sign-off.
* Run `full_signoff_four`'s top: the ECO stage added 1,526 hold buffers
  (100 in run `full_signoff_three`), since hold at global route read -67.1
  ps at FF on the arrival inputs, and its route of 3,153 nets stopped four
  times on DRT-1231 (pin access at one register each), unwired that
  register's nets and routed again, and then stalled at 3,599 markers
  (1,848 shorts); the route retry of the 1,761 nets they name stopped on
  DRT-1231 too (a register's scan input with no access point), so the top
  had no final database and the run ended with make exit 2. Whether the
  ECO stage's hold buffers closed those registers' pin access was not
  checked. The run was also interrupted twice by a scratch command of the
  same session that stopped its ECO stage, which the make steps then
  started again from the same database (`runs/full_signoff_four.rst`).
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
  to `full_signoff_three`), so it fits a session when started first thing,
  but not when the top's ECO stage restarts its route (run
  `full_signoff_four` ended at 5 hours 48 minutes in the top's route
  retry).

## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench, its mutants and coverage through `signoff run` on the
top, the testbench on the RTL with the select register check and that
check's bad input, the partition's flow through global placement with its
own checks, the floorplan and scan check, the test of the route stages'
pin access handling (`make pin-access-test`, with its bad inputs), and
`signoff run --early` on each level.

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
