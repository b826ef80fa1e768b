Ishigaki-SACK specification
===========================

Ishigaki-SACK is the receive selective-acknowledgment cache of an 800 Gb/s
RDMA NIC. For 4,096 connections it keeps the window of packets received past
the cumulative acknowledgment as a 128-bit bitmap, so that packets sprayed
over eight fabric planes may land out of order and only the missing ones are
retransmitted. It takes one arrival per clock cycle at 1.19 GHz (840 ps), the
rate of minimum 64-byte frames (672 bits on the wire) at 800 Gb/s.

The design has two levels. Eight copies of one hardened bank partition,
``sack_bank`` (``u_bank0`` to ``u_bank7``), each hold 512 direct-mapped lines
in four SRAMs. The top, ``sack_cache``, keeps its own logic in a spine between
the two rows of banks: it routes arrivals to banks, merges their events
toward the ACK generator, arbitrates evictions toward the context store,
routes fills, and holds the AHB-Lite registers. What is seen at the ports and
registers is given in the interface document; this document says how the
design produces it.

Normal operation
----------------

An arrival enters on the west side, goes to one bank by a hash of its
connection number, and is applied to that connection's line in the bank's
five-stage pipeline. The bank returns at most one event, which travels back
along the spine to the west port. When the line holds another connection or
nothing, the arrival comes back in a ``MISS`` event, and the context manager,
which owns every connection not lent to the cache, applies it to its stored
copy and sends a fill. The fill installs the connection and evicts the
occupant, whose line word goes north to the context store.

A worked example: connection 0x000123 maps to bank ``3 ^ 0 = 3`` (bits 2:0
are 3, bits 11:9 are 0), line 0x123, tag 0. Line bit 3 is 0, so the line lies
in SRAM pair 0 at address ``{line[8:4], line[2:0]}`` = 0x13.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - modes
   * - core
     - ``clk``
     - 840 ps
     - ``func``
   * - fabric (AHB-Lite), asynchronous to core
     - ``hclk``
     - 2.0 ns
     - ``func``
   * - scan shift, both ports
     - ``clk``, ``hclk``
     - 10 ns
     - ``shift``

Both resets enter through ``sack_sync`` for assertion. The core reset is
released through it as well, while the fabric reset is released at the first
``hclk`` edge after ``hresetn`` rises, which AHB-Lite makes synchronous to
``hclk``, so that a master can start a transfer in the first cycle after the
release. The AHB-Lite request into the core is also gated by ``hresetn``
itself, so that from the fall on no access that the slave takes, and no
write data that a master in reset drives, reaches the core; the gate lies
ahead of the core's request synchronizer, which resolves the fall like the
request itself. Asserting a reset asynchronously would change the
ready and credit outputs at an instant with no timing relation to the clock
of the neighbour that samples them, which keeps running. With synchronous
assertion every output changes on a clock edge and static timing covers it.
The core reset takes two steps: the first synchronized stage lowers the ready
and credit outputs, and the logic behind them is reset one cycle later, so
that the last transfer that a port took lands in logic that is not in reset.
``test_mode`` bypasses both synchronizers, so that scan controls every flop's
reset.

The banks get the core reset from the top on their ``rst_n`` port and
register it at the pin. The spine's own reset is held one cycle longer than
the banks' ``rst_n``, so that spine and banks leave reset on the same edge and
the spine never samples a bank output from before the bank's reset. The
ports still fall one cycle before the spine is reset.

