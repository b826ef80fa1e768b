Integration notes
=================

Ishigaki-SACK is delivered as one hard block, ``sack_cache``. Inside it, eight
copies of the bank partition ``sack_bank`` stand in two rows of four around a
spine that holds the shared logic. Arrivals come in from the parser on the
west side and events go back west to the ACK generator. Fills come from the
context manager and evictions go to the context store on the north side, and
the registers are reached over AHB-Lite on the south side. These notes give
what the block needs from its neighbours and from the chip. The ports, words
and registers are defined in the Interface document, and the bank pipeline and
protocol in the Ishigaki-SACK specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 64

   * - clock
     - port
     - period
     - notes
   * - core
     - ``clk``
     - 840 ps
     - all data ports and the registers
   * - fabric
     - ``hclk``
     - 2 ns
     - AHB-Lite slave only, asynchronous to ``clk``
   * - scan shift
     - ``clk``, ``hclk``
     - 10 ns
     - ``shift`` mode, both ports

The block is timed with a clock uncertainty of 25 ps (setup) on ``clk``,
60 ps (setup) on ``hclk`` and 8 ps (hold) on both. The only paths between
``clk`` and ``hclk`` go through the block's synchronizers and held registers.
They are bounded in the block's constraints with ``set_max_delay
-ignore_clock_latency`` and have no hold check, so a chip-level constraint
must not declare the two clocks as clock groups, which would remove those
bounds. Each reset is sampled by its own clock, so
``clk`` must run while ``rst_n`` is low and ``hclk`` while ``hresetn`` is low.
``clk`` must also keep running after a core reset ends, because the banks
clear their lines on it. ``hclk`` may stop while no AHB-Lite access is in
progress. The ``clk`` period must be shorter than the ``hclk`` period,
because the slave's wait after a fabric reset is counted in ``hclk`` cycles
and must cover an acknowledge that the core raises in ``clk`` cycles
(Interface, Fabric reset alone).

Resets
------

Both resets are active low. ``rst_n`` is synchronized inside the block for
assertion and release, so it can be driven from any source without a timing
relation to ``clk``. ``hresetn`` follows AHB-Lite: it may fall at any time,
and it must rise synchronously to ``hclk``, within the AHB-Lite inputs'
budget, because the slave leaves reset at the first ``hclk`` edge after it.
A reset pulse must last at least four cycles of its own clock.
``test_mode`` bypasses both synchronizers and must be 0 in functional
operation.

A core reset runs in this order:

1. Two to three ``clk`` cycles after ``rst_n`` falls, ``arr_credit``,
   ``fill_ready``, ``evt_valid`` and ``evict_valid`` go low, and the logic
   behind them is reset one cycle later. ``evt_valid`` and ``evict_valid``
   stay 0 until the ``RESET`` event.
2. Queued events and evictions are dropped, and arrivals that meet the reset
   are dropped. AHB-Lite accesses get an ERROR response, and the registers
   return to their reset values.
3. Two to three cycles after ``rst_n`` rises, the banks start clearing their
   lines, which takes about 260 cycles. AHB-Lite accesses still get ERROR
   until it is done, so software can poll ``STATUS`` until the response is
   OKAY.
4. The first event is ``RESET`` (kind 7). The context manager takes back
   every lent connection, as described below.
5. Once ``RESET`` has been taken, the block returns its 16 arrival credits,
   one per cycle, and raises ``fill_ready``.

The arrival sender must be reset by the same ``rst_n`` and must restart with
no credits. A sender reset on its own would keep the credits it held, receive
16 more, and overrun the input FIFO (``ERROR.CREDIT_OVERRUN``).

A fabric reset alone resets the AHB-Lite slave and nothing in the core. From
the fall of ``hresetn`` on, no request reaches the core, so write data that
the master drives in its own reset is never written. Once the slave has
entered reset, two to three ``hclk`` cycles after the fall, it answers OKAY
with ``ahb_hreadyout`` high and takes no access. A write whose request had already reached the core completes
there. After the reset, the slave takes an access in its first cycle and
holds it in wait states until any request that was cut short has returned to
idle.

Context manager
---------------

The context manager owns every connection that is not lent to the cache. It
must keep these rules:

1. Events must be taken without regard to arrival credits. ``evt_ready``
   must never wait for a credit, because the block may need the event port to
   drain before it can return one.
2. Returned arrivals for a lent connection are sent again later on the
   arrival link, through a bounded resend queue. When that queue is full, the
   manager still takes the ``MISS`` event and drops the arrival, which the
   remote sender then retransmits.
3. A connection counts as lent from the acceptance of its fill until an
   eviction of it has been accepted. A returned arrival for a connection that
   the manager owns is applied to its stored copy.
4. For each lent connection, the manager records the highest base (in
   serial-number order) of the ``ACK`` and ``ACK_NACK`` events that it took,
   starting from the fill's base. It keeps the highest, not the last, because
   an eviction can overtake the events of its connection, so an ``ACK`` from
   an earlier lending can arrive after a newer fill. On ``RESET`` it takes
   back every lent connection and restarts it from that base with an empty
   window. Acknowledgments then never move back, and the remote sender
   retransmits what the cache lost.
5. The base of every event that carries one (``NACK``, ``DUPLICATE`` and
   ``BEYOND`` as well as ``ACK``) is sent to the remote sender as an
   acknowledgment, and the manager acknowledges its copy's base for every
   returned arrival that it applies, and sends the NACK when its update of
   the copy reports one. An ``ACK`` dropped by a core reset after
   its connection was evicted is otherwise never sent again, and the sender's
   retransmission, which then finds a duplicate, would not complete the
   connection.
6. From offering a fill until it is accepted, the manager sends returned
   arrivals for that connection again instead of applying them, because the
   offered word can no longer take the update.
7. A fill word must be realigned: bit 0 of ``window`` is 0, ``count`` is the
   number of set bits, and ``length`` is the index of the highest set bit
   plus one, or 0 when none is set. The block does not check this, and the
   outcome of arrivals to a line filled with any other word is undefined.
8. A connection that is already in the cache must not be filled again. Such a
   fill is dropped and sets the bank's bit in ``ERROR.FILL_DUPLICATE``.

For example, a connection with base 100 that has received 102 and 103 is
filled with base 100, window bits 2 and 3, length 4 and count 2. Packet 100
then arrives at the cache, and the manager takes an ``ACK_NACK`` with base
101. If a core reset follows, the manager restarts the connection at base 101
with length 0, count 0 and an empty window, and the remote sender retransmits
102 and 103.

``evict_ready`` may be held low as long as the store needs. Arrivals that hit
keep flowing meanwhile, and ``fill_ready`` falls once a bank has
``EVICT_DEPTH`` evictions queued or in flight.

Port timing
-----------

The budgets below are the delays outside the block, as input and output
delays on ``clk`` or ``hclk``, in the ``func`` mode. The minimum delay is 0 ps.
Inputs are assumed to be driven by a ``BUFx4_ASAP7_75t_R`` and outputs to see
a 10 fF load. The last column is what the block keeps, which is the period
less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 22 12 22 22

   * - ports
     - clock
     - outside, in and out
     - inside
   * - ``arr_*``
     - ``clk``
     - 546 ps
     - 269 ps
   * - ``evt_*``
     - ``clk``
     - 340 ps
     - 475 ps
   * - ``fill_*``, ``evict_*``
     - ``clk``
     - 420 ps
     - 395 ps
   * - ``ahb_*``, ``hresetn``
     - ``hclk``
     - 900 ps
     - 1,040 ps
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - 420 ps
     - 395 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``hclk``
     - 1,000 ps
     - 940 ps

The arrival budget is 65% of the period, because the parser finishes late.
Arrivals therefore go straight into a port register next to the pins.
``rst_n`` enters through a synchronizer and has no budget. The
scan ports carry no data in functional operation, and their budgets there
only bound the wires to them. In the ``shift`` mode every port keeps 5 ns
of the 10 ns shift period outside the block.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - side
     - ports
   * - west
     - ``arr_*``, ``evt_*``, and ``clk`` and ``rst_n`` at the spine
   * - north
     - ``fill_*``, ``evict_*``
   * - south
     - ``ahb_*``, ``hclk``, ``hresetn``, and ``scan_en``, ``test_mode``,
       ``scan_in`` and ``scan_out`` at the foot of the centre channel
   * - east
     - none

