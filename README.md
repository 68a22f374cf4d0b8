# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r18's final database, cells coloured by unit, macros dark](doc/images/final_r18.png)

The picture shows run r18's final database (`flow/picture.tcl` on
`build/r18p/final.odb`): the snoop filter's mirrored macro pairs north and
south with the bank logic (green) in their channels, the conflict table
(orange) in the logic band between them, the M2S input buffers (blue) on the
west side, the BI tracker (red) in the south channels, the atomic input
(light blue), the pending atomic table (purple), ALU (brown) and east arbiter
(pink) towards the table macros on the east side, with the DDR pins only on
the stretch between those macros, and the completion logic (olive) and
registers (cyan) towards the south edge. Clock, hold and repair buffers are
grey.

**Status: not signed off.** Run r18 (RTL of commit 7257f34, flow of commit
3a13a7f to global routing) is the first layout of the block whose detailed
route ends with no violation: 1 h 50 min on 14 threads, from 26,943
violations after the first iteration to 0 after the sixth. Its whole
sign-off (`signoff run signoff/biau.toml --record`, on the route stage's
database taken through the ECO stage unchanged with `ECO_REPAIR=0` and the
final stage, folder `r18p`, commit 64649a2) passes routing, LVS, IR drop
(VDD 1.63%, VSS 1.37%), the rtl proof, placement, grid, macros, power and
the function and logic checks, and fails setup (-116.6 ps at SS), hold (-6.9
ps at FF at 8 endpoints), clock slew (174.3 ps at TT at 111 clock pins),
slew (18 pins at SS) and two DRC markers; the results and
their causes are in the targets table and in `signoff/pending`. Every failing
setup path starts at one register, `sf.order_valid`, clocked at 441.9 ps
behind a clock level net whose routed wire leaves 265 ps of slew at its leaf
buffers, and ends on the conflict table's line gate checks, clocked at 263
ps; the same net sets the clock tree's insertion delay and skew (441.9 and
151.3 ps at SS against 350 and 80). The ECO stage on r18's route (run r18e,
commit 7a75687, `runs/r18e_block_eco.rst`) split 33 slow clock nets with 70
buffers, and its repairs then took setup to -17.6 ps and hold to +5.1 ps
(route stage parasitics, estimates on the 631 changed nets) with 253 cells
changed; but its incremental router stopped three times on pins without
access points (DRT-1231) of flops that the ECO had not touched, twice in
its third iteration. Routed whole again from its guides instead
(`ECO_DETAIL_REROUTE=1`, 1 h 34 min, 0 router violations), the repaired
placement's final database (r18e) reads, in sign-off's slack and electrical
checks (`--only slack,electrical`), setup -45.9 ps at SS (TNS -1.81 ns) and
hold -9.9 ps at FF against -116.6 ps (-25.5 ns) and -6.9 ps on r18, with
no slew or capacitance miss left; it has had no whole sign-off yet. The
late kit update's ECO, the hand-off views' release and release 1.0 wait
for a closed block. Figures come from the runs named in each row;
`runs/table.rst` lists every run.

## RTL freeze and outline

The RTL was frozen at commit 96f3709 (`rtl/`, `models/`, `PENDING_ENTRIES` = 26).
Its synthesized netlist has 79,574 cells and 11,193.2 um2 of standard cells,
and the ten macros take 14,348.0 um2. At 53% utilization and 1.4:1 this gives
the outline used from now on, which the locked limits now hold as a goal on
the die area. The one change since (commit 7257f34, the M2S slot gates'
enable) synthesizes to 80,090 cells (r18). The specification's first estimate
was about 50,000 cells; it now plans about 80,000, since a pending entry costs
about 800 cells rather than 190 (runs/r01).

