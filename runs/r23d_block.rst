Run r23d: the block of the mends, laid out from an empty build folder
=====================================================================

Purpose: finish the block that carries the mends of the register bridge
under a core reset, the CAS128 rate and the shift mode's ``scan_en``
(RTL of commit 081ebfa, constraints of 20f7353 and 8f2705b) with the clock
tree flow as it now stands, sign it off, and take it into the late kit
update's ECO.

How it was built
----------------

``make final FLOW_THREADS=14`` in a clean clone of commit 70d1bb4 with an
empty build folder, on a machine other than the one of r22 and of the
first r23d (15 cores, 47 GB). Every stage ran in the one make, from
synthesis to the final stage, 21:18 to 00:35 (3 h 17 min). The stages up to
the tree stage hash the same files as at commit 05b05de (r23b), the global
route and route stages the same as at 97d1098, and the ECO stage the
files of d07f1b1, so the run repeats the first r23d (r23b's tree stage
database, global route and route of 97d1098, stopped at the ECO stage;
``runs/r23_clock_groups.rst``). Its figures equal that run's at every point
that both report: 674 cells added at global route, 16 clock driver clones,
156 drivers resized, setup -4.2 ps and hold -5.1 ps after repair; after
the route 0 router violations, setup -2.0 ps at SS and hold -16.1 ps at FF
(TNS -163.9 ps) on extracted wires. The name r23d is kept.

.. code-block:: text

   synthesis           79,651 cells, 25,249.1 um2 (21:18 to 21:21)
   scan                19,318 scan flops, 179 clock gates, 578 clones (21:23)
   placement           global 21:23 to 21:46; after repair setup +82.9 ps at SS, hold +14.3 ps at SS,
                       0.0 at FF; 80,898 cells, SLVT 2.15%, utilization 57.2% (21:56)
   tree stage          15 gates split, 22 clones; 2,093 hold buffers; setup +2.7 ps, hold +10.0 ps;
                       clk_core SS 283.3 / 343.3 / 378.8 ps, skew 95.5 (placement estimate; 22:03)
   global route        overflow 0; 674 repair cells; 16 driver clones, 156 drivers resized;
                       setup -4.2 ps, hold -5.1 ps after repair (22:16)
   route               0 router violations; extracted setup -2.0 ps at SS, hold -16.1 ps at FF
                       (22:16 to 22:54, 38 minutes; first iteration about 12 minutes, peak 38.7 GB)

The router here took 38 minutes for the route stage against 1 h 26 min for
the first r23d on r22's machine.

ECO stage
---------

.. code-block:: text

   round eco1 (flow/eco.tcl on the route stage, 22:56 to 23:00)
     clock nets relieved by driver clones: 9 clones, 3 drivers resized; sram clocks delayed: 0;
     registers clocked from higher up their branch: 1 buffer
     before the repairs   setup -2.1 ps (TNS -2.1)     hold -16.1 ps (TNS -164.2)
     after, estimated     setup +10.4 ps               hold +12.0 ps
     cells changed or added 444 (threshold voltage alone, wires kept: 2), nets routed again 841
     trunk nets whose rule was widened or spaced on M6 and M7: 6
   eco1 router          every net routed again from its guides, 0 violations (23:00 to 23:38)
   eco1 extracted       setup +11.1 ps at SS, hold -2.0 ps at FF (TNS -3.7)
   round eco (clock left alone, 23:41 to 23:42)
     cells changed or added 84, nets routed again 163; estimated setup +11.1 ps, hold +12.0 ps
   eco router           attempt 1 stopped in its 2nd iteration on DRT-1231
                        (pat.row[48].row_line[1] SI, net _008221_); attempt 2 with that net's wires
                        freed: 0 violations (23:43 to 00:30)
   eco extracted        setup +11.1 ps at SS (sf.d_hit[1]), hold +12.0 ps at FF
   final                cells 84,783, SLVT 2,675 (3.2%), macros 10, taps 9,243, filler 561,453;
                        GDS 158.8 MB (00:35)

