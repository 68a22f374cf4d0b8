Frozen RTL through the flow
===========================

RTL of commit 96f3709 (the freeze), twelve threads for the back-end stages.
The constraints changed twice while the run was under way (``scan_en`` setup
to the shift mode, ``test_mode`` held low in the flow); neither line reaches a
cell before the chains are stitched, so the hashes of the stages up to repair
were rewritten by hand and those stages were not run again.

Synthesis gave 79,574 cells and 11,193 um2, so the core is 185.54 x 259.74 um
at 53.0%. Placement with the 95 ps margin gave +86.7 ps at SS with ideal
clocks (-138 ps before repair, where the acceptance-order RTL of r08 had
-346 ps), hold -0.2 ps at FF, 80,804 cells and 1.74% SLVT.

The chains stitched as 15 chains of 1,281 or 1,282 flops and one of 86. The
first tree stage stopped itself for time: its setup repair worked 16 minutes
on 99 endpoints without finishing a pass, so it was run again with setup
repair left out (``CTS_SETUP_REPAIR=0``).

.. code-block:: text

   clock gate clones 763, hold buffers 8,505 (HB1xp67 to HB4xp67 freed)
   slow  worst setup slack   -187.9 ps, total    -6252.5 ps
   fast  worst hold  slack    -13.2 ps, total      -27.3 ps

   clock      corner      min     mean      max     skew
   clk_core   slow     380.7    426.2    497.9    117.3
   clk_core   fast     218.0    242.5    298.7     80.7
   clk_fabric slow     168.1    172.6    175.0      6.9

The setup misses are clock gating checks on the enables of the M2S request
buffer's slot gates (``m2s_in.pool[0].entry[7].slot_gate.gate_clone_*/ENA``):
the enable comes from the stage C take, about 1.1 ns of logic, and the gates
see the clock some 60 ps before the flops that launch it. The remaining hold
misses are three BISnp output flops. The SRAM clock pins lead their feeding
flops by 24 to 48 ps at SS and 8 to 26 ps at FF; the SRAM pins are also the
earliest clock pins, which widens the slow-corner figure to 117 ps.

Global routing (M2 to M7, a quarter of each layer held back) found no
overflow, and the repair that followed added 948 cells. Setup repair was left
out here too (``CTS_SETUP_REPAIR=0``), and the stage went on to detailed
routing with ``ROUTE_DIRTY=1`` for this first pass.

.. code-block:: text

   global route overflow 0, after repair 0
   at global route
   slow  worst setup slack   -238.8 ps, total   -26699.8 ps
   fast  worst hold  slack    -86.2 ps, total    -2709.8 ps
   after repair
   slow  worst setup slack   -203.1 ps, total   -25477.7 ps
   fast  worst hold  slack      8.0 ps, total        0.0 ps

   Total          6090586       1692180           27.78%             0 /  0 /  0

The worst setup endpoints are again clock gating checks, now on the BI
tracker's host gate clones (``bi.host_gate.gate_clone_*/ENA``, -203 ps). A
cloned gate sits at its group of flops and is clocked at the leaf level
while the logic that computes its enable is clocked through the full tree, and
the enables come from stage C and the BIRsp match through 1 ns or more of
logic. Registering these enables, or clocking the gates from a level above
the leaves, are the two ways out; the RTL is frozen, so the second is next.

Detailed routing was running when the session ended; no routed database,
GDS or sign-off run of r09 exists yet.
