Integration notes
=================

These notes are for the expander's top level, which places four ``biau``
instances, one per DDR5 channel.

Instances
---------

The expander places four ``biau`` instances, one per DDR5 channel, each with
its own ``clk_core`` and ``clk_fabric`` trees, resets and scan chains. The
instances share nothing inside the block; their outline, pins and macros are
identical, so one set of views serves all four.

Views
-----

``make views`` writes the hand-off views of the final database into
``build/views`` (they are built, never committed): the GDS, a LEF abstract
(``write_abstract_lef -bloat_occupied_layers``), a Liberty timing model for
each of the slow, typical and fast corners, the final netlist without filler
and taps, SPEF for each corner, and the SDC of each mode. Each Liberty model
is written in an openroad session of its own with only that corner's
libraries loaded, so that the fast view never carries the slow clock to
output, and from the functional constraints with ``set_driving_cell`` left
out, since ``write_timing_model`` would count the clock port's driving cell
into every arc. The SRAM macros have typical views only, which serve every
corner. One set of extraction rules serves the three corners, so the three
SPEF files are the same extraction.

``make eco-views`` writes the same views of the late kit update's ECO
database into ``build/views_eco``, extracted with the update's rules (M1 to
M4 capacitance 1.1 times the kit's, ``VIEW_RULES``).

The block's views were last written from run r23d's final database, the
block of the current RTL (``make views`` at commit 70d1bb4), and the kit
update ECO's views from its ECO, run r23k (``make eco-views``). The LEF,
Liberty, netlist and SDC files of each are saved in ``runs/db/views`` and
``runs/db/views_eco``; the SPEF and GDS are not.

Clocks and resets
-----------------

``clk_core`` and ``clk_fabric`` enter on the south edge. The specification
gives the block's clock trees at most 350 ps of insertion delay and 80 ps of
skew on both clocks, so that the top can balance them with its neighbours.
The two clocks are asynchronous to each other. Measured by
``flow/check_final.tcl`` (late arrivals from the clock pin to every register
clock pin, SRAM pins included) on run r23d's final database, the block of
the current RTL, for balancing with the neighbours' trees; ``clk_core``
misses the specification at SS (insertion and skew) and at TT (skew):

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - earliest
     - mean
     - latest
     - skew
   * - ``clk_core``
     - SS
     - 278.0
     - 331.1
     - 371.7
     - 93.7
   * - ``clk_core``
     - TT
     - 224.1
     - 267.7
     - 306.6
     - 82.6
   * - ``clk_core``
     - FF
     - 195.3
     - 234.4
     - 273.4
     - 78.1
   * - ``clk_fabric``
     - SS
     - 110.4
     - 115.7
     - 123.3
     - 12.9
   * - ``clk_fabric``
     - TT
     - 84.1
     - 88.5
     - 95.0
     - 10.9
   * - ``clk_fabric``
     - FF
     - 69.6
     - 73.5
     - 79.2
     - 9.6

Times in ps. The mean arrival at a port's registers, which the port budgets
count from, is what the top balances against; the sign-off command read a
port skew of 27.9 ps at SS for ``clk_core`` (limit 58.8) on r23d. The ECO
section gives the late kit update's figures.

Both resets are asynchronous at the pins and synchronized inside.

A reset of ``clk_core`` alone drops every pending line and the whole snoop
filter. The expander's reset flow must have every host write back and
invalidate its lines of the channel before ``core_rst_n`` is asserted, and
must reset the transaction layer's and the DDR front end's interfaces to the
unit with the same reset, so that credits and transfers in flight are
discarded on both sides. After the reset the unit clears its snoop filter for
256 cycles and then returns its initial credits. ``fabric_rst_n`` may be
asserted alone at any time and leaves traffic running. The AHB-Lite slave leaves
reset at the second rising edge of ``clk_fabric`` after ``fabric_rst_n`` rises,
so the fabric's master must not sample an address phase to the block before the
third edge.

Coherence partners
------------------

The DDR front end answers each BIConflict that the block sends east with a
BIConflictAck to the requesting host, after it has sent the completions of
every earlier request of that host to the same line. It keeps the order of
requests to one line, as the block relies on. The hosts' transaction layers
answer a BISnpInv of a dirty line only after the front end has completed the
writeback, and a host whose own read of the line is still open sends
BIConflict first, as CXL.mem requires. A transaction layer holds back a
release of a line only while its host's own shared or ownership read of that
line is outstanding, never for an uncached read, so that a dirty line is
written back in answer to a BISnpInv also while the host's own MemRd of it is
open. A host sends no shared or ownership read of a line that it holds dirty.

Ports
-----

