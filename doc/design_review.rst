Design review
=============

Before design work started, the architecture plan was reviewed by reviewers
who had only the requirements and the plan. They worked concrete cases through
it, recomputed its budgets, and reported the faults they could show. Findings
R1 to R12 and M1 to M5 come from that review. A second review of the corrected
plan found S1 to S6. The design now carries the fixes of R1 to S6.

Two later changes were reviewed as a plan, and T1 to T9 come from that review.
The fill port register now loads at every edge at which ``fill_ready`` is high,
and every column has an eviction merge register of its own. The review read
the specification's opening sections and its sections on clocks and resets,
top units and latency, floorplan and port budgets, and the Interface
document's sections on the top ports, the line word, fills and evictions,
backpressure and resets. It read the RTL
only to check that these describe it, and no run reports, so its figures are
either quoted from the specification or derived from the floorplan's
dimensions. T7 and T9 were fixed in the Interface document, T1 has an RTL
change that no top layout has timed yet, and the rest are open.

A third review read the port spares of the event and eviction merges and the
move of the scan inputs and outputs to the east end of the spine as a plan,
from the requirements, the same sections of the specification, the Interface
document's sections on the top ports, backpressure and resets, and the
Integration notes' sections on port timing, pins and scan, with the top RTL
read only to check them and no run reports, and T10 to T13 come from it. In
its cases of ready held low, alternating and pulsed at both ports, of a core
reset that meets a full spare and of the ``RESET`` event, the spares lost or
reordered no word and left the event latency at 12 edges, so their only
finding is T10.

A fourth review read the stage at the eviction port merge's inputs as a plan,
from the requirements and the changed sections of the specification (top
units and latency, the gate and flop counts, the north strip), with the top
RTL read only to check them and no run reports, and T14 to T18 come from it.
Its cases of ``evict_ready`` held low, alternating and pulsed, of one column
alone and of all four columns streaming, of a core reset that meets full
staged entries, and of the round robin's fairness found no word lost,
reordered or starved, and it recomputed the 10-cycle eviction latency and
the 776 flops and four gates.

A fifth review read the centre merge's select registers as a plan, from the
requirements and the changed section of the specification (top units and
latency), with the top RTL read only to check them and no run reports or
flow scripts, and T19 to T22 come from it. Its cases of the reset cycle and
the one after, a port reset a cycle before the spine reset in mid-traffic,
``evict_ready`` held low and alternating, one column alone and all four
streaming, the inject input tied low, power-up and a scan load found no
cycle where the registers differ from the combinational select they
replace.

