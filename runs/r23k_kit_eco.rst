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
and ``eco1_cells.rpt`` in ``runs/db/biau_eco`` at the end of that session.

Round 2 (eco): repairs on the first round's extracted wires
-----------------------------------------------------------

On another machine (15 cores, 47 GB), in a clone of commit 3b59c40, whose
flow, ECO scripts, constraints and RTL equal those of 70d1bb4:
``flow/restore_db.sh``, ``make $PWD/build/biau_eco/eco.rules
$PWD/build/biau_eco/start.odb``, then ``make -o $PWD/build/biau_eco/eco1.odb
-o $PWD/build/biau_eco/start.odb $PWD/build/biau_eco/final.odb
FLOW_THREADS=14`` (02:12). The rules file came out with the same
``RULES PASS``.

.. code-block:: text

   kit update ECO round eco on eco1, clock left alone
   before this round, at the new capacitance
   func  slow  worst setup slack      0.6 ps
   func  fast  worst hold  slack      4.8 ps
   after the replacements and repairs, extracted parasitics and estimates on the changed nets
   func  slow  worst setup slack     11.0 ps
   func  slow  worst hold  slack     25.8 ps
   func  fast  worst hold  slack     12.0 ps
   cells added 46, resized 5, moved 0, removed 0; nets whose pins changed 90

Of the 46 cells added, 45 are hold buffers (HB4xp67) and one a BUFx2
repair buffer. The five resized cells were given SLVT, the flop
``sf.l_hdr[26]`` among them.

The router (``flow/route_eco.sh``, changed nets only) stopped four times on
pins without an access point (DRT-1231), each on flops that the round had
not touched, and each attempt freed the stopped pins' nets for the next:

