Verification
============

The block is verified at the top by one self-checking testbench
(``sack_cache_tb``), written from the specification and the interface
document, and by two Murphi models of the protocol and the bank pipeline
(see Protocol models). The partition is tested where it stands, inside
the top's testbench.

Testbench
---------

The testbench drives the ports as the neighbours would: a sender that keeps
the credit rule, a context manager that owns connections, answers ``MISS``
events with fills, takes evictions, resends returned arrivals through an
eight-entry queue that drops when full, and restarts lent connections after
``RESET``, and an AHB-Lite master on ``hclk``. A scoreboard applies the
update rule of the interface document one arrival at a time, per connection,
in acceptance order, and checks every event and eviction. Where the
interface leaves the order free (a fill and an arrival to one line within a
few cycles, and the order between connections), it decides from what is
seen at the ports. Between fills the manager puts a word on ``fill_data``
that changes in every cycle, so that a word taken without ``fill_valid``
comes back as the eviction of a connection that was never lent.

The manager keeps the rules of the Integration notes (section Context
manager), and nothing more. For each lent connection it records the highest
base, in serial order, of the ``ACK`` and ``ACK_NACK`` events that it takes,
starting from the fill's base. A lower base is legal and leaves the record
alone. An eviction can overtake the events of its connection, so an ``ACK``
of one lending can be taken after the next fill, and ``ACK`` 101 taken after
a refill at base 102 leaves the record at 102. The manager does not know
which lending an event came from. While a connection's fill is offered and
not yet taken, the manager sends its returned arrivals again instead of
applying them to its copy. Every base that an event carries (all kinds but
``MISS``) is passed to the sender as a cumulative acknowledgment, and so is
the copy's base whenever the manager applies a returned arrival to its own
copy.

