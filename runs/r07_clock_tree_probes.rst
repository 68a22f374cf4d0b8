Clock tree probes on the 26-entry placement
===========================================

The tree of r06 missed its insertion delay (583 ps at SS), so the tree step
alone was run on the scan-stitched database of r06 with one change or a
combination at a time, four threads each, without timing repair. Arrivals are
the late ones at SS over all 20,111 ``clk_core`` register clock pins, SRAM
clock pins left off the tree.

The expanded clock paths of r06 showed where the time goes. The port driver
and two repair buffers on the root took 108 ps before the tree. The gated
branches have the gate, then two buffer levels below even a clone of 24
flops, and the builder then delayed every ungated branch by five to seven
delay buffers (``delaybuf_*``, 24 to 30 ps each) to match them:

.. code-block:: text

      42.9   42.9 ^ clk_core (in)
      27.4   70.3 ^ wire15778/Y (BUFx12f_ASAP7_75t_SL)
      41.2  111.5 ^ wire15777/Y (BUFx6f_ASAP7_75t_SL)
      30.5  142.0 ^ delaybuf_68_clk_core/Y (BUFx12_ASAP7_75t_L)
      ...   (six more delay buffers)
      24.7  314.7 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)

.. list-table::
   :header-rows: 1

   * - probe
     - buffers
     - gates
     - options
     - min / max ps
     - skew ps
   * - D
     - BUFx12 LVT
     - ICGx1 RVT, clones of 24
     - stock
     - 486 / 577
     - 91
   * - A
     - BUFx12 LVT
     - ICGx4 LVT, clones of 24
     - no tree below gates, no insertion delay
     - 339 / 536
     - 197
   * - B
     - BUFx12 LVT
     - ICGx4 LVT, clones of 24
     - no insertion delay
     - 343 / 519
     - 175
   * - C
     - BUFx12 LVT
     - ICGx4 LVT, clones of 24
     - no tree below gates
     - 397 / 534
     - 137
   * - E
     - BUFx12 SLVT
     - ICGx2 SLVT, clones of 24
     - stock
     - 419 / 493
     - 74
   * - F
     - BUFx12 SLVT
     - ICGx2 SLVT, no clones
     - stock
     - 373 / 463
     - 90
   * - G
     - BUFx12 SLVT, BUFx24 root, clusters of 40
     - ICGx2 SLVT, clones of 24
     - stock
     - 429 / 503
     - 75
   * - H
     - BUFx12 SLVT
     - ICGx2 SLVT, clones of 24
     - no insertion delay
     - 307 / 452
     - 145
   * - E4
     - BUFx12 SLVT, BUFx24 root
     - ICGx4 SLVT, clones of 12
     - no tree below gates
     - 338 / 494
     - 156

Without a tree below the gates or without the insertion delay balancing, the
gated groups arrive 50 to 130 ps after the ungated flops, because a clone's
flops are spread along the port rows and its own wire is slow (138 ps slew at
the west completion flops in A). F is the fastest balanced tree, and its
critical branch is the ALU's gate with three buffer levels below it (418 ps
with no delay buffer). E is the only probe within the skew limit.

The flow takes E: SLVT clock buffers and clock gates, clones of 24, and the
clock roots kept out of ``repair_design`` before the tree. Its insertion delay
of about 490 ps at SS misses the specification's 350 ps, and stays listed.
Ways not tried for lack of time: a hand-built trunk with the gates placed as
leaves (``-clk_nets`` on tap nets), and moving the port flops so that no
clone spans a port column.
