# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r18k's final database, cells coloured by unit, macros dark](doc/images/final_r18k.png)

The picture shows the kit update's ECO database (run r18k, `flow/picture.tcl`
on `build/biau_eco/final.odb`; the block's r18e has the same placement but
for the ECO's 115 added cells): the snoop filter's mirrored macro pairs
north and south with the bank logic (green) in their channels, the conflict
table (orange) in the logic band between them, the M2S input buffers (blue)
on the west side, the BI tracker (red) in the south channels, the atomic
input (light blue), the pending atomic table (purple), ALU (brown) and east
arbiter (pink) towards the table macros on the east side, with the DDR pins
only on the stretch between those macros, and the completion logic (olive)
and registers (cyan) towards the south edge. Clock, hold and repair buffers
are grey.

**Status: not signed off.** Neither configuration passes sign-off yet, and
release 1.0 has not been made. The best routed database of the block is run
r18e (RTL of commit 7257f34; r18's route taken through the ECO stage with
its clock split and repairs, then routed whole again to 0 router
violations). Its whole sign-off (`signoff run signoff/biau.toml --record`,
run at commit 23d7f8b) passed 26 checks, among
them routing, DRC, LVS, IR drop (VDD 1.59%), the rtl proof, equivalence,
electrical, power (72.4 mW) and the function checks, and left three items
open: setup -45.9 ps at SS, hold -9.9 ps at FF, and clock slew 63.2 ps at
TT at 17 of 19,322 clock pins. The project's own clock tree check misses
the insertion delay (441.1 ps at SS, limit 350) and the skew (138.3 ps,
limit 80). A second ECO round on r18e (run r18f, flow of commit 84f880d: a
buffer for each arm of the H, 59 clock drivers resized, repairs with more
margin, a whole route again to 0 router violations) lowered the clock
insertion delay to 428.1 ps and the skew to 135.0 ps at SS and met hold at
FF (+4.5 ps), but left setup at -51.3 ps and failed slew at 3 pins at SS;
its whole sign-off recorded its figures in `runs/signoff.csv` and was read
only in part before the build machine was replaced (`runs/r18f_block_eco2.rst`).
The RTL since commit 7257f34 opens the conflict table's line gate of the
lowest free entry without waiting for the conflict match, which takes the
worst setup paths of every run off the line gates; it has passed the
design, bench, coverage and mutant checks and has not been laid out. The late kit update's ECO on a copy of r18e (run r18k, flow of commit
3b02d0b) found no banned cell, clocked ten late launch registers earlier,
repaired and routed every net again to 0 router violations; its sign-off
(`signoff/biau_eco.toml`) passed 26 checks and failed four: setup -40.9 ps at SS and hold -6.6 ps at
FF (slack), clock slew 65.5 ps at TT at 29 pins (clocks), slew at 3 pins at
SS (electrical), and frozen, whose except list did not yet name the
registers that the ECO clocks earlier (named since; `--only frozen` passes 9
of 9). The own clock check misses as on the block (452.8 and 167.0 ps at
SS). Every miss stands with its figure and cause in
`signoff/pending` and below; `runs/table.rst` lists every run.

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
-57.5 ps, `runs/r19_line_gate.rst`; not routed in detail yet). The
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

Measured on the closed block's best routed database (r18e, whole sign-off
and the own checks) and on the late kit update's ECO of it at 10% more M1 to
M4 capacitance (r18k, useful skew, repairs and a whole route again). Times in ps; SS for setup, FF for hold.

Run r18f, the second ECO round on r18e, differs from the r18e column as
follows: setup -51.3 ps at SS (193 endpoints, TNS -2.93 ns), hold +4.5 ps at
FF, clk_core insertion 428.1/350.9/310.0 ps and skew 135.0/112.6/101.8 ps at
SS/TT/FF, slew 344.2 ps at 3 pins at SS (failed), power 72.55 mW at TT,
85,240 cells; its other checks as read are in its record.

