r20k: the late kit update by ECO on the signed-off block r20n
=============================================================

The late kit update (NAND4, NOR4 and the xp33 AOI and OAI cells banned in
every threshold voltage, M1 to M4 capacitance 10% higher in the placement
RC and in extraction) on a copy of r20n's final database, the block that
passed sign-off (``r20g_eco_rounds``). Build folder ``build/biau_eco``,
flow of commit d87bbd3 (the ECO scripts as of commit d193359), 14 threads.
The steps are those of the ``eco-final`` recipe of ``eco/eco.mk``, run one
by one with the same commands (start copy and rules, round ``eco1``: repair
session, whole route, extraction; round ``eco``: repair session, routing of
the changed nets, extraction; then ``flow/final.tcl``), since the block's
folder here was put together by hand from r20 and r20e and has no stage
hashes of its own for make to follow.

Rules check
-----------

``eco/rules.tcl`` wrote the update's rules and ``eco/check_rules.tcl`` held
them to the kit's: RULES PASS (M1 to M4 coupling and fringe entries at 1.1
times the kit's, 185 / 331 / 416 / 514 entries).

Round 1 (eco1): clock, skew, repairs, whole route
-------------------------------------------------

``eco/kit_update.tcl`` with ``ECO_IN=start ECO_OUT=eco1``. r20n extracted
with the update's rules, before any change:

.. code-block:: text

   before the update, at the new capacitance
   func  slow  worst setup slack    -12.1 ps, total      -14.8 ps
   func  slow  worst hold  slack     19.8 ps, total        0.0 ps
   func  fast  worst hold  slack     11.4 ps, total        0.0 ps
   shift slow  worst setup slack    707.6 ps, total        0.0 ps
   shift slow  worst hold  slack     32.5 ps, total        0.0 ps
   shift fast  worst hold  slack     12.0 ps, total        0.0 ps
   banned instances 0

The 10% more capacitance costs 24.8 ps of setup at SS (r20n at the kit's:
+12.7 ps). No banned instance is in the block (the flow bars every xp cell, and
the kit's NAND4 and NOR4 cells are all xp cells), so nothing was replaced. Then:

.. code-block:: text

   clock nets split: 4 buffers added; clock drivers resized: 14
   m2s_in.pool[0].count[3]   launches -12.1 ps, inputs 63.0 ps, clocked 337.5 ps; advanced 37.1 ps from clknet_0_clk_core_quadrant_2_regs (238.5 ps)
   sf.bank[1].snoop_bank.buffer_set[0]  launches -2.7 ps, clocked 367.6 ps: no earlier buffer of its branch is early enough
   pass 1: 1 register advanced, setup at SS -14.9 ps
   m2s_in.pool[0].count[0]   launches -14.9 ps, advanced 39.9 ps
   pass 2: 1 register advanced, setup at SS -11.5 ps
   atom_in.head_valid[0]     launches -11.5 ps, advanced 36.5 ps from clknet_2_1_0_clk_core_quadrant_2_regs (273.5 ps)
   m2s_in.pool[0].count[1]   launches  -5.3 ps, advanced 30.3 ps
   pass 3: 2 registers advanced, setup at SS -17.5 ps
   m2s_in.pool[0].count[2]   launches -17.5 ps, advanced 42.5 ps
   pass 4: 1 register advanced, setup at SS -7.1 ps
   after the replacements and repairs, functional mode, extracted parasitics and estimates on the changed nets
   func  slow  worst setup slack     10.5 ps, total        0.0 ps
   func  slow  worst hold  slack     19.8 ps, total        0.0 ps
   func  fast  worst hold  slack     12.1 ps, total        0.0 ps
   cells added 84, resized 76, moved 10, removed 0; nets whose pins changed 208

Of the 84 cells added, 75 are hold buffers (HB4xp67, which the update does
not ban), 4 split the two slow clock nets
``clknet_1_0__leaf_clk_core_quadrant_2`` and
``clknet_leaf_13_clk_core_quadrant_1``, and 5 are the skew buffers.

Whole route (``flow/route_eco.sh``, ``ECO_DETAIL_REROUTE=1``): every one of
86,104 nets routed again from its guides, 0 violations after seven
iterations (27,596 / 3,162 / 1,916 / 58 / 2 / 2 / 0), 44 min 47 s, peak
37.8 GB. The first attempt of this route was killed by the kernel for want
of memory seven minutes in, when a second whole sign-off run was started
beside it (a ``make -n signoff`` runs its recipe, since make runs a recipe
line that holds ``$(MAKE)`` even with ``-n``); the route was started again
from the same placed database.

Extracted with the update's rules (``eco/kit_finish.tcl``), the first round
ends at:

.. code-block:: text

   func  slow  worst setup slack     -0.7 ps, total       -0.7 ps
   func  slow  worst hold  slack      7.1 ps, total        0.0 ps
   func  fast  worst hold  slack      1.8 ps, total        0.0 ps
   shift slow  worst setup slack    707.3 ps, total        0.0 ps
   shift slow  worst hold  slack     26.8 ps, total        0.0 ps
   shift fast  worst hold  slack      1.8 ps, total        0.0 ps

The whole route gave back 11.2 ps of setup and 10.3 ps of hold at FF
against the repairs' estimate, as the block's first round did on r20
(``r20g_eco_rounds``).

Round 2 (eco): repairs on routed wires, changed nets only
---------------------------------------------------------

``eco/kit_update.tcl`` with ``ECO_IN=eco1 ECO_OUT=eco`` leaves the clock
alone and repairs on the first round's routed, extracted wires:

.. code-block:: text

   after the replacements and repairs, functional mode, extracted parasitics and estimates on the changed nets
   func  slow  worst setup slack     10.0 ps, total        0.0 ps
   func  slow  worst hold  slack     18.8 ps, total        0.0 ps
   func  fast  worst hold  slack     12.0 ps, total        0.0 ps
   cells added 45, resized 5, moved 1, removed 0; nets whose pins changed 94

Routing of the changed nets (``ECO_DETAIL_REROUTE=0``): the first attempt
stopped on a pin without an access point
(``m2s_in.pool[0].entry[5].value[18]$_DFF_P_/D``, DRT-1231, a flop that
this round did not touch) after about 18 minutes; ``route_eco.sh`` freed
that pin's net (``net12401``) and the second attempt routed to 0
violations in 23 minutes, peak 37.9 GB. Extracted:

.. code-block:: text

   after the update
   func  slow  worst setup slack      9.8 ps, total        0.0 ps
   func  slow  worst hold  slack     18.6 ps, total        0.0 ps
   func  fast  worst hold  slack     12.0 ps, total        0.0 ps
   shift slow  worst setup slack    707.3 ps, total        0.0 ps
   shift slow  worst hold  slack     32.5 ps, total        0.0 ps
   shift fast  worst hold  slack     12.0 ps, total        0.0 ps
   banned instances 0

As on the block, the second round's estimate held once routed (10.0 to 9.8
ps). ``flow/final.tcl``: 84,232 cells, 2,929 SLVT (3.5%), 10 macros, 9,243
taps, 561,558 filler cells, GDS 159.4 MB, router violations 0.

