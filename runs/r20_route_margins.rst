Clock nets and setup margin at global route, then the route
============================================================

Run r20: RTL of commit 9d26ab7 (the line gate change of r19), flow of commit
97b3339, every stage from synthesis in an empty build folder on a new build
machine, 14 threads. Synthesis, placement and the tree stage are the same
as r19's (79,078 synthesized cells; after the tree setup -18.7 ps at SS and
hold +9.6 ps at FF; clk_core 375.3/90.9 ps at SS, placement estimate); see
``runs/r19_line_gate.rst``. What changed is the global route stage.

Why
---

- On r18 setup at SS fell by 59 ps from the global route stage's repair
  (-57.5 ps) to the route stage's extraction (-116.4 ps), and hold at FF by
  16 ps (+9.1 to -6.9 ps); the ECO rounds since gave back 27 ps (r18k) and
  61 ps (r18f) in their whole routes. The ECO made its clock changes
  (stronger drivers, splits) after the route and timed them without wires
  (EST-0027).
- Sign-off of r18e found 17 clock pins over the 60 ps clock slew limit at
  TT, which only the ECO stage's split of slow clock nets addressed.

So the global route stage now (commit e34fb43):

- resizes or splits every clock net with more than 60 ps of sink slew at SS
  on the global routes' parasitics (``split_slow_clock_nets`` of
  ``flow/eco_clock.tcl``), before the timing repairs, so that the route
  stage routes the changed clock nets and the repairs see them;
- repairs setup to a margin of 40 ps (before: 0).

The first form of the clock step stopped with EST-0104 (inconsistent
parasitics state) after the first master swap: a timing query after an
odb ``swapMaster`` on estimated parasitics. The procedure now measures
every net first, then splits, then resizes.

Hold margin: r20 and probe r20h
-------------------------------

The first r20 global route stage also raised the hold margin from 10 to 20
ps. Its hold repair ran for over an hour; a stack sample of the running
session showed ``RepairHold::makeHoldDelay`` calling the global router's
``updateDirtyRoutes`` for each delay cell. Probe r20h (``build/r20h``, the
same stage with ``estimate_parasitics -placement`` ahead of the hold repair;
``runs/probes/r20_hold/r20h.patch``) ended in 17 minutes and showed why:

.. code-block:: text

   probe r20h, hold margin 20 ps, hold repair on placement parasitics
   cells added by repair          15,016
   hold delay cells in all        17,308 (tree stage's included)
   pins they drive                SI 14,037, D 1,377, other 3,641
   after repair                   setup -2.6 ps, hold -0.2 ps (global route estimate)

(``runs/probes/r20_hold/holdcount.tcl``.) A delay cell on nearly every
scan hop is no fix for a 16 ps give-back on a few functional paths, so the
hold margin went back to 10 ps (commit 97b3339) and the first r20 session
was stopped. The run's global route stage then ran again from the same
tree database.

Global route (commit 97b3339)
-----------------------------

.. code-block:: text

   global route overflow 0, after repair 0
   clock drivers resized 169 (136 ICGx4 to ICGx5, 33 BUFx12 to BUFx16f)
   clock nets split 12, into 25 groups (a BUFx12f for each group)
   at global route            setup -164.8 ps (TNS -44.2 ns)   hold -43.1 ps
   after slew repair and the clock nets
                              setup  -53.8 ps (TNS -16.1 ns)   hold -10.6 ps
   after repair               setup   +2.4 ps (TNS 0)          hold  +9.9 ps
   cells added by repair 617                                   (r19: 453)

The setup repair stopped short of its 40 ps margin at one endpoint,
``sf.order_request_earlier`` (+2.4 ps); the next worst are the slot gates'
enable checks of ``atom_in`` (+16.6 to +22.8 ps). r19, with no margin and
no clock step, ended at -15.8 ps and +10.0 ps.

Detailed route (``make route``, 14 threads)
-------------------------------------------

.. code-block:: text

   iteration            violations   elapsed   CPU        (r18's route stage: violations, elapsed, CPU)
   0                        27,493   12:07     2:33:32    26,943  34:23  6:55:41
   1                         3,245   14:31     3:04:57     3,196  41:06  8:34:08
   2                         2,070    8:18     1:42:34     2,001  24:43  4:30:21
   3                            47    3:50       45:50        74   5:52  1:11:37
   4 to 6 (guides tiles)   3, 2, 2    under 1 min each
   7 (stubborn tiles)            0    0:48
   whole router                  0   40:39     8:18:54    1:50:03  21:43:48
   peak 38.8 GB; wire 966,399 um after iteration 0

The violations per iteration are about those of r18, while the CPU time is
about 2.6 times less. The run was on a new build machine of the same kind;
whether the machine or the design accounts for the difference was not
measured (no r18 iteration was repeated here).

Timing from the stage's own extraction:

.. code-block:: text

   from global route: overflow 0, setup 2.4 ps, hold 9.9 ps
   after detailed route, extracted
   slow  worst setup slack     -2.9 ps, total       -2.9 ps
   fast  worst hold  slack      0.9 ps, total        0.0 ps
   router violations 0

The route gave back 5.3 ps of setup and 9.0 ps of hold, against 59 and 16
ps on r18. One endpoint fails:

.. code-block:: text

   m2s_in.pool[0].count[3] (clock 335.2 ps) to sf.order_request_earlier/D (clock 302.1 ps), SS
   25 cells; the last stages:
     _132145_ NOR2x2       17.0 fF   83.8 ps slew   38.2 ps
     _132146_ AOI211x1      8.6 fF  153.7 ps slew  102.8 ps
     place8247 BUFx6f        0.8 fF   15.1 ps slew   34.8 ps
   slack -2.9 ps (clock reconvergence pessimism +30.7 ps, uncertainty 35 ps)

An AOI211x1 drives 8.6 fF of routed wire to the buffer at the register;
it is the kind of load that the ECO stage's repair on the extracted
parasitics resizes. The ECO stage ran with ``ECO_REPAIR=0`` (no repairs,
its own extraction only: setup -2.9 ps, hold +0.6 ps), since a repair
round takes a whole route again and the session's time was given to a
whole sign-off of this database.

Whole sign-off of r20
---------------------

``signoff run signoff/biau.toml --record -j 12`` on r20's final database
(ECO stage passed through with ``ECO_REPAIR=0``, then ``make final``), at
commit 97b3339 with that commit's pending file; 42 minutes.

.. code-block:: text

   SIGNOFF FAIL biau (not signed off): 26 passed; failed: electrical; open: slack, clocks;
     not applicable: frozen, antenna, rebuilt, levels, record
   electrical   13 of 14: every limit met; failed only on the pending row biau:electrical, which
                nothing fails under any more (row removed since)
   slack        41 of 42: setup/func/SS -2.875 ps, 1 of 40,842 endpoints
   clocks       14 of 16: slew/func/TT and slew/shift/TT 69.489 ps (at most 60),
                sf.bank[1].snoop_bank.buffer_row[242]/CLK, 23 of 19,322 pins
   ir           VDD 1.54% (10.8 mV), VSS 1.30%
   drc          pass, 108 of 540 windows
   figures      setup -0.002875 ns, hold +0.001721 ns, power 72.19 mW, cell area 13,410.1 um2,
                wire 963,621 um, synthesized cells 79,068 (runs/signoff.csv)

Worst slack per mode and corner, from the sign-off's timing reports (ps):

.. code-block:: text

   mode    corner   setup     hold
   func    SS        -2.9    +17.1
   func    TT      +150.0    +11.0
   func    FF      +220.1     +1.7
   shift   SS      +631.9    +17.1
   shift   TT      +768.2    +11.0
   shift   FF      +840.7     +1.7

Own checks (``make check-final``, ``make xprop``, ``make scan-shift``,
``make check-floorplan``):

.. code-block:: text

   clk_core insertion   380.4 SS   306.4 TT   267.7 FF     (r18f 428.1 / 350.9 / 310.0)
   clk_core skew         91.6 SS    69.2 TT    58.0 FF     (r18f 135.0 / 112.6 / 101.8)
   clk_fabric           114.1 insertion, 13.8 skew at SS
   SRAM clock lead      3.6 to 48.2 SS, 3.0 to 37.6 TT, 3.0 to 32.6 FF, every macro ahead
                        (pat.beat0_table.macro the least)
   SLVT share           3.33% of cells
   utilization          53.07% floorplan, 57.60% final
   cells                83,644 (taps 9,243 and filler aside)
   check-final          2 checks missed (insertion delay and skew at SS)
   xprop                PASS, 332 cycles
   scan shift           PASS, 16 chains
   check_floorplan      all checks met

Segments of clk_core at SS on r20's tree database (placement estimate,
``runs/probes/r17_clock/segments.tcl``; ps, min / mean / max):

.. code-block:: text

   port buffer output                  37.6
   centre buffer output                95.4
   quadrant buffer outputs             165.9 / 166.8 / 167.6
   gate clock pins (753)               265.9 / 295.4 / 313.3
   gate CLK to GCLK                     18.1 /  36.1 /  48.6
   gate GCLK to flop                     0.2 /  10.1 /  51.5
   gated flops (16,034)                301.2 / 341.9 / 375.3
   free flops (3,198)                  308.3 / 335.1 / 361.1
   SRAM clock pins (10)                284.4 / 297.1 / 330.3

Against the specification's budget (port to root 60, root to gate 150, gate
40, gate to flop 60, margin 40): the port to the centre buffer's output
takes 95.4 ps, the centre to the gates about 200 ps on average, the gate 36
and the wire to the flops 10.