| item | value |
|---|---|
| core | 185.544 x 259.740 um (48,193.2 um2), aspect 1.400, utilization 53.0% |
| die | 194.184 x 268.380 um (52,115.1 um2), 4.32 um from core to die edge |
| power feed | bumps on M9 every 50 um for each rail (`[power]` in `signoff/biau.toml`) |

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | sign-off on r18 (routed to 0 router violations, no ECO repair): -116.6 ps at SS in the functional mode, 902 of 40,842 endpoints, TNS -25.53 ns, every failing path from `sf.order_valid` (clocked 441.9 ps, behind a slow clock level net) to the conflict line gate checks (clocked 263 ps). ECO on r18 with the clock split (r18e): -17.6 ps before routing; routed whole again (0 router violations), sign-off's slack check (`--only slack,electrical`): -45.9 ps at SS, 104 endpoints, TNS -1.81 ns, the same line gate checks; TT +132.3 ps, FF +200.5 ps; shift met | r18p, r18e |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met in sign-off on r18 (the functional mode's worst setup is on clk_core); clock insertion 111.2 ps and skew 8.8 ps at SS | r18p |
| hold | 8 ps uncertainty, at FF too | sign-off on r18: -6.9 ps at FF in both modes at 8 endpoints (`atom_in.beat_slot[0].fields[67]` to `atom_in.head_entry[3].line[30]`), -19.6 ps in all; the ECO's hold repair (89 buffers) reached +5.1 ps before routing; r18e in sign-off's slack check: -9.9 ps at FF in both modes at 33 endpoints (`sf.u_row[199]` to `sf.bank[0].snoop_bank.buffer_row[199]`), -0.128 ns in all; met at SS and TT | r18p, r18e |
| host throughput | at most 1.0 cycle per request | 1.00 | bench, workload |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 | bench, workload |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | bench, workload |
| coverage | 90% of lines and branches | 100% and 100% | bench |
| mutants | 85% and 70% caught | passed in sign-off on r18; four survivors, explained in the verification chapter | r18p |
| size | first estimate about 50,000 cells, corrected to about 80,000 (ceiling 100,000) | 80,080 synthesized (sign-off on r18); 84,719 in the final database (taps and filler aside) | r18p |
| SLVT share | at most 28% of cells | 3.61% (3,055 of 84,719) | r18p |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.400, 53.1%; die 52,115.1 um2 (goal passed in sign-off) | r18p |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check); since r17 the east pins stand between the table macros and the clocks at the middle of the south edge | r12, r17 |
| banned cells (late kit update) | none | 0 NAND4, NOR4, xp33 AOI or OAI placed | r11 |
| clock tree | insertion at most 350 ps, skew 80 ps, SRAM pins included | routed, extracted (`flow/check_final.tcl`): r18: clk_core 441.9 ps and 151.3 ps at SS, 376.4 and 139.8 at TT, 342.5 and 134.2 at FF; with the ECO's clock split and the whole route again (r18e): 441.1 and 138.3 at SS, 360.1 and 113.7 at TT, 319.5 and 103.0 at FF; clk_fabric 111.3 and 8.9 at SS. After the tree (placement estimate): 386.8 and 104.7 ps at SS | r18p, r18e |
| clock slew | at most 60 ps at the clock pins (sign-off) | 174.3 ps at TT at 111 of 19,322 clock pins, behind the same slow clock nets; the ECO split the 33 nets over 70 ps at SS (r18e, routed; not yet measured by sign-off) | r18p, r18e |
| SRAM clock lead | about 40 ps ahead of the feeding flops | routed: every macro ahead, 41.5 to 63.2 ps at SS, 35.1 to 51.6 at TT, 29.7 to 46.7 at FF (r18); 38.3 to 73.4, 27.2 to 58.9 and 21.7 to 51.5 on r18e | r18p, r18e |
| global routing | no overflow before detailed routing | 0 overflow, 31.9% of the resources used; detailed routing to 0 violations in 1 h 50 min on 14 threads (first iteration 26,943) | r18 |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass in sign-off on r18; port skew 32.8 ps | r18p |
| power | on the sustained workload, at TT | 72.2 mW in all, of which the SRAM macros 50.7 mW (their Liberty figures), the clock 5.7 mW and leakage 1.5 mW | r18p |
| IR drop | at most 3% per rail, fed at M9 bumps | sign-off on r18: VDD 1.63% (11.4 mV), VSS 1.37% (9.6 mV) | r18p |
| slew | Liberty limits (320 ps at SS) | r18: 18 pins over at SS (worst 380.5 ps); r18e in sign-off's electrical check: 0 pins over slew or capacitance at every corner in both modes (worst 295.3 ps at SS), port buffers pass | r18p, r18e |
| routing, DRC, LVS | clean | sign-off on r18: routing passes (every net routed, no open or short), LVS passes; DRC 2 markers in 108 of 540 windows (M6.W.3 on the clock H, whose trunk rule was an even multiple of the minimum width, now three times; V5.M5.EN.1 at (70.48, 177.63), a grid via where a 24 nm M5 channel stripe ends inside an M6 strap, which the ECO stage now removes (`flow/grid_vias.tcl`; the only such via of the grid)) | r18p |
| equivalence to the RTL | proved | sign-off on r18: rtl passes (43 of 61,048 compare points on 20,000 random cycles), equiv passes | r18p |

## What is closed and what is open

