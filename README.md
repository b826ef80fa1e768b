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

The routed top (`sack_cache`, run `top_fourth_run`): two rows of four
partitions face each other across the 42 um spine, which holds the shared
logic and most of its wiring. Arrivals and events enter at the spine's west
end, the fill and eviction ports lie on the north edge, and the AHB-Lite
and scan ports on the south edge, and the north and south wires reach the
spine through the channels beside partitions 1 and 2 (and 5 and 6).

## Targets and results

The partition's figures come from its whole `signoff run` (run
`bank_fifth_route`, flow of commit 902331f). The top was built again on the
partition's final views with the RTL of commit dbabfae and the flow of
commit f45f0a0 (run `top_fourth_run`); its timing ECO stage was stopped in
its detailed route, so the top was finished from its routed database, and
its figures come from `make signoff-top ECO_LEVELS=` at commit 1845984.
That run ended SIGNOFF FAIL: besides the open items below, three pending
rows (IR drop, clock slew, pulse width) matched nothing any more and were
removed in commit 66169a7, and the record check found the main figures
moved from those of run `top_first_signoff`.
The records of all runs are in `runs/`. Testbench, mutant and coverage
figures come from sign-off's bench at commit dbabfae. Timing rests on the
SRAMs' typical-only view with a 10% derate, so every path through an SRAM is
an estimate.

| target | specification | partition (`bank_fifth_route`) | top (`top_fourth_run`) |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | -56.3 ps (253 endpoints), SRAM reads into B2 | -48.4 ps (13 endpoints), `fill_data` into the fill port registers; -2.9 ps at `evict_data[83]` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | -15.0 ps at FF (99 endpoints), scan inputs, no post-route hold repair | -148.9 ps at FF (862 endpoints), scan path into an eviction port entry, no post-route hold repair |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 5,874 | 2,462 (1,694 at the clock tree, 768 at global route) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 21,497 synthesized | 29,383 synthesized |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,264 um2), goal passes |
| first global-route pass | no overflow and no extra passes | 5 extra passes | 1,097 overflow on the clock tree's database; the stage's route needed 4 extra passes |
| skew at the port registers | within 42 ps of the mean | | 116.4 ps at SS, 389 of 852 port registers outside (the eviction port entries) |
| clock slew | 60 ps at TT | passes | passes |
| slew | 320 ps | passes | 40 pins over at SS, up to 390.7 ps |
| static IR drop | 1.0% partition, 2.0% top | 0.60% | 1.74% VDD, 1.67% VSS |
| routing, DRC, LVS | clean | clean (0 router markers; DRC and LVS pass) | clean (0 router markers; DRC and LVS pass) |
| SLVT cells | at most 35% | 2.67% of 31,584 cells | 1.27% of 37,456 cells |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.68% of lines, 99.38% of branches of the whole bench (commit dbabfae) |

## What is closed and what is open

