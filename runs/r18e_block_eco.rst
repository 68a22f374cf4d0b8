ECO stage on r18's route: clock split, repairs and routing in a session of its own
=================================================================================

Run r18e: the ECO stage (commit 7a75687) on copies of run r18's route stage
files (``build/r18e``, hard links to ``build/r18``), 14 threads, then the
final stage. The stage's three sessions ran by hand in the order of the make
rule in ``flow/backend.mk`` (``flow/eco.tcl``, ``flow/route_eco.sh``,
``flow/eco_finish.tcl``), since ``make`` on ``build/r18`` would rebuild from
the tree stage, whose script changed after r18 (trunk rule width, commit
3de3efb).

Repairs (``flow/eco.tcl``, 10 minutes)
--------------------------------------

.. code-block:: text

   nets renamed that bore an instance's name 6 (clkbuf_regs_3__delay_0, clkbuf_regs_2__delay_0,
     clkbuf_regs_2__delay_1, clkbuf_regs_0__delay_0, clkbuf_regs_4__delay_0, clkbuf_regs_4__delay_1),
     route stage database extracted again
   before the ECO, route stage parasitics
   clock nets split: 70 buffers added
   slow  worst setup slack   -116.6 ps, total   -25531.1 ps
   fast  worst hold  slack     -6.9 ps, total      -69.7 ps
   setup repair run
   legalization with 84650 routed cells locked
   after the repairs, route stage parasitics and estimates on the changed nets
   slow  worst setup slack    -17.6 ps, total      -58.2 ps
   fast  worst hold  slack      5.1 ps, total        0.0 ps
   cells changed or added 253, removed 0, nets routed again 631
   trunk nets widened to three times the minimum on M6 and M7: 2

The clock split (``flow/eco_clock.tcl``, nets over 70 ps of sink slew at
SS) found 33 nets: the free-register level net behind ``sf.order_valid``
(``clknet_2_1_0_clk_core_quadrant_2_regs``) and two other register level
nets, six nets of gate clones (the snoop filter's buffer clocks and one of
the ALU), seven level nets and 17 leaf nets of the quadrant trees; it put 70
buffers at the centroids of their sink groups. With the clock as it will
be, repair_design mended 26 slew misses with 25 buffers, and the setup
repair found 133 failing endpoints instead of r18's 902 and took them to
-17.6 ps (7 endpoints, all conflict line gate checks) by resizing 80 cells,
65 of them by threshold voltage only; the hold repair added 89 buffers.
On r18 without the split the same repair had stopped at -92.2 ps after 648
resizes.

Incremental routing (``flow/route_eco.sh``): three attempts, none to the end
---------------------------------------------------------------------------

The router session (``flow/eco_detail.tcl``, 14 threads, peak 39.4 GB) read
the repaired database with the 631 changed nets unrouted and every other
net's wires in place. Each attempt started afresh from that database, with
the nets of the pins that had stopped the attempts before it freed:

.. code-block:: text

   attempt  freed nets            iteration 0          iteration 1          stop
   1        none                  (stopped at ~70%)                         DRT-1231 east.read_slot\[2\].data\[465\]$_DFF_P_/SE, 18 min
   2        net14412              3,336 in 24:42       581 in 27:07         DRT-1231 conflict.entry\[10\].line_value\[5\]$_DFF_P_/SI, iteration 2
   3        net14412, _013801_    3,337 in 22:23       581 in 25:04         DRT-1231 m2s_in.pool\[0\].entry\[4\].value\[112\]$_DFF_P_/D, iteration 2

Violations after iteration 1 (attempt 3), by type and layer:

.. code-block:: text

   Viol/Layer          M1     M2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      1      0      4      0      5      0     20      0
   EOL                  0      2      0      0      0      0      1      0      0      0      0
   Metal Spacing      186    301      6      0      2      0      1      0      5      0      0
   Recheck              1      5      4      0      1      0      0      0      0      0      0
   Rect Only            0      0      0      0      0      0      0      0      0      0      4
   Short                0      9      3      0      1      0      2      0      0      0      0
   eolKeepOut           0      9      5      0      0      0      3      0      0      0      0

