# Cardoon-QRD merge node

Cardoon-QRD is the tree-merge QR node of a massive-MIMO uplink detector. It
takes two 16x16 upper-triangular complex factors with their eight rotated
receive vectors, stacks them, annihilates the lower factor with 16 structured
Householder reflections and sends one factor with its vectors to the parent
node. Eight hardened tiles `qrd_tile` sit in one row, each owning two factor
columns and one vector column, over a strip of top logic with six 256x64
SRAMs. The block is built in ASAP7 for a 709 ps compute clock at SS
(1.41 GHz, 0.63 V, 100 C) with AHB-Lite control on a 350 MHz fabric clock.

![Routed tile](doc/images/qrd_tile.png) ![Routed block](doc/images/cardoon_qrd.png)

The pictures are the routed tile of run R68 (eb559b0) and the routed block
of run R69 on it, with the tiles as their abstracts and the six SRAMs upright
in the strip under the tile row (`make readme-tile-image`, `make
readme-image`). The release's layouts, R53 and R54, are recorded in
`runs/release_1_0.rst`.

## Release 1.0: not signed off

Release 1.0 is built from commit 87add1e by `make signoff` on a clean
checkout into an empty build folder (runs/release_1_0.rst). That run rebuilt
both levels to GDS (tile R53, block R54), ran every project check, the
sustained run and the hand-off views. Its two sign-off steps stopped at once,
because that commit asked the command for `--release` and `--record`
together, which it refuses; acf7aa4 drops `--record`, and the two release
runs were then made by hand on the same checkout and build: S14 on the tile
and S15 on the block. So `make signoff` as it now stands has not yet run from
end to end.

The tile's run S14 ended SIGNOFF FAIL with 25 checks passed; only setup at
SS (-65.2 ps) and the record check failed. The block's run S15 lost its
layout checks to a full disk on the machine and stopped before it wrote a
verdict; the checks that had ended passed (bench, coverage, gate-level runs,
equivalence, RTL, structure, crossings, placement, grid). The rest were run
again alone on the same build (S15b, S15c, S15d): mutants, coverage, bench,
parasitics, electrical, corners, power, IR, clocks, constraints, LVS, macros
and routing pass; slack is open only on the minimum period at the tile pins;
the block's DRC, levels, goals and record checks had not ended when this
release was written. **Neither level is signed off, and no whole release run
of the block has a verdict.**

The requirements' exit criteria on this run:

| Exit criterion | Result | State |
|---|---|---|
| The whole block signs off, every tile hop meeting setup and hold at both corners in flat extracted timing | the hops meet both at both corners (worst setup +101.9 ps at SS, worst hold +40.1 ps at FF, `make flat-timing` on R54); the block does not sign off: S14 ends SIGNOFF FAIL and S15 has no verdict | not met |
| Matched pin offsets on every tile and zero top cells in the channels | 3,808 link pins on 8 tiles, none off height or edge; 7 channels with 0 cells (`make block-geometry` on R54) | met |
| The sustained run meets 448 cycles a merge at LANES = 2 | 439.91 cycles over 100 merges (`make bench-verilator-sustained`) | met |

Open, each with its best figure and its cause (every one stands in
`signoff/pending`):

- Tile setup at SS: -65.2 ps, 739 endpoints (S14; TT +41.0 ps and FF +99.5
  ps are met). The tile's logic misses by 53.4 ps even with ideal clocks:
  the lanes' operand select from the return buffer (up to 31 cells deep,
  with a 64-load select in its middle), the generator, the scaler and the
  accumulator; the hop inputs lose another 60 ps to registers clocked before
  the budgets' reference. A synthesis at high effort gained 33 ps at
  placement and nothing after routing (R52). The fix is in the RTL and has
  not been started.
- The block's minimum period at the tile pins (-61.7 ps at the tiles' clk pins in S15b), which is
  the tile's setup miss as its view gives it, and the block's levels check,
  which waits for the tile.
