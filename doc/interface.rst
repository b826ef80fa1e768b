Interface
=========

This document gives what is seen at the ports and registers of both levels of
Ishigaki-SACK: the top ``sack_cache`` and the bank partition ``sack_bank``.
Everything a testbench needs to check the block from its ports is here. How the
bank reaches these results is in the specification.

All core-domain ports are sampled and driven on the rising edge of ``clk``,
and all AHB-Lite ports on the rising edge of ``hclk``. Multi-bit fields are
little-endian, with bit 0 the least significant.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 840 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low; sampled by ``clk``, so ``clk`` must run while it is low
   * - ``hclk``
     - in
     - 1
     - fabric clock, 2 ns, asynchronous to ``clk``
   * - ``hresetn``
     - in
     - 1
     - fabric reset, active low; sampled by ``hclk``
   * - ``arr_valid``
     - in
     - 1
     - an arrival word is on ``arr_data`` in this cycle
   * - ``arr_data``
     - in
     - 64
     - arrival word (see below)
   * - ``arr_credit``
     - out
     - 1
     - one credit returned to the sender in this cycle
   * - ``evt_valid``
     - out
     - 1
     - an event word is on ``evt_data``
   * - ``evt_data``
     - out
     - 96
     - event word (see below)
   * - ``evt_ready``
     - in
     - 1
     - the ACK generator takes the event at the end of this cycle
   * - ``fill_valid``
     - in
     - 1
     - a fill word is on ``fill_data``
   * - ``fill_data``
     - in
     - 192
     - line word of the connection to install
   * - ``fill_ready``
     - out
     - 1
     - the cache takes the fill at the end of this cycle
   * - ``evict_valid``
     - out
     - 1
     - an eviction word is on ``evict_data``
   * - ``evict_data``
     - out
     - 192
     - line word of the evicted connection
   * - ``evict_ready``
     - in
     - 1
     - the context store takes the eviction at the end of this cycle
   * - ``ahb_hsel`` ... ``ahb_hready``
     - in
     - 
     - AHB-Lite slave inputs: ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready``
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
     - out
     - 32, 1, 1
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - 1
     - scan shift enable; 0 in functional operation
   * - ``test_mode``
     - in
     - 1
     - bypasses the reset synchronizers; 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 9, 9
     - scan chains 0 to 7 on ``clk`` (chain k runs through the top's own
       segment and bank k), chain 8 on ``hclk``

The valid/ready ports follow the usual rule: a word moves at a rising edge
where both valid and ready are high. ``evt_valid`` and ``evict_valid`` stay
high, with their data unchanged, until the word has moved. ``fill_ready`` and
``evt_valid``/``evict_valid`` do not depend combinationally on any input.
``evt_ready`` and ``evict_ready`` may be low for any number of cycles.
``fill_data`` is sampled at every edge at which ``fill_ready`` is high, and
must meet the port's timing there whether ``fill_valid`` is high or not (it
may arrive up to 0.42 ns after the clock edge, as the specification's Port
budgets section gives for every fill and eviction port). Only
an edge with both high moves a fill, and what ``fill_data`` carries at the
other edges is ignored.

Arrival word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 63:54
     - reserved
     - ignored, and returned as zero in a miss event
   * - 53:51
     - ``opclass``
     - opcode class, carried unchanged into the event
   * - 50:48
     - ``plane``
     - fabric plane, carried unchanged into the event
   * - 47:24
     - ``conn``
     - connection (queue pair) number
   * - 23:0
     - ``psn``
     - packet sequence number, compared in serial-number arithmetic modulo 2\ :sup:`24`

The connection maps to bank ``conn[2:0] ^ conn[11:9]``, line ``conn[8:0]`` and
tag ``conn[23:9]``. Line bit 3 selects one of the bank's two SRAM pairs.

Arrival credit link
~~~~~~~~~~~~~~~~~~~

The sender holds credits. It may raise ``arr_valid`` in a cycle only while it
holds a credit, and spends one credit for each such cycle. Each cycle with
``arr_credit`` high returns one credit. The sender leaves reset (it shares
``rst_n``) with no credits. After a core reset, the cache returns its 16
credits one per cycle once the reset event has been taken at the event port,
and from then on returns one credit for each arrival that leaves its 16-entry
input FIFO. While ``CTRL.ENABLE`` is 0, the cache returns no credit; credits
that were due are returned after ``ENABLE`` is set again.