Both rounds' cells (129 added, 81 resized, 11 moved, none removed, none
replaced) are in ``runs/r20k_eco_cells.txt``, copied from the rounds'
``eco1_cells.rpt`` and ``eco_cells.rpt``, which ``eco/kit_update.tcl`` wrote.

Own checks
----------

The commands of ``make eco-check``, run one by one on the folder:

- ``tests/eco/run.sh``: ECO TESTS PASS (the rules check passes on the
  generated rules and fails on each wrong file; the replacement table passes
  and fails on a wrong gate and on a missing entry).
- ``eco/check_rules.tcl``: RULES PASS.
- ``eco/check_eco.tcl``: no banned cell among 655,043 instances, all ten
  macros where the start had them (eco all checks met).
- ``flow/check_final.tcl`` at the new capacitance: 2 checks missed, the
  clock tree of clk_core at SS.

.. code-block:: text

   clock      corner    sinks     min    mean     max    skew    (r20n at the kit's capacitance)
   clk_core   slow      19244   286.0   349.2   386.1   100.1    378.5   92.9
   clk_core   typical   19244   236.3   281.6   312.8    76.5    304.8   71.9
   clk_core   fast      19244   210.3   245.7   273.9    63.5    265.2   60.6
   clk_fabric slow         88   100.8   110.3   115.1    14.3    114.1   13.8
   SRAM leads: every macro ahead of its feeding flops; pat.beat0_table 3.8 ps at SS (3.1 at FF), the others 28.9 ps and more
   SLVT 3.48% of cells (limit 28%)

The new capacitance adds 7.6 ps to the latest sink at SS and 7.2 ps of
skew; the five advanced registers are not the earliest sinks here (their
new arrivals lie near 300 ps).

Sign-off of the ECO
-------------------

``signoff run signoff/biau_eco.toml -j 12 --out build/signoff/biau_eco``,
started at commit d3003c5 with the pending rows of r18k still in place:

.. code-block:: text

   SIGNOFF FAIL biau_eco (not signed off): 26 passed; failed: frozen, slack, clocks, electrical, record
   FAIL  frozen      clock_tree: 42 changes (the except list still named r18k's registers)
   FAIL  slack, clocks, electrical: only 'nothing fails under the pending row biau_eco:...: remove the row'
   FAIL  record      setup_slack_ns 0.009821 against r18k's recorded -0.040947; wire_length_um 964,381 against 1,007,300
   setup/func/SS  +9.8 ps   conflict.valid[0]$_SDFFE_PN0P_/QN to sf.bank[1].snoop_bank.ram.high_half/wd_in[103]
   hold/func/SS  +20.9 ps   scan_in[3] to conflict.entry[4].line_value[33]$_DFF_P_/SI
   hold/func/FF  +12.0 ps   pat.entry[14][2]$_DFFE_PP_/QN to pat.entry[31][3]$_DFFE_PP_/SI
   setup/func/TT +149.8 ps, FF +218.3 ps; shift setup SS +633.1 ps
   clocks        slew 58.6 ps at TT (at most 60), 0 of 19,322 pins over; port skew clk_core 42.4 ps at SS (at most 58.8)
   electrical    slew 287.9 ps at SS (at most 320), capacitance 19.5 fF (at most 23.0), 0 pins over
   ir            VDD 1.55%, VSS 1.30%;  power 72.68 mW at TT;  routing 0 violations of 86,819 nets; drc and lvs pass

Worst setup path at SS (excerpt of ``timing/func/SS/setup.rpt``): the
launch clock through the H's quadrant 2 arm and a split leaf, the
conflict match's XNOR and OR tree, and the write data fan-out to the snoop
filter's bank 1 macro, clocked from quadrant 3:

.. code-block:: text

     0.2496 ^ clkbuf_0_clk_core_quadrant_2_regs/Y (BUFx12_ASAP7_75t_SL)
     0.3314 ^ clknet_2_1_0_clk_core_quadrant_2_regs_split_1_buffer19084/Y (BUFx12f_ASAP7_75t_SL)
     0.3689 ^ conflict.valid[0]$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_SL)
     0.4302 v conflict.valid[0]$_SDFFE_PN0P_/QN
     ... 12 cells of the conflict match ...
     1.1423 v place8650/Y (BUFx24_ASAP7_75t_SL)       fan-out 23, 47.4 fF
     1.2647 v place8649/Y (BUFx24_ASAP7_75t_SL)
     1.3544 v sf.bank[1].snoop_bank.ram.high_half/wd_in[103] (fakeram_256x128)
     1.4400 ^ sf.bank[1].snoop_bank.ram.high_half/clk, required 1.3642
     slack 0.0098

The except list of ``[frozen]`` in ``signoff/biau_eco.toml`` was then set
to this run's clock-tree changes (the five advanced registers and their
buffers, the four split buffers and the 20 sinks moved to them, and 14
resized clock gates; flops that only changed their threshold voltage are
not changes to the frozen check), and the three pending rows were removed.
``--only frozen`` (out ``build/signoff/eco_frozen``) then passed 9 of 9.
The list names this run's cells: an ECO that makes other clock-tree changes
(a rebuilt block, for one) fails ``frozen`` until the list is renewed.

``signoff run signoff/biau_eco.toml -j 12 --record --out
build/signoff/biau_eco`` at commit 7405522 (the except list and pending
rows above), 33 minutes:

.. code-block:: text

   SIGNOFF PASS biau_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

with the same figures as the first run (the database is the same);
``runs/signoff.csv`` holds them under ``biau_eco`` (commit 050148d).

Views and timing table
----------------------

The commands of ``make eco-views`` wrote the ECO's views into
``build/views_eco`` (one openroad session per corner, extracted with the
update's rules; GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
corner, SDC for each mode; not committed), and ``make eco-table``'s command
wrote ``runs/eco_timing.rst`` (closed block r20n at the kit's and at the new
capacitance, and r20k). In the functional mode its r20k figures equal the
sign-off's worst setup and hold at each corner (to 0.1 ps). In the shift
mode they differ: setup at SS 707.3 ps in the table against sign-off's
633.1 ps (the register bridge's max-delay path from
``csr_bridge.held_select[1]``), and hold at SS 32.5 ps against 20.9 ps
(``scan_in[3]`` to a scan flop); hold at FF agrees (12.0 ps). The table's
session reads the project's shift constraints, sign-off its own
configuration of the mode; the difference is not traced further.
