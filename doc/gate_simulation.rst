Gate-level simulations
======================

Two short simulations run on the netlists that the flow writes for each
level. The first shifts a pseudo-random stream through every scan chain and
checks that it comes out unchanged after exactly the chain's length. The
second starts every flop, latch and SRAM output unknown, applies the resets,
and checks that no control output is unknown afterwards. Both read the same
netlists, the kit's cell functions and the SRAM models of the testbench.

Cell models
-----------

Yosys reads the kit's Liberty files of the three thresholds
(``read_liberty`` without ``-lib``) and writes a behavioural model of every
cell, flops and latches included. It cannot read the state table of the
integrated clock gates (``ICG*``), so their model is written by hand: the
enable ``ENA | SE`` is latched while ``CLK`` is low and ANDed with ``CLK``.
Taps, fillers and decaps have no Liberty view and become empty modules. The
file is generated into ``build/gate/cells.v`` by
``scripts/sim/cell_models.tcl`` and is not committed.

Scan shift
----------

Chains are traced in the netlist by ``scripts/sim/scan_chains.py``, not taken
from the flow. A chain starts at the net of ``scan_in[k]``, passes through
buffers (``BUF*``, ``HB*``) and inverters to the one SI pin that it feeds,
and goes on from that flop's QN until it reaches ``scan_out[k]``. At the top,
a chain that enters partition ``u_bankN`` at ``scan_in[j]`` goes on with the
partition's chain ``j``, traced in the partition's netlist, and leaves at the
partition's ``scan_out[j]``. The trace fails when a net feeds no scan input
or more than one, when a flop is reached twice, or when the chains hold fewer
flops than the netlist (at the top, its own flops plus eight times the
partition's). A lockup latch (``DLL*``) would be passed without counting a
cycle. The netlists have none so far, because the flow keeps each chain in
one clock domain.

The kit's scan flop ``SDFH*`` has only ``QN``, so every stage inverts. A
chain therefore returns its input inverted when it holds an odd number of
flops and inverters together.

The testbench holds ``test_mode`` and ``scan_en`` at 1, the resets released
and every other input at 0. At the top, ``clk`` and ``hclk`` are both driven
by one 100 MHz shift clock with aligned edges, as a tester would drive them.
Each chain gets its own xorshift stream, seeded by its number, and the
shift runs for the longest chain's length plus 512 cycles. For chain ``k`` of
length ``L``, ``scan_out[k]`` after rising edge ``j`` must equal bit
``j - L + 1`` of the chain's stream, inverted for an inverting chain, and
512 such bits are compared. In a four-state simulator the
output must also stay unknown until the first bit arrives, because every
flop starts unknown, which pins the length exactly. A two-state simulator
starts the flops at random values, and a wrong length shows as about half
of the 512 bits wrong.

The partition runs in Icarus. The top runs in Verilator, because Icarus
would need about an hour for its 60,433 flops and 8,055 cycles. That figure
is scaled from the partition's run (about two minutes for 6,474 flops and
2,131 cycles), not measured. Verilator builds the partition once as a
hierarchical block. With the eight copies inlined, its conversion step alone
took 358 s.

Four-state reset
----------------

The reset simulation runs in Icarus, where every flop, latch and SRAM output
starts unknown. With ``test_mode`` and ``scan_en`` at 0, the testbench holds
``rst_n`` low for 16 cycles (at the top, ``rst_n`` and ``hresetn`` for 16
``hclk`` cycles, which is 38 ``clk`` cycles) and releases it. The inputs then
stay idle, with ``evt_ready`` and ``evict_ready`` high and, at the partition,
``cfg_enable`` at 1. For 400 ``clk`` cycles from the release, each control
output is sampled once a cycle, and any unknown or high-impedance value
fails the run. The 400 cycles cover the clearing of the lines, and at the top
also the ``RESET`` event and the return of the 16 arrival credits.

.. list-table::
   :header-rows: 1

   * - level
     - control outputs (checked)
     - data outputs (reported only)
   * - ``sack_cache``
     - ``arr_credit``, ``evt_valid``, ``fill_ready``, ``evict_valid``,
       ``ahb_hreadyout``, ``ahb_hresp``
     - ``evt_data``, ``evict_data``, ``ahb_hrdata``, ``scan_out``
   * - ``sack_bank``
     - ``arr_credit``, ``fill_credit``, ``evt_valid``, ``evict_valid``,
       ``init_done``, ``flush_busy`` and the nine ``stat_*`` pulses
     - ``evt_data``, ``evict_data``, ``scan_out``

For each data output the run reports how many bits are unknown at the end,
and in how many cycles some bit was unknown while its valid was low.

Running them
------------

