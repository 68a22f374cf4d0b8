Slot gate enable, designed tree top and leaf clock rule
======================================================

RTL of commit 7257f34 (the M2S slot gates take their enable from the arrival
alone). Flow of commit 3a13a7f, every stage from synthesis in an empty build
folder: the placement of r17, and the tree stage with a buffer at each clock
pin, a trunk to the core's centre, a four-tap H on M6 and M7 with the builder
below the taps, and every leaf clock net on the default rule. Eight threads.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - r17 (RTL 96f3709)
     - r18
   * - synthesized cells
     - 78,362
     - 80,090
   * - worst / total setup after global placement, ideal clocks
     - -105.9 ps / -117.5 ns
     - -155.8 ps / -131.7 ns
   * - after the placement repair (setup margin 95 ps)
     - +49.5 ps
     - +34.4 ps
   * - cells (taps aside), SLVT share
     - 80,169, 3.20%
     - 81,882, 1.73%

The worst endpoint after global placement is now the write data of the
snoop filter's bank 2 (``sf.bank[2].snoop_bank.ram.high_half/wd_in[48]``),
no longer a slot gate. The placement repair worked 37 minutes on 3,418
endpoints within the 95 ps margin, against 13 minutes in r14.

Clock tree
----------

The tree stage ran whole for the first time with the designed top:

.. code-block:: text

   leaf clock nets put on the default rule 757
   hold buffers added 1626                                   (r17: 2022)
   slow  worst setup slack    -79.7 ps, total   -48219.1 ps  (r17: -125.1)
   fast  worst hold  slack      9.3 ps

   clock      corner      min     mean      max     skew     (r17 max, skew)
   clk_core   slow     282.0    346.1    386.8    104.7      451.4  109.8
   clk_core   fast     170.9    208.8    236.9     66.0      255.1   73.5
   clk_fabric slow     108.6    114.3    118.2      9.6      145.1   16.4

Every SRAM clock pin now leads its feeding flops, by 27.4 to 52.2 ps at SS
and 10.4 to 26.5 ps at FF (r17: 9.0 to 64.9 at SS). The latest flop
(``alu.result_line[23]``, 386.8 ps) and the earliest
(``sf.bank[2].snoop_bank.buffer_row[150]``, 244.1 ps) stand 104.7 ps apart
at SS, against 350 and 80. These figures use the placement estimate with
clock wires on M5; the trunk and H are to be routed on M6 and M7.

Global routing
--------------

.. code-block:: text

   global route overflow 0, after repair 0                 resources used 31.91%
   Total wirelength: 1198562 um                            (r17: 1159693 um)
   at global route   slow worst setup  -277.9 ps, total -233415.3 ps
                     fast worst hold    -34.5 ps
   after repair      slow worst setup   -57.5 ps, total   -5079.2 ps   (r17: -21.7, -304.3)
                     fast worst hold     +9.1 ps                       (r17: -2.2)
   cells added by repair 648, hold buffers 370

No slot gate is among the worst endpoints any more. The five worst are now
the gating checks of the conflict table's line gates
(``conflict.entry[16..19].line_gate``, -57.5 to -53.7 ps), another gate whose
enable comes through a long path while the gate sees its clock one level
before its flops. The route stage's own bar (setup within 50 ps) stops
detailed routing on this database unless ``ROUTE_DIRTY=1`` is given. Not run:
detailed routing, the ECO stage, GDS and sign-off of r18.

Detailed routing
----------------