Reading: every stop names a different pin, each on an SDFHx1 scan flop that
the ECO neither moved nor resized and beside which no new cell stands
(queries of ``eco_placed.odb`` by hand, not committed: the nearest new cell to the first is
``hold18329``, 3 um away in the same row; the other two have only routed
logic and flops of the route stage within 0.6 um). Each incremental
iteration walks the whole die (about 25 minutes each, against 34 and 41 for
the route stage's first two), and its third iteration rips up all nets in
the tiles that still hold markers, most of them M1 and M2 spacing at pins.
The stops are therefore not on the ECO's own nets, and freeing one pin's
net only moves the stop to another pin; three attempts spent 2 h 10 min of
the session. The route stage had routed the same flops to the end from a
global route. Not found: why the router's pin access, computed afresh over
a routed database, leaves these pins without an access point.

Full route of the repaired placement (``ECO_DETAIL_REROUTE=1``)
----------------------------------------------------------------

The fourth attempt took the wires off every signal and clock net (86,623
nets) and kept their guides (the route stage's, with the global router's
incremental update for the 631 changed nets), so that the router worked as
the route stage's did from r18's global route: 14 threads, from 20:50,
nothing else heavy beside it.

.. code-block:: text

   iteration   violations   elapsed     (r18's route stage)
   0               27,380     29:14      26,943  34:23
   1                3,071     34:21       3,196  41:06
   2                1,891     19:31       2,001  24:43
   3                   62      9:24          74   5:52
   4 to 7         6, 2, 2, 0   1:40       5, 5, 0
   whole router         0   1:34:19     peak 38.2 GB  (r18: 1:50:03, 39.0 GB)

No pin stopped it. Stage report (``flow/eco_finish.tcl``, extracted):

.. code-block:: text

   router violations 0
   every net routed again from its guides (ECO_DETAIL_REROUTE=1): 86623 nets
   grid vias removed for want of M5 enclosure (V5.M5.EN.1): 1
   after the ECO, extracted
   slow  worst setup slack    -45.9 ps, total    -1807.4 ps
   fast  worst hold  slack     -9.9 ps, total     -128.0 ps

Against r18's route (-116.6 ps, -25.5 ns, hold -6.9 ps) setup gained 70.7
ps and 96% of its total; hold lost 3 ps. The worst path is still
``sf.order_valid`` to ``conflict.entry[23].line_gate``, now clocked at 389.0
ps instead of 441.9 (the split level net), with 23 cells of enable logic;
the other failing endpoints are the neighbouring line gates and
``conflict.generation[16..17]``. The repair's -17.6 ps before routing had
the changed nets on estimates and every other net on r18's wires; routing
everything again gave every net new wires and the clock nets new loads.

The final stage on that database:

.. code-block:: text

   cells 84903, SLVT 3209 (3.8%), macros 10, taps 9243, filler 560833
   gds 161.3 MB

``flow/check_final.tcl`` on r18e's final database (run by hand, exit status
1 for the five clock tree misses):

.. code-block:: text

   clock      corner    sinks     min    mean     max    skew    (r18p max, skew)
   clk_core   slow      19244   302.8   372.7   441.1   138.3    441.9  151.3
   clk_core   typical   19244   246.4   303.0   360.1   113.7    376.4  139.8
   clk_core   fast      19244   216.5   266.3   319.5   103.0    342.5  134.2
   clk_fabric slow         88   102.4   108.2   111.3     8.9
   SRAM leads 38.3 to 73.4 ps at SS, 27.2 to 58.9 at TT, 21.7 to 51.5 at FF, every macro ahead
   outline 1.3999, utilization 53.10% (57.79% final), SLVT 3.78% of cells

The split took 13 to 31 ps off the skew at each corner and the insertion
delay at TT and FF, but the latest sink at SS still arrives at 441.1 ps:
the split moved ``sf.order_valid`` earlier (389.0 ps) without reaching the
slowest branch, which was not traced in this session.

Sign-off's slack and electrical checks on r18e
------------------------------------------------

``signoff run signoff/biau.toml --only slack,electrical -j 15 --out
build/signoff/r18e_timing`` with ``build/biau`` pointing at ``build/r18e``,
14 minutes (its pending file was the one of commit b12d5cf):

.. code-block:: text

   FAIL  electrical   13 of 14 items passed (every slew and capacitance item met; the row biau:electrical stood)
   OPEN  slack        39 of 42 items passed
     setup/func/SS  -45.9 ps  sf.order_valid$_SDFF_PN0_/QN to conflict.entry[23].line_gate.gate/ENA; 104 of 40842 endpoints, -1.807 ns
     hold/func/FF    -9.9 ps  sf.u_row[199]$_DFF_P_/QN to sf.bank[0].snoop_bank.buffer_row[199]$_DFF_P_/D; 33 endpoints, -0.128 ns
     hold/shift/FF   -9.9 ps  the same path
   setup/func/TT +132.3 ps, setup/func/FF +200.5 ps, hold/func/SS +15.0 ps, hold/func/TT +4.2 ps
   slew worst 295.3 ps at SS (place12563/A), capacitance worst 17.5 fF at FF, limits 320 ps and 23.04 fF

The row biau:electrical is removed: r18e has no slew or capacitance miss.

The latest clock sinks at SS
----------------------------

A probe on r18e's final database (its SPEF, SS libraries, the functional
constraints; late arrivals with the constraints' derates, as
``flow/check_final.tcl`` counts them) lists the latest ``clk_core`` sinks:
``sf.bank[0].snoop_bank.buffer_row[240..254]`` at 440.0 to 441.1 ps, then
``sf.bank[2].snoop_bank.buffer_row[120..143]`` at 426.9 to 437.3 ps, all
behind snoop filter buffer gate clones. Arrivals by 20 ps bin:

