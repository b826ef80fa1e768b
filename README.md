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

The routed top (`sack_cache`, run `full_signoff_one`): two rows of four
partitions face each other across the 42 um spine, which holds the shared
logic and most of its wiring. Arrivals and events enter at the spine's west
end, the fill and eviction ports lie on the north edge, and the AHB-Lite
and scan ports on the south edge, and the north and south wires reach the
spine through the channels beside partitions 1 and 2 (and 5 and 6).

## Targets and results

The figures come from one `make signoff` in a fresh clone of commit
0ccc27f with an empty build folder (run `full_signoff_one`, 4 hours 21
minutes on 8 threads): both levels to GDS, their whole `signoff run`s, the
project's own checks, and the NACK threshold ECO's partition and top with
their two sign-off runs. Both levels and the ECO partition end
SIGNOFF OPEN and the ECO top SIGNOFF FAIL (see below), so nothing is signed
off. The records of all runs are in `runs/`. Testbench, mutant and
coverage figures come from the same run's bench. Timing rests on the SRAMs'
typical-only view with a 10% derate, so every path through an SRAM is an
estimate.

Later commits are not in these figures. Commit 1834264 groups the
partition's scan chains by clock net (run `bank_scan_groups`, built to its
own sign-off, which ended SIGNOFF FAIL only on its record check of the
moved figures: setup -52.5 ps, hold -4.8 ps, 1,887 hold buffers). Commit
72d125d stages the eviction port merge's inputs, and commits 9037ab7 and
626f87c hold the eviction port's registers in the north strip; the top was
built on them only to the clock tree (run `top_evict_trials`). Commit
b17c15e runs the partition's sign-off, own checks and ECO beside the top's
flow in `make signoff`, which has not run in that form yet.

| target | specification | partition | top |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | -56.3 ps (253 endpoints), SRAM reads into B2 | -36.2 ps (49 endpoints), column 3's eviction merge into the spare eviction entries |
| hold at every corner, 8 ps uncertainty | slack >= 0 | -15.0 ps at FF (99 endpoints), scan inputs | -25.9 ps at FF in functional mode (100 endpoints), the arrival inputs; -33.6 ps at TT in shift mode at `rst_n` into the reset synchronizer |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 5,874 | 2,724 (1,694 at the clock tree, 768 at global route, 262 in the ECO stage) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 21,497 synthesized | 29,375 synthesized |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,264 um2), goal passes |
| first global-route pass | no overflow and no extra passes | 4 extra passes | 1,097 overflow on the clock tree's database; the stage's route needed 4 extra passes |
| skew at the port registers | within 42 ps of the mean | | sign-off's port skew passes; the project's port window: 44 of 9,143 registers outside |
| clock slew | 60 ps at TT | passes | passes |
| slew | 320 ps | passes | passes |
| static IR drop | 1.0% partition, 2.0% top | 0.60% | 1.74% |
| routing, DRC, LVS | clean | clean | clean |
| SLVT cells | at most 35% | 2.67% of 31,584 cells | 1.30% of 38,271 cells |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.68% of lines, 99.38% of branches of the whole bench |

