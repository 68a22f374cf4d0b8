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
