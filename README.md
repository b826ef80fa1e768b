# Ishigaki-SACK

Ishigaki-SACK is the receive selective-acknowledgment bitmap cache of an
800 Gb/s RDMA NIC. For 4,096 connections it keeps the window of packets
received past the cumulative acknowledgment as a 128-bit bitmap, so that
packets sprayed over eight fabric planes may land out of order and only the
missing ones are retransmitted. It takes one arrival per cycle at 1.19 GHz
(840 ps) in ASAP7, and is built as eight copies of one hardened bank
partition (`sack_bank`, four SRAMs each) around the shared top logic
(`sack_cache`).

![Routed top](runs/images/full_signoff_ten_top.png)

The routed top (`sack_cache`, run `full_signoff_ten`; run
`full_signoff_eleven` changed one clock buffer's threshold flavour on it,
and its picture is the same byte for byte): two rows of four partitions
face each other across the 42 um spine, which holds the shared logic and
most of its wiring. Arrivals and events enter at the spine's west end, the
fill and eviction ports lie on the north edge, and the AHB-Lite and scan
ports on the south edge, and the north and south wires reach the spine
through the channels beside partitions 1 and 2 (and 5 and 6).

## Targets and results

Both levels are signed off, frozen and NACK threshold ECO: `signoff`
reads SIGNOFF PASS on `sack_bank` and `sack_bank_eco` in runs
`full_signoff_nine` and `full_signoff_ten`, and on `sack_cache` and
`sack_cache_eco` in run `full_signoff_eleven`. The figures come from
these runs, each named with its record in `runs/`:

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
* The top: laid out in run `full_signoff_ten` from synthesis at commit
  9f93ff4 (the RTL of commit f604409, with the port budgets counted from
  the mean clock arrival) to its GDS, and signed off in run
  `full_signoff_eleven` at commit f6932a7, after the port window stage of
  commit 965eb9e had put one clock buffer into RVT on the routed database.
  That run's sign-off of the top passes 28 checks, and the
  ECO top's, made on it, 29 (the frozen check among them).
  Run ten's own sign-off of the top (before the port window stage) had
  passed every check but the port skew at SS (43.4 ps against 42).

Timing rests on the SRAMs' typical-only view with a 10% derate, so every
path through an SRAM is an estimate.

| target | specification | partition | top |
|---|---|---|---|
| core clock, setup at SS with 5% OCV and 25 ps uncertainty | 840 ps, slack >= 0 | passes, +3.3 ps (run nine) | passes, 0.0 ps (run eleven) |
| hold at every corner and mode, 8 ps uncertainty | slack >= 0 | passes, +9.5 ps worst over corners and modes (run nine) | passes, +2.1 ps at FF worst over corners and modes (run eleven) |
| hold buffers | (goal: a tenth of about 11,000 at the top) | 2,544 at the clock tree, 82 in the ECO stage (run seven) | 4,124 (2,375 at the clock tree, 1,057 at global route, 692 in the ECO stage; run ten) |
| sustained arrival rate | >= 98 per 100 cycles | 100.00 (bench `test=workload`) | |
| arrival to event without contention | <= 13 cycles | 12 (bench `test=latency`) | |
| cells | partition about 24,000, top's own about 12,000 | 23,369 synthesized | 27,075 synthesized (sign-off's count, run eleven) |
| outline | partition at most 15,700 um2, top at most 170,000 um2 | 117.558 x 133.110 um (15,648 um2), goal passes | 512.406 x 326.430 um (167,265 um2), goal passes |
| first global-route pass | no overflow and no extra passes | not measured | not measured in run ten (0 overflow at the end); 1,805 overflow on 1,021 gcells in run `full_signoff_five` |
| skew at the port registers | within 42 ps of the mean | passes (22.2 ps) | passes at every corner (run eleven); at SS the farthest, `u_fill.port_data[74]_reg`, lies 35.6 ps before the mean of 805.4 ps; the project's own port window, which also counts the partitions' port registers, fails (see Open) |
| clock slew | 60 ps at TT | passes (25.7 ps) | passes |
| slew | 320 ps | passes | passes |
| static IR drop | 1.0% partition, 2.0% top | 0.60% (VSS; VDD 0.57%) on 28.9 mW at TT | 1.75% (VDD; VSS 1.68%), each partition at the 28.9 mW of its own run (run eleven) |
| routing, DRC, LVS | clean | clean | clean (run eleven) |
| SLVT cells | at most 35% | 3.47% of 28,345 cells (run nine) | 1.21% of 38,485 cells (run eleven) |
| coverage | 90% of lines and branches | 100% of the partition's own lines and branches | 99.69% of lines, 99.39% of branches of the whole bench |

NACK threshold ECO (`make eco-sack_bank`, `make eco-sack_cache`): the
change routes into the frozen partition and changes 0.13% of its
instances against the 3% bound, and the top is timed and streamed again on
the ECO partition's views. The ECO partition is signed off: in run
`full_signoff_nine`, on the frozen partition of that run, its sign-off
reads SIGNOFF PASS (28 checks, frozen, equivalence, power and IR among
them; setup +2.7 ps, hold +9.5 ps), with 37 instances added to 28,349
(0.13%). The ECO top, made in run `full_signoff_eleven` on that run's
frozen top, is signed off too: SIGNOFF PASS, 29 checks, with the frozen
top's figures (setup 0.0 ps, hold +2.1 ps at FF).