Registers that load only now and then, such as FIFO and skid entries and the
merge and port registers, are clocked through clock gates (``sack_clock_gate``,
which synthesis maps to the kit's ICG cell). A gate is clocked ahead of its
registers and needs its enable before the edge, so an enable that comes from
a top input port loses that lead from the port's budget. The fill port
register therefore loads in every cycle in which ``fill_ready`` is high, and
its gate is enabled by the ``fill_ready`` register. A valid flag beside it
records whether the cycle brought a fill. Nothing is overwritten, because
whenever ``fill_ready`` is high a fill held in the port register leaves for
its bank or for the waiting register at that same edge. In run
``top_first_signoff`` the gate's enable from ``fill_valid`` missed setup by
284 ps at SS. The merges' skid entries are written on every arrival for the
same reason, and so are the entries of a bank's arrival and fill FIFOs: the
entry under the write pointer is written whenever a word arrives and kept
only when the word is pushed. When the word goes straight to the head
instead, the FIFO is empty, so that entry holds nothing. In run
``bank_third_route`` the gates' enables, which came through the slot logic's
``take``, missed setup by 78 ps at SS at the partition's global route.

The event and eviction port registers cannot load at every free edge in the
same way, because ``evt_data`` and ``evict_data`` must hold their word until
it moves. Their gates were enabled from ``evt_ready`` and ``evict_ready``
through the merge's round robin, and the eviction port's gate missed setup
by 140 ps at SS in run ``top_first_signoff``. In run ``top_second_trial``
the paths from ``evict_ready`` into the eviction port's skid counters and
gate enable missed by up to 210.8 ps at SS at global route. The two port
merges now hold two words each and show the older one at the port through a
select (see Top units and latency), and decide to take a word from
registers alone. Two earlier forms were dropped in run ``top_third_trial``
(global route, estimates). With a port register and a spare word, the ready
input on the port register's gate enable missed setup by 106.9 ps at SS,
because a gate is clocked ahead of its registers. With the gate open
whenever a word waited and the ready input selecting load or hold at every
data bit, the 192 selects missed by 120.7 ps. The ready input now reaches
only the read pointer, the word count and the valid flag, and ``evt_ready``
also the state register of the RESET event unit, which opens the arrival
credits and ``fill_ready`` once the event is taken. That register is one
gate from the pin and has the 475 ps inside that the event budget leaves.
Each entry is written with every word taken while the write pointer is on
it, so its gate is enabled from registers and the round robin.

Every merge register and every skid entry has a gate of its own. The
eviction merges of columns 1 and 2 bring ten gates, and the centre merge,
whose four inputs then came from registers in the spine and needed one skid
entry each, lost six. The clock tree then balances four more gates. The
second entries of the two port merges add two gates and 296 flops (96 and
192 data bits, and a two-bit count and two pointers in each merge). The
stage at the centre merge's inputs (see Top units and latency) gives each of
its four skid buffers a second entry, which adds four gates and 776 flops
(192 data bits and two pointers for each input) The centre merge's select registers
(see Top units and latency) add 64 flops on the free tree, two for each of
eight slices of each of the four inputs.

Top units and latency
---------------------

The top keeps its logic in the spine, a horizontal strip between the two rows
of banks. Column c holds ``u_bank<c>`` in the upper row and ``u_bank<c+4>`` in
the lower row, with column 0 at the west end.

* At the west end, the arrival port register feeds a 16-entry credit FIFO,
  which is bypassed when empty, and the router. The router sends the head
  arrival to its bank when it holds a credit for that bank (eight per bank),
  and otherwise waits, so arrivals leave in the order they came.
* One spine station registers the arrival and fill buses on their way east.
* Events come back through one merge register per column, chained from
  column 3 to column 0. Each merge takes its two banks' events and the stream
  from the east in turn, through a skid buffer on each input (two entries
  for a bank, one with a bypass for the stream from the east), so one event
  stream crosses any cut of the spine. Column 0's merge register is the
  event port, held in two entries that the port reads in turn.
* Evictions gather at the centre of the spine. Each column merges its two
  banks in a merge register of its own, and the centre merge stores every
  word of the four columns' streams in skid entries of its own before it
  takes them in turn. Its output goes north through the centre channel to
  the two port entries in the north strip, so every path into those
  registers starts at a register beside the centre merge. Fills come the
  other way and are routed to their bank on fill credits.
* The AHB-Lite slave in the south strip reaches the core-domain register
  block through a request and acknowledge handshake.

The two merges that drive a top port (``u_event_merge0`` and
``u_evict_port``) hold up to two words in two entries. They take a word
whenever an entry is free by their own count, whether the port's ready is
high or not, and write it into the entry under the write pointer. The port
shows the entry under the read pointer, and ``evt_valid`` or
``evict_valid`` is high while the count is not zero. A transfer (valid and
ready high at an edge) moves the read pointer and lowers the count. With
ready held high one entry is written and one read at every edge, so the
port moves a word in every cycle. For example, with ``evict_ready`` low and
the entries holding A and B, one edge with ``evict_ready`` high moves A. The
merge takes C at the next edge into A's entry, so a port that alternates its
ready moves a word at every high edge. A word that finds both entries empty
is written at the same edge as a single port register would take it, so the
two entries add no latency. The ``RESET`` event goes only into an empty
port, and ``top_reset_event`` counts it as sent by the same rule
(``evt_valid`` low).

An arrival presented in cycle 0 is registered at these edges:

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - 1
     - arrival port register
   * - 2
     - router register (FIFO bypassed)
   * - 3
     - spine station
   * - 4
     - bank input register, head of the bank's arrival FIFO (B0)
   * - 5
     - SRAM inputs and B1
   * - 6, 7
     - B2, B3
   * - 8
     - B4 event register at the bank pin
   * - 9 to 12
     - merge registers of columns 3, 2, 1 and 0 (the last is the event port register)

The event of the farthest column is on ``evt_valid`` after edge 12, one cycle
inside the bound of 13 cycles. A bank in column 0 answers after edge 9.
Another stage on either path must come out of a station, so the wires between
two registers then need a full cycle.

Evictions have no latency bound. An eviction leaves the bank's ``evict_data``
register for its column's merge register, is written into a skid entry of
the centre merge at the next edge and into a port entry at the one after, so
with the merges idle it takes three edges from every bank. The bench's
``test=latency`` run measures 10 cycles from the edge that takes a fill to
the edge that takes the eviction it causes, and fails unless all eight banks
take the same time.

Unlike the other merges, the centre merge has no bypass on its inputs. A
word from a column is always written into one of its skid buffer's two
entries, and the round robin sees only stored words, so its grant depends
only on the skid buffers' counts and the round-robin register (its select
registers, below, also on the columns' valid flags and the port's count).
The port's word count, ``evict_valid`` and the port entries' gate enables
also depend on ``evict_ready`` and the port's own registers, as before. The
skid buffer registers its ready high while an entry is free. The column's
merge sees that ready directly and sends at most one word per cycle, so the
two entries never overflow, and a column alone still moves a word in every
cycle while ``evict_ready`` is held high. For example, the skid buffer of
column 2 takes A at edge 1 and B at edge 2, into its other entry. A port
entry takes A at edge 2 as well, so the skid buffer holds one word after
each edge and its ready stays high. After a stall, one bank's backlog leaves
one empty cycle at the eviction port as its link restarts: the bank's
registered ready turns round behind its two skid entries after the first
seven words. From then on a word moves in every cycle.

