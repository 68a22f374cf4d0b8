Run r21: the clock tree without the centre and quadrant buffers
===============================================================

Purpose: the fourth attempt at the specification's clock limits at SS
(insertion delay at most 350 ps and skew at most 80 ps on ``clk_core``,
SRAM clock pins included), which r20n missed with 378.5 and 92.9 ps.

Diagnosis and change
--------------------

The tree probe ``runs/probes/r21_clock`` (record there) took r20's tree
apart by stage at SS (placement estimate): the centre buffer and the four
quadrant buffers between the trunk and the builder's root buffers, and the
builder's BUFx12, cost about 40 ps of the latest flop's arrival; the skew's
low end was an SRAM clocked 40 ps before its early feeding flops. Commit
6059309 changes ``flow/cts.tcl``:

- the trunk ends in four arm buffers at the core's centre; each drives its
  quadrant's tree root directly, so the builder's root buffer stands where
  the quadrant buffer stood, and the arms carry the builder's rule for root
  nets;
- BUFx16f in the builder's tree in place of BUFx12;
- no SRAM is aimed earlier than 70 ps before the latest flop of
  ``clk_core``; an SRAM that the taps leave earlier gets BUFx12 delay
  buffers ahead of its clock buffer, keeping at least 10 ps of lead;
- an early-gate guard (a gate whose earliest flop lies more than 60 ps
  before the latest flop gets delay buffers ahead of its clock pin), which
  delayed no gate on this run.

Run
---

``make signoff`` (14 threads) in a clean clone with an empty build folder:
the stages through the scan stage were built at commit 5216157 for the
release build (byte for byte r20's, as before), the clone was brought to
commit 6059309 and make went on from the tree stage, since only
``flow/cts.tcl`` changed.

Tree stage (``cts.rpt``, placement estimate):

.. code-block:: text

   sram clock delay buffers 6, early gates given delay buffers 0
   hold buffers added 2685 (r20: 1866)
   slow worst setup slack -15.8 ps (r20 -18.7), fast worst hold slack +9.9 ps
   clk_core   SS 261.6 / 299.0 / 336.8 ps, skew 75.2 (r20 284.4 / 340.8 / 375.3, skew 90.9)
              FF 161.5 / 185.6 / 223.2 ps, skew 61.7 (r20 175.0 / 203.7 / 228.3, skew 53.3)
   clk_fabric SS 109.2 / 112.7 / 119.3 ps, skew 10.2

Segments at SS on the tree stage's database (``runs/probes/r17_clock/segments.tcl``;
min / mean / max, ps):

.. code-block:: text

   port buffer output                  37.7
   arm buffer outputs (centre)         114.4 / 114.6 / 114.7
   builder's root buffers               161.5 / 189.5 / 221.3   (quadrant roots and register-tree roots)
   gate clock pins (753)               225.3 / 253.9 / 271.3
   gate CLK to GCLK                     18.9 /  35.8 /  48.0
   gate GCLK to flop                     0.2 /   8.6 /  45.5
   gated flops (16,034)                261.6 / 298.8 / 328.9
   free flops (3,198)                  275.2 / 300.1 / 336.8
   SRAM clock pins (10)                267.2 / 281.4 / 304.2

The trunk from the port buffer to the arm buffers' outputs takes 76.9 ps
(about 130 um with four BUFx16f loads), more than the 60 ps budgeted from
the port to the root; the root to the gates averages 139 ps against 150.

Global routing (``global_route.rpt``):

.. code-block:: text

   overflow 0; repair added 693 cells; slow clock nets split 60 buffers, clock drivers resized 136
   after repair    setup -13.4 ps (TNS -15.8) at SS    hold +3.2 ps at FF
   r20             setup  +2.4 ps                      hold +9.9 ps
   worst endpoint  sf.order_request_earlier (required 1423.3 ps; r20 1450.8: the capture clock is
                   27 ps earlier, the launch 12 ps)
   clk_core at SS after the clock nets' repair (placement estimate): 265.0 / 306.2 / 340.7, skew 75.7

Route stage (``route.rpt``, extracted): 0 router violations; setup -19.2 ps
at SS (``m2s_in.pool[0].count[0]`` to ``sf.order_request_earlier``, as on
r20), hold -6.9 ps at FF (scan input ``scan_in[3]``); r20: -2.9 and +0.9 ps.

