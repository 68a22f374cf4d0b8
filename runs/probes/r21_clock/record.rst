Probe r21_clock: the trunk's stages and the tree's buffer
=========================================================

Question: which stages of ``clk_core``'s tree make the 375.3 ps of insertion
delay at SS on r20's tree (placement estimate), and what takes the latest flop
under the specification's 350 ps with the skew under 80 ps, SRAM clock pins
included.

Input: the scan stage's database of the release build of commit 5216157
(``scan_chains.odb``, byte for byte r20's input to the tree stage). Each
variant ran the tree part of ``flow/cts.tcl`` on a copy (``run.sh``; the
variants of commit 5216157's script are switched by ``make_probe.py``, the
committed script by ``make_probe2.py``), stopped before hold repair, and was
measured with ``runs/probes/r17_clock/segments.tcl`` at SS (placement
estimate, clock wires on M5). The tree stage of the release build itself gives
the baseline (its ``cts.rpt``: 284.4 / 340.8 / 375.3 ps, skew 90.9 ps, the
same as r20).

.. code-block:: text

   variant                                     quadrant    gate CLK        latest   earliest         skew
                                               outputs     min / max       sink     sink
   r20 tree (baseline)                         166.8       265.9 / 313.3   375.3    284.4 (SRAM)     90.9
   v1 no centre buffer                         163.6       262.7 / 310.3   372.3    281.3 (SRAM)     91.0
   v2 v1, BUFx24 quadrant buffers,
      BUFx16f in the builder's tree            170.0       255.3 / 300.8   357.4    269.9 (SRAM)     87.4
   v3 no centre and no quadrant buffer,
      BUFx16f in the builder's tree            -           228.6 / 271.3   335.4    243.6 (SRAM)     91.7
   v4, v6 (ICGx5 gates, clones of 16)          stopped: the script's gate swap failed (invalid command
                                               name "NULL" at the clone loop); not pursued
   v5 v3, SRAMs aimed no earlier than
      70 ps before the latest flop             -           225.3 / 271.3   336.8    254.7 (SRAM)     82.1
   v7 committed script: v5, SRAMs still
      below that floor get delay buffers,
      early-gate guard (no gate delayed)       -           225.3 / 271.3   336.8    261.6 (flop)     75.2
   v8 v7, register subtrees not delayed
      past the latest gated flop               -           232.0 / 272.5   333.9    252.1 (SRAM)     81.8

Reading: the two buffer stages between the trunk and the builder's root (the
centre buffer and the quadrant buffers) and the builder's BUFx12 cost about
40 ps; the centre buffer alone only 3 ps, since the trunk then drives four
arm buffers. Without the quadrant buffer the builder's root buffer stands at
the quadrant's sinks and the arm buffer at the centre drives it. The
quadrants are balanced to within 4 ps in the mean of their gate clock pins
(v5: 250.8 to 254.3 ps); the spread lies inside each quadrant (225 to 271 ps)
and in the gates' own delay (19 to 48 ps). The skew's low end was an SRAM
clocked 40 ps before early feeders, hence the floor and its delay buffers
(v7: 6 buffers). v8's cap on the register subtrees left them early
(254.1 ps) and was taken back.

Taken: v7, committed as ``flow/cts.tcl`` at commit 6059309 for run r21
(``cts_r21.patch`` is that change against commit 5216157's script;
``make_probe2.py`` stops a copy of the script so patched after the tree).
Run r21 (``runs/r21_clock_tree.rst``) met the insertion limit at SS but
missed the skew limit and sign-off, and the flow went back to r20's tree.
