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

The placed bank partition (`sack_bank`, run `bank_place_trial`): the window
and meta SRAM pairs stand against the side edges, and the ports lie on the
bottom edge, which faces the spine.

## Targets and results

FIGURES_TABLE

## What is closed and what is open

STATUS_TEXT

## Test command

    bash .ci/run

which installs what it needs and runs `make ci`: the testbench and its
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
Murphi models need Debian's `rumur`.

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
