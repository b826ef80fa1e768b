# Ishigaki-SACK

Ishigaki-SACK is the receive selective-acknowledgment bitmap cache of an
800 Gb/s RDMA NIC. For 4,096 connections it keeps the window of packets
received past the cumulative acknowledgment as a 128-bit bitmap, so that
packets sprayed over eight fabric planes may land out of order and only the
missing ones are retransmitted. It takes one arrival per cycle at 1.19 GHz
(840 ps) in ASAP7, and is built as eight copies of one hardened bank
partition (`sack_bank`, four SRAMs each) around the shared top logic
(`sack_cache`).

![Placed bank partition](doc/images/sack_bank_place.png)

The placed bank partition (`sack_bank`, run `bank_place_trial`, half-space hold): the window
and meta SRAM pairs stand against the side edges, and the ports lie on the
bottom edge, which faces the spine.

## Targets and results

Timing, size and floorplan figures are at the slow corner with ideal clocks
and placement parasitics. The partition's come from commit 22a05e0 (the hold
in the lookup stage widened to offsets just past half the sequence space),
and the top's from commit 573fb57, with the partition's views of that
commit. Testbench, mutant and coverage figures come from commit d928ed2, the
testbench's last change. Timing rests on the SRAMs' typical-only view with a 10% derate, so
it is an estimate.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 at sign-off; placed within 5% (-42 ps) | partition -8.8 ps (TNS -8.8 ps), top -32.6 ps (TNS -0.48 ns) after placement | `bank_place_trial` (half-space hold), `top_place_trial` |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 | testbench `test=workload` |
| arrival to event without contention | <= 13 cycles | 12 | testbench `test=latency` |
| partition cells | about 24,000 | 23,324 at `EVICT_DEPTH` 6 (23,259 after the hold change) | `bank_first_synthesis`, `bank_place_trial` |
| top's own cells | about 12,000 | 25,116 | `top_first_synthesis` |
| partition start utilization | 54% | 54.3% at the floorplan, 55% after placement | `bank_place_trial` |
| channels between partitions | at most 12 um | 11.90 um | `top_place_trial` (floorplan check) |
| SLVT cells | at most 35% | 1.8% (partition) | `bank_place_trial` (floorplan check) |
| hold at FF, 8 ps uncertainty | slack >= 0 | not run | |
| static IR drop | 1.0% partition, 2.0% top | not run | |
| routing, DRC, LVS, antennas | clean | not run | |


## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`).
* The whole RTL of both levels, at full size, with `EVICT_DEPTH` set to 6
  from the first synthesis.
* The testbench: twelve runs pass on the RTL, 29 of 30 mutants and 20 of
  20 in control logic are caught (in CI), and coverage is 99.67% of lines
  and 99.37% of branches (`doc/verification.rst`).
* The Murphi models of the protocol and the bank pipeline pass, and each of
  their 18 fault switches is caught (`make model`, `make model-faults`,
  outside CI; `doc/models.rst`). Their five findings are in the
  specification.
* Both levels synthesized with scan flops and clock gates, floorplanned,
  given a power grid and placed at 840 ps, within 5% of the period.

Open:

* Clock trees, routing, GDS, hand-off views and a whole `signoff run` at
  either level have not been made, so nothing is signed off. Hold, IR drop,
  DRC, LVS and flat timing across both levels are not run.
* The top's own logic is about twice the planned 12,000 cells, mostly in
  the skid buffers of the eviction and event paths (`top_first_synthesis`).
* Near the centre of the spine three eviction streams cross each cut, about
  1,020 wires against the 630 that set the spine's height. Global route must
  show whether it fits.
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* One default-draw mutant survives (equivalent, not proved) and four of the
  `--seed 2` draw; the testbench's manager would wrongly fail an old `ACK`
  taken after a newer fill, an order the message model showed is legal
  (`doc/verification.rst`).
* The pipeline model checks its own write-buffer drain rule, not the RTL's
  variant, and neither model covers depths other than 2.
* The partition's timing view is written from its placed database at the
  slow corner only, and the top was placed with the view from before the
  hold change.
* The partition's first clock-tree run did not finish (`bank_clock_tree_trial`).
  Its reports showed setup -72 ps at SS and hold -59 ps at FF with 218 ps of
  skew, mostly because the clock gates are clocked about 200 ps before the
  registers that drive their enables.


## Test command

    make ci

CI runs it through `.ci/run`, which first checks and installs what it needs.
It runs the testbench and its
mutants through `signoff run --only lock,design,bench,mutants` on the top,
the partition's flow through global placement with its own checks, the
floorplan and scan check, and `signoff run --early` on each level.

Other targets: `make sack_bank-place`, `make sack_cache-place` (the flow
through placement), `make model` (the Murphi protocol models, run outside
CI), `make pictures`.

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
