Line gate enable: the RTL change taken to global route
======================================================

RTL of commit 9d26ab7 (the conflict table's line gate of the lowest free
entry opens every cycle). Flow of commit 86416df (tree stage with a buffer
for each arm of the H), every stage from synthesis in an empty build folder,
eight threads to placement and 14 from the tree stage on. Figures from the
stage reports in the run's folder; ps at SS for setup, FF for hold.

.. code-block:: text

   figure                                        r18 (RTL 7257f34)    r19
   synthesized cells (flow statistics)           80,090               79,078
   setup after global placement, ideal clocks    -155.8               -184.2 (TNS -21.6 ns)
   after the placement repair (95 ps margin)     +34.4                +36.7
   after the tree stage, setup / TNS              -79.7                -18.7 / -0.13 ns
   after the tree stage, hold at FF               (see r18)            +9.6
   clk_core after the tree, max / skew at SS      386.8 / 104.7        375.3 / 90.9
   clk_core after the tree, max / skew at FF      (see r18)            228.3 / 53.3
   hold buffers at the tree stage                 1,626                1,866
   global route overflow                          0                    0
   after global route repair, setup / TNS         -57.5 / -5.1 ns      -15.8 / -0.016 ns
   after global route repair, hold at FF          +9.1                 +10.0

No conflict line gate is among the worst endpoints after the tree stage. The
worst path after the tree (-18.7 ps) runs from a snoop filter bank's buffer
set register through its tag compare to ``sf.d_hit[4]``. The SRAM clock
leads after the tree range from 16.7 ps (``pat.beat0_table``) to 49.3 ps at
SS. The clock figures are placement estimates, not routed ones.

Not run: detailed routing, the ECO stage, GDS and sign-off of r19; the
session ended after global routing. Global routing is within the route
stage's 50 ps bar, so the next detailed route can start from this flow
without ROUTE_DIRTY.