The stage was added because the routed top of run ``top_eco_two`` missed
setup by 51.9 ps at SS on 86 endpoints, most of them the eviction port's two
entries. Those paths (764 ps at SS) ran from the columns' merge registers,
spread along the spine, through the bypass of the centre merge's skid buffers
and its round-robin select, whose select lines had a fanout of about 80 after
buffering, to the north strip. The grant, and with it the port's word count
and ``evict_valid``, also depended on the columns' valid flags through the
bypass, and sizing alone could not shorten these paths. Before the stage the
same bench run measured 9 cycles, so evictions now take one cycle more from
every bank. The first top built on the stage (run ``full_signoff_two``)
still missed setup into the port entries, through the select described
below.

The centre merge's select lines come from registers. Each staged skid buffer
holds, for each of eight slices of 24 bits of the word, a pair of registers,
``select_0`` and ``select_1``, that select its first or its second entry.
The rule: after every edge, each copy's ``select_0`` equals the buffer's
``grant & !read_pointer`` and ``select_1`` its ``grant & read_pointer``,
where ``grant`` is the round robin's combinational grant to that input.
They reset on the spine's reset (``rst_n`` of the merge), as the counts,
the read pointers and the round-robin register do, and not on the port's
reset. At every edge they are loaded from the round robin computed on the
skid buffers' next counts and the round-robin register's next value, and
from the buffer's next read pointer. The inject input, tied low at the
eviction port, still blocks the select in its own cycle. Between power-up
and the first reset edge, and after a scan load until the next functional
edge, the registers may differ from the rule, as every other register of
the merge may.

