Chiffchaff-BIAU specification
=============================

The back-invalidate atomic unit (``biau``) sits between the CXL transaction
layer and the front end of one DDR5 channel controller in a four-headed CXL
Type-3 memory expander. Four hosts share the channel's memory. The unit orders
every host request and every PCIe AtomicOp against the lines in flight, tracks
in a snoop filter which hosts hold each line, back-invalidates the holders
before an atomic, an ownership read or an eviction, and performs each atomic as
a DDR read, a 16-byte ALU operation and a byte-masked DDR write. The expander
has four instances, one per channel.

The block is hardened flat as one level, ``biau``, on ASAP7 at 850 MHz. What is
seen at its ports and registers is given in the interface chapter, which is
binding for verification. This chapter gives the structure, clocking, sizes and
floorplan.

.. toctree::

   interface
   pipeline
   atomic
   models
   verification
   integration
   design_review

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
     - storage
   * - input queues
     - ``biau_m2s_in``, ``biau_atom_in``
     - M2S request, release and BIRsp buffers with their credits, atomic
       request buffer and format checks
     - flops
   * - conflict table
     - ``biau_conflict``
     - ``PENDING_ENTRIES`` line entries, one-cycle match, allocation and
       retirement
     - flops
   * - snoop filter
     - ``biau_sf``, ``biau_sf_bank`` (4)
     - lookup and update pipeline, write buffers, replacement, clear after
       reset
     - 8 fakeram_256x128
   * - back-invalidate tracker
     - ``biau_bi``
     - per-host BISnp queues and credits, BIRsp matching, outstanding masks
     - flops
   * - pending atomic table
     - ``biau_pat``
     - operands, requester and tag of up to 64 atomics, free list
     - 2 fakeram7_64x256
   * - atomic ALU
     - ``biau_alu``
     - lane select, FetchAdd, Swap, CAS, merge, byte mask, old value
     - flops
   * - east arbiter
     - ``biau_east``
     - DDR request arbitration and credits, read data buffer, write data
     - flops
   * - completion
     - ``biau_cpl``
     - completion queue to the atomic completion port
     - flops
   * - registers
     - ``biau_csr``, ``biau_csr_bridge``
     - AHB-Lite slave on ``clk_fabric``, bridge to the ``clk_core`` registers
       and counters
     - flops
   * - wrappers
     - ``biau_sram_sf``, ``biau_sram_pat``, ``biau_clock_gate``, ``biau_sync``
     - SRAM, clock gate and synchronizer wrappers
     - kit cells

The sizing parameter is ``PENDING_ENTRIES``, the number of conflict table
entries. It also sets the depth of each host's BISnp queue. Its range is 24 to
48, and values below 26 cannot meet the atomic throughput target (see
Throughput).

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - organization
   * - snoop filter
     - fakeram_256x128
     - 8
     - four banks of two macros, one 256-bit row per set, 8 ways of 32 bits
       (tag 24, presence 4, state 2, reserved 2)
   * - pending atomic table
     - fakeram7_64x256
     - 2
     - one 512-bit entry per atomic, beat 0 in one macro and beat 1 in the
       other

The macros have no write mask, so every snoop filter update writes the whole
row, merged from the row read for that request. Their Liberty views are
typical only (218 ps clock to output, 50 ps setup and hold), so timing derates
them by 10%. Figures that depend on these views are estimates. fakeram7_64x256
ships only an empty stub and the kit's fakeram_256x128 model ORs writes into
the array, so the project keeps its own behavioural model of each in
``models/``. Neither macro is scanned.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - SDC period
     - setup uncertainty
     - hold uncertainty
     - domain
   * - ``clk_core``
     - 850 MHz
     - 1176 ps
     - 35 ps
     - 8 ps
     - data path, SRAMs, core registers
   * - ``clk_fabric``
     - 400 MHz
     - 2500 ps
     - 75 ps
     - 8 ps
     - AHB-Lite slave and fabric registers

The clocks are asynchronous. The only crossing is the register bridge, a
request and acknowledge handshake through two-flop synchronizers with data held
stable while the request is up, and the reset state of each domain, which is
synchronized into the other. Each domain has a two-flop reset synchronizer with
asynchronous assertion, and the raw reset reaches nothing else. All other flops
have a synchronous reset, because ASAP7 scan flops have no asynchronous reset.

