Run r23: the block of r22's RTL with clock gate groups split by location
========================================================================

Purpose: find why r22's clock tree came out later and wider than r20's
(clk_core at SS 382.1 ps insertion and 96.8 ps skew on r22's final
database, 83.1 ps skew at TT, against 378.5 and 92.9 ps on r20n), mend the
cause in the tree stage, and lay the block out again from the tree stage,
so that one layout carries both the mends of r22 and the tree's, is signed
off and gets the late kit update's ECO.

Cause
-----

``runs/probes/r23_clock/gates.tcl`` lists the clock gates by the latest
flop below them at SS. On r22's final database (``final.spef``) the seven
latest groups all spread their flops over 85 to 115 um (half perimeter of
the box of their clock pins), against 40 to 60 um for the groups after them:

.. code-block:: text

   latest  gate CLK  GCLK   spread  flops  gate
   382.1   318.5     341.7   85.8   24     sf.bank[1].snoop_bank.buffer_gate.gate_clone_10
   377.9   301.0     322.1   97.5   23     east.queue_slot[1].slot_gate.gate_clone_2
   377.3   295.2     317.2  107.5   24     sf.bank[2].snoop_bank.buffer_gate.gate_clone_5
   376.6   294.7     319.5  114.8   24     sf.bank[2].snoop_bank.buffer_gate.gate_clone_10
   375.3   297.1     319.1   97.5   23     east.queue_slot[3].slot_gate.gate_clone_2
   373.5   301.4     321.7   85.5   23     east.queue_slot[6].slot_gate.gate_clone_2
   373.4   292.9     316.0  101.0   23     east.parked_gate.gate_clone_2
   371.5   307.1     328.3   53.4   23     east.queue_slot[1].slot_gate.gate_clone_1
   ...
   gates 757; spread over 50 um: 69, over 100 um: 3

On r22's tree-stage database (placement estimate) the same kind of group
held the latest flop, ``east.parked_gate.gate_clone_2`` (23 flops over
101 um, 397.3 ps): its one BUFx12 drove flops from y = 83.7 to 155.3 um,
50 ps after the gate's output, where a compact group takes 3 to 25 ps.

The scan stage clones each gate in name order before placement, so that a
clone keeps neighbouring bits of one register; the tree stage split again
only gates that drove more than 24 flops, and none did. Where placement
spreads a register's bits, or puts them in two clusters, the clone's group
is as wide as that, and the tree stage kept one buffer below the gate for
the whole group. r20's database was not at hand on this machine, so how
wide r20's groups were was not measured; r22's widest groups are those of
registers whose bits the placer spread over the east and snoop filter
channels.

Mend and probes
---------------

Commit 94be9db made the tree stage split every gate whose flops spread over
40 um, halving along the longer side until each part lies within 40 um or
has three flops or fewer, each part with its own clone at its centre. Each
variant was first run as the tree stage alone on r22's ``scan_chains.odb``
in a folder of its own (8 threads; placement estimate, SS unless named):

.. code-block:: text

   variant                                      min / mean / max         skew   FF skew  setup   hold buffers
   r22 (before)                                 283.2 / 343.7 / 397.3    114.1   71.6    +0.3    1,745
   pool a gate and clones sharing the enable    275.6 / 341.5 / 383.3    107.7   71.2   -16.9    2,282
     net, split by location (548 families)
   pool by name (gate and its _clone_N; 179     281.9 / 343.8 / 385.8    103.9   68.2    -2.6    3,376
     families, 8,426 flops moved)
   split gates over 40 um, parts down to six    282.7 / 342.0 / 376.4     93.7   57.8    +1.9    1,977
     flops (113 gates, 172 clones)

Pooling left wide groups: the enable nets of a gate's clones are buffered
apart by repair, so the first pool kept most clones alone, and the second
pool's halving by the longer side made groups of two clusters (the latest,
``east.queue_slot[3].slot_gate.gate``, had 18 flops at x = 96 to 101 um
and 5 at x = 127 to 135 um, ``group.tcl``).