The design is not signed off. The RTL is frozen at commit 22a05e0, and each
later change names its reason from a report in its commit and run record:
commit 1da1fb2 (skid entries written on every arrival), ad840da (fill port
register enabled from `fill_ready`), 982069a (an eviction merge register in
every column), b4eba1d (a bank's input FIFO entries written on every
arrival), 98484c9 (port merges that take a word from their own registers)
and dbabfae (port merges with two entries read in turn, so that
`evt_ready` and `evict_ready` reach only a pointer, a count and a valid
flag). Each passed the bench, mutants and coverage.

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`), with a
  run named for each finding that a run covers. A third review read the
  port changes and the scan port placement as a plan (T10 to T13); its
  finding that the scan ports must stay on the south side (T11) moved them
  back, to the foot of the centre channel.
* The whole RTL of both levels, at full size.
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
* The NACK threshold ECO's specification, RTL patch and bench patch
  (`eco/`, `make eco-rtl`), with directed tests for K = 0, 1, 2, 3, 5 and
  15, holes that fill before K, and writes of K in mid-traffic: 12 of 12
  bench runs pass on the patched RTL, and its mutants 29 of 30 with the
  same equivalent survivor (`doc/verification.rst`, NACK threshold ECO).
* `make handoff` writes the frozen and ECO views of both levels with the
  partition's port budget tables and the flat timing reports; it has run
  only on a scratch copy, since the top and the ECO databases are not built.

Open:

* The partition (`runs/bank_fifth_route.rst`) ends SIGNOFF OPEN, with
  slack its only open check. Setup misses by 56.3 ps at SS on the meta
  SRAMs' reads into B2: the 5% derate reads the capture clock early and the
  launch late on two trees that part at the clock port, and three
  well-founded attempts have missed it. Hold misses by 15.0 ps at FF on
  scan inputs. With the route fix above, the timing ECO stage on a scratch
  copy of the routed partition (981 hold buffers) read 2,109 and then 197
  markers, but stopped in its third pass with DRT-1231 on
  `u_event_queue.entry_data[119]_reg/SI`, a pin it had not touched, as in
  run `bank_fifth_route`; its retry of every signal net was at 1,231
  markers when this pass ended. The stage is not in the partition's flow.
* The top (`runs/top_fourth_run.rst`) misses setup by 48.4 ps at SS on 13
  fill inputs and by 2.9 ps at one eviction output, and hold by 148.9 ps at
  FF on 862 endpoints. The budget's reference register and the port
  registers share only the clock port, so the derate costs the port paths
  about 100 ps at SS; the eviction port entries of the two-entry merges lie
  116 ps after the mean clock arrival, so the port skew check fails; 40
  pins exceed the 320 ps slew limit. Its timing ECO stage repaired hold to
  -19.6 ps with 1,456 buffers on the routed database, but its detailed
  route of 7,731 nets read 9,837 markers after the first pass and was
  stopped, so the top was finished from its routed database.
* The first global-route pass of the top still overflows (1,097),
  mostly in the spine's top gcell row west of the centre.
* In shift mode, OpenSTA times no path into or out of the flops behind
  clock gates while `scan_en` is held at 1, so the project's flat shift-mode
  timing leaves those flops out.
* The NACK threshold ECO routes clean into the frozen partition (37 cells,
  0.12% of its instances, against the 3% bound). Its first sign-off run
  found the four new registers named with raw brackets, so their nets lost
  their parasitics and power and IR could not run. With the names fixed
  (commit 1845984), `signoff run signoff/sack_bank_eco.toml` passed 28
  checks, frozen, equivalence, parasitics, power and IR among them, and
  failed slack, with the frozen partition's own misses (-56.4 ps setup,
  -15.0 ps hold), and record, since runs/signoff.csv has no row for the ECO
  yet. `make eco-sack_cache`, the top's ECO sign-off, the ECO's hand-off
  views and release 1.0 are not made.
* The project's own checks on the top (`make signoff-top`): SLVT share,
  utilization, channels, scan flush through every chain and the four-state
  reset pass. The port window fails (425 of 9,143 registers more than 42 ps
  from the mean at SS), and flat timing across both levels fails in
  functional mode at SS (setup -53.7 ps, hold -109.2 ps), where the target
  stops, so the other modes and corners of flat timing were not run.
* The top's own logic is about two and a half times the planned 12,000
  cells, mostly in the skid buffers of the eviction and event paths and
  the two-entry port merges.
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* `make signoff` has not been run in one go.

## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench, its mutants and coverage through `signoff run` on the
top, the partition's flow through global placement with its own checks, the
floorplan and scan check, and `signoff run --early` on each level.

Other targets: `make sack_bank-final`, `make sack_cache-final` (a level to
its final database and GDS), `make sack_bank-views` (the partition's views
for the top), `make signoff` (both levels to GDS, both whole sign-off runs and
the own checks), `make eco-sack_bank` and `make eco-sack_cache` (the NACK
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