The grant itself still steers the take, the counts and the round-robin
register. The select registers change no cycle of the port: on this RTL the
bench's ``test=latency`` run measured 10 cycles (bench of the commit that
adds them). They were added because the top of run ``full_signoff_two``
missed setup by 92.5 ps at SS at its global route, into the port entries
from a skid buffer's count, through the round robin (54 ps) and the select
lines' buffer tree to all 192 bits of each input (211 ps), and a wire to the
north strip. The registers move that logic to a new path: from the columns'
valid flags, the port's word count (through ``accept`` and the take) and the
skid counts, through the next counts and a second round robin, to the 64
select registers. Its setup at SS is open until a top is built on it.
Synthesis would merge the eight equal copies, so the flow marks each copy's
flop to be kept, and synthesis fails unless it finds all 64.

The merges of columns 1 and 2 were added earlier, after flat timing in run
``top_first_signoff``, where the centre merge still took partitions 1, 2, 5
and 6 straight from their pins into the port register and the path from
``u_bank1``'s ``evict_valid`` register missed setup by 185 ps at SS. On the
RTL before them the same run measured 8 cycles for those four banks, so
their evictions took one cycle more. The two merges add 776 flops to the
spine in synthesis, 9,417 against 8,641. The event path is unchanged by
either step, and ``test=latency`` still measures at most 12 cycles from an
arrival to its event.

Bank pipeline
-------------

The bank is a five-stage pipeline. Stage names follow the register at the end
of each stage.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - stage
     - register at its end
     - work
   * - B0
     - SRAM inputs, B1
     - head of the input FIFOs; slot arbitration; admission; forwarding match;
       SRAM read only when nothing matches, else a write-buffer drain
   * - B1/B2
     - B2
     - SRAM access (218 ps), state select, tag compare, offset, window class,
       set the bit, count and length, merge with a forwarded update
   * - B3
     - B3
     - first zero, realign the window, new base, length and count
   * - B4
     - event register, write buffer, eviction buffer
     - NACK state, hole count, event word, write-back, eviction entry

The SRAM's own input latch is the B1 register, and the operation's fields ride
beside it in a register of the bank's (B1). The lookup stage works on the
SRAM's output directly, so an operation spends one cycle from B1 to B2.

Operations
~~~~~~~~~~

Every operation names one line and carries that line's state through the
pipeline, changed or not:

* an arrival, from the arrival FIFO;
* a fill, from the fill FIFO;
* a flush step, from the bank's flush counter;
* a sweep step, which clears one address of both pairs' meta SRAMs after
  reset and bypasses the pipeline.

B0 picks one operation a cycle. A sweep runs alone. Otherwise a fill goes
first, and an arrival and a flush step take turns. An operation is admitted
only when:

* an arrival: ``cfg_enable`` is 1, and fewer than eight events are queued or
  held by arrivals in B1 to B4 (every arrival holds one event entry from B0 to
  B4, whether it makes an event or not);
* a fill or flush step: fewer than ``EVICT_DEPTH`` evictions are queued or held
  by fills and flush steps in B1 to B4;
* its SRAM pair is free, when it needs a read (see the write buffer);
* no replay is holding B1 (see below).

Forwarding
~~~~~~~~~~

Each SRAM pair takes one access a cycle, and a line's state may be in flight.
B0 compares the operation's line with the lines of the operations in B1, B2
and B3 and with the write-buffer entries of its pair. When one matches, the
operation skips its SRAM read. In the lookup stage it then takes the whole
line state from the youngest holder, chosen again by comparing lines:

1. B2 (the operation one ahead, merged but not realigned);
2. B3 (two ahead, realigned);
3. the write-buffer entry of the line (final);
4. the SRAM output, when B0 found no match.

All fields come from one holder, so window, base, length and count stay in
one frame. A burst to one connection therefore costs one SRAM read.

Merge and replay
~~~~~~~~~~~~~~~~