Run r23 (commit 94be9db, stopped in the ECO stage)
--------------------------------------------------

``make final FLOW_THREADS=14`` in the clone that holds r22's build folder,
so that synthesis to the scan-chain stage were r22's and the flow started
again at the tree stage (15:46):

.. code-block:: text

   tree stage     113 gates split, 195 clones; 2,022 hold buffers; setup -28.4 ps (TNS -79.4,
                  clock gating checks of the new clones' enables), hold +10.0 ps
                  clk_core SS 282.1 / 344.1 / 376.1 ps, skew 94.1; FF skew 53.6 (placement estimate)
   global route   overflow 0; 421 cells added by repair, 18 clock nets split, 164 clock drivers
                  resized; setup +3.7 ps, hold +10.0 ps after repair (18 minutes)
   route          0 router violations (1 h 30 min); extracted: setup +6.2 ps at SS, hold -2.4 ps at FF

Measured on the route stage's extracted wires (``segments.tcl`` with
``route.spef``, SS, ps, min / mean / max), against r22's route stage:

.. code-block:: text

   segment                 r22                       r23
   quadrant buffers        163.2 / 170.0 / 177.7     163.6 / 170.1 / 177.7
   gate CLK (753 / 948)    244.0 / 271.7 / 308.2     266.1 / 301.3 / 334.1
   gate GCLK to flop         0.2 /  10.1 /  42.3       0.1 /   6.9 /  39.6
   SRAM clock pins         259.8 / 280.5 / 299.4     283.7 / 299.5 / 310.7
   all sinks               259.8 / 319.9 / 371.6     283.7 / 344.2 / 386.1
   skew                    111.7                     102.4

On routed wires the split gained little below the gates (3 ps at the
latest flop) and cost about 30 ps above them: the tree from the quadrant
buffers to the gates has 195 more sinks, and one gate's path
(``conflict.entry[25].payload_gate.gate_clone_1``, ``path.tcl``) reached
it 21 ps later through the same four buffers, on heavier nets (a split
buffer loaded with 19.7 fF against 8.9). The tree stage's placement
estimate had shown the reverse. On r22 the ECO stage then moved the route
stage's tree from 259.8 / 319.9 / 371.6 (skew 111.7) to the final 285.5
/ 334.8 / 382.1 (skew 96.8): gates 18 ps later on average, the earliest
SRAMs 26 ps later. r23 was stopped in the ECO stage's first round (18:15),
since it could only carry the 30 ps above the gates into the final.

Run r23b (commit 05b05de)
-------------------------

Only gates whose flops spread over 80 um are split: on r22's placement 15
gates (44 over 60 um, 69 over 50 um), which held the latest flops of r22's
final database, so that the tree above the gates keeps about r22's sinks.
``make final FLOW_THREADS=14`` in the same clone from the tree stage
(18:18).

.. code-block:: text

   tree stage     15 gates split, 22 clones; 2,093 hold buffers; setup +2.7 ps, hold +10.0 ps
                  clk_core SS 283.3 / 343.3 / 378.8 ps, skew 95.5; FF skew 55.3 (placement estimate)
   global route   overflow 0; 807 cells added by repair, 30 clock nets split, 156 clock drivers
                  resized; setup +0.4 ps, hold +8.4 ps after repair (18:29 to 18:51)
                  clk_core SS after repair (placement estimate, segments.tcl): gate CLK 263.1 / 298.9
                  / 326.9, flops 283.3 / 342.6 / 384.2, skew 100.9 (r23 at the same point: 265.5 /
                  300.2 / 330.2 at the gates, 381.6 and 99.5)
   route          0 router violations (18:51 to 20:22, 1 h 31 min); extracted: setup +12.9 ps at SS,
                  hold -1.9 ps at FF

On the route stage's extracted wires (``segments.tcl`` with ``route.spef``,
SS, min / mean / max, ps):

