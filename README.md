# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![run r23d's final database, cells coloured by unit, macros dark](doc/images/final_r23d.png)

The picture shows the block's final database, run r23d (`flow/picture.tcl`
on `build/biau/final.odb` of that run): the snoop filter's mirrored macro
pairs north and south with the bank logic (green) in their channels, the
conflict table (orange) in the logic band between them, the M2S input
buffers (blue) on the west side, the BI tracker (red) mostly in the
north-west channels, the atomic input (light blue), the pending atomic
table (purple), ALU (brown) and east arbiter (pink) towards the table
macros on the east side, with the DDR pins only on the stretch between
those macros, and the completion logic (olive) and registers (cyan)
towards the south edge. Clock, hold and repair buffers are grey.
`doc/images/clock_r23d.png` shows its clk_core sinks coloured by arrival
at SS (`flow/clock_picture.tcl`).

**Status: the block of the current RTL, constraints and flow is run r23d,
built by `make final FLOW_THREADS=14` from an empty build folder at commit
70d1bb4 and signed off (SIGNOFF PASS, whole sign-off at that commit). The
late kit update's ECO of r23d is run r23k, whose first round ran at
commit 70d1bb4 and whose second round and final stage ran at commit
3b59c40 (its flow, ECO scripts, constraints and RTL equal 70d1bb4's); it is
signed off (SIGNOFF PASS, whole sign-off of `signoff/biau_eco.toml` at
commit 04af829). Both carry the mends of the register bridge under a core
reset, the CAS128 rate and the shift mode's `scan_en`. Own checks pass on
both but for the clock tree: clk_core misses the specification's 350 ps of
insertion and 80 ps of skew at SS on both, and the 80 ps at TT on r23d.**

The bench has gained phases since commit 70d1bb4 (`test=core_reset`: a
core reset in the cycle after each of six counted events, then every
counter at zero). r23k's whole sign-off ran with them (bench, coverage,
mutants, and gate-level runs on the synthesized netlist and on r23k's
final netlist). On r23d, at the head commit, the lock, design, bench,
coverage and mutant checks pass, the gate-level runs pass 24 of 24 on its
synthesized and final netlists and the faults check passes 11 of 11
(`signoff run --only`); the block's whole sign-off has not run again.

Handed over, each saved in `runs/db` (`flow/restore_db.sh` puts them back
under `build/`; GDS and SPEF views are not saved, and `make final` or
`make eco-final` remakes a GDS only with its whole flow):

| run | databases | hand-off views |
|---|---|---|
| r23d, the block | synthesis netlist, floorplan, global placement and final databases, final SPEF and netlist, scan chain order (`runs/db/biau`) | `make views`: LEF, Liberty at SS, TT and FF, netlist, SDC of both modes (`runs/db/views`) |
| r23k, its kit update ECO | final database, SPEF and netlist, and the first round's database and SPEF (`runs/db/biau_eco`) | `make eco-views`, extracted with the update's rules: the same set (`runs/db/views_eco`) |

## RTL freeze and outline

