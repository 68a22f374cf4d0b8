First pass through the clock tree on the acceptance-order RTL
=============================================================

RTL of commit e71cf7e (with BIConflict, the uncached-read snoop and the
acceptance order of stage C), flow of commit 82db055, eight threads.

Synthesis gave 80,131 cells and 11,282 um2. Detailed placement first stopped
at -3,067 ps: with ``scan_en`` timed as an input for the first time, the
repair of its 21,000 loads built a chain of about 60 buffers.

.. code-block:: text

      420.0  420.0 v input external delay
       39.8  464.3 v input16622/Y (BUFx2_ASAP7_75t_L)
       48.4  512.7 v wire3453/Y (BUFx12_ASAP7_75t_L)
       ...
       40.0 2234.1 v load_slew2921/Y (BUFx12_ASAP7_75t_L)

``scan_en`` is constant in functional operation, so its setup was handed to
the shift mode (``set_false_path -setup -from scan_en`` in the flow's branch
of the functional constraints, commit 82db055), where 10 ns covers the chain.
The placement stages up to global placement were kept, since their hashes
differed only by that flow-only line; their hash files were rewritten by hand
and the run went on from detailed placement.

Detailed placement then showed the real failure, -346 ps on about 1,900
endpoints, all behind the stage C take decision: the atomic head queue, the
request buffer, the conflict entries, the credit returns and the snoop filter
macro inputs. The worst path ran from the beat buffer's drain pointer through
the lookup of the oldest atomic and its stamp, the stamp comparison, the take
and the head queue shift, 33 cells and 1.46 ns. Timing repair brought it to
-127 ps at 1.66% SLVT.

.. code-block:: text

   -346.23 96    atom_in.head_entry
   -337.24 50    m2s_in.pool
   -333.15 26    conflict.entry
   -325.09 1112  sf.bank (snoop filter macro inputs)

This is an RTL fault of the acceptance-order change, and it was fixed in the
RTL (commit 96f3709): stage C registers its order one cycle ahead, and the
takes only select among precomputed comparisons. The unit-level synthesis
estimate went from -164 to +85 ps, and the bench's outcome was unchanged
cycle for cycle in 24 runs of the old and new RTL side by side.

The clock tree stage then ran on this placement (SLVT tree of r07) and
stopped in legalization after hold repair:

.. code-block:: text

   setup after the tree  -3,958 ps at scan_out[15]  (2,514 endpoints)
   hold after the tree   -65.8 ps at m2s_in.header[14]/D  (9,453 endpoints)
   hold repair           12,565 buffers, -7.6 ps left
   [ERROR DPL-0036] Detailed placement failed.   (42 cells, input and hold buffers)

With ``test_mode`` free, every ``scan_out`` gate was timed against the
tester's 3 ns output budget in a 1,176 ps cycle; the flow now holds
``test_mode`` low as sign-off does. The hold misses before repair were the
port inputs (``D`` of the east and west port flops, up to -92 ps, about 2,400
pins), the scan paths (``SI``, up to -70 ps, about 2,200 pins) and a few
snoop filter macro inputs. Each took four to six BUFx2, so hold repair now may
use the kit's hold buffers (HB1xp67 to HB4xp67). The port flops arrive about
60 ps after the mean clock arrival at the edges, which the sign-off clock
check (port registers within 30 ps of the mean) will also judge.

The run stopped there; it was not carried further because the RTL had
changed. Setup after the tree, before repair, was -344 ps in ``m2s_in`` and
-284 ps in ``sf``, the same RTL path as above.
