# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r20n's final database, cells coloured by unit, macros dark](doc/images/final_r20n.png)

The picture shows the block's signed-off database, run r20n (`flow/picture.tcl`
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

**Status: the block passes sign-off; the project's own clock tree check and
the kit update are open.** `signoff run signoff/biau.toml` gives SIGNOFF
PASS for biau (29 checks passed, five not applicable) on run r20n, whose
figures this README gives (RTL of commit 9d26ab7; stages through the route
from run r20, flow of commit 97b3339; the ECO stage's first round from run
r20e, script of commit caffc8b; its second round and the final stage of
commit d193359; sign-off run at commit d193359 and recorded in
`runs/signoff.csv` with commit 217c3eb; `runs/r20g_eco_rounds.rst`). r20n
was made by hand with the make recipe's commands on those earlier runs'
databases, not by one `make signoff` from a clean checkout. The project's
own clock tree check (`flow/check_final.tcl`) misses clk_core at SS
(insertion 378.5 ps against 350, skew 92.9 ps against 80; TT and FF within
both), so the clock trees do not yet meet the specification. Scan shift through all 16
chains, xprop and the floorplan check pass on r20n. The late kit update's
ECO has not been routed on r20n: its figures below are still those of run
r18k on the earlier block r18e, and release 1.0 has not been made.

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

Measured on the signed-off block (r20n, whole sign-off and the own checks)
and on the late kit update's ECO of the earlier block r18e at 10% more M1
to M4 capacitance (r18k, useful skew, repairs and a whole route again).
Times in ps; SS for setup, FF for hold. Earlier block runs (r20, r20g,
r18e, r18f) are in `runs/table.rst` and their records.