- Tile utilization 46.7% against 68% (R53): the column store's and the
  reflector buffers' selects crowd their bands; one attempt at the cause
  (a shifting reflector buffer) routed worse. The die area follows from it:
  379,795 um² against 266,000.
- Top utilization 14.7% against 62%, which no outline with upright SRAMs
  reaches (specification, section 10.2).
- Instances: 111,859 a tile against about 38,000, from the storage that the
  architecture asks for (specification, section 12).
- The block's DRC: S15b had not ended it; S16 ended it afterwards on the same
  layout, open only on that row (268 markers, all inside the SRAMs). In S13 the 288 M4.S.2 markers lay
  between the SRAM abstract's own pins (listed as a fault of the command);
  `make sram-drc` on R54 finds no marker beyond the abstract's own at any of
  the six SRAMs.
- The tile's record check (S14): `runs/signoff.csv` holds the figures of
  S12 and S13, on older layouts, and a release cannot write it; `make
  signoff-record` writes it. The block's had not ended in S15b.

LANES is 2 (`runs/tile_lanes_choice.rst`). The earlier passes are recorded
in `runs/signoff_fifth.rst` and before.

## After release 1.0

Main has moved past the release on the tile's hop inputs
(`runs/tile_setup_closure.rst`). The return link's pins now stand beside the
reflector link's, bit by bit, so that tile 7's turnaround from `refl_in` to
`ret_out` stays at its pins, and synthesis and placement see the hop inputs
at 465 ps until the clock tree exists, which reserves the tree's lead at the
edge registers and the hold buffers of the -40 ps minimum. The routed tile
R68 (eb559b0, the placement and route of R56) misses setup at SS by 48.3 ps
in the flow, against 62.7 ps in R46, and the hop inputs are within 30 ps.
Its ECO stage repairs hold with 10 ps of margin, since with both corners
loaded FF hold on the hop inputs reads 9.7 ps kinder than with the fast
corner alone; R56 read -3.6 ps alone, R68 reads +1.0 ps. Its
worst paths are now the reciprocal square root, the lanes' operand select
and the accumulator. The block on it, R69, routes clean (setup +7.5 ps at SS,
hold +23.7 and +9.9 ps), every one of its 3,332 hops meets setup and hold in
flat extracted timing at both corners and in both modes (worst setup
+115.9 ps at SS, worst hold +42.3 ps at FF), the clock tree keeps its limits
(insertion 634.3 ps, skew 99.5 ps, neighbouring tiles 2.2 ps), the
geometry check passes (979.398 x 387.180 um, 2.53:1, 0 cells in the
channels), and the SRAM DRC, reset-from-X and scan shift checks (4 tile
chains, 36 block chains) pass. Neither level has been through the
sign-off command since the release.

A tile RTL that takes the lane grant off the operand selects, registers the
position decode and shortens the arithmetic without moving any cycle is kept
on branch `tile-select-rtl` (4257475, runs R57 to R65). Every class inside
the tile improves (-19.2 ps after routing in R57), but its new read ports
crowd the store's band: R57 left 6,493 router violations, and the placement
that routes clean (R63) loses the hop inputs again (-79.6 ps). It is not on
main, and on it the command's coverage check and its tile mutants (25 of 30)
also fail.

The block's DRC on the release layout (S16, 3.5 hours) is open only on the
pending `tool:` row: its 268 M4.S.2 markers all lie inside the six SRAMs'
outlines, and no other rule fails.

## Targets and measured results

Each figure names the run in `runs/runs.rst` and the commit it was measured
on. Unless a row says otherwise, figures come from the release run on
87add1e: the tile R53 and its sign-off run S14, the block R54 and its
sign-off run S15, and the project's checks on them. Timing is at SS (0.63
V, 100 C) or FF with 5% derates and the clock's uncertainty. Figures that
rest on the SRAM's typical-only view are estimates.