An arrival that meets a full input FIFO (the sender spent a credit that it
did not hold) is dropped and sets ``ERROR.CREDIT_OVERRUN``. An overrun that
the FIFO still absorbs, because arrivals leave it toward the banks, is not
detected. After any overrun the number of credits that the cache returns is
undefined, and the sender must be reset with the core. Arrivals that meet
a core reset, in the cycles in which the reset is being taken, are dropped.

Line word (fill and eviction)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 191:168
     - ``conn``
     - connection number
   * - 167:144
     - ``base``
     - base sequence number: the oldest packet not yet received
   * - 143:136
     - ``length``
     - highest received offset plus one, 0 for an empty window (0 to 128)
   * - 135:129
     - ``count``
     - number of set bits in ``window`` (0 to 127)
   * - 128
     - ``nack``
     - a NACK was reported for this ``base``
   * - 127:0
     - ``window``
     - bit i set: packet ``base + i`` received

A line word is realigned: bit 0 of ``window`` is 0, ``count`` equals the
number of set bits, ``length`` is the index of the highest set bit plus one
(0 when none is set), and so ``count`` is at most ``length - 1`` whenever
``length`` is not 0. The cache writes only realigned words to
``evict_data``. A fill word must be realigned too; the cache does not check
it, and the outcome of arrivals to a line filled with a word that is not
realigned is undefined.

Event word
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:93
     - ``kind``
     - see the table of kinds
   * - 92:86
     - ``holes``
     - ``length - count`` after the update
   * - 85:78
     - ``length``
     - ``length`` after the update
   * - 77:54
     - ``base``
     - ``base`` after the update
   * - 53:0
     - arrival
     - bits 53:0 of the arrival word that caused the event

.. list-table::
   :header-rows: 1

   * - kind
     - name
     - sent when
   * - 1
     - ``ACK``
     - the base advanced, and no NACK is reported
   * - 2
     - ``NACK``
     - the base did not advance, and a NACK is reported
   * - 3
     - ``ACK_NACK``
     - the base advanced, and a NACK is reported for the new base
   * - 4
     - ``DUPLICATE``
     - the packet lies below the base, or its bit is already set; nothing changes
   * - 5
     - ``BEYOND``
     - the packet lies 128 or more past the base; it is not recorded
   * - 6
     - ``MISS``
     - the line is invalid or holds another connection; nothing changes.
       ``holes``, ``length`` and ``base`` are 0, and the event returns the arrival
   * - 7
     - ``RESET``
     - first event after each core reset; every other field is 0
   * - 0
     - 
     - never sent

An arrival gives at most one event. An arrival that sets a new bit without
moving the base, and reports no NACK, gives none.

Update rule
~~~~~~~~~~~

Each arrival to a connection that its line holds is applied to the line as
follows, one arrival at a time, in the order in which the cache accepted
them. Let ``off = (psn - base) mod 2^24``.

1. ``off >= 2^23``: below the base, a ``DUPLICATE``.
2. ``128 <= off < 2^23``: a ``BEYOND``; the line is unchanged.
3. ``off < 128`` and ``window[off]`` set: a ``DUPLICATE``.
4. Otherwise ``window[off]`` is set, ``count`` rises by one, and ``length``
   becomes ``max(length, off + 1)``.
5. Let ``s`` be the index of the lowest zero bit of ``window`` (128 when all
   are set). The window is shifted down by ``s``, ``base`` rises by ``s``
   modulo 2\ :sup:`24`, and ``length`` and ``count`` fall by ``s``. When
   ``s > 0``, ``nack`` is cleared, because a NACK state refers to the base at
   which it was recorded.
6. A NACK is reported when ``length - count > 0``, ``nack`` is 0, and
   ``count >= CTRL.NACK_K`` (the last condition is the NACK threshold rule,
   which holds only once the threshold change is in; before it, ``NACK_K`` is
   stored and wired to every bank and has no effect). Reporting sets
   ``nack``. When ``length - count`` is 0, ``nack`` is 0.

