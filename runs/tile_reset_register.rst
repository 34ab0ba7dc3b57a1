.. ===========================================================================
.. tile_reset_register.rst : tile run R20 with the reset registered
.. ===========================================================================

==================================================
Run record: R20, the tile's reset at one register
==================================================

1. Cause
========

After routing and the ECO stage of run R16 the tile missed setup by
217.9 ps at SS and 32.8 ps at FF. Among the worst path of each unit, four
started at the pin ``rst_n``: the reset entered with its 450 ps pin budget,
fanned out to every register with a reset value and held every clock gate
open through its enable, so that its tree ran from a pin across the whole
tile.

.. code-block:: text

   u_return_buffer   -177.6   11  rst_n -> u_return_buffer.g_slot[4].g_beat[4].u_body_gate.u_icg/ENA
   u_forward_buffer  -173.2   10  rst_n -> u_forward_buffer.g_slot[1].u_head_gate.u_icg/ENA
   u_unload          -169.4   12  rst_n -> u_unload.active$_SDFFE_PP0P_/D
   u_store           -164.8    9  rst_n -> u_store.g_bank[1].g_column[1].g_row[0].u_lower_gate.u_icg/ENA

(R16 after the clock tree, and after the ECO stage for the last two.)

2. Fix
======

4fcbdbf registers the pin once (``local_rst_n`` in ``qrd_tile``), and every
register and clock gate of the tile takes its reset from that register. The
tile's reset then takes five clk edges from the block's pin instead of four,
which the minimum reset length of the specification (section 7.2) already
counted. The same commit moved the select of the unload output register from
the pin ``unload_in_valid`` to the own word's valid. That valid is
``active & ~slot_busy``, with ``slot_busy`` the same pin, so the pin still
reaches the select through one gate: the change gained nothing, and the path
from ``unload_in_valid`` is still among the worst after the clock tree. In
the CI run of 318de5e (R26) that path came out worst after routing, at
-233.9 ps, and 94f0597 put the select back on the pin. That change was
taken back again with the RTL of 72c35fc (runs/runs.rst, R27), so the tile's
RTL is R20's.

3. Results
==========

R20 is the whole tile flow of 4fcbdbf from synthesis to GDS at six threads
(the router pinned at six), at 0.40 utilization as R16. Both are listed
below.

=======================================  ============  ============
Figure                                   R16           R20
=======================================  ============  ============
setup WNS after placement, SS            -146.6 ps     -98.5 ps
setup WNS after the clock tree, SS       --            -114.1 ps
setup WNS after routing, SS / FF         -192.2 ps     -135.2 ps
                                         / -32.8 ps    / +14.5 ps
hold after routing, SS / FF              +19.3 ps      +12.4 ps
                                         / -7.2 ps     / -9.4 ps
setup WNS after the ECO stage, SS / FF   -217.9 ps     -153.1 ps
                                         / -32.8 ps    / +4.0 ps
hold after the ECO stage, SS / FF        +19.3 ps      +15.3 ps
                                         / +1.7 ps     / +4.7 ps
router violations                        0             0
cells after the ECO stage                103,405       100,148
SLVT share after the ECO stage           20.9%         25.2%
clock insertion at SS, mean and max      299.9 ps,     274.0 ps,
                                         321.2 ps      301.3 ps
detailed routing time                    2,670 s       1,102 s
=======================================  ============  ============

Every unit gained 40 to 60 ps after placement, not only the paths from the
pin. Without the reset's tree from the pin, placement no longer pulled the
registers with reset values towards the bottom edge, and the clock tree
became shorter by 26 ps. The worst path after the ECO stage is now a hop:

.. code-block:: text

   refl_in_data[1] (in)                     762.3
   hold26649/Y (BUFx2_ASAP7_75t_R)          810.7
   input172/Y (BUFx4_ASAP7_75t_R)           848.1
   _134030_/Y (AO32x1_ASAP7_75t_SL)         874.9
   rebuffer12040/Y (BUFx3_ASAP7_75t_SL)     930.4   30 fF
   _134031_/Y (AO32x2_ASAP7_75t_SL)        1014.5
   hold31553/Y (BUFx2_ASAP7_75t_R)         1066.0
   ret_out_data[1]$_DFF_P_/D               required 912.9, slack -153.1

The reflector from the left passes the own-beat select once for both the
right edge (``refl_out``) and tile 7's turnaround (``ret_out`` at the left
edge), so one wire across the tile loads it, and two hold buffers sit on
the path. The capturing register is clocked 42 ps ahead of the mean arrival
that the pin budget counts from.

4. Not checked
==============

The flat timing of the block, the tile's sign-off and its scan shift on
the routed netlist ran on R20 afterwards and are recorded with them. The
picture of the tile in the README is still R14's.