When the holder is B2, its window is not yet realigned. The arrival sets its
bit in that frame, and B3 realigns the merged window. If the arrival's offset
from the unaligned base is 128 or more but less than 2\ :sup:`23` + 128, the
arrival is held in the lookup stage for one cycle: B2 takes a bubble, B0 and B1 do not move, and in the
next cycle the held arrival finds its line in B3, realigned, and is applied
there. The younger operations stay behind it, so order is kept. The realigned base
lies at most 128 past the unaligned one, so an offset from 2\ :sup:`23`
to 2\ :sup:`23` + 127 (below the unaligned base) may lie beyond the
realigned one, and is held as well. A lower offset stays below any later
base and needs no hold. The pipeline model found this case: with base 100,
psn 100 and then psn 100 + 2\ :sup:`23` one cycle apart must give ``ACK``
101 and then ``BEYOND``, not ``DUPLICATE``.

An arrival that merges into the state in B2 is in the frame of the operation
ahead, so the shift that B3 finds includes that operation's advance. B3
therefore reports an advance (``ACK``) only when the new base differs from
the base of the operation ahead, which it carries. With base 100, psn 100
and then psn 102 give ``ACK`` 101 and then ``NACK`` 101, not ``ACK_NACK``.

Only an arrival that hits (a valid line with its tag) can hold. A state in
B2 that a fill or flush step is installing is already realigned, so it never
causes a hold. Note that in a long in-order burst to one connection every
arrival merges into the unaligned state of the one before, whose base stays
where the burst began, so the burst holds once every 128 arrivals. Such a
burst runs at 128 arrivals in 129 cycles (99.2%).

A hold is decided late in the cycle, after B0 has already driven the SRAM.
The read that B0 started in that cycle is then wasted and is repeated when
the operation moves. A write-buffer drain started in that cycle completes.

NACK state
~~~~~~~~~~

The NACK state is decided in B4, so the state that an operation took from B2
or B3 carries a NACK state that is not yet final. B4 keeps the line, base and
NACK state of the last two B4 results. An operation takes the NACK state
from the youngest of them that has its line, and otherwise the one it
carries. It keeps that state only if the recorded base equals its own base
after realignment.

Write buffer
~~~~~~~~~~~~

Every operation writes its line state back from B4 into the write buffer of
its pair, changed or not, so that a later operation that skipped its read
always finds the state. A write to a line that already has an entry replaces
that entry, so each line has at most one entry. Each pair's buffer holds
``max(2, EVICT_DEPTH - 3)`` entries and drains its oldest entry in any cycle
in which B0 does not read that pair, except an entry whose line is the line of
the operation that B0 starts in that cycle (it skipped its read and will take
the entry in the next cycle). When a pair's buffer is full and the operation
in the B3 register will add a new entry to it (its write-back lands at the
end of the cycle), B0 starts no operation that reads that pair or that has
the line of the oldest entry, so that the oldest entry drains in that
cycle. Reads go first otherwise. A fill's write-back reaches the buffer four
cycles after its read, so ``EVICT_DEPTH`` back-to-back fills to one pair
leave ``EVICT_DEPTH - 4`` entries waiting while the last one reads and need
one more for the write-back of that cycle: ``EVICT_DEPTH - 3`` in all. The
plan's ``EVICT_DEPTH - 4`` stalled such a run at depths 6 to 8.

Misses, fills and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An arrival whose line is invalid or holds another tag gives a ``MISS`` and
passes the state on unchanged. A fill takes the slot like an arrival, with the
same forwarding, so the occupant carries every update made before the fill.
When the occupant is valid and holds another connection, it passes through B3
(where a state taken from B2 is realigned), takes its NACK state in B4 like an
arrival, and enters the eviction buffer, while the fill's own word is written
back. A fill whose tag equals a valid occupant's is dropped, and the bank
pulses ``stat_fill_error``. A flush step is a fill of an invalid state.

The eviction buffer holds ``EVICT_DEPTH`` entries, its head being the
``evict_data`` register at the pin. The event queue holds eight, its head
being the ``evt_data`` register.

NACK threshold (ECO)
--------------------