The event is ``ACK`` for ``s > 0`` without a report, ``NACK`` for a report
without ``s > 0``, ``ACK_NACK`` for both, and none for neither.

Examples, for a line with base 100 and an empty window:

.. list-table::
   :header-rows: 1

   * - arrival psn
     - result
     - event
   * - 100
     - base 101, empty
     - ``ACK`` base 101, holes 0
   * - 102
     - bit 2 set, length 3, count 1
     - ``NACK`` base 100, holes 2
   * - 103 (after 102)
     - bits 2 and 3, length 4, count 2
     - none (the NACK for base 100 was reported)
   * - 100 (after 102, 103)
     - base 101, bits 1 and 2, length 3, count 2
     - ``ACK_NACK`` base 101, holes 1
   * - 99
     - unchanged
     - ``DUPLICATE`` base 100
   * - 227 (off 127)
     - bit 127 set, length 128, count 1
     - ``NACK`` base 100, holes 127
   * - 228 (off 128)
     - unchanged
     - ``BEYOND`` base 100

The base wraps: with base 16,777,200 (0xFFFFF0), psn 5 has ``off`` 21 and
lies in the window.

NACK threshold (ECO)
~~~~~~~~~~~~~~~~~~~~

With the threshold change, the last condition of step 6 of the update rule
applies: a NACK is reported only when ``count >= K``, where K is
``CTRL.NACK_K`` and ``count`` is taken after step 5. Everything else in the
update rule stays as it is.

``count`` is the number of packets held beyond the hole at the base. After
step 5, bit 0 of ``window`` is that hole, so every set bit lies beyond it.
A packet counts from the arrival that sets its bit, whether that arrival
came before or after its hole became the lowest one, and it counts once. An
arrival that sets no bit (``DUPLICATE``, ``BEYOND`` or ``MISS``) adds
nothing and never reports, and neither does a fill. A packet 128 or more
past the base is not held and does not count.

.. list-table::
   :header-rows: 1

   * - ``NACK_K``
     - the hole at the base is reported by the arrival that
   * - 0 (reset value) and 1
     - sets any new bit while the hole is open, as in the frozen design
   * - 2 to 15
     - sets a new bit and leaves ``count`` at K or more

K = 0 and K = 1 give the same results, because a line with ``length -
count > 0`` holds at least one set bit. ``NACK_K`` resets to 0 with the
core, so the cache keeps the frozen rule until it is written.

The report sets ``nack``, and no arrival reports while it is set. It stays
set until the base moves or the last hole is filled (steps 5 and 6), and it
travels in the line word through evictions and fills, so a base is reported
once for as long as its line word keeps ``nack``. When an arrival moves
the base to a new hole, that hole is reported by the same arrival
(``ACK_NACK``) if ``count`` after the move is at least K, and otherwise
by the first later arrival that sets a new bit with ``count`` at K or more
(``NACK``). A line filled with ``nack`` 0 and open holes reports at its first
such arrival, as before.

Examples with K = 3 and K = 5, for a line with base 100 and an empty window
(arrivals in this order):

.. list-table::
   :header-rows: 1

   * - arrival psn
     - result
     - event, K = 3
     - event, K = 5
   * - 102
     - bit 2, length 3, count 1
     - none
     - none
   * - 104
     - bits 2 and 4, length 5, count 2
     - none
     - none
   * - 103
     - bits 2 to 4, length 5, count 3
     - ``NACK`` base 100, holes 2
     - none
   * - 105
     - bits 2 to 5, length 6, count 4
     - none
     - none
   * - 100
     - base 101, bits 1 to 4, length 5, count 4
     - ``ACK_NACK`` base 101, holes 1
     - ``ACK`` base 101, holes 1
   * - 107
     - bits 1 to 4 and 6, length 7, count 5
     - none
     - ``NACK`` base 101, holes 2
   * - 101
     - base 106, bit 1, length 2, count 1
     - ``ACK`` base 106, holes 1
     - ``ACK`` base 106, holes 1

With K = 0 or 1 the same arrivals give ``NACK`` base 100 at 102,
``ACK_NACK`` base 101 at 100 and ``ACK_NACK`` base 106 at 101.

