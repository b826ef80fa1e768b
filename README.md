# Ishigaki-SACK

Ishigaki-SACK is the receive selective-acknowledgment bitmap cache of an
800 Gb/s RDMA NIC. For 4,096 connections it keeps the window of packets
received past the cumulative acknowledgment as a 128-bit bitmap, so that
packets sprayed over eight fabric planes may land out of order and only the
missing ones are retransmitted. It takes one arrival per cycle at 1.19 GHz
(840 ps) in ASAP7, and is built as eight copies of one hardened bank
partition (`sack_bank`, four SRAMs each) around the shared top logic
(`sack_cache`).

![Routed top](runs/images/top_signoff_six.png)

The routed top (`sack_cache`, run `top_signoff_six`): two rows of four
partitions face each other across the 42 um spine, which holds the shared
logic and most of its wiring. Arrivals and events enter at the spine's west
end, the fill and eviction ports lie on the north edge, and the AHB-Lite
and scan ports on the south edge, and the north and south wires reach the
spine through the channels beside partitions 1 and 2 (and 5 and 6).

## Targets and results

The partition is signed off: `signoff` reads SIGNOFF PASS on `sack_bank`
in run `full_signoff_nine`, and so is the NACK threshold ECO's partition.
The top and the ECO top are not signed off. The figures come from two
runs, each named with its record in `runs/`:

* The partition: run `full_signoff_nine`, `make signoff
  SIGNOFF_FLAGS=--record` at commit a1c0752 (2026-12-25) in the build
  folder of run `full_signoff_eight`. The flow checks each stage's inputs
  by content, so the partition ran again from its ECO stage (capture
  registers in SLVT, commit 0520dbd) and through the new threshold stage
  (commit 202ddb1), whose swaps left its LEF and timing views byte for byte
  as before; its sign-off passes 27 checks, setup +3.3 ps and hold +9.5 ps,
  and the NACK ECO partition's, made on it in the same run, 28 checks.
  Run `full_signoff_ten` (2026-12-25, commit f604409) signed both off
  again on the same databases with the same figures.
* The top and the NACK ECO top: run `full_signoff_eight`, `make signoff
  SIGNOFF_FLAGS=--record` at commit 1c3e934, the first top laid out and
  taken through sign-off on the RTL of commit 605b2a5 and the shift-mode
  constraints that time every register behind a clock gate. The top routed
  to 0 markers, and every check of its sign-off but DRC ended (DRC had not
  ended when that session had to land, and the run was stopped there, with
  no verdict line): slack and clocks fail, the rest pass. The ECO top's
  checks ended the same way, on the frozen top's items. The top's own
  checks and `make handoff` did not run on that run's databases (the
  pending rows `port-window` and `flat-timing/*` still name run
  `top_signoff_six`).

Commits since run eight change the top's RTL, constraints and flow, and
run `full_signoff_ten` lays the top out on all of them (see Open): the
request into the core gated by `hresetn` (commit f604409), port budgets
that count from the mean clock arrival as a number in sign-off's
one-corner sessions, with the flow's two-corner sessions moved to match
(commits 6da1b24 and 9f93ff4), the global-route stage's move of late port
leaves onto earlier taps (commit 2b3de66), the clock-tree stage's
repeaters for port leaves far from their driver (commit a1c0752), a
threshold stage after the route fix that puts the cells of the last setup
misses into SLVT (commit 9f768b0, trial `top_path_vt`: -46.3 to -24.3 ps
on run eight's routed top), and `fill_valid` beside `fill_ready` (commit
162fbdd).

Timing rests on the SRAMs' typical-only view with a 10% derate, so every
path through an SRAM is an estimate.

| target | specification | partition | top |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | passes, +3.3 ps (run nine) | -46.3 ps (82 endpoints, TNS -1,208 ps), event merge flags into the event chain |
| hold at every corner and mode, 8 ps uncertainty | slack >= 0 | passes, +9.5 ps worst over corners and modes (run nine) | the arrival inputs, in both modes: -54.7 ps at FF (55 endpoints), -44.5 ps at TT (55), -20.9 ps at SS (27) |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 2,544 at the clock tree, 82 in the ECO stage (run seven) | 4,365 (2,851 at the clock tree, 1,084 at global route, 430 in the ECO stage) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 23,369 synthesized | 27,709 synthesized |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,265 um2), goal passes |
| first global-route pass | no overflow and no extra passes | not measured | 1,805 overflow on 1,021 gcells (run `full_signoff_five`) |
| skew at the port registers | within 42 ps of the mean | passes (22.2 ps) | fails: 52.3 ps at SS (36 of 851 port registers over, `arr_credit_reg` worst), 48.2 ps at TT, 45.3 ps at FF; the project's port window was not run on this run (14 of 9,151 outside, up to 44.2 ps, in run `top_signoff_six`) |
| clock slew | 60 ps at TT | passes (25.7 ps) | passes |
| slew | 320 ps | passes | passes |
| static IR drop | 1.0% partition, 2.0% top | 0.60% (VSS; VDD 0.57%) on 28.9 mW at TT | 1.75% (VDD; VSS 1.68%), each partition at the 28.9 mW of its own run |
| routing, DRC, LVS | clean | clean | routing and LVS pass; DRC did not finish in run `full_signoff_eight` (clean in run `full_signoff_five`) |
| SLVT cells | at most 35% | 3.47% of 28,345 cells (run nine) | 1.19% of 39,132 cells (run `top_signoff_six`) |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.69% of lines, 99.39% of branches of the whole bench |