The last column names the test or flow run that checks each fix. Bench runs are
named by their plusarg, and ``make model`` runs the message model and the
pipeline model. A fix counts as checked only once its run has passed, and the
outcome of each run is kept with the run records. For an open finding the fix
column reads open, and the last column names a bench run only where one
already exercises the case.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Arrivals one per cycle to one connection. Each read its SRAM pair in B0
       and wrote back from B4, so the write buffer filled in cycle 6 and the
       connection ran at 50%. Seven or eight back-to-back evicting fills to
       one pair stalled the same way.
     - serious
     - B0 matches the line against B1, B2, B3 and the pair's write buffer and
       skips the SRAM read on a match. Writes to one line share one buffer
       entry, and each pair has ``max(2, EVICT_DEPTH - 3)`` entries. The
       plan's ``EVICT_DEPTH - 4`` was one short, because a fill's
       write-back lands four cycles after its read.
     - test=burst, test=fills, pipeline model
   * - R2
     - A core reset in mid-traffic. The sweep cleared lent lines while the
       context manager still counted them as lent, and their returned
       arrivals were resent forever. A sender that held unused credits at the
       reset was then given 16 more.
     - serious
     - The first event after the sweep is ``RESET``, and the manager takes
       back every lent connection when it takes it. The credit sender shares
       ``rst_n`` and restarts with no credits.
     - test=core_reset, message model
   * - R3
     - Base 500, empty window, psn 500 arrives. With the highest offset stored
       as 0, ``highest + 1 - count`` gave one hole, so the arrival was
       answered with an ``ACK_NACK`` for base 501, a packet not yet sent.
     - serious
     - The line stores ``length`` (0 for an empty window), and the hole count
       is ``length - count``.
     - test=latency (in-order arrivals, no NACK), test=flush (length of an
       empty evicted window)
   * - R4
     - Base 100, psn 102 and then psn 103 one cycle apart. The second took the
       first one's B2 state, whose NACK state was written only later in B4,
       so the hole at 100 was reported twice.
     - serious
     - All forwarded fields come from one holder. B4 keeps the line, base and
       NACK state of its last two results, and an operation takes the NACK
       state of the youngest result for its line only if the base is equal.
     - test=spray, pipeline model
   * - R5
     - An arrival for X at its base in cycle 0, then a fill for Y to the same
       line in cycle 1. The fill read X before the arrival was written back,
       so the eviction carried the old base and X kept a hole forever.
     - serious
     - A fill takes the pipeline slot with the same forwarding as an arrival.
       The occupant passes through B3 and is evicted from B4 with every
       earlier update.
     - test=fills, pipeline model
   * - R6
     - ``evt_ready`` low while a bank takes one arrival per cycle. B0 stopped
       only when the event queue was full, with four more arrivals in B1 to
       B4 and two on the spine, so events were lost, ``MISS`` events among
       them. The eviction buffer had the same fault.
     - serious
     - An arrival is admitted only while fewer than eight events are queued
       or held by arrivals in B1 to B4. A fill or flush step is admitted only
       while fewer than ``EVICT_DEPTH`` evictions are queued or held.
     - test=backpressure
   * - R7
     - A fill takes bank 3's slot in cycle t. The registered ready at the
       bank pin fell only at the end of t, the station had already launched
       the next arrival, and that arrival overwrote the one being held.
     - serious
     - The arrival and fill links into a bank use credits, with an input FIFO
       per link. The event and eviction links back use skid buffers sized to
       the registered ready's round trip.
     - test=fills
   * - R8
     - ``hresetn`` falls while a register write is crossing to the core. The
       holding registers were reset before the core sampled the request, and
       the core wrote zeros into ``CTRL``.
     - serious
     - The address, data and direction registers have no reset and load only
       when a request is launched, so the write completes with its own
       values. The request into the core is gated by ``hresetn``, so a write
       whose data phase meets the fall, with data that a master in reset
       drives, never reaches the core.
     - test=fabric_reset
   * - R9
     - The spine was read as a 40 um channel against the 12 um limit, and its
       busiest cut needed about 1,280 wires.
     - serious
     - The spine holds the shared logic and is not a channel. The 12 um limit
       applies between neighbouring partitions in a row. Events and evictions
       are chained per column, which brings the busiest cut to about 630
       wires and the spine to about 30 um.
     - channel check (``make channels``) on the routed top of run
       ``top_first_signoff``: channels 11.898 um, spine 42 um. Global route
       of the top in run ``top_first_route``, whose 30 um spine overflowed
       near the centre, so the spine is now 42 um, and detailed route of the
       42 um spine in ``top_first_signoff``, clean after seven passes
   * - R10
     - A 128-bit popcount in B4 took about 1,075 ps at SS (11 levels of 3:2
       counters), over the 840 ps period, with the NACK threshold compare
       still to come in series.
     - serious
     - The line carries a received ``count``, updated in B2 and B3. B4 does
       one subtract, and the threshold change adds one 4-bit compare.
     - timing of the count registers (``b3_count``) in the routed partition
       at SS on extracted parasitics, run ``bank_second_route``: +34.1 ps.
       The threshold compare is not in this revision.
   * - R11
     - The latency table left out one bank register, so the path was 13
       cycles with no margin.
     - serious
     - Recounted edge by edge, an arrival presented in cycle 0 has its event
       on ``evt_valid`` after edge 12, one cycle inside the bound of 13. A
       further stage must come out of a spine station.
     - test=latency (``idle_latency_cycles``)
   * - R12
     - Choosing ``EVICT_DEPTH`` by cell count could pick 8, which stalled
       under R1, or change the depth after the protocol and the outline were
       fixed.
     - serious
     - ``EVICT_DEPTH`` stays the sizing parameter. The specification and the
       models hold for any depth from 2 to 8, the write buffer scales with
       it, and the outline is sized after the depth is set.
     - first synthesis cell count, test=fills at the chosen depth
   * - M1
     - With the pair chosen by line bit 0, a bank's connections from one
       block of 512 numbers all fell in one pair, because bit 0 is fixed by
       the bank hash within such a block.
     - minor
     - Line bit 3, which the hash does not use, selects the pair.
     - test=workload
   * - M2
     - During a one-cycle wait the SRAM output is not held (``rd_out`` goes
       unknown with ``ce_in`` low), so a waiting operation cannot reuse its
       read.
     - minor
     - A held arrival takes its line state from B3. A read that B0 started in
       the hold cycle is repeated when that operation moves.
     - test=window, pipeline model
   * - M3
     - A registered ready or credit output stayed high for one edge after the
       reset was asserted, so a port could take a transfer into logic being
       reset.
     - minor
     - Ready and credit outputs go low one cycle before the logic behind
       them is reset.
     - test=core_reset
   * - M4
     - Flush steps were missing from the stall list, and the outputs during a
       core reset were not stated.
     - minor
     - Flush steps are admitted like fills, and the outputs during a core
       reset are given in the Interface document, section Resets.
     - test=flush, test=core_reset
   * - M5
     - A bank timing view written with a driving cell on its clock port adds
       about 25 ps to every arc and hides hold violations at the top.
     - minor
     - The top's clock tree is balanced against routed bank views written
       without a driving cell on the clock port.
     - hold in the flat timing of the top at FF, run ``top_first_signoff``:
       -327.5 ps on the same fill port path that the top's sign-off reads
       through the views
   * - S1
     - Connection X is lent at base 100, and the manager takes an ``ACK``
       with base 110 before a core reset. Restarting X from the stored copy
       at base 100 moves the acknowledgment back, the sender has already
       released 100 to 109, and X hangs.
     - serious
     - The manager records the highest base of the ``ACK`` and
       ``ACK_NACK`` events it took for each lent connection, and after
       ``RESET`` restarts the connection from that base with an empty window.
     - test=core_reset, message model
   * - S2
     - After the sweep, a fill for X is accepted before the manager has taken
       the ``RESET`` event. Taking ``RESET`` then restarts X in the manager
       while the line also holds X, so X has two owners.
     - serious
     - ``fill_ready`` stays low, and no credit is returned, until ``RESET``
       has been taken. A connection counts as lent from the acceptance of
       its fill.
     - test=core_reset, message model
   * - S3
     - The manager holds ``evt_ready`` low while it waits for an arrival
       credit to resend returned arrivals. The cache cannot return a credit
       until its event queues drain, so neither side moves.
     - serious
     - ``evt_ready`` must never wait for a credit. A manager whose resend
       queue is full takes the ``MISS`` event and drops the arrival, which
       the sender retransmits.
     - test=backpressure (bounded resend queue), message model (deadlock)
   * - S4
     - Base 0 with bits 1 to 127 set, then psn 0, 128 and 129 on consecutive
       cycles. The arrival for 128 was sent back to B0 and overtaken by 129,
       which found a hole at 128 and gave a false ``NACK``.
     - serious
     - The arrival is held one cycle in the lookup stage, with B0 and B1
       held, and takes the realigned state from B3. Younger operations stay
       behind it.
     - test=window, pipeline model
   * - S5
     - With asynchronous assertion, a core reset changed the ready and credit
       outputs at an instant unrelated to the clock of the neighbour that
       samples them, and no timing check covered it.
     - serious
     - Both resets are synchronized for assertion, and the core reset for
       release too. The fabric reset is released at the first ``hclk`` edge
       after ``hresetn`` rises, which AHB-Lite makes synchronous. Ready and
       credit outputs go low one cycle before the logic behind them is reset.
     - constraints (every reset path is timed, no asynchronous reset arc),
       test=core_reset
   * - S6
     - The credit loop from the spine to a bank's input FIFO takes six
       cycles. With four credits per link a bank could take only four
       arrivals in six cycles, short of a burst at one per cycle.
     - serious
     - Each bank has eight-entry input FIFOs, and the spine holds eight
       credits per link, which covers the loop with two in hand.
     - test=burst (long burst to one connection), test=fills
   * - T1
     - Evictions waiting while the context store changes ``evict_ready``.
       The eviction port register's clock gate still takes its enable from
       ``evict_ready``, and in run ``top_first_signoff`` that enable missed
       setup by 140 ps at SS. The change closes the data path into the same
       register but leaves this miss, and the plan gives no fix for it. The
       scheme of the fill port does not carry over, because ``evict_data``
       must hold its word until the word moves. The event port's gate takes
       ``evt_ready`` in the same way under the tighter 340 ps budget, and the
       plan quotes no slack for it.
     - serious
     - The event and eviction port merges keep a spare word beside the port
       register and take a word whenever the spare is empty, so
       ``evt_ready`` and ``evict_ready`` reach only the port register's gate
       enable and the valid flags of the port register and the spare,
       through two gates (commit 98484c9). The spare's gate is enabled from
       registers, and the ``RESET`` event goes only into an empty port
       register. In the global-routed trial ``top_third_trial`` on that RTL
       the gate's enable, now one gate from ``evict_ready``, still missed by
       106.9 ps at SS, because the gate is clocked 180 ps ahead of the budget's
       reference, and with the gate open whenever a word waited and the ready
       input selecting load or hold at every data bit, the 192 selects missed
       by 120.7 ps. The two port merges now hold their two words in entries
       that the port reads in turn through a select, and the ready input
       reaches only the read pointer, the count and the valid flag. Not yet
       built.
     - test=backpressure and test=core_reset (port spare sequences: words
       released with ready alternating and held high, evictions of each bank
       in fill order, one-edge pulses of ``evt_ready``, core resets that
       meet both spares full). Sign-off's bench, mutants and coverage on
       commit 98484c9: 12 of 12 runs, 29 of 30 and 20 of 20 mutants, 99.68%
       of lines and 99.38% of branches, and the same figures on the two-entry
       ports. Before the change, run
       ``top_second_trial`` (global route): the gate's enable missed by
       205.2 ps at SS
   * - T2
     - An eviction from ``u_bank0`` with the merge of column 0 placed in its
       own column. From that merge register through the centre merge's round
       robin to the port register the path runs about 194 um along the spine
       and 158 um up the centre channel, about 350 um in all. The path from
       ``u_bank1``'s pins that missed setup by 185 ps in run
       ``top_first_signoff`` ran about 200 um. Placing the merge nearer the
       centre lengthens the hop from the bank pins instead, and in the same
       run the merge of column 0 already missed by 19 ps from ``u_bank0``.
       The plan gives no budget or slack for either hop, and does not say
       whether the centre merge's skid entries and arbiter stand in the spine
       or in the north strip.
     - serious
     - The centre merge now stores every column's word in skid entries of its own before its round robin and select, so the path into the port entries starts beside the centre merge (the specification's Top units and latency); where the placer puts those entries is T14, and no top layout of this RTL has been built yet.
     - run ``top_second_trial`` (global route) read only the five worst endpoints, which ran from ``evict_ready`` (up to -210.8 ps at SS, one of them ``g_evict_column[1].u_evict_merge.out_ready_reg``); the merge-to-port data path was not reported, so the finding is not settled
   * - T3
     - A context manager that changes ``fill_data`` between fills, as the
       bench now does in every cycle. The fill port register loads at every
       edge at which ``fill_ready`` is high, and the fill station behind it
       has no clock gate, so the 192-bit fill bus along the spine to all eight
       bank pins follows ``fill_data`` one cycle later while the waiting
       register is empty. Before the change the bus moved once for each fill.
       The port register's gate is now open in nearly every cycle and saves
       little. The Power section estimates only the SRAMs and the static drop,
       and the Interface document does not say that holding ``fill_data``
       between fills keeps the bus still.
     - moderate
     - open
     - none
   * - T4
     - ``fill_data`` unknown while ``fill_valid`` is low, which the Interface
       document allows when it says that the word is then ignored. The port
       register takes the unknown word at every edge at which ``fill_ready``
       is high, and the word reaches the fill bus to every bank and the bank
       number that picks a link credit. The RTL masks it, because a launch
       also needs ``port_valid`` or ``wait_valid``, but a four-state gate-level
       run may not. Before the change an unknown word entered the port
       register only with a take. The bench drives known words between
       fills, so nothing checks this case.
     - minor
     - open
     - none
   * - T5
     - A later change that raises ``fill_ready`` while the port register and
       the waiting register both hold a fill. The port register would then
       overwrite a held fill with whatever ``fill_data`` carries. The plan's
       argument that nothing is overwritten rests on ``fill_ready`` being the
       registered form of the two registers not both being full, and no
       assertion states it. The bench would see the loss only later, as a
       connection missing at the scoreboard.
     - minor
     - open
     - none
   * - T6
     - The cut of the spine next to the centre. Whatever the placement, the
       streams of both columns on that side cross it, which makes two
       eviction streams and about 820 wires with the rest of the plan's
       count. If the merge of column 1 or 2 is placed at the centre, its two
       banks' streams cross instead, which makes three and about 1,020 wires
       as before the change. The Floorplan section still counts one eviction
       stream in the 630 wires of the sizing, leaves the count to the placer
       and keeps 42 um without deriving it again.
     - minor
     - open
     - none
   * - T7
     - A context manager designed from the Interface document alone. It now
       requires ``fill_data`` to meet the port's timing at every edge at
       which ``fill_ready`` is high, but gives no figure and does not point
       to the fill budget in the specification, section Port budgets.
     - minor
     - fixed: the Interface document gives the 0.42 ns and names the section
     - none (a document fix)
   * - T8
     - Every bank evicting while ``evict_ready`` stays high, as in a flush.
       Each bank now gets one word in eight at the port, where banks 1, 2, 5
       and 6 got one in six and the others one in twelve before the change.
       The Interface document gives the turn-taking rule of each merge, but
       neither this share nor a bound on how long a bank's eviction can wait.
     - minor
     - open
     - test=backpressure (turns of the column and centre eviction merges)
   * - T9
     - An eviction and the events of earlier arrivals to its connection,
       with ``evt_ready`` held low. The Interface document, section Fills and
       evictions, says that events and evictions of one connection leave in
       the order of the arrivals and fills that caused them, while the
       specification, section Protocol, says that an eviction can overtake
       the events of its connection. The change delays the evictions of
       banks 1, 2, 5 and 6 by one cycle, but the two ports stay independent.
     - minor
     - fixed: the Interface document now says that the two ports are independent and an eviction can overtake its connection's events
     - the message model's counterexample of an overtaking eviction (Protocol section of the specification)
   * - T10
     - A core reset, after which the ``RESET`` event waits in the event port
       register with ``evt_ready`` low. The specification, section Clocks and
       resets, says that ``evt_ready`` reaches only the port register's gate
       enable and the valid flags of the port register and the spare. In the
       RTL it also reaches the state register of ``u_reset_event``, which
       opens the arrival credits and ``fill_ready`` at the edge at which
       ``evt_valid`` and ``evt_ready`` are both high. That path is timed in
       every cycle within the 475 ps left inside. The unit's ``link_open``
       drives the credit return at the west end and the fill port in the north
       strip, about 410 um from the ``evt_ready`` pin, so the placer may put
       it anywhere between them. The plan neither places the unit nor counts
       this path.
     - minor
     - The specification's Clocks and resets section names the path and its 475 ps inside. The unit is not placed by hand.
     - flow timing of the next top run
   * - T11
     - The pin sides of the top. The requirements put AHB-Lite and scan on
       the south side, and the change puts ``scan_in[8:0]`` and
       ``scan_out[8:0]``, 18 of the 20 scan pins, on the east edge at the
       spine, where the Integration notes' Pins table now lists them. Only
       ``scan_en`` and ``test_mode`` stay south. The move saves the 420 ps of
       the scan outputs, which the requirements do not set, at the cost of a
       pin side that they do.
     - serious
     - The scan ports went back to the south edge. They now close the south row at a 0.5 um pitch, at the foot of the centre channel, so that the wire from each chain's last flop in the spine runs down the channel, where it can take repeaters.
     - check_floorplan pin_sides; the next top run
   * - T12
     - Chain 8, which holds only ``hclk`` flops. That logic stands in the
       south strip by the AHB-Lite pins, where the ``hclk`` tree starts, and
       reaches the spine through the centre channel, while the spine's east
       end holds core-clock flops. The top flop of its clock nearest
       ``scan_out[8]`` therefore lies about 256 um west of the east edge (the
       centre channel is at 256 um of 512.4 um) and about 160 um below the
       spine, some 410 um away, where on the south edge it stood beside its
       pin. The specification says that 200 um left no room in the 420 ps
       outside, which leaves 395 ps inside at the core clock, and it names no
       clock for this output, so ``scan_out[8]`` either misses that budget or
       is timed by a rule that no document gives.
     - moderate
     - No longer applies, since ``scan_out[8]`` stays on the south edge beside the ``hclk`` logic. Its budget is 1,000 ps of ``hclk``, as the Integration notes' Port timing table now gives.
     - the next top run
   * - T13
     - A chip timing run set up from the Integration notes, section Port
       timing, which says that the scan ports carry no functional budget and
       gives none for the ``shift`` mode at 10 ns. The specification, section
       Floorplan, lays the scan outputs out to keep 420 ps outside in
       functional mode, and its Port budgets section does not list them. The
       chip gets no figure for ``scan_in`` and ``scan_out`` in either mode, and
       the one figure that the plan uses contradicts the hand-off notes.
     - minor
     - The Integration notes' Port timing table gives the scan ports' budgets in both modes.
     - none
   * - T14
     - An eviction from ``u_bank0`` or ``u_bank3`` crosses about 194 um of
       spine from its column's merge (x 61.8 or 450.6 um) to the centre
       channel (x 256.2 um). The plan says only that the staged entries stand
       beside the centre merge and places nothing, so a placer that pulls
       column 0's staged entries toward the word's source rebuilds the long
       path behind the stage: the round-robin select, its buffer tree and
       about 158 um up the channel to the north strip. The plan derives none
       of the remaining hops (column merge to staged entry, ending in a clock
       gate's enable; staged entry to port entry; the port's accept down to
       the skid pointers and the valid flags up to the port entries' gates).
     - moderate
     - open: in run ``top_evict_trials`` the staged entries held in a box at the foot of the centre channel made the first global-route pass overflow 22,107 (48 um wide) and 43,744 (144 um), so they are left to the placer (x 115 to 420 um), and the port's entries are held over their pins in the north strip (first pass 1,352). On estimates the hop into the port entries misses 27.8 ps, set mostly by 116.5 ps of clock skew, and the paths into the staged entries meet setup with 190 ps or more; the port entries' gate enables were not read.
     - run ``top_evict_trials`` (clock tree only); no routed top yet
   * - T15
     - The plan gives the 51.9 ps miss on 86 endpoints in run ``top_eco_two``
       and the remedy, but no run after the stage, so no figure shows that the
       eviction port entries now meet setup or where the worst path moved.
     - minor
     - Run ``full_signoff_two`` built and signed off the stage: the port entries missed setup by 135.8 ps at SS, through the round robin and the select lines' buffer tree, and the specification now says so; the select registers of T19 to T22 followed. With them, run ``full_signoff_three`` met setup at the port entries, and the top's worst paths moved to the event chain's and the eviction columns' data registers (-29.6 ps on 42 endpoints).
     - runs ``full_signoff_two`` and ``full_signoff_three``
   * - T16
     - By the plan's own figures the spine now has at least 10,193 flops, 85%
       of the 12,000-cell estimate for the top's own logic before any gate is
       counted, and the plan never states the top's cell count against that
       estimate. The stage also adds about 570 um2 of flops and select at the
       spine's busiest cut, more than the 504 um2 where the centre channel
       meets the spine.
     - minor
     - open: run ``full_signoff_two`` synthesized 28,178 cells for the top (27,283 in run ``full_signoff_three``, the partitions excluded) against the estimate of 12,000, the excess mostly in the skid buffers of the eviction and event paths and the two-entry port merges (README); the design is neither padded nor cut
     - run ``full_signoff_two`` (synthesis)
   * - T17
     - A verifier takes literally the statement that the grant, the select,
       the port's word count and ``evict_valid`` depend only on registers
       beside the centre merge. The port's count and ``evict_valid`` still
       depend on ``evict_ready`` and on the port's own registers in the north
       strip, as do the port entries' gate enables.
     - minor
     - The specification now says that the grant and select depend only on the skid buffers' counts and the round-robin register, and the rest also on ``evict_ready`` and the port's registers.
     - none (text)
   * - T18
     - A verifier reading the top units expects every input of an event merge
       to have a two-entry skid buffer, while the chain input from the east
       has one entry with a bypass in the RTL.
     - minor
     - The specification now gives two entries for a bank input and one with a bypass for the stream from the east.
     - none (text)
   * - T19
     - The plan says that the flow keeps the eight equal copies of each
       select register, but the RTL marks only the wires keep, and Yosys's
       ``opt_merge`` skips only cells marked keep. Equivalence would still
       pass with the copies merged, so their loss would be silent.
     - moderate
     - Synthesis marks the copies' flops keep and fails unless it finds 64 of them, before and after mapping (``keep_registers``); with 63 expected it failed. The top's synthesis kept 64.
     - the top's synthesis (trial ``top_select_trial``)
   * - T20
     - The select registers load from the columns' valid flags, through the
       next counts and a second round robin, with column 0's merge register
       about 200 um from the centre, and the plan neither names this path
       nor gives its timing; its sentence that the grant and select depend
       only on the skid counts and the round-robin register is no longer
       true of the select.
     - moderate
     - The specification names the path (columns' valid flags, the port's count through the take, the skid counts) and corrects the sentence. At global route the registers meet setup with 108 ps at SS on estimates.
     - trial ``top_select_trial`` (global route only)
   * - T21
     - A bench that watches only the ports cannot test the claim that the
       registers equal the combinational select, and the plan gave neither
       the encoding nor when the rule starts to hold.
     - moderate
     - The specification states the rule (after every edge ``select_0`` equals ``grant & !read_pointer`` and ``select_1`` ``grant & read_pointer``), the reset they take and when they may differ. A checker bound into the merge compares all 64 registers with the rule at every edge where it holds, in a build of the bench on the RTL, and stops the run on a mismatch. It failed on a copy of the RTL whose select copy 5 loads ``select_0`` from the old read pointer. Sign-off's design check refuses a bench that reaches inside the design, so sign-off's own bench runs leave it out.
     - ``make select-check`` (all twelve runs) and ``make select-check-fails``; the bench's scoreboard of evicted words
   * - T22
     - The paragraph before still said that no top of the stage had been
       built, the 10-cycle figure named no run, and the gate and flop counts
       left out the 64 new flops.
     - minor
     - The specification names run ``full_signoff_two`` and the bench of the commit for the figure, and counts the 64 flops.
     - none (text)