The block routes signals on M1 to M7. M8 and M9 carry only its power mesh.
The order of the pins along each side is delivered with the views.

Scan
----

The block has full scan with nine chains. ``scan_en`` selects shift and also
forces the clock gates on, and ``test_mode`` bypasses the reset synchronizers
so that scan controls every reset. Both are 0 in functional operation.

.. list-table::
   :header-rows: 1
   :widths: 12 12 76

   * - chain
     - clock
     - path
   * - 0 to 7
     - ``clk``
     - chain k runs through part of the top's own flops, then through bank
       k, then through the rest of the top's flops
   * - 8
     - ``hclk``
     - the ``hclk`` domain (AHB-Lite slave)

Every chain ends in the top flop of its clock that lies nearest its
``scan_out`` pin, so no scan output is driven from a bank across the die.

The bank's flops and the top's hang on different clock trees, so a chain
passes a lockup latch wherever it enters or leaves a bank. The latch ahead
of a bank is transparent while ``clk`` is low and shares the clock of the
top flop before it, so the bank sees new data only after the falling edge.
The latch after a bank is transparent while ``clk`` is high, so the bank's
data is sampled at the falling edge, half a cycle from the bank's launch. A
latch adds no stage, so a chain's length is the number of its flops.

Shift runs at 10 ns on both clocks. The two domains share no chain, so
``clk`` and ``hclk`` need no relation to each other while shifting. The scan
flush simulation (``make scan-flush-sack_cache``) traces the chains of the
final netlist and writes each chain's length and inversion to
``build/gate/scan_flush/sack_cache/chains.txt``.

Power
-----

The chip grid must connect to the block's M9 straps, which run at a 10.8 um
pitch across the whole die. We expect the chip to place micro-bumps on a
pitch of about 43 um, so the block's IR analysis feeds each rail at bump
sites on a 43.2 um checkerboard, four strap pitches, so that every bump
stands at the same place over the straps. A bump's pad of about 16 um
covers two straps of its own net (one at the die's edge), and we model each
covered strap as five feed points 4 um apart, because M9 is thin and a
single point would push the bump's current through one 1.6 um square. The
points are written by ``make signoff-bumps`` from the top's power grid. Any
drop in the chip grid above the bumps adds to the block's drop.
The static IR drop limit of 3% per rail is split into 1.0% inside a
partition and 2.0% in the top.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - load (estimate)
     - each
     - per bank
     - block
   * - ``fakeram_256x128``
     - 4 mW
     - 8 mW
     - 64 mW
   * - ``fakeram_256x64``
     - 2.5 mW
     - 5 mW
     - 40 mW
   * - all SRAMs
     -
     - 13 mW
     - 104 mW

The SRAM figures are estimates, not results of the SRAM model. The power of
the logic comes from the activity of the workload testbench run on the final
netlist, in the sign-off run of each level.

Hand-off views
--------------

``make handoff`` collects the views of both levels, for the frozen databases
in ``build/handoff/frozen`` and for the NACK threshold ECO in
``build/handoff/eco``, with a folder for each level. ``make handoff-frozen``
and ``make handoff-eco`` collect one of the two. The partition's views are
the ones the top is built with. Each Liberty corner is written in an
OpenROAD session that loads that corner alone, from the routed database and
its extracted parasitics, with the SDC read without driving cells. The ECO
top's views are written the same way in the ECO's run folder, on the ECO
partition's views.

Views that the flow makes come from their own rules. The flat timing
reports do not, so ``make flat-timing`` (frozen) or ``make flat-timing-eco``
must have run first. The step fails if any file is missing or empty, or if a
flat report is older than the database of either level. Each folder gets a
``README.txt`` that lists every file with its size, MD5 and source, and the
commit it was written from.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - contents and use
   * - ``LEVEL.gds``
     - full layout, with the kit's cells and, at the top, the eight banks,
       for the chip's layout. The SRAMs are the kit's abstract macros and
       stay empty cells
   * - ``LEVEL.lef``
     - abstract with outline, pins and obstructions, for the chip's
       floorplan and routing
   * - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - timing model per corner, for chip timing with the level as a black
       box
   * - ``LEVEL.v``
     - routed Verilog netlist with scan, for chip timing through the level
       and for gate-level simulation. Its filler, tap and decap cells have no
       timing view and link as empty modules
   * - ``LEVEL_SS.spef``, ``LEVEL_TT.spef``, ``LEVEL_FF.spef``
     - extracted parasitics of the routed level, one extraction under the
       name of each corner (see below)
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints for the ``func`` and ``shift`` modes. They source the
       port-budget helper of the sign-off installation
       (``/opt/signoff/sdc.tcl``), which must be present where they are read
   * - ``LEVEL_pins.csv``
     - every pin with its direction, layer, centre and edge, in order along
       each edge
   * - ``sack_bank_budgets_func.csv``, ``sack_bank_budgets_shift.csv``
     - the partition's port budgets in each mode (see below)
   * - ``timing/``
     - at the top only, the flat setup and hold reports of the top with its
       eight partitions in each mode at the slow and fast corners, with the
       summary and the log of each session

Chip timing can take the block as a black box through its Liberty views, or
time through it with the netlists and SPEFs of both levels. In the second
case each of the eight partition copies reads the partition's SPEF under its
instance name, as the flat sessions do, and the SRAM derate of the
partition's SDC must be applied as well.

The kit ships one set of extraction rules, so the flow extracts each level
once. The hand-off delivers that SPEF under the name of each corner, as hard
links to one file, and the corners differ only in their cell libraries.
Sign-off extracts its own parasitics. In the partition's sign-off of run
``bank_fourth_tree`` its SS, TT and FF files are identical and differ from
the flow's SPEF only in the date line.

The kit's SRAMs (``fakeram_256x128``, ``fakeram_256x64``) have a single
Liberty view, at the typical corner, which every corner reads. The
partition's SDCs derate the SRAM cell delays by 10% (1.10 late and 0.90
early, where the other cells get 1.05 and 0.95), and sign-off and the flat
sessions apply the same derate. Timing through an SRAM is therefore an
estimate wherever it appears, in the SS and FF Liberty views of both levels
as much as in the flat reports and in sign-off's timing.