Every port is registered inside the block except ``atom_cpl_ready``, which
also enables the completion output register. Pins of each interface are
grouped in bit order: the CXL side on the west edge, the DDR front end on the
east edge, and AHB-Lite, clocks, resets and test on the south edge. West and
east pins are on M4 and M6, south pins on M5. The pins stand at these places
(distances from the die's south-west corner, die 194.184 x 268.380 um):

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span
   * - west
     - atomic request, M2S request, BIRsp, BISnp, atomic completion, north to
       south (814)
     - y = 4.6 to 263.7 um
   * - east
     - DDR read data, request, write data, north to south (1,228)
     - y = 66.2 to 213.0 um, between the two table macros
   * - south
     - ``scan_in``, ``scan_en``, ``test_mode``, ``scan_out`` (34)
     - x = 6.9 to 91.5 um
   * - south
     - ``core_rst_n``, ``clk_core``, ``clk_fabric``, ``fabric_rst_n``
     - x = 95.3 to 98.9 um, ``clk_core`` at 96.5 um
   * - south
     - AHB-Lite (86)
     - x = 101.1 to 188.8 um

The pins are frozen once the block is signed off, and the late kit update's
ECO keeps them.

Port timing: every port is budgeted against the mean clock arrival at its
port registers, 420 ps for the M2S and BI channels, 450 ps for the DDR front
end, 600 ps for the atomic channels and 1.1 ns for AHB-Lite (the
specification's timing budgets). The functional SDC of the views carries
these budgets as input and output delays, with a BUFx2 driver on each input
and 4 fF on each output; the Liberty models give the block's own arcs at each
corner. The sign-off command's port checks (clocks, sdc, constrained) pass
on run r23d and on its kit update ECO r23k, as listed in the README.

Each outbound credit counter is 8 bits wide, so no receiver may advertise more
than 255 credits. ``s2m_bisnp_credit`` has one bit per host, and each host's
snoop queue in the transaction layer is credited separately.

Power
-----

M8 and M9 belong to the chip's grid and cross the block. The block expects its
supplies on M9 at bump sites every 50 um for each rail, and its own grid
reaches down from M7. The static IR drop limit of 3% per rail is the block's
whole share, measured from those bump sites.

On run r23d (the block of the current RTL) the sign-off command read 72.79 mW at TT
on the sustained workload (static IR drop VDD 1.52%, VSS 1.32%). On run r20n (the block
before the mends) it read 72.3 mW at TT on
the sustained workload (the bench's activity at 850 MHz; static IR drop VDD
1.54%, VSS 1.30%). The same check at the other corners
(``signoff/biau_power.toml``, ``--only power`` with ``-D power_corner=SS`` and
``FF``, on r20n's final database; each run's verdict is PARTIAL, since it
runs only the power check):

.. list-table:: power on the sustained workload, mW (run r20n)
   :header-rows: 1

   * - corner
     - total
     - SRAM macros
     - clock
     - leakage
   * - SS
     - 70.1
     - 50.6
     - 5.2
     - 3.0
   * - TT
     - 72.3
     - 50.6
     - 5.6
     - 1.5
   * - FF
     - 79.2
     - 50.6
     - 7.7
     - 1.4

The SRAM macros' views are typical only, so their share is the same at each
corner. The leakage at FF is read as the kit's FF Liberty views give it. At
the typical power the static drop from the bump sites was 1.54% on VDD and
1.30% on VSS (run r20n), about half of the block's 3% share.

Test
----

The block has 16 scan chains (15 on ``clk_core`` and one on ``clk_fabric``),
shifted at 10 ns with ``scan_en`` and ``test_mode`` high. ``scan_out`` is low
in functional operation. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The
kit's scan flop has only an inverted output, so a bit may be inverted at a
flop; the flow's scan order file (``scan_chains.order``, written with the
layout) lists each chain's flops in order with that inversion, and
``tests/scan/run.sh`` shifts patterns through all 16 chains of the final
netlist by it. The four reset-synchronizer flops are not scanned.

ECO
---

The late kit update (NAND4, NOR4 and the xp33 AOI and OAI cells banned,
M1 to M4 capacitance 10% higher) was applied by ECO to a copy of run r23d's
final database, the block of the current RTL (run r23k,
``runs/r23k_kit_eco.rst``), and signed off against the block's limits.
The block had no banned cell, so nothing was replaced. The ECO ran in two
rounds. The first gave four slow clock nets a clone of their driver,
resized two clock buffers and twelve clock gates, repaired setup and hold
by sizing and buffering, and routed every net again from its guides. The
second left the clock alone, repaired on the first round's routed and
extracted wires, and routed only the 90 nets it changed. In all 312 cells
were added (306 of them hold buffers), 36 resized and 12 moved, none
removed (``eco1_cells.rpt`` and ``eco_cells.rpt`` in ``runs/db/biau_eco`` list each).
Outline, pins, ports, logic, macros and the M8 and M9 grid are unchanged.
The ECO's views differ from the block's in their timing (new capacitance)
and in the clock arrivals; the interface is the same. The ECO's clock
insertion delay at the new capacitance is 366.8 ps at SS, 300.3 at TT and
267.3 at FF for clk_core (skew 88.0, 73.9 and 69.2 ps), and 123.9, 95.4 and
79.6 ps for clk_fabric.