| target | specification | block (r18e) | kit update ECO (r18k) |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | -45.9 at SS (104 endpoints, TNS -1.81 ns), every failing path from `sf.order_valid` or its leaf neighbours to the conflict line gates; TT +132.3, FF +200.5; shift met | -40.9 at SS (345 endpoints, TNS -2.92 ns), from `sf.retry_count[1]` on the same late branch to the same line gates; TT +128.9, FF +196.2; shift met |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met | met |
| hold | 8 ps uncertainty, at FF too | -9.9 at FF in both modes (33 endpoints, -0.128 ns, `sf.u_row[199]` to `sf.bank[0].snoop_bank.buffer_row[199]`); SS +15.0, TT +4.2 | -6.6 at FF in both modes at 9 endpoints (input port `m2s_req_hdr[23]` to `m2s_in.header[23]`), -38.9 ps in all; SS +20.4, TT +11.2 |
| host throughput | at most 1.0 cycle per request | 1.00 (bench, workload) | the same netlist function (equiv, rtl) |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 (bench, workload) | the same |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | the same |
| coverage | 90% of lines and branches | 100% and 100% | the same bench |
| mutants | 85% and 70% caught | passed; four survivors, explained in the verification chapter | the same bench |
| size | about 80,000 cells (ceiling 100,000) | 80,080 synthesized; 84,903 in the final database (taps and filler aside) | 85,018 in the final database (115 added) |
| SLVT share | at most 28% of cells | 3.78% | 3.89% |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.400, 53.1%; die 52,115.1 um2 (goal passed) | unchanged (frozen outline passed; check-final 1.3999, 53.1%) |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | unchanged (frozen pins and pin order passed) |
| banned cells (kit update) | none, every Vt | 0 | 0 (`eco/check_eco.tcl`); none was there to replace |
| clock insertion | at most 350 ps at every corner, SRAM pins included | clk_core 441.1 at SS, 360.1 at TT, 319.5 at FF; clk_fabric 111.3 at SS | clk_core 452.8 at SS, 370.7 at TT, 327.3 at FF; clk_fabric 112.2 at SS |
| clock skew | at most 80 ps | clk_core 138.3 at SS, 113.7 at TT, 103.0 at FF; clk_fabric 8.9 | clk_core 167.0 at SS, 135.9 at TT, 119.1 at FF (the ten advanced registers are the earliest sinks); clk_fabric 9.3 |
| clock slew | at most 60 ps at the clock pins | 63.2 at TT at 17 of 19,322 pins (`conflict.entry[24].payload_value[3]`) | 65.5 at TT at 29 pins, the same worst pin |
| SRAM clock lead | about 40 ps ahead of the feeding flops | every macro ahead: 38.3 to 73.4 at SS, 27.2 to 58.9 at TT, 21.7 to 51.5 at FF | every macro ahead: 44.1 to 81.7 at SS, 32.0 to 68.5 at TT, 26.2 to 61.8 at FF |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass; port skew 26.7 at SS | sdc, constrained and exceptions pass; port skew 54.9 at SS (limit 58.8), since the ECO clocks the port register `m2s_in.header[3]` earlier |
| power | on the sustained workload, at TT | 72.4 mW, of which the SRAM macros 50.7 mW (their Liberty figures), the clock 5.9 mW, leakage 1.5 mW | 72.9 mW, the clock 6.1 mW, leakage 1.5 mW |
| IR drop | at most 3% per rail, fed at M9 bumps | VDD 1.59% (11.1 mV), VSS 1.32% (9.3 mV) | VDD 1.61% (11.2 mV), VSS 1.34% (9.4 mV) |
| slew and capacitance | Liberty limits (320 ps at SS) | met at every corner (worst 295.3 at SS) | 3 pins over at SS (352.7 at `atom_in.beat_slot[1,3].fields[9]`), both modes; TT and FF met |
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
(frozen at 96f3709, one change at 7257f34 for the slot gates' enable); the
self-checking testbench (twelve runs, coverage 100% of lines and branches,
four surviving mutants explained in the verification chapter); the
constraints of both modes; the flow from synthesis to GDS with a detailed
route that ends clean, and an ECO stage that repairs the routed database,
clocks late launch registers earlier (`flow/eco_skew.tcl`) and routes it
again to 0 router violations; the whole sign-off in both modes at three
corners on r18e (`runs/signoff.csv`), in which routing, DRC, LVS, IR drop,
the rtl proof, equivalence, electrical, placement, grid, macros, power,
size, structure, crossings, the function checks and the timing
configuration checks pass; the own checks that `make signoff` runs after the
sign-off command, run on r18e by hand (xprop and scan shift pass, the
floorplan check passes, check-final misses the clock tree); the late kit
update's ECO on r18e (run r18k) with its own checks (no banned cell, macros
held, rules and replacement table checked on good and bad inputs) and
its whole sign-off (26 checks pass; setup, hold, clock slew and slew at 3 pins open); the hand-off views of both, built by `make views` and
`make eco-views` (not committed; integration notes); the timing table before
and after the update (`runs/eco_timing.rst`, `make eco-table`); CI in 21
minutes.

Open, each with its figure and cause in `signoff/pending` and the run
records:

