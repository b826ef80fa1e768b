Hold endpoints that the resizer leaves, and the partition's ECO stage
======================================================================

Scratch sessions in a separate checkout on 4 threads, beside run
``full_signoff_two``, on the partition's databases of run
``bank_scan_groups`` (commit 1834264). Nothing here is a sign-off run.

The resizer's hold repair
-------------------------

At the partition's clock tree the resizer's hold repair ends after one
pass with 1,887 buffers and ``RSZ-0064`` (``5_cts.log``)::

    Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
            0 |       0 |       0 |            0 |    +0.0% | -41.285 | -15098.264 | g_pair[1].u_window_sram.u_ram/wd_in[8]
        final |       0 |    1887 |            0 |    +1.6% |  -7.800 | -564.503 | g_pair[1].u_window_sram.u_ram/wd_in[4]

The worst path left (``cts_hold_path.rpt``) runs from a write buffer
register through two hold buffers into the window SRAM's write data; the
SRAM is clocked 48 ps after the register and asks 50 ps of hold, and the
path has 201 ps of setup slack at SS, so setup does not stop the repair.

``flow/lib/hold_finish.tcl`` reads the endpoints under the margin after the
repair and puts one ``BUFx2_ASAP7_75t_R`` in front of each endpoint's pin
with ``insert_buffer -load_pins``, placed at the pin, as long as the
endpoint's setup slack keeps 20 ps after 20 ps for the buffer, and reads
timing again after each round. On the partition's ``5_cts.odb`` (placement
estimates, slow and fast corners loaded as in the stage)::

    before:  worst slack min -7.79   tns min -634.95   worst slack max -59.16
    round 1: 500 buffers (the round's limit), round 2: 157, round 3: no endpoint under 10 ps
    after:   worst slack min 10.00   tns min 0.00      worst slack max -59.16   tns max -4852.99

Of round 1's endpoints, 234 were the SRAMs' write data and 193 the fill
inputs' pin registers, 52 the arrival inputs' pin registers. Setup did not
move. The first session crashed in ``sta::Properties::getProperty`` on a
path end read after an edit, and the second on one read after a pin's
setup slack, so the procedure reads every path end before either.

The partition's clock-tree stage runs it for up to four rounds
(``cts_hold_finish_rounds``). The top's does not: its arrival inputs have
about 23 ps of setup slack after the route (run ``top_eco_two``) and more on
placement estimates, so their buffers would be placed on the wider
estimate. Both levels' ECO stages run it on the extracted parasitics after
each hold repair (``eco_hold_finish_rounds``), where the top's shift-mode
repair of ``rst_n`` had stopped at -36.6 ps (run ``full_signoff_one``).

The partition's ECO stage
-------------------------

``flow/eco.tcl`` on the partition's ``7_route.odb``, unchanged from the top's
stage at commit 8d7747c (trial 1)::

    eco: before   worst slack max -52.51   tns max -4985.44   worst slack min -4.71   tns min -100.03
    setup repair: 168 instances resized, -47.2 ps on its own estimate
    hold repair:  496 buffers, +10.0 ps (the margin) on wd_in[34]
    eco: 496 cells added, 164 resized, 0 moved, 0 removed
    eco: 1488 nets to route

The detailed route went 2,223 and 221 markers, stopped in its third pass
on ``DRT-1231`` at ``u_event_queue.entry_data[118]_reg/SI``, which the
stage's retry unwired (5 nets), and after the retry went 2,448 and 221, where
its last 14 passes took no time and changed nothing. Every marker lay
between a kept wire and a new or changed one (shorts, end-of-line keep-outs
and spacing on M2 and M3, cut spacing on V4 at the fill inputs). Timing of
that database, extracted in the stage::

    eco: after    worst slack max -48.61   tns max -3660.47   worst slack min 9.46   tns min 0.00

A scratch session then read that database, took the wires off the 168
signal nets that the 221 markers named, ran an incremental global route and
the detailed route again on 4 threads: 953, 74, 45 and 0 markers in about 20
minutes.

The same retry inside the ECO stage's session (trial 2, with the stage's
``DRT-1231`` retry as before) came back to 221 markers twice: 1,174, 295,
266, 226 and then 221 in every pass, as the first route had. So the retry
is a stage of its own, ``flow/route_retry.tcl`` (``7_eco.odb`` to
``7_retry.odb``), which reads the ECO stage's database and marker report in
a new session, as the scratch session did, and writes the database unchanged
when the report has no marker. Run on trial 1's database and report, it
ended with no marker (953, 74, 45 and 0 markers, 14 minutes on 4 threads);
on an empty report it wrote the database unchanged (the first form of the
script stopped there on a ``return`` outside a procedure, and was
rewritten; both cases were run again on the rewritten script).

The top's ECO stage stopped in the same way in run ``full_signoff_two``: its
route went 6,560 markers and then 171 in each of its last passes. Both
levels' final stages now start from ``7_retry.odb``, and the partition
joins the levels with an ECO stage (``ECO_LEVELS`` in the make file).

Not run: neither level has been built through the new stages from
synthesis, and no sign-off has read their databases.
