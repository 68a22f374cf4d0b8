Second ECO round on the block: a buffer for each arm of the H, clock drivers resized, whole route again
======================================================================================================

Run r18f: the ECO stage of commit 84f880d on r18e's finished ECO database
(``build/r18f``, hard links to ``build/r18e`` with r18e's ``eco.odb`` and
``eco.spef`` standing as the route stage's database and parasitics), 14
threads, then the final stage. The stage's three sessions ran by hand in the
order of the make rule in ``flow/backend.mk`` (``flow/eco.tcl``,
``flow/route_eco.sh`` with the whole reroute, ``flow/eco_finish.tcl``), as
for r18e, since ``make`` on r18's folders would rebuild from the tree stage,
whose script has changed since. The shell script that ran them was kept on
the build machine only and was lost with it; the commands were those of the
make rule with ``FLOW_BUILD`` set to the run's folder.

Why this round
--------------

On r18e the designed H took 200.8 ps at SS from the clock port to the
outputs of the four quadrant buffers, against 60 ps budgeted from port to
root in the specification's clocking section: one centre buffer drove all
four arms (73.8 fF), and each arm's wire delay landed on its quadrant
buffer's input slew (136 to 177 ps). The setup misses start at registers of
the late quadrant 2 branch. This round:

- ``split_h_arms`` (``flow/eco_clock.tcl``): a BUFx16f for each arm beside
  the centre buffer, each arm a point-to-point net on the trunk's
  non-default rule; the centre buffer then drives four buffer inputs;
- ``split_slow_clock_nets``: limit 70 to 60 ps of sink slew at SS, and a
  driver that misses it by at most a third is resized first (ICGx4 to
  ICGx5, BUFx12 and BUFx12f to BUFx16f) instead of being split; nets driven
  by clock gates are now considered too;
- repair_timing with 10 ps of setup margin and 12 ps of hold margin (5
  before), since r18e's whole route gave back the margin that the repairs
  had estimated;
- the whole reroute by default (``ECO_BLOCK_REROUTE``).

The tree stage of commit 86416df builds the same arm buffers for a new
route. Probe r19p ran that tree stage alone on r18's scan-chained placement:
clk_core 383.1 ps insertion and 103.3 ps skew at SS (placement estimate)
against r18's 386.8 and 104.7, setup after the tree -80.4 ps against -79.7,
and 1,696 hold buffers against 1,626. The placement estimate times the arms
without their wire resistance, so it barely moves; the gain shows on a
routed H.

Repairs (``flow/eco.tcl``, 10 minutes)
--------------------------------------

.. code-block:: text

   arm buffers added                 4
   slow clock nets split             2 buffers
   clock drivers resized            59 (36 ICGx4 to ICGx5, 23 BUFx12/BUFx12f to BUFx16f)
   launch registers clocked earlier  3 (flow/eco_skew.tcl)
       sf.retry_count[0]   +18.9 ps
       sf.retry_count[1]   +31.8 ps
       sf.order_valid      +33.9 ps
       (sf.order_request_earlier left as it was)
   slow  worst setup slack before repair   -5.5 ps (estimate)
   repair: 48 resized, 3 slew buffers, 325 hold buffers
   slow  worst setup slack after repair    +9.9 ps (estimate)
   fast  worst hold  slack after repair   +12.0 ps (estimate)
   cells changed or added 441, nets routed again 917, routed cells locked 84,799

The setup repair stopped on the conflict table's match drivers with RSZ-0075
(no further improvement), as on r18e.

Whole reroute (``flow/route_eco.sh``, 14 threads)
-------------------------------------------------

.. code-block:: text

   iteration   violations
   0               26,850
   1                3,252
   2                1,989
   3                   57
   4                    6
   5                    5
   6                    5
   7                    0
   whole router, 1 h 42 min, peak about 37 GB

Timing from the stage's own extraction (``flow/eco_finish.tcl``):

.. code-block:: text

   slow  worst setup slack   -51.3 ps, total -2929 ps
         atom_in.head_valid[0] (clock 405.7 ps) to conflict.entry[23].line_gate enable (clock 266.8 ps)
   fast  worst hold  slack    +4.5 ps

The route gave back 61 ps of the repairs' estimate (r18k: 27 ps). The
cause: the ECO times the clock nets that it adds or changes without wires
(EST-0027, zero wire) or with capacitance only, so the repairs aim at
clock arrivals that the routed tree does not keep.

The H measured on the routed database
-------------------------------------

Clock arrival and slew at SS along the H, from r18f's final database and
its parasitics (probe script in the run's folder, not kept; ps):

.. code-block:: text

   point                               r18f arrival (slew)       r18e arrival (slew)
   port buffer output                  32.3
   centre buffer input                 72.5 (121.9)
   centre buffer output               104.6
   arm buffer outputs                 126 to 127
   quadrant buffer inputs             147.6 to 155.2 (66 to 87)  150 to 167 (136 to 177)
   quadrant buffer outputs            173.7, 180.0, 183.7, 174.3  181.2 to 200.8

The capacitance-only estimate of the ECO had put the quadrant buffer outputs
at about 154 ps; the arms' wire resistance costs the other 25 to 30 ps. The
trunk from the port buffer to the centre (about 130 um) is now the slow
part, with 121.9 ps of slew at the centre buffer's input. 188 clock nets
still have more than 55 ps of sink slew at SS.

Own checks on the final database
--------------------------------

.. code-block:: text

   flow/check_final.tcl
   clk_core insertion  428.1 SS   350.9 TT   310.0 FF     (r18e 441.1 / 360.1 / 319.5)
   clk_core skew       135.0 SS   112.6 TT   101.8 FF     (r18e 138.3 / 113.7 / 103.0)
   clk_fabric          111.2 insertion, 8.9 skew at SS
   SRAM clock lead     42.8 to 72.1 SS, 32.0 to 57.6 TT, 26.9 to 50.5 FF, every macro ahead
   SLVT share          3.82% of cells
   utilization         53.10% floorplan, 57.87% final
   cells               85,240 (taps 9,243 and filler aside)
   scan shift          PASS, 16 chains
   xprop               PASS, 332 cycles
   check_floorplan     every target met

Power with ``signoff/biau_power.toml`` (``--only power``, ``-D
power_corner=SS`` and ``FF``): 70.44 mW at SS (clock 5.55, leakage 3.08) and
79.5 mW at FF (clock 8.19, leakage 1.42); the SRAM macros 50.73 mW of it at
each corner (their Liberty figures). The whole sign-off's power check at TT
recorded 72.55 mW.

Whole sign-off of r18f
----------------------

``signoff run signoff/biau.toml --record -j 10 --out build/signoff/biau``
with ``build/biau`` pointing at ``build/r18f``. The run went to its end and
recorded its figures in ``runs/signoff.csv``; its report was read while it
ran, about an hour in, and the build machine was then replaced before the
rest was read. What was read:

.. code-block:: text

   PASS  lock, design, size, structure, bench, coverage, crossings, equiv, gatesim, lvs, mutants,
         placement, grid, power, parasitics, corners, macros, ir, drc, routing, rtl
   FAIL  electrical  slew 344.2 ps at SS (at most 320) at 3 pins, atom_in.beat_slot[1,3].fields[9]/D, both modes
   OPEN  slack       setup/func/SS -51.3 ps (193 endpoints, -2.929 ns)
   recorded          hold 4.455 ps, setup -51.272 ps, power 72.55 mW, wire 1.00776e6 um

Not read: the final verdict line, the clocks check (clock slew at TT, port
skew), sdc, constrained, exceptions, goals and faults. The slew miss at the
three ``atom_in.beat_slot`` pins was met on r18e; on the kit update's ECO of
r18e (r18k) the same pins failed at 352.7 ps after its whole route.

Outcome
-------

Against r18e: clock insertion and skew lower at every corner, hold met at
FF, setup 5.4 ps worse, a slew miss at three pins. Neither database signs
off. The arms took 7 to 27 ps off the quadrant buffers' outputs, far less
than the 200.8 to 154 ps that the estimate promised, and the late branch
behind ``sf.order_valid`` still sets the setup miss. What limits next:

- the enable of the conflict line gates comes through the conflict match
  and the take decision (23 cells); the RTL now opens the lowest free
  entry's line gate without waiting for them (the next commit after this record),
  which takes that path off the line gates; it needs a new layout;
- the ECO's repairs time new clock nets without wires; a clock-only round,
  routed and extracted before the timing repairs, would let them aim at
  real arrivals;
- the trunk's 121.9 ps of slew at the centre buffer, which wants a repeater
  midway or a wider rule.