NACK threshold ECO (`make eco-sack_bank`, `make eco-sack_cache`): the
change routes into the frozen partition and changes 0.13% of its
instances against the 3% bound, and the top is timed and streamed again on
the ECO partition's views. The ECO partition is signed off: in run
`full_signoff_nine`, on the frozen partition of that run, its sign-off
reads SIGNOFF PASS (28 checks, frozen, equivalence, power and IR among
them; setup +2.7 ps, hold +9.5 ps), with 37 instances added to 28,349
(0.13%). The ECO top's last sign-off, in run `full_signoff_eight`, carries
that run's frozen top's misses and did not end (DRC), and the ECO top was
not made again in run nine.

## What is closed and what is open

The design as a whole is not signed off; its partition is. The RTL is
frozen at commit 22a05e0, and each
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
copies along the word, with no cycle changed) and 605b2a5 (the AHB-Lite
slave leaves a fabric reset at the first `hclk` edge after `hresetn`
rises, and the core's read word has no reset, so that a core reset that
meets a read leaves the word the access loaded) and f604409 (the AHB-Lite
request into the core gated by `hresetn`, so that nothing that the slave
samples after the fall reaches the core). Each passed the bench,
mutants and coverage. Sign-off's record (`runs/signoff.csv`) holds the
partition's and the ECO partition's figures of run `full_signoff_nine` and
the top's of run `full_signoff_five`: the top's sign-offs of runs eight
and nine did not end or did not start, so they wrote none.

Closed:

* The partition is signed off: SIGNOFF PASS in run `full_signoff_nine`
  (27 checks pass; setup +3.3 ps at SS, hold +9.5 ps). Its last misses
  (-5.0 ps from run five to run eight) were the meta SRAMs' reads into
  `b2_window`, through SLVT capture registers in the ECO stage (commit
  0520dbd, trial `bank_capture_vt`) and, for `b2_window[5]`, whose path
  was SLVT already, the SRAM's own clock buffer in SLVT in the threshold
  stage (commit 202ddb1, trial `bank_path_vt`). Its own checks pass: SLVT
  share 3.47% of 28,345 cells, start utilization 54.06%.
* An access in the first or second `hclk` cycle after a fabric reset is
  taken and performed, and a register read that meets a core reset ends
  with ERROR or a value the register held: `test=fabric_reset` and
  `test=core_reset` fail on the RTL before commit 605b2a5 and pass on it.
* A write whose data phase meets the fall of `hresetn` leaves `CTRL` at
  its old value or the written one: the request into the core is gated by
  `hresetn` (commit f604409), so write data that a master in reset drives
  never reaches the core. The new sweep in `test=fabric_reset` (40 falls
  from 0.01 to 3.91 ns after the address phase ends, with the master's
  data changed to 0 at the fall) failed on each of its first ten falls
  (0.01 to 0.91 ns, where the bench stops at ten errors) before the
  commit and passes on it
  (`runs/full_signoff_ten.rst`).
* Shift mode times every scan register at both levels: `scan_en` is held
  at the scan flops' SE pins, so the clock gates pass the clock. The
  partition's sign-off of run `full_signoff_seven` passes hold in shift
  mode at every corner with them (+9.6 ps at FF), and both levels' early
  sign-off runs (`--early`) pass their constraint checks on the new files.

* The specification (`doc/specification.rst`, `doc/interface.rst`), the
  integration notes and the review table (`doc/design_review.rst`), with a
  run named for each finding that a run covers. A third review read the
  port changes and the scan port placement as a plan (T10 to T13); its
  finding that the scan ports must stay on the south side (T11) moved them
  back, to the foot of the centre channel.
* The whole RTL of both levels, at full size.
* One `make signoff` from a fresh clone with an empty build folder runs
  through, both levels, their own checks and the NACK ECO included (runs
  `full_signoff_one` to `full_signoff_three` and `full_signoff_five`, the
  last three with the partition's side beside the top's flow), and repeats
  the frozen flow's figures where its inputs did not change (the
  partition's ECO stage of run `full_signoff_five` printed the same later
  clocks as the scratch trial `bank_setup_skew` on the same inputs).