ECO stage, first round (``eco1.rpt``): 2 clock buffers from splits, 3
clock drivers resized, 4 registers clocked from higher up their branch
(``m2s_in.pool[0].count[0]`` to ``[2]`` advanced 26.4 to 35.9 ps,
``atom_in.head_valid[0]`` 28.4 ps; ``flow/eco_skew.tcl``), repairs to +12.8
ps setup and +12.0 ps hold by estimate, every net routed again (0
violations). Extracted: setup -274.8 ps at SS (TNS -551.4), hold -0.8 ps.
Second round (``eco.rpt``): 59 cells changed, 97 nets routed again, one
stop on a pin without an access point (``net13374`` freed, second attempt
clean), extracted setup +8.8 ps at SS and hold +11.3 ps at FF. The first
round's extracted figure was not traced: the second round repaired it on
the extraction and its repairs agreed with the extraction to 2.1 ps.

Sign-off of r21 (``make signoff`` at commit 6059309, the command's whole run;
the lead's copy of the locked limits is absent in the clone, so ``lock`` was not
applicable):

.. code-block:: text

   SIGNOFF FAIL biau (not signed off): 28 passed; failed: electrical;
     not applicable: lock, frozen, antenna, rebuilt, levels
   FAIL  electrical  11 of 13: slew/func/FF and slew/shift/FF: 3 pins over;
                     worst place8641/A 0.3261 ns, place8639/A 0.3256 ns (at most 0.32)
   PASS  slack       setup SS +8.8 ps, TT +166.3, FF +230.6; hold SS +29.8, TT +17.1, FF +11.7 ps
   PASS  clocks      clock slew 57.9 ps; port skew 40.2 ps
   PASS  power       73.06 mW at TT (r20n 72.26); ir 1.58% (11.1 mV)
   PASS  routing, drc (108 of 540 windows), lvs, rtl, equiv and the rest
   cells 84,924 placed (r20n 84,103)

Own checks (``make signoff`` after the command):

.. code-block:: text

   xprop PASS (332 cycles), scan shift PASS, floorplan rules PASS
   check-final: 2 checks missed
     clk_core SS  insertion 349.0 ps (met, limit 350)   skew 109.0 ps (MISS, limit 80)
              TT  insertion 290.2 ps                     skew  88.1 ps (MISS)
              FF  insertion 261.5 ps                     skew  77.8 ps (met)
     clk_core SS  earliest sink 240.1 ps, mean 303.8 ps
     clk_fabric SS 114.2 / 10.9 ps
     SRAM lead at SS 6.0 (pat.beat0_table) to 48.0 ps, every macro ahead

Reading: the tree took the latest sink from 378.5 ps (r20n) to 349.0 ps at
SS, within the limit by 1 ps after the ECO's changes, but the skew grew
from 92.9 to 109.0 ps. The tree stage's estimate had the earliest sink at
261.6 ps; after the route and the ECO it is 240.1 ps. The ECO's useful
skew (``flow/eco_skew.tcl``) clocks each advanced register 26 to 36 ps
earlier without regard to the skew limit, and the route stage's own
figures already gave a wider spread than the estimate (report_clock_latency
at SS: 218.4 to 347.1 ps, early and late sides). Which sink is the earliest
after the ECO was not read out before the session ended. The FF slew misses
are on the inputs of two repair buffers (``place8639``, ``place8641``) that
the ECO's repairs, which check slew at SS only, left over the limit at FF.

Outcome: r21 is the fourth attempt at the clock limits. It meets the
insertion delay and misses the skew at SS and TT, and sign-off fails on
slew at FF; r20n stays the signed-off block, and ``flow/cts.tcl`` went back
to r20's tree (commit after 6059309). Next, each of which rebuilds from the
tree stage: bound the ECO's useful skew by the skew limit (no register
advanced earlier than the latest sink less about 75 ps), repair slew at FF
in the ECO as well as at SS, and keep r21's tree, which took 29.5 ps off the
insertion delay.

The kit update's ECO on r21 was started by ``make signoff`` and stopped
during its first round's route, by hand, so that the session could land; it gave no
figures.