.. code-block:: text

   attempt  ended  stopped in       pins without access point
   1        02:21  iteration 0      m2s_in.pool[1].entry[4].value[24] SE
   2        02:33  iteration 0      pat.row[36].row_line[30] SE, east.read_slot[3].data[411] SE
   3        02:57  iteration 2      m2s_in.pool[1].entry[5].value[123] D, conflict.entry[1].payload_value[89] SE
   4        03:23  iteration 2      conflict.entry[5].payload_value[93] SE, pat.row[48].row_line[1] SI
   5        03:54  0 violations     (seven nets' wires freed and routed again)

The fifth attempt routed clean; the sixth is the script's last. The
second round of r23d's own ECO stage had stopped once, on the same
``pat.row[48].row_line[1]`` SI. The cause is not traced.

Extracted with the update's rules (``eco/kit_finish.tcl``, to 03:59):

.. code-block:: text

   after the update
   func  slow  worst setup slack     10.8 ps  (bi.queue[1].slot[0][0]; next the write data of
                                              sf.bank[2].snoop_bank.ram.high_half, +11.65)
   func  slow  worst hold  slack     25.7 ps
   func  fast  worst hold  slack     11.6 ps
   shift slow  worst setup slack    665.2 ps;  hold 25.7 ps at SS, 11.6 ps at FF
   banned instances 0

The final stage (``flow/final.tcl``, to 04:03): 85,095 cells, SLVT 2,699
(3.2%), 10 macros, 9,243 taps, 560,327 filler; GDS 159.0 MB.

Frozen check
------------

The except list of ``signoff/biau_eco.toml`` named r20k's clock-tree changes,
so ``signoff run signoff/biau_eco.toml --only frozen`` failed on this
database: ``clock_tree: 33 changes`` and ``listed: 41 frozen.except names
that match no change``. A scratch comparison of the clock network of
``start.odb`` and ``final.odb`` (master, clock driver and place of every
element and sink reached from the clock ports) gave the same 33 cells: 18
sinks of the four cloned clock nets, now driven by the clone, two clock
buffers (BUFx12 to BUFx16f) and twelve clock gates (ICGx4 to ICGx5) resized
by the first round, and the flop that the second gave SLVT. A whole
sign-off with that list was stopped after 14 minutes, once frozen had
failed (every other check that had ended passed): the command also
counts the four clone drivers that the first round added (``clock_tree: 4
changes ... (added)``) and does not count the flop's change of threshold
voltage (``listed: 1 frozen.except names that match no change``). The list
now names the 36 changes that the command counts: 18 sinks moved to a
clone, 14 resized clock drivers and the four clone drivers.

Sign-off
--------

``make eco-signoff SIGNOFF_FLAGS="--record -j 14"`` at commit b6eabab
(05:24 to 06:20) passed 29 checks and failed one, faults: the planted
faults ``eco_slvt_swap`` and ``eco_shrunk_core`` found ``flow/check_final.tcl``
failing without their fault (``check utilization_floorplan_pct none 53+-1
MISS``, ``no floorplan database at build/biau_eco/floorplan.odb``). The
copy of the block's floorplan that the check reads was made only by ``make
eco-check``, which the target runs after the sign-off command, and this
build folder was restored from ``runs/db``. Commit 04af829 makes the target
depend on the copy, and the whole sign-off ran again at that commit:

.. code-block:: text

   SIGNOFF PASS biau_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
   (06:20 to 07:17; the clock, sdc, constrained and exception audits took 52 minutes)
   slack      setup func SS +10.8 ps (sf.host_d_hdr[22] to bi.queue[1].slot[0][0]), TT +155.0,
              FF +224.6; shift SS +665.2 (the register bridge's read data under its max delay)
              hold SS +25.7, TT +18.5, FF +11.6 ps (east.parked[71] to east.queue[206]), both modes
   clocks     slew at TT 53.9 ps (limit 60), 0 of 19,322 pins over; port skew clk_core SS 26.9 ps
              (limit 58.8), clk_fabric 7.6 ps
   electrical slew SS 287.3 ps (limit 320), capacitance 14.2 fF at FF (limit 23.0), every corner
   routing    0 violations, 0 opens, 0 shorts of 87,682 signal nets
   drc        258 rules on 108 of 540 windows; lvs 0 opens of 87,684 nets, 0 shorts
   ir         VDD 1.53% (10.7 mV), VSS 1.33% (9.29 mV)
   power      73.11 mW at TT on the sustained workload
   frozen     9 of 9: outline, pins, pin order, ports, logic, M8 and M9 unchanged; clock tree as
              the except list names; 312 cells added, 36 resized, 12 moved, none removed
   rtl        equiv, gatesim (synthesis and final netlists, twelve runs each), bench, coverage,
              mutants, crossings 9 of 9, faults 5 of 5, goals, size, sdc, constrained, exceptions pass

Own checks (``make eco-check``, the same database, after the sign-off at
b6eabab):

.. code-block:: text

   ECO TESTS PASS (11 cases); RULES PASS; banned_cells 0 of 654,675 instances, macros_held 0: met
   aspect 1.3999, utilization 53.03% of the floorplan, SLVT 3.17%: met
   clock     corner  min     mean    max     skew
   clk_core  SS      278.8   333.0   366.8   88.0    both missed (limit 350 / 80)
   clk_core  TT      226.4   268.9   300.3   73.9    met
   clk_core  FF      198.1   235.2   267.3   69.2    met
   clk_fabric SS 123.9 / 12.7, TT 95.4 / 10.7, FF 79.6 / 9.4: met
   SRAM lead: pat.beat0_table the least, 15.2 ps at SS, 11.9 at TT, 10.9 at FF; then sf.bank[0]'s
   pair, 23.0 at SS

Against the ECO it replaces (r20k, of r20n: 386.1 ps and 100.1 ps at SS,
TT skew 76.5), r23k's clock is 19.3 ps earlier with 12.1 ps less skew at
SS and meets both limits at TT and FF; it still misses both at SS.

``scan_en`` in the shift mode, from ``timing/shift/CORNER/sta.tsv`` of the
sign-off (rows whose start is ``scan_en``):

.. code-block:: text

   shift  SS  setup  40,194 rows, 20,097 endpoints, worst +3.009 ns  east.read_slot[1].data[6] SE
              hold   worst +56.2 ps  sf.bank[2].snoop_bank.buffer_row[5] SE
   shift  TT  setup  worst +4.038 ns;  hold worst +39.7 ps
   shift  FF  setup  worst +4.480 ns;  hold worst +28.2 ps

Views and timing table
----------------------

``make eco-views FLOW_THREADS=2`` (04:39 to 04:51, one session a corner,
extracted with the update's rules) wrote the LEF, Liberty at SS, TT and FF,
the netlist, the SPEF of each corner, the GDS and the SDC of both modes
into ``build/views_eco``. ``make eco-table`` wrote ``runs/eco_timing.rst``
after ``start.spef`` was extracted again with ``eco/extract.tcl``, since
the first round's session that had made it ran on another machine. Its
functional rows: r23d at the kit's capacitance +11.1 ps of setup at SS and
+12.0 ps of hold at FF; the same database at the update's capacitance
-12.2 and +12.1; r23k +10.8 and +11.6.

``flow/save_db.sh r23k`` saved the final database, SPEF and netlist in
``runs/db/biau_eco`` and the views but the SPEF and GDS in
``runs/db/views_eco``.