Closed: the specification (`doc/`), with the six cases of the second reading
of the plan settled (design review R16 to R21), the corrected planned size and
the clock tree budget by segment; the protocol models (`make model`); the RTL
(frozen at 96f3709, one change at 7257f34 for the slot gates' enable); the
self-checking testbench (twelve runs, coverage 100% of lines and branches,
four surviving mutants explained in the verification chapter); the
constraints of both modes; the flow from synthesis to GDS, now with a
detailed route that ends clean (r18: 0 router violations); the whole
sign-off run in both modes at three corners on r18's layout
(`runs/signoff.csv`, commit 64649a2 for the flow, figures below), in which
routing, LVS, IR drop, the rtl proof, placement, grid, macros, power, size,
structure, crossings, equivalence, the function checks and the timing
configuration checks pass; the own checks that `make signoff` runs after
the sign-off command (`make xprop`, `make scan-shift`, `make check-final`,
`make check-floorplan`), run on r18's final database by hand (xprop and
scan shift pass; check-final misses the clock tree, see below; the
floorplan check passes); the hand-off views of r18's final database (built,
not committed; see the integration notes); the late kit update's ECO stage,
its generated extraction rules and their check, the replacement table proved
against Liberty, `signoff/biau_eco.toml` and the before-and-after timing
table's generator (`make eco-table`; not yet run); CI in 20 minutes.

SIGNOFF FAIL on r18: `SIGNOFF FAIL biau (not signed off): 21 passed; failed:
rtl, routing, ir, lvs, clocks; open: drc, slack, electrical`. Routing, LVS,
IR drop and rtl failed only because their rows still stood in
`signoff/pending` while each passed; the rows are gone now. Open, each with
its figure and cause in `signoff/pending`:

- Setup -116.6 ps at SS (TNS -25.5 ns, 902 endpoints) and hold -6.9 ps at FF
  (8 endpoints). Every failing setup path starts at `sf.order_valid`, whose
  clock comes 441.9 ps late through a level net of the free-register tree
  with 265 ps of slew at its leaf buffers, and ends on a conflict line gate
  check clocked at 263 ps. The ECO stage on r18 (r18e) split that net and 32
  other slow clock nets, and its repairs reached -17.6 ps and +5.1 ps before
  routing; its incremental router stopped three times on DRT-1231 at flops
  the ECO had not touched (runs/r18e_block_eco.rst). Routed whole again from
  its guides, the repaired placement reads -45.9 ps (TNS -1.81 ns, still on
  the line gates behind `sf.order_valid`, now clocked at 389.0 ps) and hold
  -9.9 ps (stage extraction, r18e). Next: a second ECO round on r18e's routed
  database, then the whole sign-off.
- Clock trees: 441.9 ps of insertion delay and 151.3 ps of skew at SS, 376.4
  and 139.8 at TT (limits 350 and 80); clock slew 174.3 ps at TT at 111 pins
  (limit 60). The cause is the same handful of slow clock nets; the three
  attempts so far (stock tree with tuned clusters, collapsed gate clones,
  designed trunk and H) are in the pending rows.
- Slew over 320 ps at 18 pins at SS on r18; none on r18e (sign-off's
  electrical check), whose whole sign-off is still to run.
- DRC: two markers, one M6.W.3 on the clock H (its rule was twice the
  minimum width, an even multiple the deck bars; the rule is now three times
  the minimum and the ECO widens it on a routed database) and one
  V5.M5.EN.1 at (70.48, 177.63): the grid's one via where a 24 nm M5
  channel stripe ends inside an M6 strap, which the ECO stage now removes
  (`flow/grid_vias.tcl`, not yet on a signed-off database).
- The aim of about 95 ps of setup margin at SS for the kit update.
- The late kit update: its ECO stage ran only on r12's database without its
  routing step; it now routes in a session of its own like the block's ECO
  stage. The closed block has no NAND4, NOR4 or xp33 AOI or OAI cell (r18's
  final database, counted), so the update's work is the timing at 10% more
  M1 to M4 capacitance. The ECO on the closed block, its views, the timing
  table and release 1.0 wait for a closed block.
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
check, which run the same way. It passed in 20 minutes (eight threads, the
default) in a clean clone of commit 4772469, in 26 minutes in one of commit
2a2262b and in 19.8 minutes in one of commit 2e9702a and in 19.3 minutes in one of commit 521844d, each with an empty HOME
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
| `make eco-table` | timing before and after the kit update, both modes and three corners (`runs/eco_timing.rst`) |

Each flow stage saves its database in `build/biau` and runs again only when
the content of its script, the common setup, the functional constraints or
the database before it changes. Five settings of the environment steer the
routing stages and are not part of that hash:

| setting | effect |
|---|---|
| `ROUTE_DIRTY=1` | route in detail although global routing left setup worse than -50 ps or hold worse than -10 ps |
| `ROUTE_END_ITER=N` | end the detailed router after its iteration N, counted from 0 |
| `ROUTE_RESUME=1` | route the route stage's own database again, keeping every routed net |
| `ECO_REPAIR=0` | take the routed database through the ECO stage unchanged, with its own extraction |
| `ECO_DETAIL_REROUTE=1` | the ECO's router takes the wires off every net and routes them all again from their guides, as the route stage does |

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