NACK threshold ECO (`make eco-sack_bank`, `make eco-sack_cache`, run
`full_signoff_one`): the change routes into the frozen partition with 37
cells, 0.12% of its 31,588 instances against the 3% bound, and the top is
timed and streamed again on the ECO partition's views. The ECO partition's
sign-off ends SIGNOFF OPEN (28 checks pass, frozen, equivalence, power and
IR among them), with slack open on the frozen partition's listed misses
(-56.4 ps setup, -15.0 ps hold). The ECO top's ends SIGNOFF FAIL in that
run: 27 checks pass, its frozen check among them now that it starts from
the frozen top's DEF, slack and levels are open with the frozen top's
figures, and its record check failed because no figures of it had been
recorded yet. Run again on the same databases with `--record`, which wrote
its 17 figures to `runs/signoff.csv`, it ends SIGNOFF OPEN with 27 checks
passed and slack and levels open.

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
9). Each passed the bench, mutants and coverage. Sign-off's record check
still holds the 9 cycles of eviction latency recorded before, so it
fails on the current RTL until the next run with `--record`.

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`), with a
  run named for each finding that a run covers. A third review read the
  port changes and the scan port placement as a plan (T10 to T13); its
  finding that the scan ports must stay on the south side (T11) moved them
  back, to the foot of the centre channel.
* The whole RTL of both levels, at full size.
* One `make signoff` from a fresh clone with an empty build folder runs
  through, both levels, their own checks and the NACK ECO included (run
  `full_signoff_one`), and repeats every earlier figure of the frozen flow.
* The testbench: sixteen sign-off bench items pass on the RTL, mutants pass
  with one survivor argued equivalent (`offset[13]`), and coverage is
  99.68% of lines and 99.38% of branches (`doc/verification.rst`). Bench,
  mutants and coverage run in CI.
* The Murphi models of the protocol and the bank pipeline pass, and each of
  their 18 fault switches is caught (`make model`, `make model-faults`,
  outside CI; `doc/models.rst`).
* The partition routes clean: with the pin band at 0.5 um the router ended
  with no marker, and sign-off's routing, DRC and LVS pass
  (`runs/bank_fifth_route.rst`).
* The top routes clean on the final partition views: its global route
  ends with no overflow after the repair, the detailed route ended with no
  marker after six passes, and sign-off's routing and LVS pass. Its static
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

* The partition ends SIGNOFF OPEN in run `full_signoff_one`, with slack its
  only open check: setup misses by 56.3 ps at SS on the meta SRAMs' reads
  into B2, where the 5% derate reads the capture clock early and the launch
  late on two trees that part at the clock port (three well-founded
  attempts have missed it), and hold by 15.0 ps at FF on scan inputs. With
  the scan chains grouped by clock net (commit 1834264, run
  `bank_scan_groups`) setup is -52.5 ps and hold -4.8 ps at FF, now on the
  fill inputs' pin registers, and hold buffers fall from 5,874 to 1,887.
* The resizer's hold repair stops short of its margin on some endpoints
  for a cause not found: the partition's SRAM write data and fill inputs
  (-7.8 ps at the clock tree with 125 ps of setup slack, and the same with
  100 passes or with `-allow_setup_violations`) and, in the top's ECO stage,
  `rst_n` into the reset synchronizer in shift mode (-36.6 ps, two buffers
  added). The stage's shift-mode repair of the reset inputs (commit
  bf648c8) therefore did not close that miss.
* The post-route hold ECO stage is not in the partition's flow: its
  detailed route stopped on DRT-1231 in run `bank_fifth_route`, and the
  targeted retry has not run on a partition since.
* The top misses setup by 36.2 ps at SS on 49 endpoints, the spare
  eviction entries fed from the columns' merge registers through the centre
  merge's bypass and select. The stage of commit 72d125d removes the bypass
  (reviewed as a plan, findings T14 to T18), and with the port's entries
  held over their pins the first global-route pass overflows 1,352 and the
  path into the entries misses 27.8 ps on placement estimates, because the
  tree leaves the north strip 116.5 ps before the staged entries (run
  `top_evict_trials`, to the clock tree only). Hold misses by 25.9 ps at FF
  on the arrival inputs, whose port budget loses about 50 ps to the 5%
  derate on some 480 ps of clock insertion at FF, since the budget's
  reference register and the port registers share only the clock port, and
  by 33.6 ps at TT in shift mode at `rst_n`.
* The first global-route pass of the top still overflows (1,097 in run
  `full_signoff_one`), mostly in the spine's top gcell row west of the
  centre.
* In shift mode, OpenSTA times no path into or out of the flops behind
  clock gates while `scan_en` is held at 1, so the project's flat shift-mode
  timing leaves those flops out.
* The NACK threshold ECO is not signed off (see the paragraph above).
  Release 1.0 is not made.
* The project's own checks on the top in run `full_signoff_one`: SLVT
  share, channels and the four-state reset pass. The port window fails (44
  of 9,143 registers more than 42 ps from the mean of 816.8 ps at SS), and
  flat timing fails in functional mode at SS (setup -53.7 ps on the
  partition's SRAM reads, hold -5.0 ps), where the target stops. The scan
  flush through every chain failed to build in that run (Verilator's
  hierarchical build exited with 2 after linking its simulator, with no
  other message) and passed when run again alone on the same netlists
  (8,190 shift cycles), so its build is intermittent for a cause not found.
* The top's own logic is about two and a half times the planned 12,000
  cells, mostly in the skid buffers of the eviction and event paths and
  the two-entry port merges, and the eviction stage adds 776 flops.
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* One `make signoff` from an empty build folder takes about 4 hours 40
  minutes on this machine (run `full_signoff_one`), so it fits a session
  when started first thing.

## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench, its mutants and coverage through `signoff run` on the
top, the partition's flow through global placement with its own checks, the
floorplan and scan check, and `signoff run --early` on each level.

Other targets: `make sack_bank-final`, `make sack_cache-final` (a level to
its final database and GDS), `make sack_bank-views` (the partition's views
for the top), `make signoff` (both levels to GDS, both whole sign-off runs, the
own checks, and the NACK threshold ECO's databases and two sign-off runs;
`SIGNOFF_FLAGS=--record` keeps the figures), `make eco-sack_bank` and `make eco-sack_cache` (the NACK
threshold ECO on the frozen databases), `make handoff` (the hand-off views of
the frozen and ECO databases, also `handoff-frozen` and `handoff-eco`), `make
port-budgets-fails`, `make measure`, `make scan-flush-LEVEL`, `make
xcheck-LEVEL`, `make model` (the Murphi protocol models, run outside CI) and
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
