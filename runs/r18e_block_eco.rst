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

The fourth attempt takes the wires off every signal and clock net (86,623
nets) and keeps their guides (the route stage's, with the global router's
incremental update for the 631 changed nets), so that the router works as
the route stage's did from r18's global route. Started at 20:50 on 14
threads.