In the scan shift mode (``shift``) both clocks run at 10 ns, with ``scan_en``
and ``test_mode`` high. Register groups that share an enable are clocked
through ``biau_clock_gate`` (the kit's integrated clock gate), whose test
enable is ``scan_en``.

Clock tree
~~~~~~~~~~

Each clock enters at the middle of the south edge and has at most 350 ps of
insertion delay and 80 ps of skew at the slow corner, SRAM clock pins
included, so the limits hold at every corner. For ``clk_core`` the insertion
delay is budgeted by segment at the slow corner as follows.

.. list-table::
   :header-rows: 1

   * - segment
     - budget (ps)
     - structure
   * - port to root
     - 60
     - trunk of about 130 um up the channel of the eastern snoop filter pair
       to the logic band's middle
   * - root to clock gate
     - 150
     - balanced buffer tree on M5 to M7 to the gates and to the leaf buffers
       of the ungated registers
   * - clock gate
     - 40
     - SLVT ICGx4, CLK to GCLK
   * - gate to flop
     - 60
     - a clone drives its flops directly when they lie within 30 um, else
       through one buffer
   * - margin
     - 40
     - wire coupling and the ungated branches' delay buffers
   * - total
     - 350
     -

Each gate is cloned so that a clone drives at most 24 flops whose clock pins
lie within 80 um (half perimeter of their box; a part of three flops or fewer
may spread further), and the clones stand at the centres of their flops. An SRAM clock pin hangs on the tap of the register
tree whose arrival comes nearest to 40 ps before the mean arrival at its
feeding flops. ``clk_fabric`` clocks 88 flops beside the AHB pins and needs no
trunk.

Test
----

Every flop except the two reset synchronizers' is scanned. There are 16 chains,
15 on ``clk_core`` and one on ``clk_fabric``, stitched by placement. No chain
crosses a clock domain or ends on a synchronizer's first stage. The scan ports
stand in the RTL with ``scan_out`` tied low, and the flow inserts the chains.

Throughput
----------

The host request pipeline accepts one request per cycle while successive
requests go to different banks, because each bank does one lookup per cycle and
defers its update to a write buffer. An atomic uses two beats of the DDR
request channel (its read and its write), so atomics run at one per two cycles
at most. An atomic holds its pending entry for about the DDR read latency plus
eight cycles. At one atomic per two cycles, (latency + 8) / 2 entries are busy,
which is 24 at the workload's 40-cycle latency, plus the entries of atomics
that have entered stage C but not yet issued their read. At least 26 entries
are therefore needed.

Size
----

The first estimate was about 50,000 placed cells. The first synthesis showed
that a pending entry costs about 800 cells rather than 190, because each entry
holds the line address, the header fields of a waiting request, its snoop
filter way and generation, and feeds a 34-bit comparator and the victim logic.
At the 26 entries that the atomic throughput needs, the planned size is
therefore about 80,000 synthesized cells. The ceiling stays at 100,000 cells,
twice the first estimate.

Timing budgets
--------------

A ``clk_core`` cycle holds 1176 ps at the slow corner (SS, 0.63 V, 100 C), less
35 ps of uncertainty and 5% on-chip variation on both launch and capture. Stage
L spends about 240 ps of it on the SRAM access after the 10% derate, which
leaves the 8-way tag compare and little else for that stage. The port budgets
are 420 ps for M2S and BI, 450 ps for DDR, 600 ps for the atomic channels and
1.1 ns for AHB-Lite, measured from the mean clock arrival at the port
registers. Setup slack at the slow corner is kept at about 95 ps (8% of the
period) at sign-off, so that the late kit update's 10% more M1 to M4
capacitance and its cell replacements can be absorbed by ECO.

The macros' inputs need 55 ps of hold at every corner after the derate,
against about 45 ps of clock to output from a flop. The SRAM clock pins are
therefore clocked about 40 ps ahead of the flops that feed them, within the
80 ps skew limit, and the remaining hold buffers are counted in the size.

Floorplan
---------

The die is a rectangle 1.4 times as tall as it is wide, with its long edges
west and east. Utilization is the synthesized standard-cell area plus the
macro area, over the core area, and is 53% at the start. The ten macros take
14,348 um2 (8 x 16.72 x 84.0 um and 2 x 33.25 x 46.8 um). At 26 pending
entries synthesis gives 11,190 um2 of standard cells, so the core is

.. math::

   A_{core} = \frac{11\,190 + 14\,348}{0.53} = 48\,185\ \mu m^2,
   \qquad w = \sqrt{A_{core} / 1.4} = 185.5\ \mu m,
   \qquad h = 1.4\,w = 259.7\ \mu m.

The flow computes the core from the synthesized netlist in the same way and
rounds it to the row and track grid (185.54 x 259.74 um). The outline is fixed
when the RTL is frozen.

The snoop filter macros stand in two rows of four, along the north and south
edges of the core. Each bank's pair is mirrored (the west macro of a pair is
flipped, MY) so that both macros' M4 pins face the channel between them, where
the bank's lookup and update logic is placed. The two table macros stand in
the east column, one at the north edge and one at the south edge, with their
pins facing west towards the ALU and the east arbiter. Every macro has a 2.16
um halo, and no row enters it.

.. code-block:: text

               north
     +----+--------------------------+---------+
     |    | SF bank 0  | SF bank 1   |  PAT 0  |
     | W  |--------------------------|  ALU    | E
     | in |  conflict, BI tracker,   |  east   | DDR
     | out|  request pipeline        | arbiter | pins
     |    |--------------------------|  PAT 1  |
     |    | SF bank 2  | SF bank 3   |         |
     +----+--- AHB, registers, clocks, test ---+
               south

The west band holds the input queues, credit logic and the BISnp and
completion outputs. The conflict table lies between that band and the snoop
filter. Each bank's two macros are mirrored so that their M4 pins face a
shared channel that holds the bank's lookup and update logic. The pending
atomic table's macros stand near the east edge with their pins facing the ALU
and east arbiter. The registers, the bridge and the clock, reset and test pins
are on the south edge, where the clock roots enter.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layers
   * - west
     - M2S request and BIRsp, S2M BISnp, atomic request and completion (814)
     - M4, M6
   * - east
     - DDR request, read data and write data (1,228)
     - M4, M6
   * - south
     - AHB-Lite, clocks, resets, scan and test (124)
     - M5

On the south edge the scan and test pins take the western half, the clocks
and resets stand in a 6 um span at the middle (``clk_core`` 96.5 um from the
die's west edge), and the AHB-Lite pins take the eastern half.

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps that reach the macros' M4
power pins, and M7 straps. M8 and M9 carry the chip's grid across the block
and are fed at bump sites on M9, every 50 um for each rail. Signals use M1 to
M7. Static IR drop is at most 3% of the supply on each rail, with 2.5 mW for
each fakeram_256x128 and 3 mW for each fakeram7_64x256. The block is one
level, so the whole 3% is its own.
