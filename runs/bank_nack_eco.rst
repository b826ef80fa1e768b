Bank: NACK threshold ECO on the routed partition
================================================

The NACK threshold change (Specification, NACK threshold (ECO)) was put
into the routed partition with the ECO stage of commit 6c6a9a9, on 4
threads. The frozen final database appeared at 14:13, late in the day, so
the stage ran twice short of its end:

* ``make eco-sack_bank`` on the partition's routed database of the same
  build (``7_route.odb``), copied with its netlist into a trial folder and
  named by ``ECO_FROZEN_BANK``. It ran through the patch, placement, hold
  buffers and incremental global route, and was stopped in the second pass
  of its detailed route.
* The stage's script up to its incremental global route, on the frozen
  ``7_final.odb``, with the cut and patch made from the frozen ``final.v``.
  Its placed database went through ``scripts/eco_share.tcl``.

Both give the same cut nets, cells and hold buffers. The final stage, GDS,
views and sign-off were not run.

The patch
---------

Synthesis had removed the pin register of K and nothing read
``cfg_nack_k``, so the stage adds four pin registers (``cfg_nack_k_pin``),
a port buffer on each bit of ``cfg_nack_k`` and the count compare. The
frozen netlist has no net for ``threshold_met``, so the cut nets are found by
simulation. The frozen RTL, mapped to generic gates with the cut nets kept,
and the database's netlist are simulated on 8,192 random register states,
in part of which buses equal one another or are small::

    cut: u_nack_scan.report is net _08683_ (driven by _23215_)
    cut: u_nack_scan.nack_after is net u_nack_scan.nack_after (driven by _23953_)
    cut: u_nack_scan.nack_state is the inverse of net _09132_ (driven by _23952_)
    cut: C = 1 on the report's gate _23215_ (net _06814_) clears the report; logic depths of such inputs: {'C': 0}

The report's gate is an ``AOI221``, whose C input alone clears the report.
That input comes straight from a register, so the compare gates it and the
report's late inputs keep their arrival. ABC had simplified
``nack_after`` so that it does not read the report net, so it is gated as
well, as ``nack_after & (nack_state | threshold_met)``.

Two earlier forms were dropped on the morning's global-routed database
(placement estimates, SS). Gating the report's output put it two cells deep
in the mapped cone and took the event queue's clock-gate enable
(``u_event_queue.g_entry[2].u_gate/ENA``) from -3.4 to -81.1 ps. Gating an
input of the report's gate left that path at -8.2 ps, and of that the
compare's new load on the NACK state net, which carries the report's latest
input, costs about 5 ps. The form above still loads that net once.

The cone is the 24 cells below, mapped as the frozen synthesis maps (LVT,
the same dont-use list and ABC script, scan flops with the enable on
``scan_en``). The patched netlist is then simulated against the patched RTL
through the frozen synthesis, endpoint by endpoint (register inputs, clock
gate enables, SRAM inputs and outputs, ``scan_out`` left out)::

    patch: 24 cells, 2 nets rewired; 7630 endpoints (outputs left out: scan_out*) over 8192 patterns, 0 differ from build/scratch/ecodb/eco/sack_bank/synth.v

A cone whose NACK state output bypasses the gate (``make
eco-patch-fails``) fails it with 13 endpoints, among them
``u_nack_scan.history_nack[0]_reg/D``.

Placement and hold
------------------

Every frozen cell was locked around the legalization, which moved only the
new cells. The registers take the clock leaf, scan enable and place in the
chain of ``cfg_enable_pin_reg``, just ahead of it. Their inputs come straight
from the port buffers, so each got hold buffers (``BUFx2_ASAP7_75t_R``, the
flow's hold repair cell) until its slack at FF cleared the flow's 10 ps
margin, on placement estimates::

    eco: cfg_nack_k_pin[3]_reg/D hold slack -17.6 ps at FF with 0 hold buffers
    eco: cfg_nack_k_pin[3]_reg/D hold slack 8.4 ps at FF with 2 hold buffers
    eco: cfg_nack_k_pin[3]_reg/D hold slack 19.6 ps at FF with 3 hold buffers
    eco: 37 cells added, 0 resized, 0 moved, 0 removed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - instances of the routed database (fill and taps left out)
     - 31,588
   * - added: cone, port buffers, hold buffers
     - 37 (24, 4, 9)
   * - removed, resized, moved
     - 0, 0, 0
   * - share of instances changed (bound 3%)
     - 0.12%
   * - nets routed again
     - 55

``scripts/eco_share.tcl`` compared the placed ECO database with the frozen
``7_final.odb`` (191,610 fill and tap cells there left out, since the fill
comes out for the ECO and goes in again in the final stage)::

    added        37  cfg_nack_k_input0 cfg_nack_k_input0_hold0 cfg_nack_k_input0_hold1 ...
    total     31588  instances of build/sack_bank/7_final.odb, fill, taps and decaps left out (191610 there, 1704 here)
    share      0.12% of the instances changed, bound 3.0%
    eco_share: PASS

It failed as it must on a placed database with every twentieth cell moved
by one site (``make eco-share-fails``, run on ``4_place.odb`` of the same
day)::

    moved      1226  _21152_ _21172_ _21192_ _21212_ _21232_ _21252_ _21272_ _21292_
    share      5.10% of the instances changed, bound 3.0%
    eco_share: FAIL

Detailed route
--------------

On the trial the detailed route of the 55 nets took 7 minutes of pin
access and about 30 minutes for its first pass, beside the partition's own final
stage, and ended that pass with 716 markers::

    [INFO DRT-0199]   Number of violations = 716.

It was stopped in the second pass. The start already held the 35 markers
at which its own detailed route was stopped (run ``bank_fourth_tree``), and
the router works on those too. The timing ECO trial of run
``bank_second_route`` went from 2,190 markers after its first pass to one
after four, so the stage most likely needs another 30 to 60 minutes on 4
threads. No pin without access (DRT-1231) came up, so the stage's second
route after one was not exercised.

Not run or not met
------------------

* The detailed route, final stage, GDS, views and ``signoff run
  signoff/sack_bank_eco.toml`` on the frozen database are open. They are one
  ``make eco-sack_bank`` away, which writes ``build/eco``.
* Timing after routing was not measured. The compare's new load on the NACK
  state net may cost the event queue's enable path a few ps of setup (about
  5 ps on placement estimates with the earlier form).
