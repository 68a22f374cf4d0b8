Run r24a: a 70 um split limit for the clock gates, to the tree stage
====================================================================

Purpose: judge at the tree stage one of the mends that r23d's clock record
names for the late branches. The latest flops of r23d's final database sit
below the gate clones of ``m2s_in.pool[1].entry[0..7]``, whose 22 flops each
spread over 70 to 76 um, just under the tree stage's 80 um split limit.

How it was run
--------------

r23d's ``global_place.odb`` (restored from ``runs/db``, commit 70d1bb4) in
a scratch build folder outside the repository, with ``flow/detail_place.tcl``,
``repair_timing.tcl`` and ``scan_chains.tcl`` as they are and a copy of
``flow/cts.tcl`` whose only change is the split limit, ``split_sinks $sinks
24 70`` in place of 80. Six threads, beside the kit update ECO's sign-off.
Nothing of it is committed.

Result
------

``cts.rpt`` of the trial against r23d's tree stage (``runs/r23d_block.rst``),
clk_core on the placement estimate:

.. code-block:: text

                       gates split  clones  hold buffers  setup   hold    SS min / mean / max    skew  FF skew
   r23d (80 um)        15           22      2,093         +2.7    +10.0   283.3 / 343.3 / 378.8  95.5  55.3
   r24a (70 um)        31           50      1,668         +3.7    +9.5    283.0 / 342.2 / 378.8  95.8  55.5

Of the 31 gates split, seven are the ``m2s_in.pool[1]`` clones of entries 1
to 7 (11 flops a part; entry 0's stayed whole), and the latest sink did not
move: 378.8 ps in both. On
the placement estimate the latest flops of this tree are not those below
the wide gates, so a lower split limit alone does not mend the skew, and
on routed wires r23 showed that more gate clones make the tree above the
gates slower. The trial was not taken further than the tree stage.
