# Cardoon-QRD merge node

Cardoon-QRD is the tree-merge QR node of a massive-MIMO uplink detector. It
takes two 16x16 upper-triangular complex factors with their eight rotated
receive vectors, stacks them, annihilates the lower factor with 16 structured
Householder reflections and sends one factor with its vectors to the parent
node. Eight hardened tiles `qrd_tile` sit in one row, each owning two factor
columns and one vector column, over a strip of top logic with six 256x64
SRAMs. The block is built in ASAP7 for a 709 ps compute clock at SS
(1.41 GHz, 0.63 V, 100 C) with AHB-Lite control on a 350 MHz fabric clock.

![Top level after global route](doc/images/cardoon_qrd.png)

The picture is the top after global route, with the tiles as abstracts
(`make readme-image`, run R10 below).

**Status: not signed off.** RTL freeze has not been declared. The design
exists at full size at both levels: the RTL merges bit for bit with the
reference model, and both levels are synthesized and placed on their designed
floorplans. The merge rate, placed timing, the tile's routability, the
outline targets and the size estimate are missed, as the table below shows,
and each miss stands in `signoff/pending` with its figure. LANES is 2
(`runs/tile_lanes_choice.rst`).

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 496 cycles | R8, 0d08ec4 | missed |
| Bit-exact against the reference model | every case | all 32 cases and every bench run match | R8, 0d08ec4 | met on the RTL |
| Tile setup WNS at SS after placement | no worse than -35 ps | -108.0 ps | R7, 5fe487e | missed |
| Top setup WNS at SS after placement | no worse than -35 ps | -287.0 ps, no repair | R10, 5fe487e | missed |
| Global route overflow, top | 0 | 0 | R10, 5fe487e | met |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 78,840 | R7, 5fe487e | met |
| Instances per tile | about 38,000 | 91,013 placed | R7, 5fe487e | missed (2.4 x) |
| Synthesized cells, top | at most 60,000 (1.5 x 40,000) | 22,850 | R10, 5fe487e | met |
| Tile utilization | 68% | 68.3% placed | R7, 5fe487e | met |
| Top utilization | 62% | 23.9% | R10, 5fe487e | missed |
| Block aspect | about 2.5:1 | 2.88:1 (792.1 x 274.9 um) | R10, 5fe487e | missed |
| Tile aspect | about 1:3 | 1:2.98 (86.1 x 256.5 um) | R7, 5fe487e | met |
| Channels | at most 10 um, no top cells | 5.3 um, no rows, 0 cells | R10, 5fe487e | met |
| SLVT share, tile | at most 35% | 24.7% | R7, 5fe487e | met |
| Matched tile pin offsets | every pair | 476 of 476 pairs | R7, 5fe487e | met |
| Scan chains of the tile | 4, flushed | 4 chains of 4,587 flops flushed, SCAN SHIFT PASS | CI run of 2d102e0 | met |
| Reset from an unknown state | no control output or reset register unknown | RESET X PASS, each reset alone and both | CI run of 2d102e0 | met |
| Equivalence, placed tile against RTL | proved | EQUIVALENT, scan held off | CI run of 2d102e0 | met |
| Tile global route | no overflow | about 24,000 on M2, M4 and M6 | R9, fa97506 | missed |
| Tile clock insertion at SS | within the 650 ps block budget | 239 to 261 ps | R9, fa97506 | tile only |
| Block insertion and skew, IR drop, hold, detailed routing, DRC, LVS | requirements 4 and 5 | not run | | open |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's test, the sign-off command's lock,
design and bench checks at both levels, the flow at full size as far as it
goes (synthesis, floorplan, power grid, scan, placement and the equivalence
proof of the tile; synthesis to global route of the top), the early
constraint check on each placed database, and the project's own reset and
scan simulations.

Stages are make targets per level (`tile-synth`, `tile-place`,
`top-groute` and so on). Each saves its database under `build/` and reruns
only when the content of its inputs changes. `build/` may be a link to a
folder elsewhere.

The installed `signoff` command is the project's sign-off and is required.
Its configurations are `signoff/qrd_tile.toml` and `signoff/cardoon_qrd.toml`,
which include the locked specification limits. Items that do not pass yet are
listed with their figures in `signoff/pending`. The synthesis, place-and-route,
simulation and equivalence tools, their versions and the step each runs are
described in `tools/README.rst`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the self-checking top-level testbench and simulation models of kit cells |
| `model/` | the bit-exact reference model, the schedule model and the case generator |
| `tests/` | model-written cases, unit tests, the reset and scan simulations |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow by level, and its make rules |
| `tools/` | tool invocations, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `doc/` | specification, interface, arithmetic, floorplan, design review, integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