| target | specification | block (r20n) | kit update ECO (r18k) |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | +12.7 at SS (`m2s_in.pool[0].count[0]` to `sf.order_request_earlier`); TT +150.8, FF +221.6; shift met (SS +639.9) | -40.9 at SS (345 endpoints, TNS -2.92 ns), from `sf.retry_count[1]` on the same late branch to the same line gates; TT +128.9, FF +196.2; shift met |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met | met |
| hold | 8 ps uncertainty, at FF too | +4.3 at SS, +7.3 at TT, +8.5 at FF, both modes | -6.6 at FF in both modes at 9 endpoints (input port `m2s_req_hdr[23]` to `m2s_in.header[23]`), -38.9 ps in all; SS +20.4, TT +11.2 |
| host throughput | at most 1.0 cycle per request | 1.00 (bench, workload) | the same netlist function (equiv, rtl) |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 (bench, workload) | the same |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | the same |
| coverage | 90% of lines and branches | 100% and 100% | the same bench |
| mutants | 85% and 70% caught | passed; four survivors, explained in the verification chapter | the same bench |
| size | about 80,000 cells (ceiling 100,000) | 79,068 synthesized; 84,103 in the final database (taps and filler aside) | 85,018 in the final database (115 added) |
| SLVT share | at most 28% of cells | 3.40% | 3.89% |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.400, 53.07%; die 52,115.1 um2 (goal passed) | unchanged (frozen outline passed; check-final 1.3999, 53.1%) |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | unchanged (frozen pins and pin order passed) |
| banned cells (kit update) | none, every Vt | not measured on r20n (the flow bars every xp cell) | 0 (`eco/check_eco.tcl`); none was there to replace |
| clock insertion | at most 350 ps at every corner, SRAM pins included | clk_core 378.5 at SS (misses), 304.8 at TT, 265.2 at FF; clk_fabric 114.1 at SS | clk_core 452.8 at SS, 370.7 at TT, 327.3 at FF; clk_fabric 112.2 at SS |
| clock skew | at most 80 ps | clk_core 92.9 at SS (misses), 71.9 at TT, 60.6 at FF; clk_fabric 13.8 | clk_core 167.0 at SS, 135.9 at TT, 119.1 at FF (the ten advanced registers are the earliest sinks); clk_fabric 9.3 |
| clock slew | at most 60 ps at the clock pins | 58.0 at TT, 0 of 19,322 pins over | 65.5 at TT at 29 pins, the same worst pin |
| SRAM clock lead | about 40 ps ahead of the feeding flops | every macro ahead: 3.4 to 52.3 at SS, 2.8 to 40.9 at TT, 2.9 to 35.4 at FF (`pat.beat0_table` the least; the others at least 34.8 at SS) | every macro ahead: 44.1 to 81.7 at SS, 32.0 to 68.5 at TT, 26.2 to 61.8 at FF |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass; port skew clk_core 41.2 at SS (limit 58.8) | sdc, constrained and exceptions pass; port skew 54.9 at SS (limit 58.8), since the ECO clocks the port register `m2s_in.header[3]` earlier |
| power | on the sustained workload, at TT | 72.26 mW (SRAM macros 50.6 mW, clock 5.6, leakage 1.5); SS 70.1 mW, FF 79.2 mW (`signoff/biau_power.toml`) | 72.9 mW, the clock 6.1 mW, leakage 1.5 mW |
| IR drop | at most 3% per rail, fed at M9 bumps | VDD 1.54% (10.8 mV), VSS 1.30% (9.1 mV) | VDD 1.61% (11.2 mV), VSS 1.34% (9.4 mV) |
| slew and capacitance | Liberty limits (320 ps at SS) | met at every corner (worst slew 275.4 at SS, capacitance 17.8 fF) | 3 pins over at SS (352.7 at `atom_in.beat_slot[1,3].fields[9]`), both modes; TT and FF met |
| routing, DRC, LVS | clean | routing (0 violations of 86,690 nets), DRC (108 of 540 windows) and LVS pass | routing, DRC and LVS pass |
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
flow from synthesis to GDS: a detailed route that ends clean in about 41
minutes on 14 threads (r20), slow clock nets repaired and setup repaired to
a 40 ps margin at global route, and an ECO stage in two rounds on the routed
database (the first splits slow clock nets, repairs and routes every net
again; the second leaves the clock alone, repairs on the first round's
extraction and routes only the nets it changed, with the clock trunk rule's
spacing raised to the LEF's wide-wire value); the whole sign-off of the
block in both modes at three corners, SIGNOFF PASS on r20n
(`runs/signoff.csv`); the own checks that `make signoff` runs after the
sign-off command, run on r20n by hand (xprop, scan shift and the floorplan
check pass; check-final misses the clock tree at SS); the late kit update's
ECO on r18e (run r18k) with its own checks (no banned cell, macros held,
rules and replacement table checked on good and bad inputs) and its whole
sign-off (26 checks pass; setup, hold, clock slew and slew at 3 pins open);
the hand-off views of r20n, written with the views recipe's commands into
`build/views` (not committed), and those of r18k; the timing table before
and after the update on r18e and r18k (`runs/eco_timing.rst`, `make
eco-table`); CI in about 11 minutes.

Open, each with its figure and cause in `signoff/pending` and the run
records:

- Clock insertion delay and skew at SS (`flow/check_final.tcl`): clk_core
  378.5 and 92.9 ps on r20n (r20 380.4 and 91.6; r18f 428.1 and 135.0),
  against 350 and 80; TT (304.8, 71.9) and FF (265.2, 60.6) are within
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
  r20n, but `pat.beat0_table` by only 3.4 ps at SS against the design
  review's 40 ps; the own check bars only a lag.
- Setup margin at SS is 12.7 ps on r20n, short of the aim of about 95 ps
  for the kit update; hold is +4.3 ps at SS (scan input `scan_in[2]` to a
  scan flop) and +8.5 ps at FF.
- r20n was made by hand from r20e's database with the make recipe's
  commands (`runs/r20g_eco_rounds.rst`); a clean build runs the current
  stage's two rounds from r20's route, and its first round then applies the
  trunk rule's spacing before its whole route. That build has not been run.
- The late kit update's ECO has not been routed on r20n. A first-round
  repair session of it on r20m (the same block but for the trunk nets; not
  routed) read setup -12.4 ps at SS (TNS -16.4 ps) and hold +12.0 ps at FF
  at the new capacitance before any change, no banned instance, and planned
  4 clock splits, 14 resized clock drivers, 6 registers clocked earlier, 48
  cells added, 56 resized and 11 moved (136 nets) for +10.1 ps of setup on
  its estimate. Its sign-off, timing table and views are still those of
  r18k; its open items there: setup -40.9 ps, hold -6.6 ps at FF, clock
  slew 65.5 ps at TT at 29 pins, slew at 3 pins at SS.
- The ECO router stops on a pin without an access point (DRT-1231) on the
  same two pins in every incremental round on this block
  (`sf.retry_entry[2].value[41]` SE and `sf.bank[1].snoop_bank.buffer_row[155]`
  D); `flow/route_eco.sh` frees their nets and starts again, which costs
  about 15 minutes a round. The cause is not traced.
- Power at SS and FF is measured with `signoff/biau_power.toml` (`--only
  power -D power_corner=SS` or `FF`; on r20n 70.1 and 79.2 mW, integration
  notes); it is not part of `make signoff`.
- Release 1.0: not made. The stage times seen on this machine add up to
  more than one session for `make signoff` from a clean checkout: synthesis
  to the route about 1 h 45 min, each ECO round 50 to 60 minutes (a whole
  route of about 46 minutes, or an incremental one of 35 to 55 minutes with
  the router's restarts), two rounds for the block and two for the kit
  update, the final stage about 10 minutes each, and a whole sign-off about
  37 minutes each; `signoff run --release` has not been run on either
  configuration.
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
check, which run the same way. It passed in 8.6 minutes in a clean clone of 217c3eb with an empty HOME
(the later commits change only the README and a run record), in 11.0 minutes in one of fdb6a98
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

The runs recorded in `runs/` from r20 on used `FLOW_THREADS=14` (make's default is 8) for global routing, the route and the ECO rounds. Whether the results change with the thread count has not been checked, so a rebuild that is to repeat them uses the same.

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