Port budgets
~~~~~~~~~~~~

The budget tables give, for every partition port, the delay outside the
partition and the clock that the mode's SDC sets on it. They are written by
``scripts/port_budgets.tcl`` in an OpenROAD session at SS on the partition's
routed database and SPEF, which reads the SDC and lists what the timer holds
for each port. The top drives ``clk`` of every partition from its own core
clock, so the budgets count against that clock. More exactly, they count
from the clock at the partition register nearest the mean clock arrival,
which the SDC picks, and the table's header gives that arrival. On the
partition of run ``bank_fourth_tree`` it is 270.9 ps after the ``clk`` port
in ``func`` mode.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - column
     - contents
   * - ``port``, ``direction``
     - port bit and its direction
   * - ``kind``
     - ``delay``, ``clock`` (the clock's source port) or ``constant`` (held
       by case analysis, with no delay)
   * - ``clock``
     - clock of the delay
   * - ``max_ps``, ``min_ps``
     - input or output delay outside the partition, the same at rise and fall
   * - ``reference_pin``
     - clock pin of the register that the delays count from
   * - ``case_value``
     - value that case analysis holds the port at, if any

The script writes no table and exits with an error when a port that is
neither a clock nor held has no delay, when the SDC is missing, fails or
draws a warning, or when the timer's account of the SDC holds a command it
does not know. ``make port-budgets-fails`` shows it failing on an SDC
without the delays of ``evt_ready`` and on a missing SDC.

ECO views
~~~~~~~~~

The ECO folders hold the partition with the NACK threshold ECO placed and
routed into its frozen database, and the top's final stage run again from
its frozen routed database with the ECO partition's views. Their flat
reports come from ``make flat-timing-eco``, which runs the sessions of
``make flat-timing`` on the ECO netlists and on the flow's one SPEF of each
ECO level, which both corners read.

What has been signed off and what is still open, for either database, is
listed in the README under What is closed and what is open.