The route stage ran on the global route database with ``ROUTE_DIRTY=1``
(setup -57.5 ps is over the stage's 50 ps bar), 14 threads, nothing else
heavy beside it, to the router's own end:

.. code-block:: text

   iteration            violations   elapsed    CPU
   0                        26,943   34:23      6:55:41    (r17 leaf rule probe: 26,712 in 48.6 min on 10 threads)
   1                         3,196   41:06      8:34:08
   2                         2,001   24:43      4:30:21
   3                            74    5:52      1:11:37
   4 (guides tiles)              5    0:52
   5 (guides tiles)              5    0:07
   6 (stubborn tiles)            0    2:28
   whole router                  0 1:50:03     21:43:48    peak 39.0 GB

This is the first detailed route of the block that ends with no violation.
The leaf clock nets on the default rule (r17's probe) and the east pins
between the table macros are what changed against r14, whose second
iteration alone was on course for over three hours.

Timing from the stage's own extraction:

.. code-block:: text

   after detailed route, extracted
   slow  worst setup slack   -116.4 ps, total   -25455.4 ps
   fast  worst hold  slack     -6.9 ps, total      -67.4 ps

Setup came out 59 ps worse than after global route repair, not better. The
worst endpoints are again the line gates of conflict entries 16 to 19. The
path starts at ``sf.order_valid``, whose clock arrives at 441.8 ps at SS, the
latest of any sink, and ends at a gate clocked at 263.3 ps: 178.5 ps of the
cycle go to that clock difference, and the enable path has 23 cells. The
same flop's own input has 93.7 ps to spare and its fastest output path 22.4
ps of hold at FF.

The stage's SPEF names ten nets of the free-register balance after the delay
buffers that drive them (``clkbuf_regs_N__delay_M``), and the SPEF reader
takes ``net:index`` nodes of such a net for pins of the instance of the same
name (136 STA-1652 warnings), so those ten clock nets were timed with part of
their parasitics. The ECO stage now renames such nets and extracts the
routed database again before it repairs (commit f27cfc7); the figures above
are the route stage's as it reported them.

ECO stage, first attempts
-------------------------

The ECO stage (commit f27cfc7, then 624bbab) renamed the six balance nets
that bore their buffer's name, extracted the routed database again, inserted
25 buffers for 26 slew misses, and repaired setup on 902 failing endpoints in
two passes (648 resized, 33 buffers) to -92.2 ps, all still on the line gate
checks, then hold with 87 buffers to +5.2 ps. Its router then stopped twice
in its first iteration:

.. code-block:: text

   [ERROR DRT-1231] Pin east.read_slot\[2\].data\[465\]$_DFF_P_/SE does not have access point

The first time the stage ended there (the Tcl error carries only the number,
so the first version of the retry found no pin to free). With the pin read
from the router's output, the second run freed that scan enable net and
routed again in the same session, but its first iteration then left about
17,000 violations (14,794 at 90%, against 2,031 at 70% before the stop), so a
whole detailed route was ahead of it again. It was stopped at 15:22 to leave
the session time for a whole sign-off. Not run: the ECO's routing to its end.

Pass-through and sign-off database (folder r18p)
------------------------------------------------

``ECO_REPAIR=0`` takes the routed database through the ECO stage unchanged
(the renaming and the new extraction only) and ``flow/final.tcl`` then adds
filler and writes the GDS. Both ran by hand on copies of r18's route stage
files in ``build/r18p`` (commit 64649a2, the clock split being left out with
the repairs):

.. code-block:: text

   nets renamed that bore an instance's name 6, route stage database extracted again
   slow  worst setup slack   -116.6 ps, total   -25531.1 ps
   fast  worst hold  slack     -6.9 ps, total      -69.7 ps
   router violations 0
   cells 84719, SLVT 3055 (3.6%), macros 10, taps 9243, filler 561848
   gds 161.1 MB

``flow/check_final.tcl`` on that final database:

.. code-block:: text

   clock      corner    sinks     min    mean     max    skew
   clk_core   slow      19244   290.7   361.2   441.9   151.3
   clk_core   typical   19244   236.6   293.9   376.4   139.8
   clk_core   fast      19244   208.3   258.8   342.5   134.2
   clk_fabric slow         88   102.4   108.2   111.2     8.8
   SRAM leads at SS 41.5 to 63.2 ps, every macro ahead of its flops
   outline 1.3999, utilization 53.10% (57.73% final), SLVT 3.61% of cells

The skew grew from 104.7 ps after the tree to 151.3 ps routed; the latest
sinks are the ones behind the slow level net of the probe in
``runs/probes/r18_eco_clock``.

Whole sign-off of r18p
----------------------

``signoff run signoff/biau.toml --record -j 15 --out build/signoff/biau``
with ``build/biau`` pointing at ``build/r18p``, from 15:38 to 16:56 (78
minutes), the own checks and the views running beside it at low priority:

.. code-block:: text

   SIGNOFF FAIL biau (not signed off): 21 passed; failed: rtl, routing, ir,
   lvs, clocks; open: drc, slack, electrical; not applicable: frozen, antenna,
   rebuilt, levels, record

   lvs          7 of 8   fail only: nothing fails under the pending row biau:lvs
   rtl          7 of 8   fail only: nothing fails under the pending row biau:rtl
                         (43 of 61,048 compare points on 20,000 random cycles)
   ir           2 of 3   fail only: nothing fails under the pending row biau:ir
                         (VDD 1.63%, 11.4 mV; VSS 1.37%, 9.6 mV)
   routing      6 of 7   fail only: nothing fails under the pending row biau:routing
   clocks      14 of 16  slew/func/TT and slew/shift/TT: 174.32 ps (at most 60),
                         sf.bank[0].snoop_bank.buffer_row[248]/CLK; 111 of 19,322 pins over
   slack       39 of 42  setup/func/SS -116.58 ps, 902 of 40,842 endpoints, 25.53 ns in all;
                         hold/func/FF and hold/shift/FF -6.86 ps, 8 endpoints, 19.6 ps in all
   electrical  11 of 13  slew/func/SS and slew/shift/SS: 18 pins over, worst place12570/A 380.5 ps
   drc          3 of 5   M6.W.3 at (97.29, 190.42); V5.M5.EN.1 at (70.48, 177.63);
                         108 of 540 windows
   power                 72.2 mW at TT (SRAM macros 50.7 mW, clock 5.7, leakage 1.5)
   setup TT +143.2 ps, FF +208.6 ps; hold SS +4.2 ps, TT +5.0 ps; shift setup SS +652.5 ps
   synth_cells 80,080; placed 84,719; wire length 1.006 m

Own checks on the same final database (by hand, not through make, since
``build/r18p`` holds no stage hashes): ``flow/check_final.tcl`` misses the
clock tree (five items, figures above) and meets the outline, utilization,
SLVT share and every SRAM lead; ``flow/check_floorplan.tcl`` meets all;
``tests/scan/run.sh`` SCAN PASS on all 16 chains; ``tests/xprop/run.sh``
XPROP PASS. The views of ``make views`` were written from it by hand in the
same way (``flow/views.tcl`` per corner; the shift session first ended with
an error after writing its SDC, fixed in commit 2e9702a and run again).