* The partition meets hold at every corner (+9.9 ps at FF in run
  `full_signoff_three`, +9.6 ps in runs `full_signoff_four` and
  `full_signoff_five`), with a buffer at each endpoint that the resizer's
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
* The top routes clean: in run `full_signoff_five` its detailed route,
  its ECO stage and route retry ended with 0 router markers, and
  sign-off's routing, DRC and LVS pass. The marker that every route of
  run `full_signoff_three` left (a short on M6 at partition 2's left edge)
  came from an M6-to-M7 climb that the global router put in a gcell column
  that the partition's edge cuts, where no M7 track is legal; the
  global-route stage now keeps M7 out of such columns (commit 22de4be,
  `runs/top_edge_columns.rst`). Its static IR drop (1.75% VDD, 1.68% VSS),
  clock slew (48.2 ps) and pulse widths pass.
* The top's output budgets pass in runs `full_signoff_five` and
  `full_signoff_eight`, with the port registers balanced to the registers'
  mean (commit bdd14ed, run `top_port_balance`); the port window itself
  passed in run five and fails in run eight (see Open).
* A route that stops on a pin without an access point (DRT-1231) starts
  again in a session of its own (commit 9d0a02c, `flow/lib/pin_access.tcl`,
  tested by `make pin-access-test`): in run `full_signoff_five` both
  levels' ECO routes stopped so, and the route retry stage routed each to
  0 markers, where run `full_signoff_four`'s top, restarted in the same
  session, stalled at 3,599 markers.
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
  reports). It ran on the databases of run `full_signoff_five`, after the
  ECO design's four flat sessions (`make flat-timing-eco`), and wrote all
  four folders (`runs/handoff_five.rst`); the views carry that run's
  misses.
* The ECO copies of the RTL, bench and cases now follow the frozen files
  by content: the copy that the ECO configurations read had been left
  older than commits 98484c9 and dbabfae, so the first run of the ECO
  top's sign-off failed its rtl check, and the partition's ECO sign-off
  was run again on the current bench (SIGNOFF OPEN, 28 checks pass).

Open:

* The top is laid out again in run `full_signoff_ten` (commit 9f93ff4,
  from its floorplan, started 14:53) to its GDS: both routes ended with 0
  markers, and the flow's own view read setup 0.0 ps after the threshold
  stage and hold +2.1 ps. Its sign-off had started, with no verdict, when
  the session had to land (`runs/full_signoff_ten.rst`). The stages'
  databases stay in the build folder, so the next run of the same command
  starts at the top's sign-off. Until a top sign-off reads it, the top's
  figures below are run eight's.
* Port budgets: sign-off counts the top's budgets from the mean clock
  arrival as a number (commit 6da1b24). On run eight's final top that
  took hold at FF on the arrival inputs from -54.7 to -23.8 ps and made
  output setup at SS fail by 38.2 ps on `evt_data` (79 endpoints), where
  the old reference register's derate had partly cancelled the launch
  register's; run eight's layout was made for the old count. The flow
  now times the ports as sign-off does (commit 9f93ff4); on run ten's
  first global route it read `scan_out` at -57.0 ps, `arr_credit` at -1.2
  ps and the eviction outputs' hold at -17.8 ps, for its later stages to
  repair.
* The top misses setup by 46.3 ps at SS on 82 endpoints (TNS -1,208 ps)
  in run `full_signoff_eight`: the event merges' skid flags into the event
  chain's data registers through a select net of 71 loads, launched on
  the register tree and captured behind a gate on the other tree, so the
  5% derate reads about 80 ps of insertion apart. At global route the
  same run read -95.7 ps on `scan_out[0]` (its wire ran round the channel
  at x = 130 um) and -78.9 ps on `fill_valid` into `fill_ready_reg` (the
  pin 127 um west of the fill logic); both were met after the route and
  the ECO stage. Commit 162fbdd moves `fill_valid` beside `fill_ready`; it
  has not run. Run `top_signoff_six` had missed by 3.7 ps, so the top's
  setup moves by tens of picoseconds from run to run with the same
  floorplan. The misses that run eight's sign-off read sit on a net that the ECO
  stage's slew repair made and timed on placement estimates; the threshold
  stage after the route (commit 9f768b0) took them to -24.3 ps on that
  run's routed top in trial `top_path_vt` (TNS -24 ps, only the
  `fill_valid` path left), in the stage's own view, which had equalled
  sign-off's before the swaps. No sign-off has read it.
