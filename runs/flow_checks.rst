Flow checks on bad inputs
=========================

The stages stop on four faults: a constraint that matches nothing, an
untimed part of the design, an illegal macro and a supply pin off its net.
Each check was run once on a bad input made from the partition's power grid
database (``build/sack_bank/3_pdn.odb``) in a scratch session, and each
stopped. The bad inputs were scratch files and are not kept.

Constraint that names nothing
-----------------------------

``constraints/sack_bank/func.sdc`` with ``evt_ready`` misspelled as
``evt_redy`` in its two input delays. ``read_constraints`` turned the timer's
warnings into an error::

    build/tests/unmatched_port.sdc: 2 warnings while reading constraints:
    [WARNING STA-0366] port 'evt_redy' not found.
    [WARNING STA-0366] port 'evt_redy' not found.

A misspelled bus with a wildcard (``arr_dta[*]``) makes this OpenSTA stop
with ``Error: unmatched_port.sdc, 34 stoi`` instead, which also stops the
stage.

Untimed inputs
--------------

The same SDC without the fill input delays. ``check_constrained`` stopped
on ``check_setup``::

    Warning: There are 193 input ports missing set_input_delay.
    check_setup: the constraints leave parts of the design untimed

The first run of the top's global placement stopped the same way on its own
constraints, which had bounded ``rst_n`` and ``hresetn`` by
``set_max_delay`` without an input delay. Both now get an input delay of 0
against their synchronizer's clock, under the same bound.

Macro outside the core
----------------------

One SRAM moved 2 um to the left of the core. ``check_macros`` stopped::

    g_pair\[0\].u_meta_sram.u_ram lies outside the core
    1 macro placement faults

The same check had caught a real fault earlier: ``place_macro`` snapped the
window SRAMs up to the M4 track pitch, 18 nm past the top of the core. The
floorplan now rounds the column down onto that pitch itself.

Supply pin off its net
----------------------

The same SRAM's ``VDD`` pin disconnected. The loose-pin scan of the power
grid stage found it (``loose supply pins: VDD``), which stops the stage
before ``check_power_grid`` runs.

Not checked: ``check_power_grid`` itself was not run on a grid with a
missing strap.