Pictures of r20's final database (``flow/picture.tcl`` and
``flow/clock_picture.tcl``) were committed at commit fdb6a98 as
``doc/images/final_r20.png`` and ``clock_r20.png``; they gave way to those
of run r20n (``runs/r20g_eco_rounds.rst``), and stay in the history.

Repair round on the routed database: run r20e
---------------------------------------------

The ECO stage of commit caffc8b (setup repair whenever setup is within its
10 ps margin) on r20's routed database, in a build folder of its own
(``build/r20e``, hard links to r20's stage files, ``make eco`` and ``make
final`` with ``FLOW_BUILD=build/r20e``), 14 threads:

.. code-block:: text

   clock nets split 12 buffers, clock drivers resized 4 (routed parasitics, 60 ps at SS)
   setup repair run; cells changed or added 291, nets routed again 581
   after the repairs (route stage parasitics, estimates on changed nets)   setup +10.2 ps, hold +12.0 ps
   whole reroute (ECO_DETAIL_REROUTE=1): 27,438 / 2,305 / 2,027 / 42 / ... / 0 violations, 46 min
   after the ECO, extracted                                                setup  -4.6 ps (TNS -8.5), hold +1.5 ps
   sign-off, --only slack,electrical (build/signoff/r20e_timing, not a sign-off):
     electrical 13 of 13 passed
     setup/func/SS -4.59 ps at 4 of 40,842 endpoints, -8.5 ps in all
     func setup TT +150.7, FF +220.4; hold SS +3.4, TT +8.5, FF +1.5

The worst endpoint is the same (``m2s_in.pool[0].count[3]`` to
``sf.order_request_earlier``), now launched at 341.1 ps instead of 335.2 ps:
the clock splits moved the launch clock by 5.9 ps, and the whole route gave
back 14.8 ps of the repairs' estimate, since the stage times the clock nets
it adds or changes without wires. The other three failing endpoints are
``sf.bank[1].snoop_bank.ram.high_half/wd_in[34]`` and ``[103]`` and
``sf.d_hit[1]``. r20e is not better than r20 and is not taken as the
block's database; its clocks check was not run. A repair round that leaves
the clock alone, or routes and extracts the clock changes before the
timing repairs, is next.