* The top misses hold on the arrival inputs in both modes in run
  `full_signoff_eight`: -54.7 ps at FF (55 endpoints), -44.5 ps at TT
  (55) and -20.9 ps at SS (27; run six passed SS). The arrival inputs'
  port budget loses about 50 ps to the 5% derate on some 500 ps of clock
  insertion, since the budget's reference register and the port
  registers share only the clock port, and buffers that make up the hold
  at FF cost about 2.45 times as much at SS, where the ECO stage left them
  about 40 ps of setup. Trial `port_advance` found the cause that these
  misses share with the port skew below: the arrival inputs' registers
  were clocked about 50 ps after the port registers' mean, from which
  their budget counts (see the next item).
* Sign-off's port skew fails on the top in run `full_signoff_eight`:
  36 of 851 port registers lie more than 42 ps from the mean at SS (52.3
  ps, `arr_credit_reg` at 835.1 ps against a mean of 782.9 ps), and so at
  TT and FF. Run `top_signoff_six` passed it (38.2 ps). The registers
  over are the arrival inputs' (`u_arrival.port_data`, `arr_credit_reg`):
  their two leaves at the west edge hung on a 110 um net of the register
  tree and came 57 to 60 ps after the mean, which the balance cannot take
  back (trial `port_advance`). Commits 2b3de66 and a1c0752 feed such leaves
  through repeaters at the clock tree and move the late ones onto earlier
  taps at global route; in run `full_signoff_nine` the global-route stage
  read the port registers within 30.1 ps of their mean. No sign-off has
  read them yet.
* The top's sign-off of run `full_signoff_eight` reads FAIL rather than
  OPEN: hold at SS (both modes) and the port skew failed with no pending
  row, since run six had passed them. Their rows now stand in the pending
  list with that run's figures; no sign-off has run since.
* The first global-route pass of the top overflows 1,805 on 1,021 gcells
  (2,908 in run `full_signoff_three`), mostly horizontally in the spine's
  top gcell row under partitions 0 and 1, where commit 850cedd holds the
  fill port's wait registers, and in one vertical column over partition 2
  (231), which was not read further.
* The project's own checks did not run on run `full_signoff_eight`'s
  top. In run `top_signoff_six`: SLVT
  share (1.19%), the four-state reset and the scan flush through all nine
  chains (8,296 shift cycles) pass. The port window fails: 14 of 9,151
  registers lie more than 42 ps from the mean of 835.5 ps at SS, up to
  44.2 ps (partition 2's fill data pin registers and one of partition
  4's); sign-off's port skew, which reads the top's own port registers,
  passes. Flat timing fails: functional setup -12.2 ps at SS, functional
  hold -38.8 ps at FF and shift-mode hold -32.1 ps at FF, the last with
  the shift-mode constraints that left the gated registers untimed. Each
  stands in the pending list under a key of its own. The scan flush
  failed to build once in run `full_signoff_one` (Verilator's
  hierarchical build exited with 2 with no other message) and built in
  every run since, so its build is intermittent for a cause not found.
* The NACK threshold ECO's top is not signed off (see the paragraph
  above): it carries the frozen top's misses (run `full_signoff_eight`),
  each under a pending row of its own check, mode and corner. The ECO
  partition is signed off (run `full_signoff_nine`).
* The ECO stage's route stopped on DRT-1231 in both levels of run
  `full_signoff_five` (a register's pin without an access point, after
  the stage's own buffers were legalized beside it), and the route retry
  stage routed each in a session of its own to 0 markers. Whether those
  buffers closed the pin access was not checked.
* The top's own logic is about two and a half times the planned 12,000
  cells, mostly in the skid buffers of the eviction and event paths and
  the two-entry port merges, and the eviction stage adds 776 flops and its
  select registers 64.
* A long in-order burst to one connection holds once every 128 arrivals
  (99.2% of the cycle rate), as the specification states.
* One `make signoff` from an empty build folder took about 4 hours 20
  minutes to 5 hours on this machine (runs `full_signoff_one`,
  `full_signoff_two`, `full_signoff_three` and `full_signoff_five`). In
  run `full_signoff_seven` the partition alone took 2 hours (1 hour in run
  five) and the top's first detailed-route pass 44 minutes, with other
  work beside them, and the whole run did not fit in that session. In run
  `full_signoff_eight` the top's detailed route took 2 hours 29 minutes
  (7 passes) and its ECO stage and route retry 1 hour 34 minutes. In run `full_signoff_nine` the partition's ECO stage to its
  views took 29 minutes, its threshold stage to its views 8, its sign-off
  31 and the side chain to the end of the ECO partition's sign-off 1 hour
  55 minutes (08:38 to 10:33); the
  top's clock tree 11 minutes and its global route 21. In run
  `full_signoff_ten` the top took 13 minutes from floorplan to placement,
  9 for its clock tree, 20 for its global route and 1 hour 55 minutes for
  its detailed route (8 passes, 10 threads).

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
