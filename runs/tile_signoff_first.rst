.. ===========================================================================
.. tile_signoff_first.rst : first sign-off run of the routed tile
.. ===========================================================================

=======================================
qrd_tile: first sign-off of the layout
=======================================

1. Run
======

The sign-off command ran every check of ``signoff/qrd_tile.toml`` on run
R13's layout (the RTL of ea16e72 routed at 0.44 utilization with no router
violation), with four jobs::

    signoff run signoff/qrd_tile.toml -j 4 --out build/signoff/tile_full

The layout predates the ECO stage, so its FF hold was the -25.7 ps that R13's
route left. The run took 2 hours 26 minutes and ended with::

    SIGNOFF FAIL qrd_tile (not signed off): 14 passed; failed: coverage, mutants, gatesim, structure, slack, clocks, electrical, sdc, constrained, exceptions, record; open: bench

2. Results
==========

The groups and their results are listed below.

=============  =======  ===========================================================
Check          Result   Items or figure
=============  =======  ===========================================================
size           PASS     2 of 2
design         PASS     14 of 14
structure      FAIL     5 of 6: test_mode is an unread input (now allowed with its reason)
crossings      PASS     2 of 2
grid           PASS     7 of 7
equiv          PASS     5 of 5, scan held off
placement      PASS     4 of 4
rtl            PASS     6 of 6
lvs            PASS     7 of 7
parasitics     PASS     3 of 3
corners        PASS     11 of 11
power          PASS     3 of 3
ir             PASS     2 of 2: worst static drop 0.49% on VDD and 0.50% on VSS
electrical     FAIL     10 of 13: slew at six clock gate SE pins, 14 ports without a buffer
slack          FAIL     21 of 30: setup at SS, TT and FF in func, hold at TT and FF
bench          OPEN     0 of 10, every run on the listed turnaround assertion
coverage       ERROR    the check takes no figure from a failing run
mutants        ERROR    the unmutated both_resets run failed on the loader's assertion
routing        PASS     6 of 6
drc            PASS     3 of 3, on 71 of 352 windows; 49,168 markers in 11 rules that stock blocks break too
gatesim        FAIL     0 of 20: every run stopped on the loader's load_when_idle assertion from a random start
sdc            ERROR    the timing audit had not finished after 60 minutes
exceptions     ERROR    the same audit
constrained    ERROR    the same audit
clocks         ERROR    the same audit
record         ERROR    no row in runs/signoff.csv (the run was not made with --record)
=============  =======  ===========================================================

The failing lines of the slack and electrical checks were:

.. code-block:: text

   fail setup/func/SS: -0.24438 ns (at least 0), rst_n to u_unload.active$_SDFFE_PP0P_/D; 6785 of 36772 endpoints miss
   fail output_setup/func/SS: -0.084555 ns, u_forward_buffer...body_entry[1]$_DFF_P_/QN to scan_out[2]; 28 of 480 endpoints miss
   fail hold/func/FF: -0.027638 ns (at least 0), refl_in_data[91] to refl_out_data[91]$_DFF_P_/D; 3 of 36772 endpoints miss
   fail slew/func/SS: 6 pins over; worst u_return_buffer.g_slot[0].g_beat[6].u_body_gate.u_icg/SE 0.3776 ns (at most 0.32)
   fail port_buffers: 14 ports meet logic with no buffer or pad between: refl_in_data[19], refl_in_data[29], ...

3. Diagnosis
============

Setup is the tile's known miss (``tile_routed_wns``). The worst path starts at
``rst_n``: the reset enters with its 450 ps budget and then passes hold
buffers and a gate before its registers, so a register at the pin would take
it off the budget. The FF hold miss is the route's own, which the ECO stage
now repairs (R14 and R16). The slew misses are on the scan enable's tree at
the return buffer's clock gates, which the flow's repair did not see because
the enable has no timing in func. The 14 unbuffered ports are reflector
inputs whose first cell is the link's select rather than a buffer.

The gate-level runs did complete in this run, with the tile's netlist in
every tile position, but each stopped on the loader's assertion in the first
cycles of its random start. That guard was added in a367409, after this run.

4. Not checked
==============

The timing audit behind the sdc, exceptions, constrained and clocks checks
did not finish, and mutants need a passing bench. The run is on the RTL of
ea16e72, before the turnaround changes of 943030c and the ECO stage.