``NACK_K`` may be written while arrivals flow. A bank judges each arrival
with the value that it holds when it decides the update, and a write of
``CTRL`` reaches every bank before the data phase of the write ends. So
every arrival that the cache accepts after the last cycle of that data
phase is judged with the new value. An arrival accepted earlier and still in
flight may be judged with either value. For one connection, those judged
with the old value all come before those judged with the new one. A write
makes no event and changes no line by itself. A hole already reported stays
reported when K rises. When K falls, a hole that waits is not reported by
the write, and the next arrival of that connection that sets a new bit
reports it if its ``count`` then meets the new K. A write that a fabric
reset cuts short may still complete in the core (see Fabric reset alone),
and the new value then applies to every arrival accepted after the data
phase of a later read of ``CTRL`` that returns it.

Fills and evictions
~~~~~~~~~~~~~~~~~~~

A fill installs a connection in its line. When the line holds another valid
connection, that occupant is evicted: its line word, with every update made by
arrivals that the bank took before the fill, leaves on ``evict_data``. A fill for the
connection that the line already holds is dropped, leaves the line unchanged
and sets the bank's bit in ``ERROR.FILL_DUPLICATE``. A fill to an invalid
line evicts nothing.

A fill and an arrival to the same line are applied in the order in which the
bank takes them into its pipeline. Without contention, an arrival that the
cache accepted before the fill, by more than the difference in the two paths'
latency, is taken first. An arrival that still waits in a FIFO when the bank
takes the fill (for example while the bank holds eight events) is applied
after it and misses. The order of an arrival and a fill that meet within a
few cycles is free: the arrival either misses (and returns in a ``MISS``
event) or is applied to the new connection's state. Each bank takes ``EVICT_DEPTH``
back-to-back evicting fills without lowering ``fill_ready`` on their account.

Events of one connection leave in the order of the arrivals that caused
them, and evictions of one bank in the order of the fills that caused them.
The event and eviction ports are independent, so an eviction can leave
before the events of its connection that earlier arrivals caused (for
example while ``evt_ready`` is low). The order between different connections
is free,
within one fairness rule: every merge on the way to a port serves its
waiting inputs in turn (round robin), so while the port takes a word in every
cycle, a word at the head of one merge input leaves that merge after at most
as many other words as the merge has other inputs. The event merges of
columns 0 to 2 have three inputs (their two banks and the stream from the
east), and the merge of column 3 has two. The eviction merge of every
column has two inputs (its two banks), and the centre merge has four (the
columns).

Rates within one bank
~~~~~~~~~~~~~~~~~~~~~

Each SRAM pair takes one access per cycle, a read or a write-back. With
events and evictions taken as they come:

* arrivals that hit lines not in flight, alternating between the two pairs,
  are taken at one per cycle;
* arrivals that hit different lines of one pair are taken at one per two
  cycles or better, since each needs a read and a write-back in that pair;
* arrivals to one connection are taken at one per cycle, but for one hold in
  every 128 of a long in-order burst (see the specification).

A bank that falls behind holds the arrival credits of its link, and the
router then waits, so these rates show at ``arr_credit``.

Flush
~~~~~

Writing 1 to ``FLUSH`` makes every bank step through its 512 lines and evict
each valid one, as a fill to an invalid state would. Arrivals are taken
during a flush, and share each bank's pipeline slot with the flush steps in
turn. An arrival to a line that its step has passed misses. A line filled
after its step stays valid. ``STATUS.FLUSH_BUSY`` is 1 until every bank has
stepped through all its lines; evictions may still be leaving after it falls.

Backpressure
~~~~~~~~~~~~

While ``evt_ready`` is low, events wait in the banks' event queues, the event
chain, and the two entries of the event port. A bank stops taking
arrivals once eight events are queued or in flight, so no event is lost, and
credits then stop. While
``evict_ready`` is low, evictions wait alike, and a bank stops taking fills and
flush steps once ``EVICT_DEPTH`` evictions are queued or in flight, so
``fill_ready`` falls. Arrivals that hit keep flowing while ``evict_ready`` is
low. After a stall, one bank's backlog leaves one empty cycle at the eviction
port as its link restarts. From then on a word moves in every cycle.

