# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![frozen RTL after the first detailed routing iteration, cells coloured by unit, macros dark](doc/images/route_r12.png)

The picture shows the frozen RTL after the first detailed routing iteration in
run r12 (`flow/picture.tcl` on its route database): the snoop filter's
mirrored macro pairs north and south with the bank logic (green) in their
channels, the conflict table (orange) in the middle, the M2S input buffers
(blue) and the atomic input (light blue) on the west side, the BI tracker
(red), and the pending atomic table (purple), ALU (brown) and east arbiter
(pink) beside the table macros on the east side. Clock, hold and repair
buffers are grey. The router's 28,160 violations lie all over the logic
between the macro rows (runs/r12).

**Status: RTL frozen at commit 96f3709. Not signed off.** Run r12 (placement
of r11, flow of commit 5ad063b; scan chains and later stages with the flow of
commit 7267264) stitched the chains with each clock gate's flops kept
together, built the clock trees with 1,957 hold buffers (r10: 7,680), and
routed globally without overflow: -97.4 ps setup at SS and -7.3 ps hold at FF
with global-route parasitics, before any setup repair. Its detailed routing
was run for the router's first iteration only (`ROUTE_END_ITER=0`, 66 minutes
on 14 threads) and left 28,160 violations; with extracted parasitics that
database has -88.1 ps setup at SS and -8.8 ps hold at FF. The router's
second iteration runs about 3.4 times slower than its first, so routing to
the end does not fit a session as the flow stands. The ECO stage's repair on
those parasitics took setup to -6.0 ps (one gating check of an M2S slot gate
left; 155 cells resized, 3 hold buffers), figures before its router had
routed the changed nets again; the router was still running when the
session landed, so the ECO's extracted figures, the GDS and the whole
sign-off of the frozen RTL's layout are not done. Figures come from the runs named in
each row; `runs/table.rst` lists every run. The whole sign-off command has run
once, on the unrouted clock-tree database of the RTL before the last timing
fix (run r08); its findings are in the open list below.

## RTL freeze and outline

The RTL is frozen at commit 96f3709 (`rtl/`, `models/`, `PENDING_ENTRIES` = 26).
Its synthesized netlist has 79,574 cells and 11,193.2 um2 of standard cells,
and the ten macros take 14,348.0 um2. At 53% utilization and 1.4:1 this gives
the outline used from now on:

| item | value |
|---|---|
| core | 185.544 x 259.740 um (48,193.2 um2), aspect 1.400, utilization 53.0% |
| die | 194.184 x 268.380 um (52,115.1 um2), 4.32 um from core to die edge |
| power feed | bumps on M9 every 50 um for each rail (`[power]` in `signoff/biau.toml`) |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | placed, ideal clocks: +48.6 ps at SS (r11); after the tree: -41.9 ps; after global routing and hold repair (no setup repair): -97.4 ps at SS, TNS -36.8 ns, worst `sf.d_hit[2]` behind weak drivers on long wires; routed (first router iteration only), extracted: -88.1 ps | r12 |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met after global routing (+849.5 ps on the path group) | r12 |
| hold | 8 ps uncertainty, at FF too | after global routing and repair: -7.3 ps at FF, TNS -19 ps (465 hold buffers at placement, 1,957 at the tree, 173 after global routing); routed, extracted: -8.8 ps | r12 |
| host throughput | at most 1.0 cycle per request | 1.00 | bench, workload |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 | bench, workload |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | bench, workload |
| coverage | 90% of lines and branches | 100% and 100% | bench |
| mutants | 85% and 70% caught | 27 of 30, 19 of 20 | bench |
| size | about 50,000 cells (ceiling 100,000) | 79,574 synthesized; 82,959 placed (r11) and about 87,800 after global routing (taps aside) | r12 |
| SLVT share | at most 28% of cells | 2.88% placed | r11 |
| outline | rectangle 1.4:1, 53% utilization | core 185.54 x 259.74 um, 1.400, 53.0% | r09 |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | r09 |
| banned cells (late kit update) | none | 0 NAND4, NOR4, xp33 AOI or OAI placed | r11 |
| clock tree | insertion at most 350 ps, skew 80 ps, SRAM pins included | routed (first router iteration), extracted, report_clock_latency: clk_core 313.7 to 462.8 ps at SS (149.0, the earliest an SRAM clock pin) and 203.5 to 301.7 ps at FF (98.2); after the tree, placement parasitics: clk_core at SS (late arrivals, flops and SRAM clock pins): 379.5 to 484.6 ps, skew 105.1; report_clock_latency at SS: 333.4 to 484.6 ps (151.1); at FF 218.0 to 277.1 ps (59.1); clk_fabric 163.7 to 171.5 ps at SS; placement parasitics | r12 |
| SRAM clock lead | about 40 ps ahead of the feeding flops | 7.1 to 49.2 ps at SS, 2.4 to 27.7 ps at FF | r12 |
| global routing | no overflow before detailed routing | 0 overflow, 32.9% of the resources left after the layer adjustment, 1,221,214 um | r12 |
| port budgets | 420 / 450 / 600 / 1100 ps | constrained; the early sign-off check passes on r10's placement | r10 |
| IR drop | at most 3% per rail, fed at M9 bumps | not run on a routed database | |
| routing, DRC, LVS | clean | first router iteration only: 28,160 violations (the same in two earlier starts), M2 15,323 and M3 6,632, spread over all the logic between the macro rows; check_antennas 0; DRC and LVS not run on a routed database | r12 |