The targets take the netlists from ``NETLIST_sack_bank`` and
``NETLIST_sack_cache``, which default to the flow's final netlists
(``build/sack_bank/final.v`` and ``build/sack_cache/final.v``). Both are
prerequisites, so make brings them up to date first. The top's targets read
the partition's netlist too. Before the final netlists exist,
``make gate-netlist-sack_bank`` and ``make gate-netlist-sack_cache`` write
``build/gate/sack_bank.v`` and ``build/gate/sack_cache.v`` from the database
named by ``GATE_DB_sack_bank`` or ``GATE_DB_sack_cache`` (the placed database
by default)::

    make gate-netlist-sack_bank GATE_DB_sack_bank=build/sack_bank/6_grt.odb
    make gate-netlist-sack_cache
    make scan-flush-sack_cache NETLIST_sack_bank=build/gate/sack_bank.v \
        NETLIST_sack_cache=build/gate/sack_cache.v

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``scan-flush-sack_bank``
     - chain trace and shift of the partition, Icarus
   * - ``scan-flush-sack_cache``
     - chain trace of both netlists and shift of the top, Verilator
   * - ``xcheck-sack_bank``, ``xcheck-sack_cache``
     - reset from the unknown state, Icarus
   * - ``scan-flush-fails``, ``xcheck-fails``
     - the checks on the bad inputs below, passing only when each fails
       with the expected line

Each trace, build and simulation step runs under a limit of 590 s. A missing file, a line that the
chain trace cannot parse, a build error, a time-out or a missing result line
fails the target. Logs are in ``build/gate/scan_flush``, ``build/gate/xcheck``
and ``build/gate/fails``.

Bad inputs
----------

Each bad input is a script in ``tests/cases`` that edits a copy of the
partition's netlist or chain table.

.. list-table::
   :header-rows: 1

   * - case
     - edit
     - failure expected and seen
   * - ``gate_cut_scan_input``
     - SI of ``fill_data_pin[7]_reg`` moved to an undriven net
     - the trace stops: ``chain 0: net _05579_ after 18 flops feeds nothing``
   * - ``gate_scan_enable_low``
     - SE of ``fill_data_pin[6]_reg`` tied to 0, which the trace does not
       see
     - chain 0 in the shift: 271 of 512 bits wrong, 22 known before the
       first bit
   * - ``gate_long_chain_table``
     - chain 0 given one flop more than the trace found
     - chain 0 in the shift: 249 of 512 bits wrong, 1 known before the
       first bit
   * - ``gate_unreset_output``
     - ``init_done`` driven by an added flop without reset that loads its
       own ``QN``
     - ``init_done`` unknown in 400 of 400 cycles

Results
-------

The last runs used development netlists written with the
``gate-netlist`` targets. The partition's came from its database after clock
tree and global route (stage ``6_grt``), with 6,474 scan flops. The top's
came from the placed database of run ``top_place_trial``, with 8,641 scan
flops of its own. That database was placed with an older abstract of the
partition, whose ports are the same. The final netlists have not been
simulated yet.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - ``scan-flush-sack_bank``
     - 4 chains of 1,618, 1,619, 1,618 and 1,619 flops with 4,638 buffers
       between them (4 in the placed netlist). All 6,474 flops are on
       chains, and 512 bits each came out with none wrong and none known
       early.
     - 134 s
   * - ``scan-flush-sack_cache``
     - Chains 0 to 7 hold 7,542 or 7,543 flops (1,068 or 1,069 of the
       top's own and the partition's four chains), and chain 8 (``hclk``)
       holds 94. All 60,433 flops are on chains, and 512 bits each came out
       with none wrong.
     - 210 s, of which the build takes 195 s
   * - ``xcheck-sack_bank``
     - The 15 control outputs are known in all 400 cycles, and
       ``init_done`` is high from cycle 257. ``evt_data``, ``evict_data``
       and 3 of 4 ``scan_out`` bits stay unknown while idle.
     - 10 s
   * - ``xcheck-sack_cache``
     - The 6 control outputs are known in all 400 cycles. One ``RESET``
       event and 16 credits come out, and ``fill_ready`` is high from cycle
       266. ``evict_data`` stays unknown while ``evict_valid`` is low.
     - 91 s
   * - ``scan-flush-fails``
     - all three bad inputs fail as expected
     - 240 s
   * - ``xcheck-fails``
     - the bad input fails as expected
     - 16 s

Limits
------

* The simulations have zero delay. Hold on the shift paths and the clock
  skew between chains are left to static timing.
* Only shifting is simulated. Capture cycles with ``scan_en`` low between
  shifts, and test patterns, are not.
* At the top the shift runs in two states, so the unknown start of the
  chains is checked only in the partition's own run.
* The reset run covers reset followed by idle inputs, with both resets
  released together. A reset in the middle of traffic is left to the RTL
  testbench.
* The chain trace knows buffers and inverters by their names (``BUF``,
  ``HB``, ``INV``) and lockup latches as ``DLL``. Any other cell in a chain
  stops the trace, which fails rather than passes.
* The top's runs take the partition's netlist as given. A partition netlist
  from another run with the same ports would not be noticed.
