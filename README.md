# Chiffchaff-BIAU

The back-invalidate atomic unit of a four-headed CXL Type-3 memory expander, one
instance per DDR5 channel. It orders host M2S requests and PCIe AtomicOps against
the lines in flight, tracks in a four-bank snoop filter which of the four hosts
hold each line, back-invalidates the holders before an atomic, an ownership read
or an eviction, and performs each atomic as a DDR read, a 16-byte ALU operation
and a byte-masked write. It is implemented flat on ASAP7 at 850 MHz with ten SRAM
macros, from SystemVerilog through OpenROAD-flow-scripts synthesis and the
project's own OpenROAD stages.

![placed layout, cells coloured by unit, macros in grey](doc/images/placed_r04.png)

The picture shows the placed design of run r04: the snoop filter's
mirrored macro pairs north and south with the bank logic (green) in their
channels, the conflict table (orange) in the middle, the M2S inputs (blue) on the
west edge, and the pending atomic table (purple), ALU (brown) and east arbiter
(pink) beside the table macros on the east side.

**Status: RTL frozen at commit 96f3709. Not signed off.** @STATUS@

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

@TARGETS@

## What is closed and what is open

@OPEN@

## Building and testing

The test command is `bash .ci/run`, which runs `make ci`: the sign-off command's
lock, design, bench, coverage and mutant checks; synthesis, floorplan, pins,
macros, power grid, scan flops and global placement; the floorplan check; and
the sign-off command's early constraint check on the placed database. It took
@CITIME@ on 4 threads in a clean clone.

| target | what it does |
|---|---|
| `make ci` | the checks above |
| `make synth`, `make floorplan`, `make place` | the flow to each stage, into `build/biau` |
| `make cts`, `make route`, `make final` | scan chains and clock trees, routing, filler, GDS |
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