Two checks of the message model's properties stand beside the manager. The
scoreboard numbers the lendings of each connection by their fills, and
within one lending the ``ACK`` bases must rise from the fill's base (the
order property). After every event and at each ``RESET`` event, the base
from which the manager would restart a connection (its highest ``ACK`` base
while lent, its copy's base otherwise) must not lie below what the sender
has had acknowledged (the data property).

At the end of every run the sender sends again everything from its
acknowledged base up to its next new packet, as a remote sender would on its
timer, and repeats this for up to four rounds. A connection that is still
not complete after that fails the run.

.. list-table::
   :header-rows: 1

   * - run
     - what it does
   * - ``test=workload``
     - an arrival offered in every cycle with a credit, over all banks, with
       bursts, sprayed order, misses, fills and evictions; prints
       ``FIGURE arrival_rate_pct``
   * - ``test=latency``
     - idle arrivals to every bank, and one evicting fill to every bank,
       which must all take the same time from fill to eviction; prints
       ``FIGURE idle_latency_cycles`` and ``FIGURE idle_eviction_cycles``
   * - ``test=burst``
     - 256 in-order arrivals to one connection, the rates within one bank,
       lines with the same SRAM address in both pairs, and a full write
       buffer in every bank and pair, three ways (see below)
   * - ``test=spray``
     - back-to-back and one-gap sprayed arrivals, NACK-state patterns, fills
       followed closely by arrivals
   * - ``test=fills``
     - misses, fills and evictions, a fill one cycle behind an arrival to
       its line, eight back-to-back evicting fills per pair, fills
       interleaved with one arrival per cycle, a duplicate fill
   * - ``test=backpressure``
     - ``evt_ready`` and ``evict_ready`` held low under full load, then
       released, arrivals returned while their connection's fill waits, the
       resend queue filled, the fairness of the event merges and of the
       eviction merges, and the two entries of each port merge: 80 words
       queued behind each port and released with ready alternating and with
       ready held high (a word at every high edge), 20 evictions of the
       two banks of column 2 alone with ready held high (a word in every
       cycle through the centre merge's stage), the evictions of each bank
       in the order of their fills, and one-edge pulses of ``evt_ready``
   * - ``test=credits``
     - the credit link at its limit, and a credit overrun
   * - ``test=window``
     - sequence-number wrap, window edges, the full-window hold, the
       half-space case and the advance after a merge
   * - ``test=flush``
     - flushes during traffic, with every resident connection evicted, and
       a flush with each bank in turn slowed by arrivals and hit early at
       its line 511
   * - ``test=registers``
     - every register, reset values, write-1-to-clear, counters, and ERROR
       for a bad size or alignment
   * - ``test=core_reset``
     - a core reset alone in mid-traffic with lent lines, queued evictions
       and credits held, an access in the first cycle after the sweep, the
       two orders of the message model (see below), and core resets that
       meet both port merges with two words and both readies alternating, with the
       ``RESET`` event held and then taken by one edge of ``evt_ready``, and
       186 core resets that meet a read of ``CTRL`` (after a write of 0x31)
       or ``ID``, with ``rst_n`` low for five cycles from 1.0 to 4.0 ns into
       the data phase in steps of 0.1 ns, and the data phase beginning in
       each third of the ``clk`` period. Every read must end in ERROR or in
       OKAY with a value that the register held
   * - ``test=fabric_reset``
     - a fabric reset alone, asserted in each ``hclk`` cycle of a write, and
       an access in the first cycle after it, and then a write of ``CTRL``
       followed back to back by a read of it, with the write's address phase
       in each of the first four ``hclk`` cycles after ``hresetn`` rises just
       after a rising edge. The write must be performed (wait states are
       allowed) and the read must return its value. Last, 40 writes of 0x51
       over 0x31 in ``CTRL`` whose data phase meets the fall of ``hresetn``
       0.01 to 3.91 ns after the address phase ends, in steps of 0.1 ns,
       with the master's write data changed to 0 at the fall, as a master in
       reset may drive it. ``CTRL`` must then read 0x31 or 0x51

Orders from the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both orders can be forced from the ports, and ``test=core_reset`` ends with
them. Events are held back with ``evt_ready`` low and then let through one
at a time.

In the first, connection X is owned at base 100. Packet 101 misses and its
``MISS`` waits. X is filled at base 100 forty cycles later, packet 100 hits,
and ``ACK`` 101 waits behind the ``MISS``. A fill of a rival evicts X at base
101. The manager takes the ``MISS``, applies it to its copy (base 102) and
fills X again at 102, and only then takes ``ACK`` 101. After a core reset X
must restart at 102. With the last ``ACK`` recorded instead of the highest,
the data property fails as soon as ``ACK`` 101 is taken, and X restarts at
101. The scoreboard would otherwise leave the
order of the first fill and packet 101 open. The fill is offered forty
cycles after the arrival was taken into an idle bank, so the test fixes it
as arrival first.

In the second, X is lent at base 100 and receives 100 to 102. The sender
takes ``ACK`` 101 and 102, a rival's fill evicts X at 103, and a core reset
drops the waiting ``ACK`` 103. The sender sends 102 again, which misses, and
only the manager's acknowledgment of its copy's base (103) completes X.
When the sender gets only ``ACK`` and ``ACK_NACK`` bases, and the copy's
base only when it moves, this case fails (see Counterexamples of the
models).

Each run prints how many ``ACK`` events it took after the next fill of
their connection, and how many returned arrivals came back while their
connection's fill was offered. In the runs below only the first directed
case met the former and only ``test=backpressure`` the latter.

Write buffer at its limit
~~~~~~~~~~~~~~~~~~~~~~~~~

When a pair's write buffer is full and the B3 register adds a new entry, B0
starts no operation that reads that pair or has the line of the oldest
entry. ``test=burst`` reaches this in every bank and pair. The buffer holds
three entries at ``EVICT_DEPTH`` 6, so six back-to-back duplicates to new
lines of one pair leave it full in the seventh cycle. A seventh duplicate to
the fourth line finds its state in B3 alone and must leave with the same
latency as the others. A seventh duplicate to the first line has the oldest
entry's line and must come exactly three cycles late: one cycle while that
entry drains, and two more while it needs a read and B3 still adds new
entries.

The third case is the drain trace of the pipeline model (see Protocol
models, section Findings) in the RTL's terms. The first five duplicates go
to new lines, the sixth goes back to the first line, whose entry it keeps
from draining, and the seventh goes to the first line again. The seventh
finds its state in B1 and reads nothing, but it has the oldest entry's line
while the buffer is full and the B3 register adds the fourth line's entry.
It must come exactly one cycle late, because that entry drains in the cycle
it waits and the buffer's new oldest entry is the second line's. A copy of
the RTL that let an operation with a pipeline match pass the oldest entry
(the model's repaired rule) left the seventh on time, and this case failed
in each of the ten pairs it reached before the run stopped at ten errors
(banks 0 to 4). The second and third cases are built for the three
entries of ``EVICT_DEPTH`` 6 and must be changed for any other depth.

The hold also comes up in random traffic. A probe build of the bench, which
counted it inside the banks over the twelve runs, found it in
``test=backpressure``, ``test=fills``, ``test=core_reset`` and
``test=flush``. The probe is not kept in the repository, because the bench
does not reach inside the design.

Counterexamples of the models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every trace that the models found (see Protocol models, sections Findings
and Decisions) has a directed case in the bench, in the form that the ports
can force.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - trace
     - directed case
     - status
   * - ``ACK`` of one lending taken after the next fill
     - ``test=core_reset``, first order above
     - fails with the ``RECORD_HIGHEST`` change below
   * - last ``ACK`` lost in a core reset after the eviction
     - ``test=core_reset``, second order above
     - fails with the ``ACK_EVERY_BASE`` change below
   * - arrival returned while its connection's fill is offered
     - ``test=backpressure``: with ``evict_ready`` low, fills
       to bank 6 wait at the port, and arrivals to those connections miss.
       The manager must send them again and leave its copy alone
     - 13 fills waiting and 273 such misses in the runs below. Random
       traffic met none (each run prints the count)
   * - hold just past half the sequence space
     - ``test=window``, half-space case
     - fails with the ``HOLD_NEAR_HALF`` change below
   * - advance counted from the operation ahead
     - ``test=window``, advance after a merge
     - fails with the ``ADVANCE_FROM_AHEAD`` change below
   * - drain past the entry of B0's operation
     - ``test=burst``, third full-buffer case
     - the model's trace uses a flush step as the operation that matches
       B1. The ports cannot place a flush step in a chosen cycle, because
       the flush counter steps through the lines in order and takes turns
       with arrivals, so the case uses an arrival, which meets the same rule
       in B0
   * - "the operation in B3" read as the B2 register
     - ``test=burst``, full-buffer cases
     - the latencies checked follow from the B3 register's reading. The
       other reading was not set in the RTL (see below)

To see that the bench catches each fault that the models' switches stand
for, a probe build, kept out of the repository, set one rule wrong at a
time in a copy of the RTL or of the bench, as near as a small change comes
to the switch, and ran all twelve runs. Every fault failed at least one run.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - model switch
     - change in the probe
     - runs that failed
   * - ``RECORD_ACKS``
     - manager records no ``ACK`` base
     - all twelve (data property after an event)
   * - ``RECORD_HIGHEST``
     - manager records the last ``ACK`` base
     - ``core_reset``
   * - ``ACK_EVERY_BASE``
     - sender gets only ``ACK`` and ``ACK_NACK`` bases, and the copy's base
       only when it moves
     - ``core_reset``
   * - ``TAKE_BACK``
     - lent connections stay lent at ``RESET``
     - ``credits``, ``core_reset``
   * - ``FILL_READY_AFTER_RESET``
     - ``fill_ready`` raised without waiting for the ``RESET`` event (RTL)
     - all twelve (at the first reset)
   * - ``RESEND_WHILE_OFFERED``
     - manager applies returned arrivals while the fill is offered
     - ``backpressure`` (data property)
   * - ``EVENTS_WAIT_FOR_CREDIT``
     - ``evt_ready`` low while the sender holds no credit and a ``MISS``
       to send again is at the port
     - ``backpressure`` (traffic never settles)
   * - ``HOLD``
     - no hold (RTL)
     - ``burst``, ``spray``, ``window``
   * - ``HOLD_NEAR_HALF``
     - hold only below 2\ :sup:`23` (RTL)
     - ``window``
   * - ``ADVANCE_FROM_AHEAD``
     - B3 compares the new base with the unaligned one (RTL)
     - all but ``latency`` and ``fabric_reset``
   * - ``FORWARD_NACK``
     - B4 keeps the carried NACK state (RTL)
     - all but ``latency``
   * - ``FORWARD_FROM_B3``
     - B0 never names B3 as the holder (RTL)
     - all but ``latency``
   * - ``KEEP_MATCHED_ENTRY``
     - the oldest entry drains even when B0 starts an operation on its
       line (RTL)
     - all but ``latency`` and ``window``
   * - ``FILL_FORWARDS``
     - a fill in B2 or B3 passes on the occupant's state instead of its
       own word (RTL)
     - ``workload``, ``spray``, ``fills``, ``backpressure``, ``flush``,
       ``core_reset``, ``fabric_reset``
   * - ``RESERVE_EVENTS``
     - arrivals admitted without an event entry (RTL)
     - ``workload``, ``burst``, ``spray``, ``backpressure``, ``flush``,
       ``fabric_reset``
   * - ``RESERVE_EVICTIONS``
     - fills and flush steps admitted without an eviction entry (RTL)
     - ``burst``, ``fills``, ``backpressure``, ``window``, ``flush``,
       ``registers``
   * - ``DRAIN_PAST_MATCH``
     - the full pair closes only to reads, as the specification first
       said (RTL)
     - ``burst``, ``fills``, ``backpressure``, ``flush``
   * - ``CLOSE_PAIR_WHEN_FULL``
     - the full pair never closes (RTL)
     - ``burst``, ``fills``, ``backpressure``, ``flush``
   * - ``CLOSE_ON_B3_REGISTER``
     - not made
     - the RTL has no test of whether the B2 register's operation will
       add a new entry, so the other reading needs more than a small
       change

Select registers of the eviction port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The centre merge takes its select lines from 64 registers, a ``select_0``
and a ``select_1`` for each of eight slices of each of its four staged skid
buffers (see the specification, section Top units and latency). A wrong
select reaches the port only when a word is taken through it, so the
scoreboard sees such a fault late or never. We therefore check the registers
themselves with a checker in ``tb/sack_select_check.sv``, which is bound
into every ``top_merge`` and is live only in a merge with select copies
(``u_evict_port``). At every rising edge of ``clk`` it compares each copy's
``select_0`` with the merge's ``grant & !read_pointer`` for that input, and
``select_1`` with ``grant & read_pointer``, on the values held since the
edge before. ``grant`` is the round robin's grant inside the merge, and
``read_pointer`` is the skid buffer's own.

The specification lets the registers differ from the rule in two windows,
and the checker leaves both out. It starts after the first edge at which
the merge's ``rst_n`` is low, and it pauses after an edge with ``scan_en``
high until the next edge with ``scan_en`` low. A mismatch prints ``BENCH FAIL`` with the path of the copy
and raises ``$error``, which stops the run.

The checker reaches inside the design, which the sign-off bench must not do.
Listed among the bench's files, its ``bind`` fails sign-off's design check
(``bench/inside``). So it is not in ``design.json``, and none of sign-off's
builds (bench, gate simulation, coverage, mutants) compiles it, nor do the
benches under ``tb/gate``. ``make select-check`` builds the bench with it on
the RTL alone (``scripts/sim/select_check.sh``, with the sources, runs and
period of ``design.json``) and runs the twelve runs. A run passes only when
it ends in ``BENCH PASS`` with no error and has printed the checker's start
line. Without that line the ``bind`` found no merge with select copies, and
nothing was checked. ``make select-check-eco`` does the same on the ECO's
copy (``eco/design.json``). The ECO patches no file of the top, and the
checker is a file of its own, so ``eco/tb.patch`` applies as before. ``make
select-check-fails`` runs ``test=backpressure`` on a copy of ``top_skid.sv``
in which copy 5 loads ``select_0`` from the old read pointer
(``tests/cases/select_copy_stale.py``), and passes only when the checker
names that copy. The runs below were made on the working tree of 23
December 2026 with ``SELECT_CORES=2``.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - ``make select-check``
     - 12 of 12 runs pass, 170,125 edges checked in all, from the second
       edge of each run. Each input was granted with ``read_pointer`` at 0
       and at 1 in every run but ``test=credits``, which takes no eviction
       (2 of each per input in ``test=latency``, up to 2,468 in
       ``test=flush``)
   * - ``make select-check-fails``
     - ``test=backpressure`` stops at 1,669 ns with ``BENCH FAIL:
       sack_cache_tb.dut.u_evict_port.u_select_check.g_check.g_buffer[2].g_slice[5]:
       select_0 0 select_1 0, grant 1 read_pointer 0``
   * - ``make select-check-eco``
     - 12 of 12 runs pass
   * - ``scripts/sim/select_check.sh`` with a copy of the checker bound to
       a module name that the design lacks (probe, kept out of the
       repository)
     - ``test=latency`` fails with ``the check never started``

Results
-------

Each figure names the run that gave it.

.. list-table::
   :header-rows: 1

   * - figure
     - result
     - run
   * - bench runs
     - 12 of 12 pass, 11.1 s of simulation in all (``test=core_reset`` the
       longest at 2.7 s)
     - ``signoff run signoff/sack_cache.toml --only lock,design,bench,mutants -j 3``
       at commit fc6afa1
   * - ``arrival_rate_pct``
     - 100.00 (goal at least 98)
     - ``test=workload`` in the same run
   * - ``idle_latency_cycles``
     - 12 (goal at most 13)
     - ``test=latency`` in the same run
   * - mutants, default draw
     - 29 of 30 caught, 20 of 20 in control logic
     - the run of the first row
   * - mutants, ``--seed 2``
     - 28 of 30 caught, 20 of 20 in control logic
     - the same with ``--seed 2`` on the working tree of 21 December 2026,
       before the reset tests of commit fc6afa1
   * - coverage
     - 99.69% of lines (636 of 638) and 99.39% of branches (324 of 326),
       goal 90% each
     - ``signoff run signoff/sack_cache.toml --only coverage -j 2`` on the
       RTL with the select registers (23 December 2026)

Survivors
---------

Each surviving mutant should get a better test. The ``--seed 2`` draw once
left four. Two of them are caught now. Bank 7's ``flush_last`` with
``b3_valid && b3_flush`` inverted is caught by the slowed flush of
``test=flush``, where 9 of the 16 connections resident in bank 7 were
still not evicted 256 cycles after ``FLUSH_BUSY`` fell. Bank 5's ``match_b3`` with ``b3_line ==
line`` stuck at 0 is caught by the full write buffer of ``test=burst``,
where the seventh duplicate to the fourth line came one cycle late in both
pairs. The other two, and the one survivor of the default draw, change no
output in functional operation (``scan_en`` and ``test_mode`` at 0, from a
core reset), for the reasons below. None is proved, because the tool's proof
did not finish in its time.

* ``bank_lookup``, bit 13 of ``offset`` stuck at 0 in ``offset >=
  24'h800000`` (default draw, bank 3). The compare reads only bit 23, so the
  mutant changes nothing.
* ``top_reset_event``, ``evt_valid`` stuck at 0 in ``!evt_valid``
  (``--seed 2``), so that the ``RESET`` event counts as sent whenever it is
  offered. This differs only in a ``PENDING`` cycle with ``evt_valid`` high,
  where the mutant would leave ``PENDING`` without sending the event. The
  core reset clears the event port's two entries, the merges, their skid
  buffers and every bank's event queue, so before the ``RESET``
  event only the event of an arrival taken after the reset can load the
  port. All eight banks take ``rst_n`` from the one synchronizer and
  register it at the pin, and each sweep takes exactly 256 cycles, so every
  bank raises ``init_done`` in the same cycle, say cycle c, and B0 takes no
  arrival before it. The spine registers ``init_done`` and then
  ``core_ready``, so the state machine is in ``PENDING`` in cycle c + 3. An
  arrival that B0 takes in cycle c passes B1, B2, B3, the bank's event
  register and column 0's merge, and reaches the port in cycle c + 5 at the
  earliest. ``PENDING`` therefore always meets an empty port, sends the
  ``RESET`` event at once and lasts one cycle, and bank events wait behind
  it. This holds even for a sender that breaks the credit rule during the
  sweep. A probe run on the RTL before the port spares, kept out of the
  repository, sent 24 arrivals to bank 0 without credits during the sweep,
  so that B0 took them from its first cycle after the sweep. ``PENDING`` met an empty port, and the first
  ``MISS`` reached the port in the cycle after the ``RESET`` event. The
  coverage run agrees, since the wait in ``PENDING`` is one of the two
  branches that no run reaches. On the RTL with the port spares, a probe
  build with this mutant passed ``test=backpressure`` and
  ``test=core_reset``. The opposite fault is caught. With the term
  ``!evt_valid`` held at 0 in a probe build of the same RTL, the state
  machine never leaves ``PENDING`` and the merge sends the ``RESET`` event
  again whenever the port empties, so both runs fail on the second
  ``RESET`` at the first reset.
* ``bank_advance``, ``b3_payload[128]`` inverted in ``b3_forward_nack``
  (``--seed 2``, bank 7). This is the NACK state of a fill word in the B3
  register, forwarded to an operation two behind it that takes its state
  from B3. A forwarded NACK state reaches B4 only as the carried state,
  which B4 uses only when neither of its last two results has the same
  line. Between the fill and the operation that took its state lies at most
  one valid operation, with another line (or a bubble after a hold), so the
  fill is always one of those two results, and its own NACK state and base
  decide. An operation further on that takes the state on from B2 or B3
  finds the operation it took it from among its last two results in the
  same way, so the inverted bit never reaches an event, a write-back or an
  eviction. Write-back words of fills take the NACK state from the payload
  directly. ``test=spray`` and ``test=fills`` forward fill words with the
  NACK state set and clear from every stage. A probe build of this bench,
  kept out of the repository, counted 60 operations that took a fill's
  state from B3 over the twelve runs (35 in ``test=fills`` and 16 in
  ``test=spray``), and B4 found the fill's line among its last two results
  for every one. The partition's own sign-off draw leaves the same bit
  stuck at 0 as a survivor (run ``full_signoff_three``), which the same
  argument covers, since either fault changes only the forwarded bit.

Known weaknesses
----------------

* The one hold in 128 of a long in-order burst is covered only by the
  256-arrival run.
* ``scan_out``, ``test_mode`` at a core reset, ``arr_data`` while
  ``arr_valid`` is low, and counter wrap are not checked.
* The full-write-buffer sequences are built for three entries
  (``EVICT_DEPTH`` 6).
* Random traffic never returns an arrival while its connection's fill is
  offered, so that rule of the manager rests on the one case in
  ``test=backpressure``.
* No run asserts a second core reset during the sweep or while the
  ``RESET`` event waits at the port, and the bench's port check would
  report the ``RESET`` event that such a reset drops as a word that changed
  before it was taken. The message model leaves this case out as well.
* The final completion retransmits whole ranges, so it also shows that every
  connection can finish, but not how fast.
* ``scan_out`` is checked only by the gate-level scan flush (see
  Gate-level simulations), which runs outside CI.
* The select register check runs on the RTL alone and outside sign-off,
  so a sign-off run does not show it. The bench holds ``scan_en`` at 0, so
  the check's pause after a scan edge has never acted.

NACK threshold ECO
------------------

The ECO's bench is the frozen bench with three changes: the scoreboard
applies the threshold rule, it takes the ``NACK_K`` in effect from the
``CTRL`` writes that the AHB-Lite master makes, and two tests are added.
``make eco-rtl`` builds it in ``build/eco`` from the frozen files and
``eco/tb.patch``, and ``signoff/sack_cache_eco.toml`` runs it on the patched
RTL. The frozen bench is unchanged.

Writes in mid-traffic
~~~~~~~~~~~~~~~~~~~~~

A write of ``CTRL`` reaches the banks somewhere in its data phase, and an
arrival takes its NACK decision in B4 some cycles after it is accepted, so
an arrival close to a write may be judged with either value (Interface,
NACK threshold (ECO)). The scoreboard keeps the values as a list of epochs.
A new value may apply to an arrival accepted from 59 cycles before the
write's address phase, and applies to every arrival accepted after the last
cycle of the data phase. The hits of one connection inside that window take
the new value from one point in their order on, and all others take exactly
one value.

The 59 cycles come from the pipeline. An arrival reaches B4 seven cycles
after it is accepted (edges 1 to 8 of the latency table). Ahead of it wait
at most 15 arrivals in the input FIFO and 7 more of its bank, which takes
an arrival to another line of a pair every two cycles, and up to 8 fills,
which go first, so 7 + 2 × 22 + 8 = 59. This holds only while events are
taken as they come, and the bench fails a run that changes ``NACK_K`` with
arrivals in flight while ``evt_ready`` is held back.

When a write starts, the unconfirmed hits accepted inside the window are
taken back from the scoreboard's queues into a zone for their line, as is
done for a fill whose place is still open, and the line's later arrivals
join it. The zone tries every choice of epochs that never falls in
acceptance order. Partial outcomes with the same state and events are kept
once, with the lowest epoch, since that one can still take every later
choice. The zone is closed once exactly one outcome fits what was seen. A
fill or flush step that meets such a zone takes it over and chooses its own
place as well. A write cut short by a fabric reset stays open until a read
of ``CTRL`` returns its value.

Hits whose line word had already gone into an eviction before the write
started cannot be judged again, because the eviction is already decided.
They are checked with the report masked, so ``NACK`` stands against no
event and ``ACK_NACK`` against ``ACK``, and the ``nack`` bit of that
eviction is not compared. Each run prints how many lines were judged both
ways and how many hits were checked with the report masked.

``test=fabric_reset`` keeps its writes of ``NACK_K`` 1 to 12 in
mid-traffic. An earlier version of the ECO's bench passed it only by
writing 0 and 1, which the rule treats alike.

Directed tests
~~~~~~~~~~~~~~

The 12-run limit is kept by running the two new tests after
``test=registers``, in the run ``test=registers,eco_threshold,eco_threshold_write``.
Every case compares the events of its connections at the port with a list
worked out by hand from the update rule. The scoreboard checks the same
events on its own.

.. list-table::
   :header-rows: 1

   * - test
     - case
     - checks
   * - ``eco_threshold``
     - K = 1
     - base 100, arrivals 102, 104, 100, 101 and 103: the first packet
       beyond a hole reports it (``NACK`` 100, ``ACK_NACK`` 101 and 103),
       and the interface's example gives the frozen results
   * - 
     - K = 2
     - 502 waits, 505 reports (``NACK`` 500, holes 4), and after the base
       moves with one packet beyond the new hole (``ACK`` 503) the second
       reports it (``NACK`` 503)
   * - 
     - K = 15
     - 14 packets beyond the hole give nothing, the 15th gives ``NACK``
       1000, and the base gives ``ACK_NACK`` 1001 with count 15
   * - 
     - holes that fill
     - K = 4 with holes that fill at counts 2 and 1, and K = 15 with 14
       packets beyond a hole that fills: ``ACK`` only, never a ``NACK``
   * - 
     - K = 3 and 5
     - the interface's example, both columns
   * - 
     - K = 0
     - after K = 9, the frozen results of the interface's example
   * - 
     - K written between arrivals
     - no event from a write, ``DUPLICATE`` never reports, a waiting hole
       is reported by the next new packet once K falls, a reported hole
       stays reported when K rises, and K = 0 reports at once again
   * - ``eco_threshold_write``
     - K 15 to 2 and 2 to 15 in mid-stream
     - blocks of base + 1, base + 2 and base to one connection, one packet
       every two cycles, with the write in mid-stream. Every block gives
       ``ACK``, and ``NACK`` with K = 2 only. The blocks judged with the
       new value must follow all the others, none before the window, and
       all after the data phase
   * - 
     - traffic
     - sprayed traffic over every bank with fills, rivals, bursts and
       losses, while ten writes step K through 3, 7, 2, 15, 0, 5, 1, 4, 2
       and 6, some back to back; the scoreboard judges it

Every quiet case but the last runs twice on connections of its own: back to
back, where the line's state is forwarded from B2 and B3, and with four idle
cycles between arrivals, where it is read from the write buffer or the SRAM.

Results of the ECO bench
~~~~~~~~~~~~~~~~~~~~~~~~

Run with ``make eco-rtl`` and then ``signoff run signoff/sack_cache_eco.toml
--only lock,design,bench,mutants --out build/scratch/ecotest/so2 -j 4``.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - bench runs
     - 12 of 12 pass, 8.5 s of simulation in all (``test=flush`` the
       longest at 2.2 s, the run with the new tests 0.7 s)
   * - lines judged with either ``NACK_K``
     - 200 in ``test=fabric_reset`` and 91 in the run with the new tests,
       no hit checked with the report masked
   * - switch in mid-stream
     - block 19 of 40 in both directions, accepted 6 cycles after the
       write's address phase and 10 cycles before its data phase ended
   * - mutants, default draw
     - 29 of 30 caught, 20 of 20 in control logic

The one survivor is the default draw's survivor of the frozen bench, bit 13
of ``offset`` stuck at 0 in ``offset >= 24'h800000`` in ``bank_lookup``,
which changes nothing (see Survivors). No mutant of the draw lies in the
threshold compare.

Each new case was seen to fail once, with a build of the ECO's bench kept in
the scratch folder that runs one case at a time and does not stop after ten
errors. Against the frozen RTL, where the rule differs, K = 2 gave 18
errors, K = 15 10, the holes that fill 32, K = 3 and 5 26, the writes
between arrivals 12, the two mid-stream switches 130 and 140, and the
traffic 402, each with the directed checks among them. K = 1 and K = 0
give the frozen results and passed there, as they must. Against the patched
RTL with ``NACK_K`` + 2 written in place of the value the expectations
assume, every quiet case failed (2 to 12 errors) and so did the mid-stream
switches (28 and 9). With the scoreboard's schedule one above the value
written, the traffic case gave 401 errors, ``test=fabric_reset`` 81 and
the first mid-stream switch 43.

Misses and weaknesses of the ECO bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* No run fails.
* The 59-cycle window assumes events taken as they come. With events held
  back an arrival can wait far longer, and no run changes ``NACK_K`` then
  (the bench refuses it).
* A probe with the window cut down to the write's first cycle passed every
  run too, so the runs never needed the window's early part. In them the
  switch always fell, in acceptance order, after the arrivals accepted
  before the write started.
* Hits whose line word went into an eviction before the write started are
  checked with the report masked. None occurred in the runs above, and one
  did in an earlier version of the traffic case.
* No run changes ``NACK_K`` during a flush or around a core reset with
  arrivals in flight.
* The threshold compare is reached by the directed cases but was not in the
  mutant draw, so its own mutants were not run.
