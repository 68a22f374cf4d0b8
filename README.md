# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r20's final database, cells coloured by unit, macros dark](doc/images/final_r20n.png)

The picture shows the block's best routed database, run r20 (`flow/picture.tcl`
on `build/biau/final.odb` of that run): the snoop filter's mirrored macro
pairs north and south with the bank logic (green) in their channels, the
conflict table (orange) in the logic band between them, the M2S input
buffers (blue) on the west side, the BI tracker (red) in the south channels,
the atomic input (light blue), the pending atomic table (purple), ALU
(brown) and east arbiter (pink) towards the table macros on the east side,
with the DDR pins only on the stretch between those macros, and the
completion logic (olive) and registers (cyan) towards the south edge.
Clock, hold and repair buffers are grey. `doc/images/clock_r20n.png` shows
its clk_core sinks coloured by arrival at SS.

**Status: not signed off.** Neither configuration passes sign-off yet, and
release 1.0 has not been made. The best routed database of the block is run
r20 (RTL of commit 9d26ab7, flow of commit 97b3339, every stage from
synthesis on this build machine; `runs/r20_route_margins.rst`). Its whole
sign-off (`signoff run signoff/biau.toml --record`, run at commit 97b3339
with the pending file of that commit) passed 26 checks, among them routing,
DRC, LVS, IR drop (VDD 1.54%, VSS 1.30%), the rtl proof, equivalence, power
(72.2 mW at TT), placement, grid, macros, sdc, constrained, exceptions,
corners, parasitics, goals, faults and the function checks; electrical
passed every item and failed only because the pending file still held its
row from r18f (the row is gone since). Two items stay open: setup at SS
misses by 2.9 ps at one endpoint of 40,842 (hold is met at every corner in
both modes, +1.7 ps at FF), and clock slew at TT is 69.5 ps at 23 of 19,322
clock pins (limit 60). The project's own clock tree check (`make
check-final`) misses the clk_core insertion delay (380.4 ps at SS, limit
350) and skew (91.6 ps, limit 80) at SS only; TT and FF are within both.
xprop, scan shift through all 16 chains and the floorplan check pass on r20.
The late kit update's ECO has not been run on r20; its figures below are
those of run r18k, the ECO of the earlier block r18e.

## RTL freeze and outline

The RTL was frozen at commit 96f3709 (`rtl/`, `models/`, `PENDING_ENTRIES` = 26).
Its synthesized netlist has 79,574 cells and 11,193.2 um2 of standard cells,
and the ten macros take 14,348.0 um2. At 53% utilization and 1.4:1 this gives
the outline used from now on, which the locked limits now hold as a goal on
the die area. The changes since: commit 7257f34, the M2S slot gates'
enable, which synthesizes to 80,090 cells (r18); and the conflict table's
line gates, which now open for the lowest free entry every cycle instead
of waiting for the conflict match and the take decision (79,078 cells in
the flow's synthesis statistics, run r19: after global routing and repair
setup -15.8 ps at SS and hold +10.0 ps at FF with 0 overflow, against r18's
-57.5 ps, `runs/r19_line_gate.rst`; routed in run r20, 79,068 cells by
the sign-off's count). The
twelve bench runs print the same figures and cycles before and after it
(their logs differ only in wall time), coverage stays at 100%, and the
mutant check catches 27 of 30 and 19 of 20 with the same four survivors. The specification's first estimate
was about 50,000 cells; it now plans about 80,000, since a pending entry costs
about 800 cells rather than 190 (runs/r01).

| item | value |
|---|---|
| core | 185.544 x 259.740 um (48,193.2 um2), aspect 1.400, utilization 53.0% |
| die | 194.184 x 268.380 um (52,115.1 um2), 4.32 um from core to die edge |
| power feed | bumps on M9 every 50 um for each rail (`[power]` in `signoff/biau.toml`) |

## Targets and results

Measured on the closed block's best routed database (r20, whole sign-off
and the own checks) and on the late kit update's ECO of the earlier block
r18e at 10% more M1 to M4 capacitance (r18k, useful skew, repairs and a
whole route again). Times in ps; SS for setup, FF for hold. Earlier block
runs (r18e, r18f) are in `runs/table.rst` and their records.

| target | specification | block (r20) | kit update ECO (r18k) |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | -2.9 at SS (1 of 40,842 endpoints, TNS -2.9), `m2s_in.pool[0].count[3]` to `sf.order_request_earlier`; TT +150.0, FF +220.1; shift met (SS +631.9) | -40.9 at SS (345 endpoints, TNS -2.92 ns), from `sf.retry_count[1]` on the same late branch to the same line gates; TT +128.9, FF +196.2; shift met |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met | met |
| hold | 8 ps uncertainty, at FF too | +1.7 at FF in both modes; SS +17.1, TT +11.0 | -6.6 at FF in both modes at 9 endpoints (input port `m2s_req_hdr[23]` to `m2s_in.header[23]`), -38.9 ps in all; SS +20.4, TT +11.2 |
| host throughput | at most 1.0 cycle per request | 1.00 (bench, workload) | the same netlist function (equiv, rtl) |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 (bench, workload) | the same |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | the same |
| coverage | 90% of lines and branches | 100% and 100% | the same bench |
| mutants | 85% and 70% caught | passed; four survivors, explained in the verification chapter | the same bench |
| size | about 80,000 cells (ceiling 100,000) | 79,068 synthesized; 83,644 in the final database (taps and filler aside) | 85,018 in the final database (115 added) |
| SLVT share | at most 28% of cells | 3.33% | 3.89% |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.400, 53.07%; die 52,115.1 um2 (goal passed) | unchanged (frozen outline passed; check-final 1.3999, 53.1%) |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | unchanged (frozen pins and pin order passed) |
| banned cells (kit update) | none, every Vt | not measured on r20 (the flow bars every xp cell) | 0 (`eco/check_eco.tcl`); none was there to replace |
| clock insertion | at most 350 ps at every corner, SRAM pins included | clk_core 380.4 at SS, 306.4 at TT, 267.7 at FF; clk_fabric 114.1 at SS | clk_core 452.8 at SS, 370.7 at TT, 327.3 at FF; clk_fabric 112.2 at SS |
| clock skew | at most 80 ps | clk_core 91.6 at SS, 69.2 at TT, 58.0 at FF; clk_fabric 13.8 | clk_core 167.0 at SS, 135.9 at TT, 119.1 at FF (the ten advanced registers are the earliest sinks); clk_fabric 9.3 |
| clock slew | at most 60 ps at the clock pins | 69.5 at TT at 23 of 19,322 pins (`sf.bank[1].snoop_bank.buffer_row[242]`) | 65.5 at TT at 29 pins, the same worst pin |
| SRAM clock lead | about 40 ps ahead of the feeding flops | every macro ahead: 3.6 to 48.2 at SS, 3.0 to 37.6 at TT, 3.0 to 32.6 at FF (`pat.beat0_table` the least) | every macro ahead: 44.1 to 81.7 at SS, 32.0 to 68.5 at TT, 26.2 to 61.8 at FF |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass; port skew passes (clocks check) | sdc, constrained and exceptions pass; port skew 54.9 at SS (limit 58.8), since the ECO clocks the port register `m2s_in.header[3]` earlier |
| power | on the sustained workload, at TT | 72.2 mW (breakdown not read on r20; r18e: SRAM macros 50.7 mW, clock 5.9, leakage 1.5) | 72.9 mW, the clock 6.1 mW, leakage 1.5 mW |
| IR drop | at most 3% per rail, fed at M9 bumps | VDD 1.54% (10.8 mV), VSS 1.30% | VDD 1.61% (11.2 mV), VSS 1.34% (9.4 mV) |
| slew and capacitance | Liberty limits (320 ps at SS) | met at every corner (electrical: every item passed) | 3 pins over at SS (352.7 at `atom_in.beat_slot[1,3].fields[9]`), both modes; TT and FF met |
| routing, DRC, LVS | clean | routing, DRC (108 of 540 windows) and LVS pass | routing, DRC and LVS pass |
| equivalence to the RTL | proved | rtl and equiv pass (43 of 61,048 rtl compare points on 20,000 random cycles) | rtl and equiv pass |

### Late kit update: timing before and after

From `runs/eco_timing.rst` (`make eco-table`, `eco/timing_table.py`; one
openroad session per point, functional mode unless named; ps). The closed
block is r18e, the ECO r18k.

| configuration | setup SS worst / total | setup TT | setup FF | hold SS | hold TT | hold FF worst / total | shift hold FF | clk_core insertion / skew SS | TT | FF |
|---|---|---|---|---|---|---|---|---|---|---|
| closed block, kit capacitance | -45.9 / -1,807 | +132.3 | +200.5 | +15.0 | +4.2 | -9.9 / -128.0 | -2.6 | 441.1 / 138.3 | 360.1 / 113.7 | 319.5 / 103.0 |
| closed block, new capacitance | -62.9 / -4,214 | +119.2 | +186.9 | +15.2 | +4.3 | -8.8 / -111.4 | -2.6 | 445.6 / 141.4 | 364.1 / 116.3 | 322.2 / 104.5 |
| ECO, new capacitance | -40.9 / -2,924 | +128.9 | +196.2 | +20.4 | +11.2 | -6.6 / -38.9 | -2.2 | 452.8 / 167.0 | 370.7 / 135.9 | 327.3 / 119.1 |

Shift setup is met at every corner in all three (at least +734 ps). The
table's shift hold at FF on r18e (-2.6 ps) differs from sign-off's (-9.9
ps, the same path as in the functional mode); the cause is not traced. The
ECO replaced no cell (none was banned) and changed 115 added, 88 resized
and 4 moved cells (`eco_cells.rpt` in the ECO's build folder lists each;
sign-off's frozen check counts the same and 41,936 nets rerouted).

## What is closed and what is open

Closed: the specification (`doc/`), with the six cases of the second reading
of the plan settled (design review R16 to R21), the corrected planned size and
the clock tree budget by segment; the protocol models (`make model`); the RTL
(frozen at 96f3709, changes at 7257f34 for the slot gates' enable and at
9d26ab7 for the conflict table's line gates); the self-checking testbench
(twelve runs, coverage 100% of lines and branches, four surviving mutants
explained in the verification chapter); the constraints of both modes; the
flow from synthesis to GDS with a detailed route that ends clean in about
41 minutes on 14 threads (r20), slow clock nets repaired and setup repaired
to a 40 ps margin at global route, and an ECO stage that repairs the routed
database, clocks late launch registers earlier (`flow/eco_skew.tcl`) and
routes it again to 0 router violations; the whole sign-off in both modes at
three corners on r20 (`runs/signoff.csv`), in which routing, DRC, LVS, IR
drop, the rtl proof, equivalence, electrical (every item), placement, grid,
macros, power, size, structure, crossings, faults, goals, the function
checks and the timing configuration checks pass; the own checks that `make
signoff` runs after the sign-off command, run on r20 by hand (xprop and
scan shift pass, the floorplan check passes, check-final misses the clock
tree at SS); the late kit update's ECO on r18e (run r18k) with its own
checks (no banned cell, macros held, rules and replacement table checked on
good and bad inputs) and its whole sign-off (26 checks pass; setup, hold,
clock slew and slew at 3 pins open); the hand-off views of r18e and r18k,
built by `make views` and `make eco-views` (not committed; integration
notes); the timing table before and after the update on r18e and r18k
(`runs/eco_timing.rst`, `make eco-table`); CI in about 11 minutes.

Open, each with its figure and cause in `signoff/pending` and the run
records:

- Setup at SS on r20: -2.9 ps at one endpoint (`m2s_in.pool[0].count[3]`
  to `sf.order_request_earlier`, 25 cells, the last an AOI211x1 driving
  8.6 fF of routed wire with 153.7 ps of slew). The global route stage's
  repair to a 40 ps margin stopped at this endpoint at +2.4 ps, and the
  route gave back 5.3 ps (r18: 59 ps). r20 went through the ECO stage
  without repairs (`ECO_REPAIR=0`). A repair round on its routed database
  (run r20e, its own build folder: 12 clock splits, setup to a 10 ps
  margin, +10.2 ps estimated, whole reroute in 46 minutes) came out at
  -4.6 ps at 4 endpoints (`--only slack,electrical`; electrical passes),
  the same worst endpoint launched 5.9 ps later: the stage times the clock
  nets it changes without wires. Next: a repair round that leaves the clock
  alone, or routes and extracts the clock changes first.
- Clock slew at TT on r20: 69.5 ps at 23 of 19,322 clock pins (limit 60),
  worst `sf.bank[1].snoop_bank.buffer_row[242]`. The global route stage
  resized 169 clock drivers and split 12 clock nets whose sinks read over
  60 ps at SS on the global routes, but routed nets come out slower than
  that estimate; the ECO stage's split on the routed parasitics did not
  run on r20.
- Clock insertion delay and skew at SS (`flow/check_final.tcl`): clk_core
  380.4 and 91.6 ps on r20 (r18f 428.1 and 135.0; r18e 441.1 and 138.3),
  against 350 and 80; TT (306.4, 69.2) and FF (267.7, 58.0) are within
  both. On r20's tree (placement estimate) the port to the centre buffer's
  output takes 95.4 ps against the 60 ps budgeted from port to root, the
  H to the quadrant buffers' outputs another 71 ps, and the builder's
  levels below the taps 99 to 146 ps to the gates. Attempts: the stock tree
  with tuned clusters (r12), collapsed gate clones (r17), the designed port
  buffer, trunk and H (r18), the ECO's split of slow clock nets (r18e), arm
  buffers and resized clock drivers (r18f), the arm buffers from the tree
  stage and slow clock nets repaired at global route (r20). Next: a
  repeater midway on the trunk and fewer levels below the quadrant taps.
- SRAM clock lead: every macro is clocked ahead of its feeding flops on
  r20, but `pat.beat0_table` by only 3.6 ps at SS against the design
  review's 40 ps; the own check bars only a lag.
- Hold at FF is met on r20 with +1.7 ps; the kit update's 10% more M1 to M4
  capacitance has not been applied to r20.
- The late kit update's ECO, its sign-off, the timing table and the
  hand-off views have not been run on r20; the figures in this README for
  the ECO are of r18k (on r18e). Its open items: setup -40.9 ps, hold -6.6
  ps at FF, clock slew 65.5 ps at TT at 29 pins, slew at 3 pins at SS.
- Power at SS and FF is measured with `signoff/biau_power.toml` (`--only
  power -D power_corner=SS` or `FF`; integration notes: 70.3 and 79.3 mW on
  r18e, 70.4 and 79.5 mW on r18f), not on r20; it is not part of `make
  signoff`.
- The aim of about 95 ps of setup margin at SS for the kit update was not
  reached: the block starts at -2.9 ps.
- Release 1.0: not made. On this build machine synthesis to the routed,
  finished database of r20 took 3 h 40 min including a stopped global
  route stage (about 1 h 35 min of stage time without it: synthesis to the tree 32
  minutes, global route 13, detailed route 43, ECO pass and final 7), and the whole
  sign-off 42 minutes; `make signoff` from a clean checkout with the ECO
  stage's repair round and the kit update's ECO and its sign-off has not
  been run, nor `signoff run --release` on either configuration.
- The four reset-synchronizer flops have no scan twin in the kit and are not
  scanned.

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks, side by side with synthesis,
floorplan, pins, macros, power grid, scan flops and global placement in
`build/ci`; then the floorplan check and the sign-off command's early
constraint check on the placed database. CI places without the timing-driven
and routability-driven passes (`FLOW_PLACE_QUICK=1`), which take most of the
half hour that the flow's own global placement needs; the failures that CI
must catch (unconstrained endpoints, unmatched constraints, illegal macros,
unconnected supplies) come from reading the constraints and from the supply
check, which run the same way. It passed in 11.0 minutes in a clean clone of fdb6a98 with an empty HOME
(the whole sign-off of r20 shared the machine), and in 7.8 minutes in one of 9d26ab7 (a placement run
shared the machine). It passed in 20 minutes (eight threads, the
default) in a clean clone of commit 4772469, in 26 minutes in one of commit
2a2262b, in 19.8 minutes in one of 2e9702a, in 19.3 minutes in one of
521844d, in 20.6 minutes in one of 19a8660 and in 15.9 minutes in one of
95ff747, each with an empty HOME
while other runs shared the machine;
with the full placement it took 45 minutes before.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, into `build/biau` |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | scan chains and clock trees, global routing and repair, detailed routing, the ECO on the routed database in two rounds of three sessions each (repairs in `flow/eco.tcl`, the router in `flow/route_eco.sh`, started afresh on DRT-1231 with the stopped pins' nets freed, and extraction and report in `flow/eco_finish.tcl`; the first round splits slow clock nets, repairs and routes every net again, the second leaves the clock alone, repairs on the first round's extraction and routes only the nets it changed), filler and GDS |
| `make check-floorplan` | floorplan and scan targets on the placed database |
| `make check-final` | outline, SLVT share, clock insertion and skew on the routed database |
| `make scan-shift` | shift simulation through all 16 chains of the routed netlist (Icarus) |
| `make xprop` | four-state simulation of the control outputs after reset (Icarus) |
| `make model` | the protocol models (installs the Debian package `rumur`), outside CI |
| `make signoff` | the flow to GDS, the whole sign-off and the own checks above, then the late kit update's ECO and its sign-off |
| `make eco-final`, `make eco-check`, `make eco-test`, `make eco-signoff` | the late kit update on a copy of the closed block (`build/biau_eco`), its own checks, the checks of its rules and replacements on good and bad inputs, and its sign-off with `signoff/biau_eco.toml` |
| `make views` | the hand-off views of the final database into `build/views`, one session per corner |
| `make eco-views` | the same views of the kit update's ECO database into `build/views_eco`, extracted with the update's rules |
| `make eco-table` | timing before and after the kit update, both modes and three corners (`runs/eco_timing.rst`) |

Each flow stage saves its database in `build/biau` and runs again only when
the content of its script, the common setup, the functional constraints or
the database before it changes. These settings of the environment steer the
routing stages and are not part of that hash:

| setting | effect |
|---|---|
| `ROUTE_DIRTY=1` | route in detail although global routing left setup worse than -50 ps or hold worse than -10 ps |
| `ROUTE_END_ITER=N` | end the detailed router after its iteration N, counted from 0 |
| `ROUTE_RESUME=1` | route the route stage's own database again, keeping every routed net |
| `ECO_REPAIR=0` | take the routed database through the ECO stage unchanged, with its own extraction |
| `ECO_BLOCK_REROUTE=0` | (make variable) the ECO stage's first round routes only the nets that it changed; by default (1) it routes every net again from its guides |
| `ECO_KIT_REROUTE=0` | (make variable) the kit update's first round routes only the nets that it changed; by default (1) it routes every net again. The second round of each routes only its changed nets |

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
| `eco/` | the late kit update: its ECO stage, the generator and check of its extraction rules, the replacement table and the timing table |
| `signoff/` | sign-off configurations of the block and of the kit update's ECO, the locked limits and the pending list |
| `tests/` | the four-state check, the scan shift simulation, bad inputs and planted faults |
| `doc/` | the specification, interface, pipeline and atomic chapters, models, verification, integration notes, design review |
| `runs/` | the table of runs and their records |
