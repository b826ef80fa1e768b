# Ishigaki-SACK

Ishigaki-SACK is the receive selective-acknowledgment bitmap cache of an
800 Gb/s RDMA NIC. For 4,096 connections it keeps the window of packets
received past the cumulative acknowledgment as a 128-bit bitmap, so that
packets sprayed over eight fabric planes may land out of order and only the
missing ones are retransmitted. It takes one arrival per cycle at 1.19 GHz
(840 ps) in ASAP7, and is built as eight copies of one hardened bank
partition (`sack_bank`, four SRAMs each) around the shared top logic
(`sack_cache`).

![Routed bank partition](doc/images/sack_bank_route.png)

The routed bank partition (`sack_bank`, run `bank_first_route`): the window
and meta SRAM pairs stand against the side edges, the logic fills the space
between them, and the ports lie on the bottom edge, which faces the spine.

## Targets and results

The partition's figures come from its whole `signoff run` (run
`bank_first_route`) on the layout that the flow of commit d2e84b7 builds from
the RTL of commit 22a05e0. Its stages ran just before that commit added the
top's partition balance and routing threads, which do not act on the
partition. The top's figures come from its placement and global route with
the flow of commit d2e84b7 (run `top_first_route`). Testbench, mutant and coverage figures come
from sign-off's bench at the same commit. Timing rests on the SRAMs'
typical-only view with a 10% derate, so every path through an SRAM is an
estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | partition -77 ps (180 endpoints); top not routed | `bank_first_route` |
| hold at every corner, 8 ps uncertainty | slack >= 0 | partition -46 ps at SS, -32 ps at FF; top not routed | `bank_first_route` |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 | testbench `test=workload` |
| arrival to event without contention | <= 13 cycles | 12 | testbench `test=latency` |
| partition cells | about 24,000 | 23,255 synthesized; 31,069 routed | `bank_first_route` |
| top's own cells | about 12,000 | 23,495 at sign-off's count (25,116 at the flow's mapping) | `top_first_synthesis` |
| partition start utilization | 54% | 54.1%; 59.5% routed | `bank_first_route` (own check) |
| channels between partitions | at most 12 um | 11.90 um | `top_place_trial` (floorplan check) |
| SLVT cells | at most 35% | 2.85% (partition, routed) | own check |
| static IR drop | 1.0% partition, 2.0% top | partition 0.60%; top not run | `bank_first_route` |
| routing, DRC, LVS | clean | partition clean; top: global route without overflow, not detailed-routed | `bank_first_route`, `top_first_route` |
| coverage | 90% of lines and branches | 99.67% of lines, 99.37% of branches | `signoff run --only coverage` (in CI) |

## What is closed and what is open

The RTL is frozen at commit 22a05e0. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit and
its run record.

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`).
* The whole RTL of both levels, at full size, with `EVICT_DEPTH` set to 6
  from the first synthesis.
* The testbench: twelve runs pass on the RTL, 29 of 30 mutants and 20 of 20
  in control logic are caught, and coverage is 99.67% of lines and 99.37%
  of branches (`doc/verification.rst`). Bench, mutants and coverage run in
  CI.
* The Murphi models of the protocol and the bank pipeline pass, and each of
  their 18 fault switches is caught (`make model`, `make model-faults`,
  outside CI; `doc/models.rst`).
* The partition went to GDS and through a whole `signoff run`: DRC, LVS,
  routing, grid, IR drop, power, equivalence, crossings, gate simulation and
  mutants pass. Its open items are in `signoff/pending`.
* The partition's scan chains flush on its routed netlist, and no control
  output is unknown after reset in a four-state simulation of it
  (`doc/gate_simulation.rst`).

Open:

* The partition misses setup by 77 ps at SS on SRAM read paths and hold by
  up to 46 ps, mostly at port registers, and one net's slew, and two inputs
  reach logic without a buffer (`signoff/pending`). The clock tree is the
  cause of the setup miss: the tree builder delays the whole register tree to
  match the clock gates, and the SRAMs hang late on it. No hold ECO has been
  run on the routed database yet.
* The top has a clock tree and a global route only. Its first global route
  with a 30 um spine overflowed near the centre, so the spine is now 42 um
  and the die 512.4 by 326.4 um (`top_first_route`). Its global route now converges with no overflow, but timing on its parasitics misses by 745 ps at the fill port's clock gate, because the stage does no repair after global route yet, so detailed routing was not started. Detailed
  routing, GDS, the whole `signoff run` of the top, flat timing across both
  levels, port-register skew, the top's gate simulations and the hand-off
  views (`make handoff`) are not done.
* The top's own tree is slow (registers at 680 to 800 ps at SS) and its
  clock gates' enables miss setup by up to 229 ps after the tree, as in the
  partition.
* The top's own logic is about twice the planned 12,000 cells, mostly in
  the skid buffers of the eviction and event paths (`top_first_synthesis`).
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* One mutant survives (`b3_payload[128]`, argued equivalent in
  `doc/verification.rst`, not proved).
* `make signoff` has not yet been run from a clean checkout in one go; its
  steps were run one by one in this pass.

## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench, its mutants and coverage through `signoff run` on the
top, the partition's flow through global placement with its own checks, the
floorplan and scan check, and `signoff run --early` on each level.

Other targets: `make sack_bank-final`, `make sack_cache-final` (a level to
its final database and GDS), `make sack_bank-views` (the partition's views
for the top), `make signoff` (both levels to GDS, both whole sign-off runs and
the own checks), `make handoff` (the hand-off views of both levels), `make
measure`, `make scan-flush-LEVEL`, `make xcheck-LEVEL`, `make model` (the
Murphi protocol models, run outside CI) and `make pictures`.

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