## What is closed and what is open

Closed: the specification (`doc/`), with the six cases of the second reading
of the plan settled (design review R16 to R21); the protocol models
(`make model`); the RTL, frozen at 96f3709; the self-checking testbench (twelve
runs, coverage 100% of lines and branches, four surviving mutants explained in
the verification chapter); the constraints of both modes; the flow through
placement, scan stitching and clock trees; the own checks that `make signoff`
runs after the sign-off command (`make xprop`, `make scan-shift`,
`make check-final`, `make check-floorplan`). Each has a planted bad input
under `[[fault]]` in `signoff/biau.toml`. The sign-off's one whole run caught
three of them (four-state, floorplan, scan shift); the outline and SLVT faults
were mended after that run found their clean runs without a database, and have
been seen to fail only when run by hand (`tests/cases/`). The clock part of
`make check-final` has no planted fault, since it misses on the design itself.

Open, each with its figure in `signoff/pending` where it is a miss:

- Detailed routing to the end, the ECO, the GDS and the whole sign-off run on
  the frozen RTL's layout. The router's first iteration takes 62 to 70
  minutes on 12 to 14 threads and leaves 28,160 violations on r12 (34,027 on
  r10), most of them on M2 and M3; its second ran about 3.4 times slower over
  its first fifth (runs/r12). Until that is cured, a whole pass within one
  session routes with `ROUTE_END_ITER=0` (the first iteration only) and goes
  on dirty. The ECO stage (`flow/eco.tcl`) ran its repairs on r12's routed
  database (setup -88.1 to -6.0 ps before re-routing); its router then worked
  over the whole dirty database, about three times slower than the route
  stage's first iteration, and had not finished when the session landed. On
  a dirty database the setup repair belongs in the global route stage, ahead
  of the only routing (runs/r12); the stage now runs it (commit after r12,
  not yet run in the stage itself).
- Setup: -97.4 ps at SS after global routing on r12, before any setup repair,
  and -88.1 ps extracted after the first router iteration. A probe of
  setup repair on r12's global route database reached -20.6 ps in ten and a
  half minutes (400 cells resized, 7 buffers), leaving four gating checks of
  M2S slot gates; the ECO stage now runs that repair at any negative slack,
  and on r12's routed database it reached -6.0 ps (before re-routing), one
  slot gate's gating check left.
  r10's repair stalled because the ideal-clock latency on the gate clock pins
  had reached the gated flops, which r11 fixed.
- Clock trees: 484.6 ps of insertion delay and 105.1 ps of skew at SS (r12)
  against 350 and 80. The gated branches are the long ones: port and the tree
  builder's two root repeaters take 106 ps, then five tree levels, delay
  buffers, the gate clone and two buffer levels below each clone; the ungated
  register tree gets five delay buffers to match. Two probes (no tree below
  the gates; BUFx16f and BUFx24 tree buffers) made it worse (runs/r12).
- The whole sign-off on the unrouted database of r08 (previous RTL) passed
  design, bench, coverage, mutants, size, placement, grid, macros, equivalence,
  gate-level simulation and DRC. It failed structure and crossings for want of
  entries, which the configuration now has (not yet run again), and rtl (269
  RTL registers without a partner) on a netlist made from the RTL before the
  freeze, the cause that the command's help names first; it could not time,
  route-check or power an unrouted database.
- The four reset-synchronizer flops have no scan twin in the kit and are not
  scanned.
- The plan's 50,000 cells are missed at every allowed `PENDING_ENTRIES`;
  26 is the smallest that meets the atomic target (r01).
- The late kit update by ECO.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks; synthesis, floorplan, pins,
macros, power grid, scan flops and global placement; the floorplan check; and
the sign-off command's early constraint check on the placed database. It took
38.5 minutes on 4 threads in a clean clone of commit 5ad063b.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, into `build/biau` |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | scan chains and clock trees, global routing and repair, detailed routing, the ECO on the routed database, filler and GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-final` | outline, SLVT share, clock insertion and skew on the routed database |
| `make scan-shift` | shift simulation through all 16 chains of the routed netlist (Icarus) |
| `make xprop` | four-state simulation of the control outputs after reset (Icarus) |
| `make model` | the protocol models (installs the Debian package `rumur`), outside CI |
| `make signoff` | the flow to GDS, the whole sign-off and the own checks above |

Each flow stage saves its database in `build/biau` and runs again only when
the content of its script, the common setup, the functional constraints or
the database before it changes.

Tools the project needs, all installed on the build machine: the sign-off command
`signoff` (only its SIGNOFF PASS is sign-off), OpenROAD-flow-scripts
(`$FLOW_HOME`) with its ASAP7 platform, OpenROAD, Yosys with read_slang,
Verilator, Icarus Verilog and KLayout. `build/` is a link to a folder outside
the repository and is not committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC for the functional and scan shift modes |
| `flow/` | synthesis settings, the OpenROAD stages and the own checks on the layout |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `tests/` | the four-state check, the scan shift simulation, bad inputs and planted faults |
| `doc/` | the specification, interface, pipeline and atomic chapters, models, verification, integration notes, design review |
| `runs/` | the table of runs and their records |