- Setup at SS: -45.9 ps on the block (r18e), -51.3 ps after the second
  block ECO round (r18f, whose repairs estimated +9.9 ps before the whole
  route: the ECO times the clock nets it adds or changes without wires),
  -40.9 ps (345 endpoints) on the ECO.
  Every failing path starts at a register of one leaf net of the quadrant 2
  register tree (`sf.order_valid`, `atom_in.head_valid[0]`,
  `sf.retry_count[0..1]`), clocked at about 390 to 410 ps through a level
  buffer that stands about 100 um away, and ends on the conflict table's
  line gate checks, clocked at about 275 ps, behind 23 cells of enable
  logic. Setup repair cannot recover what the skew loses. The ECO stages now
  clock such registers from higher up their branch; in r18k that took the
  repairs from -43.9 to -13.6 ps before routing, and the whole route gave
  back 27 ps, the worst path then starting at `sf.retry_count[1]` of the
  same branch. The conflict match's OR tree also feeds registers of that
  branch (`sf.retry_count[0]`, 44.3 ps to spare), so moving clock edges
  only moves the shortage (`runs/r18k_kit_eco.rst`). The RTL now takes the
  match off the line gates' enable (the lowest free entry's gate opens every
  cycle; a free entry's line is never read), with the bench's figures
  unchanged; it needs a new layout from synthesis, then a repair round on
  the routed database with the clock routed first.
- Hold at FF: met on r18f (+4.5 ps); -9.9 ps on r18e (33 endpoints, `sf.u_row[199]` to
  `sf.bank[0].snoop_bank.buffer_row[199]`); -6.6 ps on the ECO (9
  endpoints, from the input port `m2s_req_hdr[23]` to `m2s_in.header[23]`),
  which the ECO stage's own extraction read as met (+0.6 ps); not traced.
- Slew at 3 pins at SS (limit 320, `atom_in.beat_slot[1,3].fields[9]`):
  344.2 ps on r18f and 352.7 ps on the ECO r18k, nets that the whole route
  made longer than the repairs' estimate; met on r18e.
- Clock insertion delay and skew (`flow/check_final.tcl`): clk_core 441.1
  and 138.3 ps at SS on r18e, 428.1 and 135.0 on r18f, 452.8 and 167.0 on
  the ECO, against 350 and 80. On r18f the H takes 173.7 to 183.7 ps from
  the port to the quadrant buffers' outputs; its trunk reaches the centre
  buffer with 121.9 ps of slew. The designed H takes 200.8 ps from the port to the quadrant
  buffers at SS against the 60 ps that the specification budgets from port
  to root; the segments below fit their 250 ps. The ECO's useful skew adds
  to the skew by design. Attempts so far: the stock tree with tuned clusters
  (r12), collapsed gate clones (r17), the designed port buffer, trunk and H
  (r18), the ECO's split of slow clock nets (r18e), a buffer for each arm
  of the H and resized clock drivers (r18f). Next: a repeater midway on
  the trunk, and the tree stage's arm buffers (commit 86416df) in a new
  route.
- Clock slew 63.2 ps at TT at 17 clock pins on r18e (limit 60) and 65.5 ps at 29 pins on the ECO; not traced. r18f's clocks check ran in its whole sign-off but its result was not read.
- The ECO's whole sign-off failed frozen because its except list did not
  yet name the ten registers that the ECO clocks earlier; with them named,
  `signoff run signoff/biau_eco.toml --only frozen` passes 9 of 9. The whole
  run has not been repeated.
- Power at SS and FF is measured with `signoff/biau_power.toml` (`--only
  power -D power_corner=SS` or `FF`; integration notes: 70.3 and 79.3 mW on
  r18e, 70.4 and 79.5 mW on r18f); it is not part of `make signoff`.
- The aim of about 95 ps of setup margin at SS for the kit update was not
  reached: the block starts below zero.
- Release 1.0: not made. `make signoff` from a clean checkout (synthesis to
  the ECO's sign-off, about eight hours on this machine) and `signoff run
  --release` on both configurations have not been run; with the items above
  open, the release bars would fail.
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
check, which run the same way. It passed in 7.8 minutes in a clean clone of 9d26ab7 with an empty HOME (a
placement run shared the machine). It passed in 20 minutes (eight threads, the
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
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | scan chains and clock trees, global routing and repair, detailed routing, the ECO on the routed database (three sessions: repairs in `flow/eco.tcl`, the router in `flow/route_eco.sh`, started afresh on DRT-1231 with the stopped pins' nets freed, and extraction and report in `flow/eco_finish.tcl`), filler and GDS |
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
| `ECO_DETAIL_REROUTE=1` | the ECO's router takes the wires off every net and routes them all again from their guides, as the route stage does |
| `ECO_KIT_REROUTE=0` | (make variable) the kit update's ECO routes only the nets that it changed; by default (1) it routes every net again, since the incremental router stopped on pins without access points on this block (r18e) |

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
