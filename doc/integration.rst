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

The views were written from run r18's final database (folder ``r18p``),
which is not signed off (see the README): a clock-to-output arc such as
``ddr_req_valid`` reads 484.7, 378.3 and 319.6 ps at SS, TT and FF at the
smallest load of the table. Views of a signed-off block replace them.

Clocks and resets
-----------------

``clk_core`` and ``clk_fabric`` enter on the south edge. The specification
gives the block's clock trees at most 350 ps of insertion delay and 80 ps of
skew on both clocks, so that the top can balance them with its neighbours.
The two clocks are asynchronous to each other. Measured on run r18's routed,
extracted database by ``flow/check_final.tcl`` (late arrivals from the clock
pin to every register clock pin, SRAM pins included), for balancing with the
neighbours' trees; ``clk_core`` still misses the specification at SS and TT:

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
     - 290.7
     - 361.2
     - 441.9
     - 151.3
   * - ``clk_core``
     - TT
     - 236.6
     - 293.9
     - 376.4
     - 139.8
   * - ``clk_core``
     - FF
     - 208.3
     - 258.8
     - 342.5
     - 134.2
   * - ``clk_fabric``
     - SS
     - 102.4
     - 108.2
     - 111.2
     - 8.8
   * - ``clk_fabric``
     - TT
     - 78.9
     - 82.7
     - 84.8
     - 5.9
   * - ``clk_fabric``
     - FF
     - 65.9
     - 68.8
     - 70.3
     - 4.4

Times in ps. Both resets are asynchronous at the pins and
synchronized inside.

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
BIConflict first, as CXL.mem requires.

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
corner. The sign-off command's port checks (clocks, sdc) judge the ports of
run r18 as listed in the README.

Each outbound credit counter is 8 bits wide, so no receiver may advertise more
than 255 credits. ``s2m_bisnp_credit`` has one bit per host, and each host's
snoop queue in the transaction layer is credited separately.

Power
-----

M8 and M9 belong to the chip's grid and cross the block. The block expects its
supplies on M9 at bump sites every 50 um for each rail, and its own grid
reaches down from M7. The static IR drop limit of 3% per rail is the block's
whole share, measured from those bump sites.

On run r18 the sign-off command read 72.2 mW at TT on the sustained workload
(the bench's activity at 850 MHz), of which the SRAM macros take 50.7 mW as
their Liberty views give it, the clock trees 5.7 mW and leakage 1.5 mW; SS
and FF power were not measured in that run, and leakage at SS is several
times that at TT. At that power the static drop from the bump sites was
1.63% on VDD (11.4 mV) and 1.37% on VSS (9.6 mV), about half of the block's
3% share.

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

The late kit update's ECO has not yet run on a closed block; what it will
change is given in the specification and in ``runs/eco_kit_update.rst``, and
this chapter will list it once it has run.
