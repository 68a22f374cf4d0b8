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

Not run on r23b: the ECO and final stages (make went on into the ECO
stage's first round and was stopped with the session's runs; it starts
again there, since the route stage's database stands), the whole
sign-off, the own checks and the late kit update's ECO.