Packets sprayed over the fabric planes often fill a hole a few packets
later, so after the threshold change a bank reports the hole at the base
only once ``CTRL.NACK_K`` packets are held beyond it. The rule as seen at
the ports, its examples and the effect of a write in mid-traffic are in the
interface document (NACK threshold (ECO)). The change lies in the NACK scan
of B4 (``bank_nack_scan``), and the partition keeps its outline and pins.

The rule needs no new state. A realigned window has its first hole at bit 0,
so every set bit lies beyond that hole and the line's ``count`` is the
number of packets held beyond it. B4 already takes that count from B3, after
the realignment, to form the hole count of the event. It now also compares
it with K (``count >= K``, eight bits against four), and a report needs this
compare besides the conditions it had before: a new bit set, holes left and
no NACK state for the base. Nothing is kept for each hole, so the line word
and the SRAMs are unchanged. The compare always holds at K = 0, and also at
K = 1, because a line with a hole holds at least one set bit. Both keep the
frozen rule, and the register resets to 0.

K reaches the banks on ``cfg_nack_k``, which each bank registers at its pin
(the frozen RTL already had this register but left it unread). B4 uses the
value in the pin register in the cycle in which it decides an operation, so
a write of ``CTRL`` takes effect in every bank one cycle after the core's
register takes it. Operations of one line leave B4 in order, so when K
changes, those judged with the old value all come before those judged with
the new one.

The threshold does not change how the NACK state is forwarded. The count is
final in B3, since an operation that took its state from B2 or B3 has every
update ahead of it in its count, so an operation compares its own count
and waits for no B4 result. The NACK state is still the only field settled
in B4, and an operation takes it from the last two B4 results as before. What
is new is that the NACK state of a line with holes may be 0 because the count
has not yet reached K. The next operation of the line then takes that 0,
reports if its own count has reached K, and records 1, so one operation
reports the hole as before. For example, with K = 3, base 100 and arrivals
102, 104 and 103 back to back, each takes its state from the one ahead in
B2, and only 103 reports, its count being 3 in B4.

Protocol
--------

The context manager owns each connection's state while it is not lent to the
cache. It counts a connection as lent from the acceptance of its fill until
an eviction of it has been accepted. It applies a returned arrival to its
stored copy while it owns the connection, and sends a returned arrival for a
lent connection again later on the arrival link. It records, for each lent
connection, the highest base of the ``ACK`` and ``ACK_NACK`` events that it
took, starting from the fill's base. When it takes the ``RESET`` event, it
takes back every lent connection and restarts it from that base with an
empty window. The message model showed why the highest and not the last:
an eviction can overtake the events of its connection, so an ``ACK`` from an
earlier lending can be taken after a newer fill. It also showed that the base
of every event that carries one must reach the sender as an acknowledgment,
or a connection whose last ``ACK`` was dropped by a core reset after its
eviction never completes.

The rules the manager must keep are listed in the integration notes.

Floorplan
---------

Partition
~~~~~~~~~

The partition has its port edge at the bottom. Each SRAM pair stands in a
column against a side edge, the window SRAM above its meta SRAM, with their
pins (all on the SRAMs' left edge, on M4) facing the logic in the middle, so
the left column is mirrored. All ports lie on the bottom edge between the
columns, grouped by interface in the order of the spine's buses (arrivals,
fills, events, evictions, then clock, reset, control and status, then scan),
alternating between M3 and M5. Signals route on M2 to M6, and the supply
pins are the M6 straps.

The outline comes from the measured cell area at 54% utilization. At
``EVICT_DEPTH`` 6 the synthesized cells take 3,944 um² and the four SRAMs
4,213 um² by their LEF outlines, so the core needs
(3,944 + 4,213) / 0.54 = 15,106 um². The SRAM column (84 um window SRAM,
2.16 um gap, 42 um meta SRAM) and a 2.7 um band of rows beneath it set the
core height to 130.95 um, and the width follows as 115.4 um. With a 1.08 um
margin the die is 117.6 by 133.1 um, against the plan's first guess of about
106 by 132 um (which assumed about 3,400 um² of cells).