The context manager must take events without regard to arrival credits:
``evt_ready`` must never wait for a credit, because the cache may need the
event port to drain before it can return one. A manager whose resend queue is
full takes the ``MISS`` event and drops that arrival, which the sender then
retransmits.

Registers
---------

The registers lie in the core domain and are reached through the AHB-Lite
slave on ``hclk``. Only 32-bit accesses (``ahb_hsize`` 2) to word-aligned
addresses are supported; any other access gets an ERROR response and has no
effect. An address that names no register reads 0 and ignores writes, with an
OKAY response. Bits that the table does not name read 0 and ignore writes. A
write to an RO register is ignored with an OKAY response.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - name
     - access
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5ACC0001
   * - 0x004
     - ``CTRL``
     - RW
     - bit 0 ``ENABLE`` (reset 1): arrival credits are returned and banks
       start arrivals; bits 7:4 ``NACK_K`` (reset 0): NACK threshold, wired
       to every bank
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``INIT_DONE``: every bank has cleared its lines; bit 1
       ``FLUSH_BUSY``
   * - 0x00C
     - ``FLUSH``
     - WO
     - writing bit 0 as 1 starts a flush, unless one is running; reads 0
   * - 0x010
     - ``ERROR``
     - RW1C
     - bits 7:0 ``FILL_DUPLICATE`` (one per bank), bit 8
       ``CREDIT_OVERRUN``; sticky, cleared by writing 1
   * - 0x020
     - ``ARRIVALS``
     - RO
     - arrivals processed by the banks
   * - 0x024
     - ``ACKS``
     - RO
     - ``ACK`` and ``ACK_NACK`` events
   * - 0x028
     - ``NACKS``
     - RO
     - ``NACK`` and ``ACK_NACK`` events
   * - 0x02C
     - ``MISSES``
     - RO
     - ``MISS`` events
   * - 0x030
     - ``DUPLICATES``
     - RO
     - ``DUPLICATE`` events
   * - 0x034
     - ``BEYOND``
     - RO
     - ``BEYOND`` events
   * - 0x038
     - ``FILLS``
     - RO
     - fills installed (duplicates not counted)
   * - 0x03C
     - ``EVICTIONS``
     - RO
     - line words put into the eviction buffers

Counters are 32 bits, wrap, and are cleared by a core reset. They count in the
bank's B4 stage, so a read shows what had passed B4 a few cycles before the
read was taken in the core domain.

AHB-Lite timing
~~~~~~~~~~~~~~~

Each access crosses into the core domain through a request and acknowledge
handshake, so the data phase has wait states (``ahb_hreadyout`` low) for about
two ``hclk`` cycles and three ``clk`` cycles, six to eight ``hclk`` cycles in
all. The slave and the handshake work while the ``clk`` period is shorter
than the ``hclk`` period (see Fabric reset alone). Write data is taken in the
first data-phase cycle. An ERROR response is the usual two cycles:
``ahb_hresp`` high with ``ahb_hreadyout`` low, then both high.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

``rst_n`` is synchronized to ``clk`` for both assertion and release, so the
cache enters and leaves reset on clock edges, two to three cycles after the
pin changes. Ready and credit outputs go low one cycle before the logic
behind them is reset, so no port takes a transfer into logic in reset. While
the core is in reset and until the banks have cleared their lines:

* ``arr_credit``, ``fill_ready``, ``evt_valid`` and ``evict_valid`` are 0;
* every queued event and eviction is dropped, and every line is invalid
  afterwards;
* AHB-Lite accesses get an ERROR response and have no effect. An access taken
  in the core just before the reset may have completed; its effect is then
  cleared by the reset;
* registers return to their reset values.