The RTL was frozen at commit 96f3709 (`rtl/`, `models/`, `PENDING_ENTRIES` =
26); it has changed since at 7257f34 (the M2S slot gates' enable), 9d26ab7
(the conflict table's line gates open for the lowest free entry every cycle)
and 081ebfa (the atomic input's ready counts the beats that leave at the
edge, and the register bridge holds an acknowledged response under a core
reset). It synthesizes to 79,651 cells (25,249.1 um2 in the flow's
statistics; 79,641 cells and 13,482 um2 by sign-off's count), and the ten
macros take 14,348.0 um2. The specification's first estimate was about
50,000 cells; it plans about 80,000, since a pending entry costs about 800
cells rather than 190 (`runs/r01_first_synthesis.rst`).

| item | value |
|---|---|
| core | 185.544 x 259.740 um (48,193.2 um2), aspect 1.400, utilization 53.0% |
| die | 194.184 x 268.380 um (52,115.1 um2), 4.32 um from core to die edge |
| power feed | bumps on M9 every 50 um for each rail (`[power]` in `signoff/biau.toml`) |

## Targets and results

Measured on the block (r23d: whole sign-off and own checks at commit
70d1bb4, `runs/r23d_block.rst`) and on its late kit update ECO (r23k: whole
sign-off at commit 04af829 and own checks, at 10% more M1 to M4
capacitance, `runs/r23k_kit_eco.rst`). Times in ps; SS for setup, FF for
hold. Earlier runs, r20k (the ECO of r20n, the block before the mends)
among them, are in `runs/table.rst` and their records.

| target | specification | block (r23d) | kit update ECO of r23d (r23k) |
|---|---|---|---|
| clk_core | 850 MHz (1176 ps), setup uncertainty 35 ps | +11.1 at SS (`sf.bank[1].snoop_bank.buffer_set[5]` to `sf.d_hit[1]`); TT +162.0, FF +230.8; shift met (SS +672.7) | +10.8 at SS (`bi.queue[1].slot[0][0]`); TT +155.0, FF +224.6; shift met (SS +665.2) |
| clk_fabric | 400 MHz (2500 ps), setup uncertainty 75 ps | met | met |
| scan_en in the shift mode | tester budget 3 ns at 100 MHz | 20,097 scan enable endpoints timed: setup +3,031 at SS, hold +30.1 at FF | 20,097 scan enable endpoints timed: setup +3,009 at SS, hold +28.2 at FF |
| hold | 8 ps uncertainty, at FF too | +28.1 at SS, +17.9 at TT, +12.0 at FF (`atom_in.beat_slot[1].value[73]` to the write data of `pat.beat0_table`), both modes | +25.7 at SS, +18.5 at TT, +11.6 at FF, both modes |
| host throughput | at most 1.0 cycle per request | 1.00 (bench, workload) | the same RTL |
| atomic throughput | at most 2.0 cycles per atomic | 2.00 (bench, workload; a CAS128 stream 2.000) | the same RTL |
| host latency | east pin within 6 cycles | cycle 3 (1,200 assertions) | the same |
| coverage | 90% of lines and branches | 100% and 100% | the same bench |
| mutants | 85% and 70% caught | 27 of 30 and 19 of 20; four survivors, explained in the verification chapter; outside the draw, the lost clear of each of the six event registers fails `test=core_reset` | the same bench and RTL (27 of 30 and 19 of 20) |
| size | about 80,000 cells (ceiling 100,000) | 79,651 synthesized; 84,783 in the final database (taps and filler aside) | 85,095 in the final database |
| SLVT share | at most 28% of cells | 3.16% | 3.17% |
| outline | rectangle 1.4:1, 53% utilization; die 52,115.0 to 52,115.2 um2 | core 185.544 x 259.740 um, 1.3999, 53.03%; die 52,115.1 um2 (goal passed) | unchanged (frozen outline passed) |
| pins | west and east on M4 and M6, south on M5 | met (floorplan check) | unchanged (frozen pins and pin order passed) |
| banned cells (kit update) | none, every Vt | the flow bars every xp cell | 0 of 654,675 instances (`eco/check_eco.tcl`) |
| clock insertion | at most 350 ps at every corner, SRAM pins included | clk_core 371.7 at SS (misses), 306.6 at TT, 273.4 at FF; clk_fabric 123.3 at SS | clk_core 366.8 at SS (misses), 300.3 at TT, 267.3 at FF; clk_fabric 123.9 at SS |
| clock skew | at most 80 ps | clk_core 93.7 at SS and 82.6 at TT (miss), 78.1 at FF; clk_fabric 12.9 | clk_core 88.0 at SS (misses), 73.9 at TT, 69.2 at FF; clk_fabric 12.7 |
| clock slew | at most 60 ps at the clock pins | 55.6 at TT, 0 of 19,322 pins over | 53.9 at TT, 0 of 19,322 pins over |
| SRAM clock lead | about 40 ps ahead of the feeding flops | every macro ahead: `pat.beat0_table` 15.5 at SS, 12.2 at TT, 11.1 at FF; the others at least 26.2 at SS (`sf.bank[0]`'s pair) | every macro ahead: `pat.beat0_table` 15.2 at SS, 11.9 at TT, 10.9 at FF; the others at least 23.0 at SS (`sf.bank[0]`'s pair) |
| port budgets | 420 / 450 / 600 / 1100 ps | sdc, constrained and exceptions pass; port skew clk_core 27.9 at SS (limit 58.8) | sdc, constrained and exceptions pass; port skew clk_core 26.9 at SS (limit 58.8) |
| power | on the sustained workload, at TT | 72.79 mW | 73.11 mW |
| IR drop | at most 3% per rail, fed at M9 bumps | VDD 1.52% (10.6 mV), VSS 1.32% (9.25 mV) | VDD 1.53% (10.7 mV), VSS 1.33% (9.29 mV) |
| slew and capacitance | Liberty limits (320 ps at SS) | met at every corner (worst slew 280.5 at SS, capacitance 13.9 fF) | met at every corner (worst slew 287.3 at SS, capacitance 14.2 fF) |
| routing, DRC, LVS | clean | routing (0 violations, 0 opens of 87,370 nets), DRC (258 rules on 108 of 540 windows) and LVS pass | routing (0 violations, 0 opens of 87,682 nets), DRC (258 rules on 108 of 540 windows) and LVS pass |
| equivalence to the RTL | proved | rtl and equiv pass | rtl and equiv pass |

### Late kit update: timing before and after

`runs/eco_timing.rst` (`make eco-table`, `eco/timing_table.py`) holds the
table of r23d and its ECO r23k, functional mode (ps):

| database | setup SS | hold FF | clk_core SS insertion / skew | TT skew |
|---|---|---|---|---|
| r23d at the kit's capacitance | +11.1 | +12.0 | 371.7 / 93.7 | 82.6 |
| r23d extracted with the update's rules | -12.2 | +12.1 | 374.7 / 95.6 | 83.2 |
| r23k at the update's capacitance | +10.8 | +11.6 | 366.8 / 88.0 | 73.9 |

## What is closed and what is open

Closed: the specification (`doc/`), with the six cases of the second reading
of the plan settled (design review R16 to R21), the corrected planned size and
the clock tree budget by segment; the protocol models (`make model`); the
RTL with the mends of the register bridge under a core reset and of the
CAS128 rate (commit 081ebfa), whose tests (`core_reset` and `streams` in the
bench) fail on the RTL before it; the self-checking testbench (twelve runs,
coverage 100% of lines and branches, four surviving mutants explained in
the verification chapter); the constraints of both modes, the shift mode
timing `scan_en` against its 3 ns tester budget (commits 081ebfa, 92960b7,
20f7353, 8f2705b); the flow from synthesis to GDS (`make final`, 3 h 17 min
from an empty build folder on 14 threads for r23d); the block r23d and its
whole sign-off (SIGNOFF PASS) with the own checks that `make signoff` runs
after the sign-off command (xprop, scan shift, the floorplan check pass;
check-final misses the clock tree); the late kit update's ECO of r23d,
r23k, with its whole sign-off (SIGNOFF PASS), its own checks (`make
eco-check`: rules, banned cells, macro places pass; check-final misses the
clock tree at SS), its hand-off views and the timing table before and
after the update; CI in about 8 to 25 minutes.

Open, each with its figure and cause in `signoff/pending` and the run
records:

- Clock insertion delay and skew (`flow/check_final.tcl`), limits 350 and
  80 ps at every corner. On the block r23d, clk_core reads 371.7 and 93.7
  ps at SS and 82.6 ps of skew at TT (TT insertion 306.6, FF 273.4 / 78.1
  met). That is earlier than r20n, the block it replaces, at SS (378.5),
  but has 0.8 ps more skew there (92.9) and misses the skew at TT, where
  r20n had 71.9. On the ECO r23k, clk_core reads 366.8 and 88.0 ps at SS
  and meets both at TT (300.3 / 73.9) and FF (267.3 / 69.2), within the
  figures of the ECO it replaces (r20k: 386.1 / 100.1 at SS, 76.5 at TT).
  Cause on r23d (`runs/r23d_block.rst`): the latest flops sit below the
  clock gate clones of `m2s_in.pool[1].entry[0..7]` and
  `sf.retry_entry[0..2]`, whose clock pins are the latest of the 775 gates
  (307 to 310 ps at SS) with 37 to 40 ps below them, and the earliest
  sinks are the srams of `sf.bank[2]` and one ALU gate's flops at 278 ps.
  Four clock nets, three of them first-level nets below a quadrant root,
  still see 61 to 110 ps of slew at SS on r23d's final database, since
  the block's ECO stage judged them before its whole route; the kit
  update's first round cloned or resized their drivers at the new
  capacitance, and r23k's tree came out earlier and tighter than r23d's. A 70 um split limit for the
  gates, in place of 80, left the latest sink of the tree stage where it
  was (378.8 ps, run r24a, `runs/r24a_split_limit.rst`). Next: the clone
  rule applied again after the block ECO stage's whole route, and a
  delay for the sinks before 286 ps; either needs a new layout of the
  block from its ECO stage, its sign-off, and a new kit update ECO on it.
  Attempts since r12 are in the run records and `runs/table.rst`.
- SRAM clock lead: every macro is clocked ahead of its feeding flops, but
  `pat.beat0_table` by only 15.5 ps at SS on r23d (15.2 on r23k) and
  `sf.bank[0]`'s pair by 26.2 (23.0 on r23k), short of the design review's
  40 ps. The own check bars only a lag.
- Setup margin at SS is 11.1 ps on r23d and 10.8 ps on r23k, short of the
  aim of about 95 ps.
- The ECO router stops on pins without an access point (DRT-1231) in
  every incremental round on this block, on flops that the round did not
  touch: once in r23d's second round, four times in r23k's, which routed
  clean at the fifth attempt of six. `flow/route_eco.sh` frees the stopped
  pins' nets and starts again. The cause is not traced.
- Release 1.0: not made. `signoff run --release` has not been run on
  either configuration; it fails while any item is open.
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
check, which run the same way. It passed in 19.2 minutes in a clean clone of
commit 04af829 with an empty HOME, beside a whole sign-off of r23k (the
later commits change only documents, run records, saved databases and the
pending list), in 10.7 minutes in
one of commit 9cea82d with nothing else running, in 9.8 minutes in one of commit 778d2ac, in 15.7 minutes in one of commit d07f1b1 on the
machine of r22, and between 7 and 26 minutes in the clean clones of earlier
commits, depending on what else ran (the commit log names them); with the full placement it took 45 minutes.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, into `build/biau` |
| `make cts`, `make global_route`, `make route`, `make eco`, `make final` | scan chains and clock trees, global routing and repair, detailed routing, the ECO on the routed database in two rounds of three sessions each (repairs in `flow/eco.tcl`, the router in `flow/route_eco.sh`, started afresh on DRT-1231 with the stopped pins' nets freed, and extraction and report in `flow/eco_finish.tcl`; the first round clones the drivers of slow clock nets (`flow/eco_clock_clones.tcl`), delays sram clocks that come before every flop (`flow/eco_skew.tcl`), repairs and routes every net again, the second leaves the clock alone, repairs on the first round's extraction and routes only the nets it changed), filler and GDS |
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

The runs recorded in `runs/` from r20 on used `FLOW_THREADS=14` (make's default is 8) for global routing, the route and the ECO rounds. With 14 threads, r23d built from an empty folder on one machine repeated every figure that the first r23d had reported on another, up to its route stage. Whether the results change with the thread count has not been checked, so a rebuild that is to repeat them uses the same.

`runs/db` holds databases of finished runs, compressed (`flow/save_db.sh
RUN FILE...`; `runs/db/MANIFEST` gives each file's SHA-256, run and
commit), so that later stages and sign-off can start where the build
folder is empty: `flow/restore_db.sh` puts them back under `build/`, and
fails on a file whose content differs. They are r23d's (commit 70d1bb4)
and r23k's, with r23k's first round. `make eco-final FLOW_THREADS=14`
starts the kit update's ECO from r23d's final database (its rules name only
`build/biau/final.odb` and `floorplan.odb`, which make takes as they are);
make judges the ECO's own files by date, so a restored ECO database is
named with `-o`: `make -o $PWD/build/biau_eco/final.odb eco-signoff` signs
off r23k's final database without building it again, and `make -o
$PWD/build/biau_eco/eco1.odb -o $PWD/build/biau_eco/start.odb
$PWD/build/biau_eco/final.odb` runs the second round and the final stage
from its first round.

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
| `runs/` | the table of runs and their records; `runs/probes` the probes that the records cite; `runs/db` saved databases and views (`flow/save_db.sh`, `flow/restore_db.sh`); `runs/retired` ECO and flow scripts that the current layout no longer needs, outside the build and CI, each naming the commits it runs with (the split of slow clock nets of r20n, r20k and r22; r21's clock tree is `runs/probes/r21_clock/cts_r21.patch`, which applies to `flow/cts.tcl` of commit 98972ac) |