Top
~~~

Two rows of four partitions face each other across the spine. Bank k stands
in column k mod 4. The upper row (``u_bank0`` to ``u_bank3``) is placed R0
with its ports facing down, and the lower row (``u_bank4`` to ``u_bank7``)
is placed MX with its ports facing up. Neighbouring partitions stand 12 um
apart, on a 0.144 um pitch common to the M3 and M5 tracks so that their pins
land on the top's tracks. The channels hold buffers and the north and south
routes, and the placer may fill at most a fifth of them.

The spine is 42 um high. The plan sized it at 30 um for about 630 horizontal
wires at its busiest cut: the arrival bus (55), the fill bus (193), one event
stream (97), one eviction stream (193), and credits, control, status and scan.
When the spine was sized, the centre merge took the four banks of columns 1
and 2 directly, so near the centre two more eviction streams crossed the cut,
about 1,020 wires, and the spine's own logic routes there too. The first
global route of the 30 um spine overflowed there. At the worst cut about 1,360
routes met room for about 1,110, which is 37 per um on M2, M4 and M6 after the
global router's adjustments. 42 um gives 14% more room than that count (run
``top_first_route``). With a merge register in every column, one eviction
stream leaves each column for the centre. How many streams cross the cuts
beside the centre now depends on where the placer puts the merges of columns
1 and 2, and no layout of this RTL has been built yet, so the spine keeps its
42 um.
A north strip of 8 um holds the fill and eviction port
registers and a south strip of 8 um the AHB-Lite and scan ports, both reached
through the centre channel. The eviction port's entries take their words only
from the centre merge's skid entries, so no path from the columns along the
spine continues up the centre channel in the same cycle. Arrivals and events
enter at the west end of the spine, where ``clk`` and ``rst_n`` also enter,
and ``hclk`` and ``hresetn`` enter on the south edge just east of the
AHB-Lite pins, so that the ``hclk`` tree starts beside the logic it clocks.
The scan ports close the south row of pins at a pitch of 0.5 um, so that they
stand at the foot of the centre channel. Each chain ends in a top flop, and
with the scan ports under a partition the nearest one stood about 200 um from
its scan output, which left no room in the 420 ps that a scan output keeps
outside in functional mode. From the spine, down the channel, the wire can
take repeaters.

With partitions of 117.6 by 133.1 um, the die is 512.4 by 326.6 um. The top
routes signals on M2 to M7, and M8 and M9 carry only power.

Port budgets
------------

The top's port budgets are the specification's: 546 ps outside the block
for arrivals and credit returns, 340 ps for events, 420 ps for fills and
evictions, and 900 ps of the 2 ns fabric clock for AHB-Lite, each counted
from the mean clock arrival at the port registers. That leaves 269 ps inside
for an arrival, after 25 ps of uncertainty, so ``arr_valid`` and ``arr_data``
go straight into the port register.

Every partition port is registered next to its pin and faces a spine
register across one wire, so the partition's budget is half the period each
way: 420 ps outside and 395 ps inside after the uncertainty. The spine's
share must hold the station's clock-to-output (about 50 ps at the slow
corner) and the buffered wire from the station to the farthest bank pin.
Flat timing across both levels (run ``top_first_signoff``) showed that it
did not hold everywhere. The eviction port's merge took partitions 1, 2, 5
and 6 straight into its output register, and the path from partition 1's
``evict_valid`` register to the eviction port register missed setup by
185 ps at SS. Every partition's evictions now go into a merge register in
the spine first (see the top units). In the same run the merge of column 0,
which already had that shape, missed setup by 19 ps from ``u_bank0``.

Power
-----

The partition has M1 and M2 rails and M5 and M6 straps, which also cross the
SRAMs' M4 supply pins. The top adds M7 straps that land on the partitions' M6
pins and an M8 and M9 mesh, fed at points on M9 that stand for the chip
grid. The 3% static drop limit is shared out as 1.0% inside a partition and
2.0% in the top, because the two drops add. The SRAMs are taken at 4 mW for
each 256x128 and 2.5 mW for each 256x64 (estimates), 13 mW for a bank.
