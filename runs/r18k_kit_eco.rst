r18k: the late kit update by ECO on r18e
========================================

The late kit update (``make eco-final``, folder ``build/biau_eco``) on a copy
of r18e's final database, the best routed database of the block (not signed
off: setup -45.9 ps, hold -9.9 ps, clock slew 63.2 ps at TT at 17 pins, and
the clock tree's insertion delay and skew, see ``r18e_block_eco``). 14
threads, flow of commit 3b02d0b. The development runs of the stage are in
``eco_kit_update``.

First try, stopped
------------------

The stage first ran with the flow of commit 23d7f8b. Extracted with the
update's rules, r18e starts at:

.. code-block:: text

   before the update, at the new capacitance
   func  slow  worst setup slack    -62.9 ps, total    -4211.0 ps
   func  slow  worst hold  slack     14.5 ps, total        0.0 ps
   func  fast  worst hold  slack     -8.8 ps, total     -112.9 ps
   shift slow  worst setup slack    734.1 ps, total        0.0 ps
   shift slow  worst hold  slack     15.2 ps, total        0.0 ps
   shift fast  worst hold  slack     -2.6 ps, total       -2.6 ps
   banned instances 0

The 10% more capacitance on M1 to M4 costs 17.0 ps of setup at SS (r18e at
the kit's: -45.9 ps) and more than doubles the total. Its repairs ended at
-43.9 ps (TNS -1.21 ns) with 186 buffers, stalled on
``conflict.entry[23].line_gate.gate/ENA`` behind ``sf.order_valid``, where
repair_timing could not rebuffer the driver (RSZ-0075) and the path's loss is
the launch clock's 114 ps of skew against the line gate. The run was
stopped at the start of its router, since routing it would only have carried
that miss into the ECO's sign-off.

Useful skew
-----------

``flow/eco_skew.tcl`` clocks each register that launches a failing setup
path at SS from higher up its own branch of the tree: a BUFx12f beside the
register, fed from the output of an earlier buffer of the same branch
(buffers only are skipped, never a clock gate or an inverter), drives its
clock pin. The advance asked for is the worst outgoing slack plus 25 ps,
and at most what the register's inputs have to spare less 25 ps; a register
with less than 15 ps to give is left alone. It runs in passes until no
register is advanced, at most four, ahead of the repairs. In this run:

.. code-block:: text

   sf.order_valid                 launches -62.9 ps, inputs 89.6 ps, clocked 392.4 ps, fed from clknet_0_clk_core_quadrant_2_regs (272.2 ps)
   bi.queue[0].read_pointer[0]    launches -25.8 ps, inputs 517.6 ps, clocked 364.5 ps, fed from clknet_0_clk_core_quadrant_0_regs (259.5 ps)
   atom_in.drain_pointer[0]       launches -15.3 ps, inputs 140.5 ps, clocked 374.7 ps, fed from clknet_0_clk_core_quadrant_3_regs (279.4 ps)
   m2s_in.response_read[2]        launches  -9.3 ps, inputs 118.7 ps, clocked 370.8 ps, fed from clknet_2_2_0_clk_core_quadrant_0_regs (294.6 ps)
   bi.queue[3].read_pointer[3]    launches  -5.7 ps, inputs 512.1 ps, clocked 351.6 ps, fed from clknet_0_clk_core_quadrant_0_regs (259.5 ps)
   m2s_in.header[3]               launches  -1.5 ps, inputs 502.4 ps, clocked 350.5 ps, fed from clknet_0_clk_core_quadrant_2_regs (272.2 ps)
   pass 1: 6 registers advanced, setup at SS -57.6 ps
   atom_in.head_valid[0]          launches -57.6 ps, inputs 92.2 ps, clocked 391.7 ps, fed from clknet_0_clk_core_quadrant_2_regs (272.2 ps)
   bi.queue[0].read_pointer[4]    launches -23.3 ps, inputs 479.6 ps, clocked 364.5 ps, fed from clknet_0_clk_core_quadrant_0_regs (259.5 ps)
   pass 2: 2 registers advanced, setup at SS -49.2 ps
   sf.retry_count[0]              launches -49.2 ps, inputs 28.0 ps: left alone
   bi.queue[0].read_pointer[1]    launches -17.8 ps, advanced
   pass 3: 1 register advanced, setup at SS -49.2 ps
   bi.credit_count[2][3]          launches -14.8 ps, advanced
   pass 4: 1 register advanced, setup at SS -49.2 ps

``sf.order_valid``, ``atom_in.head_valid[0]`` and ``sf.retry_count[0]`` hang
on the same leaf net and feed the same enable logic; the last has no input
slack to give, so -49.2 ps is what the skew alone leaves. The new buffers'
input wires are unrouted at this point and timed without wire, so the
advances are larger here than they will be once routed.

The repairs then (repair_design 5 buffers on 7 nets; setup repair 113
endpoints; hold repair 100 buffers):

.. code-block:: text

   after the replacements and repairs, functional mode, extracted parasitics and estimates on the changed nets
   func  slow  worst setup slack    -13.6 ps, total     -100.4 ps
   func  slow  worst hold  slack     15.0 ps, total        0.0 ps
   func  fast  worst hold  slack      5.0 ps, total        0.0 ps
   cells added 115, resized 88, moved 4, removed 0; nets whose pins changed 244

``eco_cells.rpt`` lists each cell. No banned instance was found, so nothing
was replaced.

Routing, extraction and the final stage
---------------------------------------

``flow/route_eco.sh`` with ``ECO_DETAIL_REROUTE=1`` (``ECO_KIT_REROUTE``,
the stage's default now): the wires of 86,797 nets taken off and every net
routed again from its guides, 0 violations after eight iterations (26,962 /
3,241 / 1,744 / 51 / 7 / 4 / 4 / 0), 2 h 6 min elapsed of which about 27
minutes the router stood stopped while the block's whole sign-off needed
the memory, so about 1 h 39 min of routing; peak 38.7 GB. Wire 1,007,310
um (M2 134,705, M3 302,956, M4 170,089, M5 229,240, M6 100,949, M7 69,368).
No grid via lacked M5 enclosure. Extracted with the update's rules
(``eco/kit_finish.tcl``):

.. code-block:: text

   after the update
   func  slow  worst setup slack    -40.9 ps, total    -2957.5 ps
   func  slow  worst hold  slack     23.5 ps, total        0.0 ps
   func  fast  worst hold  slack      0.6 ps, total        0.0 ps
   shift slow  worst setup slack    735.1 ps, total        0.0 ps
   shift slow  worst hold  slack     24.9 ps, total        0.0 ps
   shift fast  worst hold  slack      1.4 ps, total        0.0 ps
   banned instances 0

Hold is met in both modes. Setup lost 27.3 ps between the repairs'
estimate and the routed extraction (-13.6 to -40.9 ps), as r18e's ECO lost
28.3 ps (-17.6 to -45.9): the repairs see the changed nets without wires
and every other net on its old wires, and the whole route gives every net
new ones. The worst path now starts at ``sf.retry_count[1]``, clocked at
408.4 ps on the same leaf net as ``sf.order_valid``, and ends on
``conflict.entry[23].line_gate`` (clocked 277.1 ps): the skew step advanced
only the registers that launched the worst path before routing, and the
leaf net's other registers (``sf.retry_count[0..1]`` among them) still
launch into the same enable logic from the late branch. The fix that this
points to is to advance the branch, not the register: feed the leaf buffer
of ``clkbuf_leaf_10_clk_core_quadrant_2_regs`` (or the level buffer that
stands 100 um from it) from higher up, bounded by the input slack of every
register below it. Not run.

``flow/final.tcl``: 85,018 cells, 3,304 SLVT (3.9%), 10 macros, 9,243 taps,
560,362 filler cells, GDS 161.5 MB.

Own checks (``make eco-check``)
-------------------------------

``tests/eco/run.sh``: the rules check passes on the generated rules and
fails on each of seven wrong files, the replacement table passes and fails
on a wrong gate and on a missing entry (ECO TESTS PASS). ``eco/check_rules.tcl``
on the build's rules: RULES PASS (M1 to M4 coupling and fringe entries at
1.1 times the kit's, 185 / 331 / 416 / 514 entries). ``eco/check_eco.tcl``:
no banned cell, all ten macros where the start had them. ``flow/check_final.tcl``
at the new capacitance (exit status 2 from the make target, for the clock
tree misses):

.. code-block:: text

   clock      corner    sinks     min    mean     max    skew    (r18e at the kit's capacitance)
   clk_core   slow      19244   285.8   381.7   452.8   167.0    441.1  138.3
   clk_core   typical   19244   234.9   311.0   370.7   135.9    360.1  113.7
   clk_core   fast      19244   208.1   273.7   327.3   119.1    319.5  103.0
   clk_fabric slow         88   102.9   109.0   112.2     9.3    111.3    8.9
   SRAM leads 44.1 to 81.7 ps at SS, 32.0 to 68.5 at TT, 26.2 to 61.8 at FF, every macro ahead
   outline 1.3999, utilization 53.10% (57.82% final), SLVT 3.89% of cells

The new capacitance adds about 10 ps to the latest sink at SS. The skew
grows by 28.7 ps at SS because the nine advanced registers are now the
earliest sinks (285.8 ps against 302.8): useful skew spends the skew
budget that the specification's limit counts, which the limit does not
distinguish from an unbalanced tree.

Where the enable logic's slack goes
-----------------------------------

A probe on r18k's final database (SS, its SPEF) followed the register that
the skew step left alone. ``sf.retry_count[0]`` hangs on another leaf net
(``clkbuf_leaf_30``, behind the same distant level buffer
``clkbuf_2_1_0_clk_core_quadrant_2_regs``, 51.5 ps), and its own input comes
from ``m2s_in.pool[0].read_pointer[1]`` through the same OR tree of the
conflict match (``_078402_``, ``place9494``, ``_078403_``, ``place9446``)
that feeds the line gates: 44.3 ps to spare. The registers on both sides of
that tree are clocked from quadrant 2's late branch, so moving clock edges
only passes the shortage from one side of the tree to the other. What
limits setup is the depth of the conflict match, about 1 ns of 23 cells at
SS against a 1,176 ps period less 35 ps of uncertainty, with the
distant level buffer adding about 50 ps to one side. Next: shorten the
match in the RTL (the bench's outcome unchanged cycle for cycle) or move the level buffer to its
sinks in the tree stage; both need a new route.

Sign-off of the ECO
-------------------

``signoff run signoff/biau_eco.toml --record -j 14 --out
build/signoff/biau_eco`` started at commit 19a8660, 1 h 22 min, beside the
views and the timing table (figures in ``runs/signoff.csv`` under
``biau_eco``):

.. code-block:: text

   SIGNOFF FAIL biau_eco (not signed off): 26 passed; failed: frozen, slack, clocks, electrical
   FAIL  frozen      clock_tree: 10 changes, each a register now clocked by its skew buffer (the except list named only the buffers)
   FAIL  slack       setup/func/SS -40.9 ps, sf.retry_count[1]$_SDFF_PN0_/QN to conflict.entry[23].line_gate.gate/ENA; 345 of 40842 endpoints, -2.924 ns
                     hold/func/FF and hold/shift/FF -6.6 ps, m2s_req_hdr[23] to m2s_in.header[23]$_DFF_P_/D; 9 endpoints, -0.0389 ns
   FAIL  clocks      slew/func/TT and slew/shift/TT 65.5 ps (at most 60), conflict.entry[24].payload_value[3]$_DFF_P_/CLK; 29 of 19322 pins
   FAIL  electrical  slew/func/SS and slew/shift/SS: 3 pins over, worst atom_in.beat_slot[3].fields[9]$_DFF_P_/D 352.7 ps (at most 320)
   PASS  routing, drc, lvs, rtl, equiv, ir (VDD 1.61%, VSS 1.34%), power (72.87 mW at TT), constrained, exceptions, sdc, corners (every corner on the update's rules), macros, grid, placement and the function checks
   port skew clk_core 54.9 ps at SS (at most 58.8), m2s_in.header[3], which the ECO clocks earlier

With the ten registers added to the frozen check's except list by name,
``--only frozen`` (out ``build/signoff/biau_eco_frozen``) passes 9 of 9:
115 cells added, 88 resized, 4 moved, none removed, 41,936 nets rerouted.
The pending rows ``biau_eco:slack``, ``biau_eco:clocks`` and
``biau_eco:electrical`` carry the other misses. Views of r18k were written
by ``make eco-views`` (one session per corner, the update's rules).
