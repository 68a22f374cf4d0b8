Run r23k: the late kit update's ECO of r23d
===========================================

Purpose: apply the late kit update (NAND4, NOR4 and the xp33 AOI and OAI
cells banned, M1 to M4 capacitance 10% higher) by ECO to a copy of run
r23d's final database, the signed-off block of the current RTL, and sign
it off against the same limits.

How it is run
-------------

``make eco-final FLOW_THREADS=14`` in the clone of commit 70d1bb4 that
built r23d, started at 00:51 beside r23d's whole sign-off. The first
round's router session was stopped (SIGSTOP) at 00:56, before it had
read the design, and let go on at 01:25 when the sign-off ended, since the
router (about 38 GB) and a whole sign-off do not fit the machine's 47 GB
together.

Round 1 (eco1): replacements, clock, repairs, whole route
---------------------------------------------------------

``eco/kit_update.tcl`` on the copy of r23d's final database (00:51 to
00:56):

.. code-block:: text

   wire estimates at the new capacitance: signal 1.0516, clock 1.0277 times the kit's
   before the update, at the new capacitance (extracted with the update's rules)
   func  slow  worst setup slack    -12.2 ps, total      -12.2 ps
   func  slow  worst hold  slack     28.0 ps
   func  fast  worst hold  slack     12.1 ps
   shift slow  worst setup slack    665.8 ps;  hold 28.0 ps at SS, 12.1 ps at FF
   banned instances 0
   clock nets relieved by driver clones: 4 clones added; clock drivers resized: 14
   useful skew: no register advanced (east.read_drain_pointer[0] at -16.1 ps and
                sf.bank[1].snoop_bank.buffer_set[5] at -12.2 ps have no earlier buffer of their
                branch that is early enough)
   after the repairs, extracted parasitics and estimates on the changed nets
   func  slow  worst setup slack     10.9 ps
   func  slow  worst hold  slack     28.0 ps
   func  fast  worst hold  slack     12.1 ps
   cells added 266, resized 31, moved 12, removed 0; nets whose pins changed 576

Of the 266 cells added, 261 are hold buffers (HB4xp67, which the update
does not ban), four are BUFx16f clones of slow clock nets' drivers
(``clknet_1_1__leaf_clk_core_quadrant_0``, ``clknet_1_0__leaf_clk_core_quadrant_3``,
``clknet_1_1__leaf_clk_core_quadrant_1``, ``clknet_leaf_9_clk_core_quadrant_1``)
and one a BUFx2 repair buffer. Of the 31 resized cells, 14 are on the
clock tree: two clock buffers from BUFx12 to BUFx16f
(``clkbuf_0_east.write_clock_clone_21`` and
``clkbuf_0_east.read_slot[1].slot_clock_clone_19``) and twelve clock gates
from ICGx4 to ICGx5 (of ``east.read_slot[0..3]`` and
``conflict.entry[0..1]``'s payload gate clones); the rest are logic
resized or given a lower threshold voltage.

Whole route (``flow/route_eco.sh``, ``ECO_DETAIL_REROUTE=1``): every one
of 86,791 nets routed again from its guides, 0 violations (01:25 to
02:03). Extracted with the update's rules (``eco/kit_finish.tcl``, 02:03 to
02:07):

.. code-block:: text

   after the first round
   func  slow  worst setup slack      0.6 ps (sf.d_hit[1]; next the write data of
                                              sf.bank[2].snoop_bank.ram.high_half, +1.5 ps)
   func  slow  worst hold  slack     23.1 ps
   func  fast  worst hold  slack      4.8 ps
   shift slow  worst setup slack    665.2 ps;  hold 23.1 ps at SS, 4.8 ps at FF
   banned instances 0

As on r20k, the whole route gave back setup (10.3 ps) and hold at FF
(7.3 ps) against the repairs' estimate; the second round repairs on these
wires.

``flow/check_final.tcl`` on the first round's database with its SPEF
(``FINAL_DB`` set, a scratch build folder whose ``final.spef`` is
``eco1.spef``), at the new capacitance:

.. code-block:: text

   clock     corner  min     mean    max     skew
   clk_core  SS      278.7   332.8   366.3   87.6    both missed (limit 350 / 80)
   clk_core  TT      226.4   268.7   300.3   73.9    met
   clk_core  FF      198.1   235.0   267.2   69.1    met
   SRAM lead: pat.beat0_table the least, 15.2 ps at SS, 11.9 at TT, 10.9 at FF

So far the ECO is within the figures of item 4 for an ECO (at SS at most
386.1 ps and 100.1 ps, both limits met at TT and FF), and its clock is
earlier and tighter than its block's (r23d: 371.7 / 93.7 at SS, TT skew
82.6): at the new capacitance four slow clock nets got clones of their
driver and 14 clock drivers were resized (two clock buffers and twelve
clock gates of ``east.read_slot`` and ``conflict.entry``). The second round leaves the clock alone;
the final figures are those of the final database.

``flow/save_db.sh r23k`` saved ``eco1.odb``, ``eco1.spef``, ``eco1.rpt``
and ``eco1_cells.rpt`` in ``runs/db/biau_eco``. make was stopped when the
second round began (02:08), for the session's end.

Not run in this session
-----------------------

The second round (repairs on the first round's extracted wires, routing of
the changed nets), the final stage, ``make eco-check``, the frozen check's
except list renewed for this run's clock-tree changes, the whole sign-off
of ``signoff/biau_eco.toml``, ``make eco-views`` and ``make eco-table``.
The README's open items give the commands that go on from the saved first
round.