.. code-block:: text

   segment                 r22                       r23                       r23b
   gate CLK                244.0 / 271.7 / 308.2     266.1 / 301.3 / 334.1     254.1 / 294.6 / 324.4
   gate GCLK to flop         0.2 /  10.1 /  42.3       0.1 /   6.9 /  39.6       0.1 /  10.8 /  44.9
   SRAM clock pins         259.8 / 280.5 / 299.4     283.7 / 299.5 / 310.7     279.3 / 297.3 / 321.2
   all sinks               259.8 / 319.9 / 371.6     283.7 / 344.2 / 386.1     279.3 / 339.2 / 380.4
   skew                    111.7                     102.4                     101.1

r23b's gates still see their clock about 20 ps later than r22's did at this
point, with 22 more clones only; why the tree above the gates differs that
much for so few more sinks was not traced before the session's runs
stopped. The ECO stage changed r22's figures from the route stage's to the
final's by +10.5 ps at the latest sink and -14.9 ps of skew, so r23b's
final figures cannot be read from these.

r23b's ECO stage was started twice and stopped in its first round both times
(20:24 with the session's runs, 21:18 for the cause below); run r23c is its
ECO and final stages with the mend.

The ECO stage's clock changes (run r23c, commit 6ce2483)
--------------------------------------------------------

``segments.tcl`` on r22's route stage (``route.spef``) and final
(``final.spef``) databases, SS, ps, min / mean / max:

.. code-block:: text

   segment                   r22 route                  r22 final
   centre buffer output       97.2                       91.7
   quadrant buffer outputs   163.2 / 170.0 / 177.7      154.5 / 161.5 / 172.9
   gate CLK (753)            244.0 / 271.7 / 308.2      248.6 / 289.5 / 318.5
   gate CLK to GCLK           18.8 /  35.0 /  44.7       18.7 /  34.1 /  45.0
   gate GCLK to flop           0.2 /  10.1 /  42.3        0.2 /  11.0 /  44.5
   sram clock pins           259.8 / 280.5 / 299.4      285.5 / 290.6 / 299.2
   all sinks                 259.8 / 319.9 / 371.6      285.4 / 334.8 / 382.1
   skew                      111.7                       96.8

The ECO stage made the trunk and the H 8.5 ps faster (their rule is widened
to three times the minimum width on M6 and M7 before the whole route), and
the tree between the quadrant buffers and the gates 26 ps slower on average.
Its first round had split 34 slow leaf nets of the quadrant trees
(``eco1.log``: clknet_leaf_*_clk_core_quadrant_*, 16 gates each, driven
by BUFx16f, 61 to 74 ps of slew at SS) with flow/eco_clock.tcl's split,
which puts a BUFx12f between the net and each group of its sinks: every
gate below such a net is one stage later. On r23b's route stage database
the first ECO round (started 21:18, stopped) chose seven such nets; a probe
(``below.tcl``) read flops up to 366.5 ps below them, so one
more stage would have taken them to about the latest sink (380.4 ps).

``gates.tcl`` and ``group.tcl`` on r23b's route stage database gave the
latest sinks: the row gates of the pending atomic table,
``pat.row[0].row_gate.gate`` and its neighbours, clock at 321.8 to 324.4 ps,
each with one BUFx12 beside it that drives 17 flops over a box of 39 to 64
um, 31 to 36 ps after the gate's output (376.8 to 380.3 ps), and
``sf.bank[0].snoop_bank.buffer_gate.gate_clone_10_split_1`` at 380.4 ps,
whose BUFx12 drives three flops 78 um apart. The earliest sinks were the two
srams of sf.bank[2] at 279.3 and 279.8 ps, whose clock buffers hang on the
tap that brings them about 40 ps before their feeding flops; the next flop
came at 286.1 ps (``early.tcl``).

Mend (flow/eco_clock_clones.tcl, used by the ECO stage's first round and the
kit update's first round; the global route stage keeps flow/eco_clock.tcl's
split, so r23b's databases to the route stage stand): a slow clock net
whose driver can not be made stronger, or a buffer-driven clock net whose
latest sink comes later than 362 ps at SS, has its sinks grouped by place,
and each group but the one nearest the driver moves to a clone of the driver
at the group's centre, fed from the driver's own input net, so that its sinks
keep their stage count. An sram clock pin earlier than 284 ps gets a BUFx12
beside its clock buffer. A probe of both on r23b's route database
(``clones.tcl``, with a version that still took only nets of four sinks or
more) chose 80 nets (73 late, 7 slow), resized two
gates (ICGx4 to ICGx5) and delayed the two srams of sf.bank[2];
legalization moved no cell more than 0.7 um; setup at SS read -0.3 ps with
the new nets unwired.

``make final FLOW_THREADS=14`` in the same clone, from the ECO stage
(22:02, commit 6ce2483): the first round cloned the drivers of 81 nets (those 80 and
the three-flop net of ``gate_clone_10_split_1``), resized the same two gates
and delayed the same two srams.

.. code-block:: text

   first round    81 clones (7 slow nets, 74 late), 2 gates resized, 2 srams delayed; setup +11.4 ps,
                  hold +12.0 ps after the repairs (estimates on the changed nets); 396 cells changed or
                  added, 6 trunk nets on the widened rule; every net routed again (22:12 to 23:42),
                  0 router violations; extracted: setup +5.1 ps at SS, hold +2.9 ps at FF

On the first round's extracted wires (``segments.tcl``, SS, min / mean /
max, ps):

.. code-block:: text

   segment                   r23b route                 r23c first round
   quadrant buffer outputs   158.4 / 166.3 / 177.1      160.2 / 166.8 / 175.6
   gate CLK (775)            254.1 / 294.6 / 324.4      255.2 / 295.7 / 326.8
   gate GCLK to flop           0.1 /  10.8 /  44.9        0.1 /  10.4 /  45.5
   sram clock pins           279.3 / 297.3 / 321.2      292.5 / 302.4 / 324.1
   all sinks                 279.3 / 339.2 / 380.4      286.9 / 339.9 / 390.0
   skew                      101.1                      103.1

The srams of sf.bank[2] came 13 ps later, as meant, but the late nets'
clones made their sinks later, not earlier: ``pat.row[0].row_gate.gate``'s
output now drove two buffers, one of them at its flops' centre, and came
8.4 ps later (352.4 against 344.0 ps), its latest flop 390.0 ps. The trunk
did not come faster this time (quadrant buffers 166.8 ps mean against
166.3). r23c was stopped in the second round (00:02); its databases are not
kept in the build folder.

Cause of the latest sinks: stages added by the split
-----------------------------------------------------

``path.tcl`` on r23b's route stage database expanded the clock path of the
latest flop, ``pat.row[0].row_line[15]`` (380.4 ps), and of the earliest,
``east.queue[192]`` (286.1 ps), at SS:

.. code-block:: text

   pat.row[0].row_line[15]                              east.queue[192]
   port buffer, centre buffer, arm buffer 3,            port buffer, centre buffer, arm buffer 1,
   quadrant buffer 3, clkbuf_0, clkbuf_1_0__f           quadrant buffer 1, clkbuf_0, clkbuf_1_0__f
   clknet_1_0__leaf_clk_core_quadrant_3_split_1_buffer  (none)
   clkbuf_leaf_14                                       clkbuf_leaf_0
   clknet_leaf_14_clk_core_quadrant_3_split_1_buffer    (none)
   pat.row[0].row_gate.gate, its BUFx12, the flop       the gate clone, the flop

Both ``_split_`` buffers were added by the global route stage's repair of
slow clock nets (flow/eco_clock.tcl's split, which puts a buffer between a
slow net and each group of its sinks): they put every sink below the two
nets two stages (52 ps) later. r23b's global route split 30 nets so, r22's
27; r22's ECO stage split 34 more. Mend (commit c7839d7): both stages use
the driver clones (``clone_slow_clock_drivers``) and the split is removed;
the late-net rule of r23c is dropped; an sram clock is delayed when it
comes more than the 80 ps skew target before the latest register clock pin.

Run r23d (commits c7839d7 to d07f1b1)
-------------------------------------

``make final FLOW_THREADS=14`` in the same clone, from the global route
stage (r23b's tree stage database). The first start (00:07, c7839d7)
stopped in the global route stage's setup repair with EST-0104
(inconsistent parasitics state): the clones had been made in the database
alone, out of the timer's sight. Commit 0c4ce0e makes each clone with
insert_buffer in front of its group and then moves the clone's input to the
driver's input net (``clones2.tcl`` on r23b's route database: the same
seven slow nets, each clone of the driver's master on the driver's input
net). Commit 97d1098 moves the sram delay into flow/eco_skew.tcl, so that
the global route stage's inputs hold only the clones, and delays an sram
only when it also comes before every flop: with the bound of the latest
register less 80 ps alone the probe chose six srams at 279.3 to 293.9 ps
while flops came from 286.1 ps. Commit d07f1b1 mends that test's brackets
(a Tcl error found by ``sram.tcl`` before the ECO stage ran it; on r23b's
route database the probe delays the two srams of sf.bank[2]). Started again
at 00:44 (97d1098; d07f1b1 taken into the clone before the ECO stage).

.. code-block:: text

   global route   overflow 0; 16 slow clock nets got clones of their driver (r23b: 30 split), 156 clock
                  drivers resized; 674 cells added by repair; setup -4.2 ps (TNS -9.4), hold -5.1 ps
                  (TNS -13.1) after repair on the global routes' estimate (00:44 to 01:10)

``segments.tcl`` on the global route databases (placement estimate, SS,
min / mean / max, ps):

.. code-block:: text

   segment                   r23b                       r23d
   quadrant buffer outputs   165.6 / 167.3 / 168.5      165.6 / 167.3 / 168.5
   gate CLK (775)            263.1 / 298.9 / 326.9      255.1 / 292.6 / 308.9
   gate GCLK to flop           0.1 /   9.6 /  43.8        0.1 /   9.6 /  43.8
   sram clock pins           283.3 / 300.8 / 329.0      283.3 / 297.3 / 318.6
   all sinks                 283.3 / 342.6 / 384.2      283.3 / 337.7 / 374.9
   skew                      100.9                       91.6

The gates' clock pins now end 18 ps earlier; the latest sinks
(``gates.tcl``) are the flops of wide gate clones, 60 to 75 um, at 368 to
375 ps: ``east.read_slot[0]`` and ``[1]``'s ``slot_gate.gate_clone_19``,
``m2s_in.pool[1].entry[*].slot_gate.gate_clone_4``. The earliest are an
sram at 283.3 ps and flops from 284.6 ps.

.. code-block:: text

   route          0 router violations (01:10 to 02:36); extracted: setup -2.0 ps at SS (TNS -2.0),
                  hold -16.1 ps at FF (TNS -163.9)

On the route stage's extracted wires (``segments.tcl`` with ``route.spef``,
SS, min / mean / max, ps):

.. code-block:: text

   segment                   r22                        r23b                       r23d
   quadrant buffer outputs   163.2 / 170.0 / 177.7      158.4 / 166.3 / 177.1      156.6 / 164.0 / 174.2
   gate CLK                  244.0 / 271.7 / 308.2      254.1 / 294.6 / 324.4      250.9 / 284.0 / 303.8
   gate GCLK to flop           0.2 /  10.1 /  42.3        0.1 /  10.8 /  44.9        0.1 /  10.8 /  44.8
   sram clock pins           259.8 / 280.5 / 299.4      279.3 / 297.3 / 321.2      275.3 / 290.2 / 311.8
   all sinks                 259.8 / 319.9 / 371.6      279.3 / 339.2 / 380.4      275.3 / 330.2 / 368.6
   skew                      111.7                      101.1                       93.3

The earliest flop came at 281.6 ps; the ECO stage's sram delay takes any
sram before it one stage later. make went on into the ECO stage and was
stopped at its start (02:39) for the session's landing; it starts again
there. Not run on r23d: the ECO and final stages, the final clock check at
SS, TT and FF, the whole sign-off, the own checks and the late kit update's
ECO.