## What is closed and what is open

Both levels are signed off, frozen and NACK threshold ECO (see Targets
and results); the project's own port window and flat timing still fail
(see Open). The RTL is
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
partition's and the ECO partition's figures of run `full_signoff_nine`
and the top's and the ECO top's of run `full_signoff_eleven`.

Closed:

* The top and the NACK ECO top are signed off: SIGNOFF PASS on
  `sack_cache` and `sack_cache_eco` in run `full_signoff_eleven`
  (`runs/full_signoff_eleven.rst`), on the layout of run
  `full_signoff_ten` (from synthesis at commit 9f93ff4, on the mended
  RTL) with one clock buffer put into RVT by the port window stage
  (commit 965eb9e). Run eight's misses (setup -46.3 ps on the event chain,
  hold -54.7 ps at FF on the arrival inputs, port skew 52.3 ps on their
  registers) do not recur on run ten's layout, which was made with the
  threshold stage after the route (commit 9f768b0), port budgets counted
  from the mean clock arrival as a number in sign-off's one-corner
  sessions (commit 6da1b24) with the flow's two-corner sessions moved to
  match (commit 9f93ff4), and the clock-tree stage's repeaters for far
  port leaves and the global-route stage's move of late leaves onto
  earlier taps (commits a1c0752 and 2b3de66); how much each change gave
  was not measured apart. Run ten's own sign-off then
  read only the port skew at SS (43.4 ps on the eviction port's spare
  entries); after the port window stage the farthest port register lies
  35.6 ps from the mean. The reset mends
  of commits 605b2a5 and f604409 are in this layout; no ECO script or
  metal change was made for them, since the top was laid out again from
  synthesis, so none stays in the tree.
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
  mode at every corner with them (+9.6 ps at FF), the top's and the ECO
  top's of run `full_signoff_eleven` too (+2.1 ps at FF), and both levels' early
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
  mean (commit bdd14ed, run `top_port_balance`), and every port budget
  passes in run `full_signoff_eleven`; the project's own port window
  passed in run five and fails in runs eight and ten (see Open).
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
  reports). It ran on the signed-off databases of run
  `full_signoff_eleven`, after the ECO design's four flat sessions (`make
  flat-timing-eco`), and wrote all four folders
  (`runs/full_signoff_eleven.rst`); their flat reports carry the flat
  setup miss listed under Open.
* The ECO copies of the RTL, bench and cases now follow the frozen files
  by content: the copy that the ECO configurations read had been left
  older than commits 98484c9 and dbabfae, so the first run of the ECO
  top's sign-off failed its rtl check, and the partition's ECO sign-off
  was run again on the current bench (SIGNOFF OPEN, 28 checks pass).

Open:

* The project's own port window (`make port-skew`), which reads the
  partitions' port registers along with the top's, fails in runs
  `full_signoff_ten` and `full_signoff_eleven`: 13 of 9,151 registers lie
  more than 42 ps from the mean of 864.7 ps at SS, up to +43.2 ps, all
  partition 2's fill data pin registers; the port window stage reads only
  the top's port registers and left these as they were.
  Sign-off's port skew, which reads the top's own port registers,
  passes.
* Flat timing (`make flat-timing`, both levels' netlists and parasitics
  in one session) fails functional setup at SS by 5.3 ps on one path,
  `bank_arr_data[37]_reg` into `u_bank7/arr_data_pin[37]_reg`, in runs
  `full_signoff_ten` and `full_signoff_eleven` (-3.3 ps on the same path
  in the ECO design's sessions, `make flat-timing-eco`). The partition's
  timing views time the same path as met. Functional and shift-mode hold
  pass at both corners (+2.1 ps at FF).
* The first global-route pass of the top overflows 1,805 on 1,021 gcells
  in run `full_signoff_five` (2,908 in run `full_signoff_three`), mostly
  horizontally in the spine's top gcell row under partitions 0 and 1,
  where commit 850cedd holds the fill port's wait registers, and in one
  vertical column over partition 2 (231), which was not read further. Run
  ten did not record its first pass; its global route ended with 0
  overflow.
* The top's setup margin is 0.0 ps at SS: the ECO stage and the threshold
  stage repair to zero in the flow's view, which equalled sign-off's in
  run eleven, and leave nothing for a change of layout. Earlier layouts on
  the same floorplan moved by tens of picoseconds from run to run
  (-3.7 ps in run `top_signoff_six`, -46.3 ps in run `full_signoff_eight`).
* Some stages read the top's constraints before their parasitics and
  again after them, before each repair; the port delays' move in the
  flow's two-corner sessions is right only in the second reading (about
  36 ps off at SS in the first).
* The scan flush's Verilator build is intermittent, for a cause not
  found: it failed once in run `full_signoff_one` (the hierarchical build
  exited with 2 with no other message) and once in run
  `full_signoff_eleven` (its link missed two functions of the partition's
  model), and built and passed (8,296 shift cycles) when run again with
  nothing changed. The four-state reset check passes on run eleven's
  top.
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
  9 for its clock tree, 20 for its global route, 1 hour 55 minutes for
  its detailed route (8 passes, 10 threads), 44 for its ECO stage and its
  route, and 9 from the route retry to the GDS; its sign-off took 53. In
  run `full_signoff_eleven` the port window stage took 6 minutes, the
  final stage and GDS 5, the top's sign-off 58 and the ECO top's, beside
  it, 59.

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