.. code-block:: text

   300 69   320 824   340 2446   360 9783   380 5172   400 867   420 69   440 14

The clock path of the latest flop, late arrivals at each buffer's output:

.. code-block:: text

   clk_core (in)                          10.7
   clk_core_port_buffer (BUFx16f)         32.3
   clk_core_centre_buffer (BUFx16f)      109.9   73.8 fF of H wire, 64.0 ps slew
   clk_core_quadrant_buffer_2 (BUFx16f)  200.8   90.9 ps for the H arm and the buffer
   ... the quadrant's tree, the gate clone, its own tree ...
   flop clock pin                        441.1

The H alone, from the port to the quadrant buffers' outputs, takes 200.8
ps at SS against the 60 ps that the specification's clocking section
budgets from the port to the root; the segments below it take 240.3 ps,
within the 250 ps budgeted for root to gate, gate and gate to flop. The centre buffer drives all four arms
(73.8 fF) and each arm's wire delay lands on the quadrant buffer. This is
the limit of the designed H as built, not of the builder below it.

The failing setup paths
-----------------------

The worst path at SS, from the same probe: ``sf.order_valid`` is clocked at
389.0 ps through ``clkbuf_2_1_0_clk_core_quadrant_2_regs`` at (51.8, 166.3)
um, about 100 um from the split buffer at (93.8, 244.6) that feeds its leaf
buffer (51.1 ps for that wire and buffer), while the line gate
``conflict.entry[23].line_gate.gate`` is clocked at 275.5 ps in quadrant 0.
The enable logic between them has 23 cells (1,043 ps). The paths into
``sf.order_valid`` have 101.8 ps to spare. Setup repair cannot shorten a
path that the skew loses: in the kit update's repairs on r18e it stalled at
-43.9 ps on this endpoint (RSZ-0075 on ``sf.order_valid``'s driver).

``flow/eco_skew.tcl`` (commit 3b02d0b) clocks such a launch register from
higher up its own branch, through a new buffer beside it, skipping only
buffers. It runs in both ECO stages before their repairs; this database
(r18e) was made before it.

Whole sign-off of r18e
----------------------

``signoff run signoff/biau.toml --record -j 15 --out build/signoff/biau``
with ``build/biau`` pointing at ``build/r18e``, 1 h 31 min (commit
3b23ba5's pending file; the ECO's router shared the machine for part of
the run), figures in ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF FAIL biau (not signed off): 26 passed; failed: drc; open: slack, clocks
   FAIL  drc     nothing fails under the pending row biau:drc: remove the row
   OPEN  slack   setup/func/SS -45.9 ps (104 of 40842 endpoints, -1.807 ns), hold/func/FF and hold/shift/FF -9.9 ps (33 endpoints, -0.128 ns)
   OPEN  clocks  slew/func/TT and slew/shift/TT 63.228 ps (at most 60) at conflict.entry[24].payload_value[3]$_DFF_P_/CLK, 17 of 19322 pins over
   PASS  routing, lvs, rtl, equiv, electrical, placement, grid, macros, power (72.41 mW at TT), ir (VDD 1.59%, VSS 1.32%), constrained, exceptions, sdc, faults and the function checks
   port skew clk_core 26.7 ps at SS (at most 58.8)

DRC has no marker left in its 108 windows: the M6.W.3 on the H and the
V5.M5.EN.1 grid via are gone, so the row biau:drc is removed. Clock slew
fell from 174.3 ps at 111 pins (r18) to 63.2 ps at 17.

The own checks on r18e, run by hand: ``tests/xprop/run.sh`` passed (332
cycles, no unknown control output), ``tests/scan/run.sh`` on r18e's final
netlist and r18's chain order passed on all 16 chains, the floorplan check
met every item, and ``flow/check_final.tcl`` misses the clock tree as above.

Clock tree picture
------------------

.. image:: ../doc/images/clock_r18e.png

``flow/clock_picture.tcl`` on r18e's final database (its SPEF, SS): every
``clk_core`` register clock pin as a dot and every clock buffer and gate as
a square, coloured by late arrival from blue (302.8 ps) through green and
yellow to red (441.1 ps), the bar along the bottom giving the scale; the
SRAMs' clock pins are the squares on the macros. The latest sinks (orange
and red) are the snoop filter bank 0 buffer rows in the north-west channel
and the bank 2 rows in the south-west one, at the far ends of quadrant 2's
and quadrant 0's branches.