The sram clock delay (``flow/eco_skew.tcl``) added no buffer: at that
point of the first round (route stage parasitics, the nine clones' nets
estimated) it read the latest register at 360.6 ps and the earliest flop
at 262.1 ps, so no sram came before every flop (the route stage's earliest
sram was at 275.3 ps).

Clock tree
----------

``make check-final`` on the final database (exit 2, three misses):

.. code-block:: text

   clock     corner  sinks   min     mean    max     skew    limit 350 / 80
   clk_core  SS      19,244  278.0   331.1   371.7   93.7    both missed
   clk_core  TT      19,244  224.1   267.7   306.6   82.6    skew missed
   clk_core  FF      19,244  195.3   234.4   273.4   78.1    met
   clk_fabric SS/TT/FF 88    max 123.3 / 95.0 / 79.2, skew 12.9 / 10.9 / 9.6, met
   SLVT 3.16%, utilization 53.03% of the floorplan, aspect 1.3999: met

Against the blocks it replaces (SS insertion / skew, TT skew): r22 382.1 /
96.8 / 83.1, r20n 378.5 / 92.9 / 71.9. r23d is earlier than both at SS and
has less skew than r22 at SS and TT, but 0.8 ps more skew than r20n at SS and
misses the 80 ps skew limit at TT, as r22 did.

Cause, from ``runs/probes/r23_clock/gates.tcl`` and ``early.tcl`` on the
first round's database ``eco1.odb`` with ``eco1.spef`` (the second round
leaves the clock alone; 371.5 ps and 93.6 ps there):

- Latest: the flops of ``m2s_in.pool[1].entry[0..7].slot_gate.gate_clone_2``
  (22 flops each, spread over 70 to 76 um, under the tree stage's 80 um
  split limit) at 367.0 to 371.5 ps, and of ``sf.retry_entry[0..2]``'s
  gate clones 3 and 4 (42 to 48 um) at 364 to 368 ps. Their gates' clock
  pins come at 307 to 310 ps, the latest of the 775 gates (mean 284.9),
  and their flops 37 to 40 ps after the gate's output.
- Earliest: the two srams of ``sf.bank[2]`` at 278.0 and 278.4 ps (each
  behind its own BUFx12), the flops of ``alu.compute_gate.gate_clone_19``
  at 278.4 to 278.6 ps and the srams of ``sf.bank[3]`` and ``sf.bank[1]``
  at 281.7 to 282.4 ps; the next flops come from 286.0 ps.

``runs/probes/r23_clock/slow_nets.tcl`` on the final database with its
SPEF lists four clock nets whose sinks still see more than the 60 ps of
slew at SS that the ECO's clone rule aims for, three of them first-level
nets below a quadrant root:

.. code-block:: text

   slew   latest sink  sinks  driver     net                                     first round on the route stage's wires
   110.1  261.3        9      BUFx16f    clknet_1_1__leaf_clk_core_quadrant_0    95.6 ps, 2 sinks moved to a clone
    88.1  249.7        7      BUFx16f    clknet_1_1__leaf_clk_core_quadrant_1    74.8 ps, driver BUFx12 to BUFx16f
    67.1  246.3        8      BUFx16f    clknet_1_0__leaf_clk_core_quadrant_3    69.3 ps, driver BUFx12 to BUFx16f
    61.1  362.1       24      BUFx12     clknet_0_east.write_clock_clone_21      under 60 ps, not touched

The first round judged them on the route stage's wires, and its whole
route then gave them other wires; the second round leaves the clock
alone, so nothing looked at them again. The kit update's ECO of r23d (run
r23k), whose first round measures at 10% more capacitance, gave the first
three and ``clknet_leaf_9_clk_core_quadrant_1`` clones of their driver and
resized 14 clock drivers, the fourth's among them, and its clock came out at 366.3 ps and 87.6 ps
of skew at SS and 73.9 ps at TT (``runs/r23k_kit_eco.rst``).

