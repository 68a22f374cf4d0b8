Probe: why r18's routed setup misses, and the clock nets behind it
===================================================================

Scripts in this folder, each run with ``FLOW_BUILD=build/r18 openroad -no_init
-no_splash -exit -threads 1 SCRIPT`` on r18's route stage database (the ECO
stage running beside them), commit 624bbab.

startpoints.tcl
---------------

The 400 worst violating setup paths after detailed routing (route.odb with
route.spef) all start at one register:

.. code-block:: text

   violating paths 400
   start sf.order_valid$_SDFF_PN0_/QN     endpoints  400 worst -116.4

leaf.tcl
--------

That register's clock comes through a level net of the free-register tree of
quadrant 2 whose driver stands at (51.8, 166.3) um and whose last leaf buffer
stands at (93.8, 245.7) um:

.. code-block:: text

   pin clkbuf_2_1_0_clk_core_quadrant_2_regs/Y     arrival 298.3 ps  slew  60.7 ps
   pin clkbuf_leaf_10_clk_core_quadrant_2_regs/A   arrival 386.9 ps  slew 264.8 ps
   pin clkbuf_leaf_10_clk_core_quadrant_2_regs/Y   arrival 437.3 ps  slew  36.9 ps

89 ps of wire and 50 ps in the leaf buffer behind a 265 ps slew put
``sf.order_valid`` at 441.8 ps, the latest clock pin of the block, while the
conflict line gates that its paths end on are clocked at 263.3 ps. (The
script stopped at its later listing of the latest sinks, on a property name
that nets do not have; the figures above were printed before.)

clock_slew.tcl
--------------

Clock pins with more than 90 ps of slew at SS on the routed database, by net:

.. code-block:: text

   clock pins with slew over 90 ps at SS: 84
   net clknet_2_1_0_clk_core_quadrant_2_regs sinks_over 18 worst 265 pins 19 driver clkbuf_2_1_0_clk_core_quadrant_2_regs 51.84 166.32
   net clknet_0_sf.bank\[0\].snoop_bank.buffer_clock_clone_10 sinks_over 18 worst 179 pins 25 driver clkbuf_0_sf.bank\[0\].snoop_bank.buffer_clock_clone_10 65.772 177.39
   net clknet_1_0__leaf_clk_core_quadrant_0 sinks_over 2 worst 170 pins 7 driver clkbuf_1_0__f_clk_core_quadrant_0 42.228 63.45
   net clk_core_centre sinks_over 4 worst 167 pins 5 driver clk_core_centre_buffer 96.498 133.92
   net clknet_0_sf.bank\[1\].snoop_bank.buffer_clock_clone_10 sinks_over 16 worst 139 pins 25 driver clkbuf_0_sf.bank\[1\].snoop_bank.buffer_clock_clone_10 66.744 176.58
   net clk_core_root sinks_over 1 worst 116 pins 2 driver clk_core_port_buffer 95.31 4.32
   net clknet_leaf_0_clk_core_quadrant_0 sinks_over 1 worst 115 pins 3 driver clkbuf_leaf_0_clk_core_quadrant_0 45.36 79.65
   net clknet_1_1__leaf_clk_core_quadrant_2 sinks_over 1 worst 99 pins 5 driver clkbuf_1_1__f_clk_core_quadrant_2 65.826 170.1
   net clknet_leaf_8_clk_core_quadrant_2 sinks_over 7 worst 97 pins 17 driver clkbuf_leaf_8_clk_core_quadrant_2 60.318 142.83
   net clknet_0_sf.bank\[0\].snoop_bank.buffer_clock_clone_5 sinks_over 15 worst 93 pins 25 driver clkbuf_0_sf.bank\[0\].snoop_bank.buffer_clock_clone_5 91.962 196.29
   net clknet_1_1__leaf_clk_core_quadrant_3_regs sinks_over 1 worst 93 pins 8 driver clkbuf_1_1__f_clk_core_quadrant_3_regs 125.82 168.48

split.tcl
---------

flow/eco_clock.tcl splits each clock net whose sinks see more than 120 ps of
slew (the H-tree nets with their non-default rule and nets of fewer than four
sinks left alone) into groups by place, each behind a BUFx12f at its centre.
On the ECO stage's renamed and re-extracted database (eco_named.odb and
eco_named.spef) it split four nets and added nine buffers:

.. code-block:: text

   routed, SPEF:                               clk_core arrival min 290.7 max 441.9, setup -116.6, hold -6.9
   after split, SPEF for unchanged nets:        clk_core arrival min 299.5 max 421.6, setup  -47.5, hold -23.9
   after split, placement estimate every net:   clk_core arrival min 364.3 max 483.7, setup  -11.6, hold -29.5

The second line leaves the new and changed clock nets without parasitics, so
it is optimistic for them; the third puts every net on the placement
estimate, whose clock figures are not comparable with the routed ones (no
such line was taken before the split). Neither is a routed result. The split
is now the ECO stage's first step; it has not yet run through routing.