| Target | Requirement | Measured | Run, commit | State |
|---|---|---|---|---|
| Merge interval, LANES = 2 | at most 448 cycles | 439 cycles (bench workload); 439.91 over 100 merges (sustained run) | S15 and the release run, 87add1e | met |
| Turnaround P + G | within budget on every turnaround | every turnaround; tile 7 column 1 at 30 cycles against 31 | bench runs in the simulator and S10, 7fc0d96 | met |
| Bit-exact against the reference model | every case | every bench run of the command's bench check passes at both levels | S14, S15 | met |
| Parent port timing (interface specification, section 3.6) | as stated | checked to the cycle in every run | S15 | met |
| Tile setup WNS after placement | no worse than -35 ps | -49.0 ps at 0.435 utilization, hop inputs held to 465 ps until the tree (R56); at the release -67.6 ps; -34.9 ps with synthesis at high effort (R52, not kept: no gain after routing) | R56, f2ede2e; R53 (= R46), 87add1e; R52 | missed |
| Tile setup after routing and ECO, SS / FF | 0 | -48.3 / +113.5 ps in the flow, each corner read alone (R68, not yet signed off); at the release -62.7 / +108.4 ps in the flow and sign-off -65.2 ps at SS (739 endpoints), +41.0 ps at TT, +99.5 ps at FF | R68, eb559b0; R53, S14 | SS missed |
| Tile hold, SS / TT / FF | 0 | +10.2 / +10.5 / +6.9 ps at the release; +11.0 ps at SS and +1.0 ps at FF in the flow, each corner read alone (R68) | S14; R68, eb559b0 | met |
| Tile slew, capacitance and port buffers | within limits, a buffer at each port | every item of the electrical check passes | S14 | met |
| Tile router violations | 0 | 0 | R53 | met |
| Tile utilization | 68% | 44.1% placed, 46.7% after ECO | R53 | missed |
| Tile aspect | about 1:3 | 1:2.98 (113.562 x 338.580 um) | R53 | met |
| Instances | about 38,000 a tile, 325,000 in all (the design's size is derived in the specification, section 12) | 111,859 a tile, 923,571 in all | R53, R54 | missed (2.8 x), storage |
| Synthesized cells, tile | at most 114,000 (1.5 x 76,000) | 80,927 | S14 | met |
| SLVT share, tile / top / block | at most 35% | 34.4% / 9.2% / 33.6% | R53, R54 | met |
| Tile clock at the registers, SS | inside the block's 650 ps | mean 305.6 ps, skew 52.6 ps | S14 | tile only |
| Equivalence, final netlists against RTL | proved at each level | tile and block EQUIVALENT in the flow (scan held off, the block with the tiles as black boxes); the command's equivalence check passes at both levels | R53, R54, S14, S15 | met |
| Top setup WNS after placement | no worse than -35 ps | +20.5 ps | R47, ad0efdd | met |
| Top setup and hold after routing and ECO | 0 | setup +9.7 ps at SS, +132.8 ps at FF; hold +26.5 / +9.1 ps in the flow; sign-off setup and hold met at SS, TT and FF in func and shift, but for the minimum period at the tile pins | R54, S15 | met |
| Top router violations, global overflow | 0 | 0 and 0, GDS merged with the tile's | R54 | met |
| Insertion from the clk pin, SS | at most 650 ps | 638.3 ps, flat on both routed levels | R54 | met |
| Skew across the block, SS | at most 120 ps | 78.3 ps, flat | R54 | met |
| Skew between neighbouring tiles | 30 ps | 2.7 ps, flat | R54 | met |
| Flat hop timing, routed and extracted, SS and FF | every hop meets setup and hold | all 3,332 hops meet both at both corners, func and shift; worst setup +101.9 ps at SS, hold +40.1 ps at FF | R54 | met |
| Top utilization | 62% | 14.7%; no outline with upright SRAMs reaches 62% (specification, section 10.2) | R54 | missed |
| Block aspect | 2.35 to 2.65 (about 2.5:1) | 2.53:1 (979.560 x 387.720 um) | R54, S15 | met |
| Block die area | at most 266,000 um² | 379,795 um², with the tile at 47%; about 261,000 um² at 68% | R54, S15 | missed |
| Channels | at most 10 um, no top cells | 7 channels of 5.238 um, 0 cells | R54 | met |
| Matched tile pin offsets | every pair | 3,808 link pins on 8 tiles, none off height or edge; 3,332 straight hops | R54 | met |
| Reset from an unknown state (DR-06) | no control output, bank tag or valid bit unknown | RESET X PASS, each reset alone and both | release run, 87add1e | met |
| Scan chains | 36, flushed | 36 flushed in the routed block with the routed tile in its eight places, each bit both ways (SCAN SHIFT PASS); the tile's 4 alone too | release run, 87add1e | met |
| Coverage, lines and branches | 90% | block 99.71% / 99.08%; tile 99.50% / 98.55% | S15, S14 | met |
| Mutants caught, by the level's own bench | 26 of 30, 14 of 20 in control | block 26 of 30 and 14 of 20, frame_limit now among its own runs; tile 26 of 30 (2 more proved equivalent) and 18 of 20 | S15, S14 | met, the release bar too |
| Gate-level bench with eight tile netlists | fits the machine | 22 of 22 gate-level items pass in the block's sign-off run | S15 | met |
| Static IR drop | 1% tile, 2% block (of the 3%) | tile 0.58%; block 0.98% on VDD, 1.09% on VSS (limit 2%) | S14, S15 | met |
| Power, sustained workload at TT | figure | tile 38.97 mW; block the power check passes in S15b; its figure was not written before this release (363.2 mW in S10 on R34) | S14, S15 | figure |
| DRC | no marker | tile none (82 of 408 windows); block: only the 268 M4.S.2 markers of the pending `tool:` row, every one inside an SRAM's outline, no other rule (765 windows); `make sram-drc` on R54 finds no other marker at the six SRAMs | S14, S16 on R54, sram-drc | tile met; block open (tool row) |
| Hand-off views | every view, Liberty checked against the routed ports | every view at both levels; 0 Liberty misses at the 5 ps tolerance at SS, TT and FF; the manifest names 87add1e | release run (make handoff) | met |
| Sign-off of the tile | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass; setup at SS and the record check fail | S14, 87add1e | open |
| Sign-off of the block | SIGNOFF PASS | no verdict: S15 stopped on a full disk; the checks run again alone pass but for the minimum period at the tile pins, and DRC, levels, goals and record had not ended | S15, 87add1e | open |

## Using the repository

The test command is `make ci`, which `.ci/run` calls after installing what it
needs. It runs the reference model's test and the flow scripts' own tests,
then, side by side, the sign-off command's lock, design, bench, coverage and
mutant checks at both levels and the flow at full size through detailed
routing at both levels (the tile from
synthesis through the ECO stage, its route check against the pending list and
the equivalence proof of its final netlist; the top on the planned tile
abstract through its own ECO stage, route check and the equivalence proof of
its final netlist with the tiles as black boxes), the early constraint
check on each placed database, and the project's own reset, scan and
check-case runs. It takes about 30 minutes, most of it in the tile's
detailed routing and the block's mutant check.

Stages are make targets per level (`tile-synth`, `tile-place`,
`tile-route`, `tile-eco`, `tile-final`, `tile-views`, `tile-gds`,
`top-groute`, `top-cts`, `top-route`, `top-eco`, `top-final`, `top-equiv`,
`top-gds` and so on), and the block checks are `flat-timing`, `clock-report`, `block-geometry`,
`sram-drc` and `scan-shift-block`. Each saves its database under `build/` and reruns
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