* The hold buffers were sized on placement estimates. Hold on the routed
  wires is unchecked.
* The patch check is random simulation. The formal proof is sign-off's
  equiv, which was not run.
* ``eco-sack_cache`` and ``signoff/sack_cache_eco.toml`` were not run: the
  frozen top is not built.

On the partition of run bank_fifth_route
----------------------------------------

``make eco-sack_bank`` ran again on the frozen database of run
``bank_fifth_route`` (commit ff1685e), on 8 threads. The cut, the patch and
the placement gave the same 37 cells and 55 nets to route. The detailed
route read 570 markers after its first pass and 354 after its second, most
of them metal spacing on M1 and M2, and stopped in its third::

    [INFO DRT-0199]   Number of violations = 570.
    [INFO DRT-0199]   Number of violations = 354.
    [ERROR DRT-1231] Pin u_evict_queue.entry_data\[680\]_reg/D does not have access point
    Error: bank_nack.tcl, 385 eco: no instance u_evict_queue.entry_data[680]_reg

The register keeps the escaped brackets in its own name, and the retry had
unescaped them. It now looks the pin up as printed first (commit ea52322).
The rerun had not finished when this pass ended, so the final stage, the
views, the share check and both ECO sign-off configurations were not run.
The same M1 and M2 markers came up in the partition's timing ECO of run
``bank_fifth_route``, on a database whose own route had ended clean, and
their cause is not known yet.


Cause of the markers, and the clean route
-----------------------------------------

A detailed route of the partition's own routed database, with nothing
changed, gave 432 metal spacing markers after its first pass (227 on M1 and
205 on M2, 278 of them against the VDD and VSS rails), so the ECO's cells
were not their cause. Every marker involved one of the 90 root nets that
the tree builder puts under a non-default rule of double spacing on M1 to
M3. The router tapers that rule at each pin and stores the taper with the
wire (1,569 ``TAPER`` marks in the frozen DEF), but it does not read the
marks back, so on a second route the pin-end vias and patches were checked
at the rule's 36 nm instead of 18 nm. M1 is no routing layer, so no pass
could clear them, which is why the timing ECO of run ``bank_fifth_route``
held 227 M1 markers for twelve passes.

Both ECO stages now take the rule off every net that keeps its wire before
the route and put it back afterwards (commits c72cb47 and 5080bef). The
unchanged database then routed with no marker in one pass. ``make
eco-sack_bank ECO_THREADS=4`` (commit 5080bef) routed the same 37 cells and
55 nets in one attempt with no DRT-1231::

    [INFO DRT-0199]   Number of violations = 206.
    [INFO DRT-0199]   Number of violations = 25.
    [INFO DRT-0199]   Number of violations = 26.
    [INFO DRT-0199]   Number of violations = 0.

The route took 26 minutes. The final stage, the GDS, the three views and
the share check followed::

    added        37
    removed       0
    resized       0
    moved         0
    total     31588  instances of build/sack_bank/7_final.odb, fill, taps and decaps left out
    share      0.12% of the instances changed, bound 3.0%
    eco_share: PASS

The final stage read -56.35 ps of setup and -15.01 ps of hold at FF, the
frozen partition's figures, so the ECO added no miss of its own.

The four pin registers of ``nack_k`` keep the raw brackets of their RTL
names in the database, where the frozen registers have escaped ones. The
views' sessions could not find them in the extracted SPEF (460 warnings
STA-1648 and STA-1650), so the nets at those four registers were timed
without their parasitics in the views. The register names need the same
escaping as the frozen ones, which is open.

With the registers named as the frozen ones (commit 1845984), ``make
eco-sack_bank ECO_THREADS=4`` ran the ECO again with the same route
(206, 25, 26 and 0 markers) and the same share (0.12%), and the views'
sessions read the extracted SPEF without a warning. The first ECO sign-off
run, before the fix, also failed its frozen check on two exception
patterns that matched no kept change, so the exceptions are now the four
registers alone, which join the clock tree.