So the skew is the spread of the gates' clock pins (251.9 to 309.9 ps,
58 ps) plus the wire below the widest late gates. Mends not tried in this
run: the clone rule applied again to the clock nets after the first
round's whole route (these four nets), a lower split limit for the gates of the late branches (70 um would
split the eight ``m2s_in.pool[1]`` clones; 40 um for all made the tree
above the gates 30 ps slower, run r23), and a delay for the handful of
sinks before 286 ps. Each needs the layout again from the tree stage or
the ECO stage.

Sign-off
--------

Whole sign-off, ``signoff run signoff/biau.toml --record -j 14 --out
build/signoff/biau`` in the same clone at commit 70d1bb4, 00:36 to 01:25
(49 minutes; the clock, sdc, constrained and exception audits took 42 of
them):

.. code-block:: text

   SIGNOFF PASS biau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
   slack      setup func SS +11.1 ps (sf.bank[1].snoop_bank.buffer_set[5] to sf.d_hit[1]),
              TT +162.0, FF +230.8; shift SS +672.7 (the register bridge's read data under its max delay)
              hold SS +28.1, TT +17.9, FF +12.0 ps (atom_in.beat_slot[1].value[73] to the write data
              of pat.beat0_table), both modes
   clocks     slew at TT 55.6 ps (limit 60), 0 of 19,322 pins over; port skew clk_core SS 27.9 ps
              (limit 58.8), clk_fabric 7.9 ps
   electrical slew SS 280.5 ps (limit 320), capacitance 13.9 fF at FF (limit 23.0), every corner
   routing    0 violations, 0 opens, 0 shorts of 87,370 signal nets
   drc        258 rules on 108 of 540 windows; lvs 0 opens of 87,372 nets, 0 shorts
   ir         VDD 1.52% (10.6 mV), VSS 1.32% (9.25 mV)
   power      72.79 mW at TT on the sustained workload
   rtl        43 of 61,048 compare points rest on 20,000 random cycles; equiv, gatesim (synthesis and
              final netlists, twelve runs each), bench (twelve runs, core_reset and streams among them),
              coverage 100% / 100%, mutants 27 of 30 and 19 of 20, crossings 9 of 9, faults 5 of 5,
              goals, size, sdc, constrained, exceptions pass

``runs/signoff.csv`` holds this run's figures under ``biau`` (synthesis
79,641 cells by sign-off's count, cell area 13,482 um2, wire length
976,310 um).

``scan_en`` in the shift mode (rows of ``timing/shift/CORNER/sta.tsv``
whose start is ``scan_en``):

.. code-block:: text

   shift  SS  setup  40,194 rows, worst +3.031 ns  east.read_slot[2].data[9] SE
              hold   20,097 endpoints, worst +58.5 ps  sf.bank[2].snoop_bank.buffer_row[5] SE
   shift  TT  setup  worst +4.084 ns;  hold worst +40.1 ps
   shift  FF  setup  worst +4.520 ns;  hold worst +30.1 ps

Own checks, with make in the same clone, beside the sign-off:

.. code-block:: text

   make xprop            XPROP PASS, 332 cycles, no unknown control output
   make scan-shift       SCAN PASS (00:37 to 00:42)
   make check-floorplan  all checks met
   make check-final      the clock misses above (exit 2); SRAM lead: every macro ahead of its
                         flops, the least pat.beat0_table 15.5 ps at SS, 12.2 at TT, 11.1 at FF,
                         then sf.bank[0]'s pair 26.2 at SS

Saved databases
---------------

``flow/save_db.sh r23d`` wrote the synthesis netlist, the floorplan,
global placement and final databases, the scan chain order, the final
SPEF and the final netlist into ``runs/db`` (zstd, 78 MB; the manifest
gives each file's SHA-256 and commit 70d1bb4), so that the kit update's
ECO and the sign-off can start on a machine without this build folder:
``flow/restore_db.sh`` puts them back. The final GDS (158.8 MB) is not
saved; ``make final`` remakes it only with the whole flow.