The banks then clear their lines (about 260 cycles). The first event after
that is ``RESET``. ``fill_ready`` stays low, and no credit is returned, until
the ``RESET`` event has been taken. The context manager must then take back
every connection that it had lent and restart each one from the highest
``base`` of the ``ACK`` and ``ACK_NACK`` events that it took for that
connection (starting from its fill's base), with an empty window. Acknowledgments
never move back, and the sender retransmits what the cache lost.

Fabric reset alone
~~~~~~~~~~~~~~~~~~

``hresetn`` resets the AHB-Lite slave's request and response state, and
nothing in the core domain. The slave enters reset two to three ``hclk``
cycles after ``hresetn`` falls, through a synchronizer, and leaves it at the
first ``hclk`` edge after ``hresetn`` rises, since AHB-Lite releases
``HRESETn`` synchronously to ``HCLK``.
From the fall of ``hresetn`` on, the request into the core is held low by
``hresetn`` itself, so nothing that the slave samples after the fall starts
or shapes an access in the core: an address phase that ends in the cycles
before the slave enters reset, and write data that a master in reset
drives, are dropped there. A write whose first data-phase cycle meets the
fall is therefore abandoned, and one launched before the fall completes in
the core or is abandoned; either way ``CTRL`` holds its old value or the
written one.
While the slave is in reset, ``ahb_hreadyout`` is 1, ``ahb_hresp`` is OKAY
and no access is taken. The address, data and direction of an access are
held in registers that have no reset and load only when a request is
launched, so a write whose request had already reached the core completes
there with its own values. After the reset, the slave takes an access in the first cycle, and
inserts wait states until the handshake of any request that was cut short
has returned to idle. It waits for four ``hclk`` cycles with the acknowledge
low. A request cut short by the reset can still raise the acknowledge in the
core up to three ``clk`` cycles after the request fell, and the four cycles
cover that while the ``clk`` period is shorter than the ``hclk`` period.

Bank ports
----------

Every bank port is registered inside the bank next to its pin, so each path
between the spine and a bank runs from flop to flop.

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 64

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset from the top's synchronizer, active low
   * - ``arr_valid``, ``arr_data``
     - in
     - 1, 54
     - arrival (bits 53:0 of the arrival word)
   * - ``arr_credit``
     - out
     - 1
     - one arrival credit returned
   * - ``fill_valid``, ``fill_data``
     - in
     - 1, 192
     - fill (line word)
   * - ``fill_credit``
     - out
     - 1
     - one fill credit returned
   * - ``evt_valid``, ``evt_data``
     - out
     - 1, 96
     - event
   * - ``evt_ready``
     - in
     - 1
     - see below
   * - ``evict_valid``, ``evict_data``
     - out
     - 1, 192
     - eviction
   * - ``evict_ready``
     - in
     - 1
     - see below
   * - ``cfg_enable``
     - in
     - 1
     - ``CTRL.ENABLE``: 0 stops new arrivals at B0
   * - ``cfg_nack_k``
     - in
     - 4
     - ``CTRL.NACK_K``
   * - ``cmd_flush``
     - in
     - 1
     - one-cycle pulse: start a flush
   * - ``init_done``
     - out
     - 1
     - the bank has cleared its lines since its last reset
   * - ``flush_busy``
     - out
     - 1
     - a flush is stepping through the lines
   * - ``stat_arrival``, ``stat_ack``, ``stat_nack``, ``stat_miss``,
       ``stat_duplicate``, ``stat_beyond``, ``stat_fill``, ``stat_evict``,
       ``stat_fill_error``
     - out
     - 1 each
     - one-cycle pulses, one per counted occurrence, in the cycle after B4
       decides the operation, when its event enters the bank's event queue;
       ``ACK_NACK`` pulses both ``stat_ack`` and ``stat_nack``
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - four scan chains

Arrivals and fills into a bank use credits. The spine holds eight credits for
each link of each bank (``ARR_FIFO_DEPTH`` and ``FILL_FIFO_DEPTH``), which
covers the six-cycle credit loop with two in hand. A credit pulse leaves the
bank when B0 takes the entry from its input FIFO. Arrivals and fills that
reach a bank before ``init_done`` wait in its input FIFOs until the sweep
ends.

Events and evictions out of a bank use a registered ready: the bank registers
``evt_ready`` at its pin, and a word moves at each edge at which ``evt_valid``
and the registered ``evt_ready`` are both high. The receiver must therefore
take a word in the cycle after it lowers ``evt_ready``; its skid buffer holds
the two words that the round trip can bring. ``evict_ready`` works alike.
