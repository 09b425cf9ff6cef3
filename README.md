# LZHC match selector

The LZHC match selector is the LZ4 high-compression stage of a storage array controller. It takes 4 KiB logical blocks on a 128-bit stream, compresses each one to the LZ4 block format with a hash-chain search and an overlap resolver, and returns the blocks in arrival order, raw where they don't shrink. Four identical hardened partitions (`lzhc_part`, three search contexts each) parse one block each, under a top (`lzhc_top`) that stages the input, formats the sequences and buffers the output. It is built in ASAP7 at 850 MHz, and re-closed by ECO on a later kit update that takes some cells out of use and adds 10% of wire capacitance on M1 to M7.

![Top layout of release 1.1](runs/release_1.1_top_route.png)

## Targets and results

The figures come from one `make signoff` from a clean checkout of `e7c94dc`, which is **release 1.1** (record [runs/release_1.1.rst](runs/release_1.1.rst)). All five configurations gave SIGNOFF PASS in that run, and the project's checks passed; a second whole run with `--release`, from a clean clone of `c387a2e` (the same design files), passed all five again with the same figures and checksums, so release 1.1 is signed off. Release 1.1 adds 490 spare cells to the top and `STATUS` bit 6 (output stalled), made by a metal-only ECO from those spares on the routed kit-ECO top; the partition is byte for byte that of release 1.0.1. The project's own checks are in [runs/checks.rst](runs/checks.rst). Timing, power and IR figures rest on the typical-only SRAM views and the specification's SRAM power, so they are estimates.

| target | limit | `lzhc_part` | `lzhc_top` |
|---|---|---|---|
| clock, setup at SS | 850 MHz (1.176 ns) | +90.2 ps (sign-off) | +84.5 ps (sign-off, partitions by their views); +64.0 ps flat (project check) |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +28.1 / +9.5 ps (sign-off) | +29.8 / +9.3 ps (sign-off); +28.1 / +9.3 ps flat |
| clock insertion, flat from `clk_core` | at most 595 ps (frozen aim 565) | 206 ps mean at its port registers at SS (sign-off) | 461.4 ps latest at SS, to every flop and macro (project check) |
| skew, flat | within 100 ps (frozen aim 85 at SS) | in the top's figure | 73.2 ps at SS, 51.5 ps at FF (project check) |
| SLVT share | at most 35% | 1.3% | 1.4% |
| outline | partition at most 1.6:1 at 53%; top 2:1, channels at most 12 um | 114.48 x 151.47 um (17,340 um2), 1.32:1, 53.4% | 540 x 270 um (145,800 um2), 2:1, channels 10.8 um, 62.3% |
| layers | partition M1 to M6; top M1 to M7, M8 and M9 power | met, router from M2 | met, router from M2 |
| static IR drop | partition 1.0%, top 1.5% | 0.41% | 1.13% VDD, 1.16% VSS |
| DRC, LVS | no error beyond a stock block's | 0 (39 of 192 windows in the run), pass | 0 (303 of 1,512 windows in the run), pass |
| partition cycles per block | at most 12,288 | 12,242 | |
| throughput | at least 1,100 MB/s | | 1,314 |
| power, workload at TT | | 40.7 mW | 202.5 mW with the partitions |
| spare cells | about 1% of the top's cells | none (plan, section "Floorplan") | 490 in 35 clusters (46,921 cells in all) |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

The kit-update ECO runs on those frozen databases with the updated kit ([runs/kit_eco.rst](runs/kit_eco.rst)), and the metal-only ECO on the kit-ECO top ([runs/metal_eco.rst](runs/metal_eco.rst)). Their figures come from the same clean run of `e7c94dc`, on the updated kit's corners. The metal-ECO design is the one to tape out.

| target | limit | `lzhc_part_eco` | `lzhc_top_eco` | `lzhc_top_metal_eco` |
|---|---|---|---|---|
| banned instances | 0 | 0 | 0 | 0 |
| changed standard cells | at most 4%, none moved | 0 of 28,306 | 14 (0.03%), none moved | none: 8 spares connected, base layers unchanged (`frozen` 6 of 6) |
| setup at SS / FF | 0 ps | +85.1 / +281.0 ps | +47.8 / +349.3 ps | +47.8 / +349.2 ps |
| hold at SS / FF | 0 ps | +28.4 / +9.6 ps | +29.9 / +9.4 ps | +29.9 / +9.4 ps |
| flat insertion, skew (SS / FF) | at most 595 ps, within 100 ps | in the top's figure | 473.5 / 296.9 ps, 74.9 / 53.8 ps (project check); flat setup +48.0 ps, hold +28.4 / +9.4 ps | as the kit-ECO top |
| slew at SS | at most 320 ps | met | met | met; 155.2 ps at most on a changed net |
| nets rerouted | only the changed nets | | | 20 (`nets_rerouted`), the 20 changed nets; 49,119 others byte-equal |
| static IR drop | 1.0% / 1.5% | 0.41% | 1.13% VDD, 1.16% VSS | 1.13% VDD, 1.16% VSS |
| power, workload at TT | | 40.8 mW | 202.9 mW | 202.9 mW |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | **SIGNOFF PASS** |

What the spares cost against the frozen top of release 1.0.1: 276 more standard cells (the spares are 490 cells and 65.8 um2; placement and repair took back the rest), cell area 7,041.4 to 7,201.2 um2 and utilization 62.2% to 62.3%, flat setup at SS +68.3 to +64.0 ps, hold at FF +11.4 to +9.3 ps at sign-off, and in the bottom 8 um at RAM 2's edges 109 and 112 of 120 M6 tracks against 104 and 105, with no global-route overflow (record [runs/release_1.1.rst](runs/release_1.1.rst), section "What the spares cost").

M6 over the staging RAMs is a routability aim of the closure review (at most 85% of the free tracks of any global-route cell over a RAM), not a target of the specification. It is **missed** on both tops and stands in `signoff/pending`; `make signoff` prints it apart from the verdicts ([runs/m6_demand.rst](runs/m6_demand.rst)). Tracks used across each RAM's middle at the flow's global route, and cells over 85%: release 1.1 49.1%, 73.6%, 80.8% and 38.1% with 1,285, 3,335, 4,142 and 1,327 cells over 85% (`checks_e7c94dc.txt`); release 1.0.1 48.4%, 72.8%, 82.0% and 36.4% with 1,394, 3,539, 4,580 and 1,091.

## What is closed and what is open

The figures of this README come from the clean `make signoff` of `e7c94dc` (flow of `ec60371`; record [runs/release_1.1.rst](runs/release_1.1.rst)). The RTL was frozen at `bf19e3a`, with two changes to the top that followed, each with its reason, in `2823316` (plan, section "RTL freeze"). `STATUS` bit 6 is a patch on that RTL in `eco/`, built only by the metal-only ECO. The partition's RTL is unchanged.

**Release 1.1** is `e7c94dc`, and it is **signed off**: `lzhc_part`, `lzhc_top`, `lzhc_part_eco`, `lzhc_top_eco` and `lzhc_top_metal_eco` give SIGNOFF PASS in one clean `make signoff`, and `make checks`, `make checks-eco` and `make checks-metal-eco` pass. A second whole `make signoff` with `--release`, from a clean clone of `c387a2e` (the design files of `e7c94dc`), gave SIGNOFF PASS for all five again, each compared with the recorded figures, with the same checksums of both levels' final DEF, netlist and GDS (record [runs/release_1.1.rst](runs/release_1.1.rst), section "Release runs").

**Release 1.0.1** is `35d378b`, and it is **signed off**: its four configurations gave SIGNOFF PASS in one clean `make signoff` and again in the release runs ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)). It stays buildable from its own commit: check out `35d378b` and run `make signoff`.

**Release 1.0** (`73807ea`) is not signed off: both ECO configurations were SIGNOFF OPEN there, and its record's claim that `make checks-eco` passed holds only for some builds. A later clean build of it failed the stand-alone SDC check of the ECO views by 0.0006 ps, because the timer's threads made that check's result vary from run to run (record "Hand-off views of the frozen design", section "One thread").

Closed:

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes of both designs and of release 1.1 ([doc/integration.rst](doc/integration.rst)).
- The reference model, checked by an independent LZ4 decoder, and its cycle estimate, which set `CONTEXTS` to 3.
- Both testbenches pass every run, the partition meets its cycle goal and the top its throughput goal. Top mutant 28 is caught by the stalled-output round of the pages run, and mutant 20 is proved equal to the RTL by `make mutant-proof` ([runs/mutants_top.rst](runs/mutants_top.rst)).
- Spare cells: 490 in 35 clusters in the top's standard-cell area, spare flops on the core tree and the scan chains, none in the keep-outs beside RAMs 2 and 3, no global-route overflow (plan, section "Floorplan"; [runs/spares_trial.rst](runs/spares_trial.rst), [runs/spares_closure.rst](runs/spares_closure.rst)).
- `STATUS` bit 6: the RTL and testbench patches in `eco/`; on the patched copy the top testbench passes all 11 runs and fails 5 of them on the frozen RTL, and the sign-off bench, coverage and mutant checks pass ([runs/status_stalled.rst](runs/status_stalled.rst), [runs/status_stalled_bench.rst](runs/status_stalled_bench.rst), [runs/metal_eco_checks.rst](runs/metal_eco_checks.rst)).
- The metal-only ECO (`make eco-metal`): 8 spares, 20 changed nets routed alone and spliced in, every other net's wiring byte-equal to the start, the stage's wiring check seen to refuse a moved wire, and the sign-off `frozen` check 6 of 6 with `nets_rerouted = 20` ([runs/metal_eco_plan.rst](runs/metal_eco_plan.rst), [runs/metal_eco.rst](runs/metal_eco.rst)); its own project checks, each seen to fail on a fault of its own (`make checks-metal-eco`, four faults).
- All five configurations give SIGNOFF PASS in one `make signoff` from a clean checkout, and again in a second whole run with `--release`, with the margins of release 1.0.1: flat setup +64.0 ps at SS (aim 25), hold met at FF, insertion 461.4 ps (aim 565) and skew 73.2 ps (aim 85) at SS.
- The partition's final DEF, netlist and GDS are those of releases 1.0 and 1.0.1, checksum for checksum ([runs/release_1.1.rst](runs/release_1.1.rst), [runs/reproducibility.rst](runs/reproducibility.rst)).
- The updated kit is written by `make kit-update` from the installed one, and the kit-update ECO of both levels by `make eco-kit`. On the updated kit the kit-ECO and metal-ECO designs meet every target of the frozen design.
- `make views` writes the hand-off views of the frozen, kit-ECO and metal-ECO designs, with stand-alone SDC that times every endpoint exactly as the committed constraints do ([runs/handoff_views.rst](runs/handoff_views.rst)).
- CI (`make test`) passes from a clean checkout with an empty HOME: 9 steps passed, 0 failed, in 11 min 46 s on `d980d14`, again in 428 s on `e7c94dc`, and in 7 min 15 s on `bbd3003` (`.ci/run` with HOME set to an empty folder).

Open:

- M6 at RAM 2's edges after the spares: 109 and 112 of 120 tracks in the bottom 8 um against 104 and 105 in release 1.0.1, an aim of the spare plan **missed** after four attempts ([runs/spares_trial.rst](runs/spares_trial.rst)). The router closed those rows, and no sign-off check failed for it.
- M6 over the staging RAMs (`signoff/pending`, `lzhc_top_m6_demand`), an aim of the closure review. A strip with RAM 1 mirrored and RAMs 1 to 3 on channels met 85% in a trial build, but overflowed the global route by one or two tracks on the closure flow in two further attempts, so the frozen design keeps the strip that routed, with cells at 100%.
- DRC coverage. The sign-off DRC draws a fifth of each level's windows. On the metal-ECO top of release 1.1, the design that tapes out, nine further draws (`--only drc --seed N`, seeds 1 to 9) found no marker beyond the rules that stock blocks break too and brought it to 946 of its 1,512 windows (62.6%), each draw adding fewer than the one before, short of 90% ([runs/release_1.1.rst](runs/release_1.1.rst), section "DRC coverage"). The partition is that of release 1.0.1, whose draws reached 128 of its 192 windows (67%) ([runs/release_1.0.1.rst](runs/release_1.0.1.rst), section "DRC coverage"). The frozen and kit-ECO tops of 1.1 had only the sign-off's draw of 303 windows.
- Timing, power and IR drop rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.

## Build and test

The test command, which CI runs from a clean checkout, is

    make test

It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels, synthesis and the layout flow of the partition through placement with its equivalence check, the early sign-off runs of both levels and the floorplan and scan target check.

`make signoff` rebuilds every level from the RTL to GDS, the kit-update ECO and the metal-only ECO included, runs the sign-off command on the five configurations one at a time while the layouts go on beside them, then the project's own checks (`make checks`, `make checks-eco`, `make checks-metal-eco`), and prints every verdict. It then prints the M6 aim over the staging RAMs (`make m6-demand`) on a line of its own, which does not count in its exit status. `make fingerprint` prints the checksums of both levels' final DEF, netlist and GDS. `make views` writes the hand-off views of the frozen design and both ECOs (GDS, LEF, pin order, Liberty, netlists, SPEF and stand-alone SDC), and `make kit-cost` times the frozen databases on the updated kit. `make eco-sources` copies the frozen sources to `build/metal_eco/src` and applies the patches of `eco/` there (release 1.1, `STATUS` bit 6), with `build/metal_eco/design.json` naming the copy's files for the sign-off command, and `make eco-synth` synthesizes the patched top. `make eco-metal-plan` shows the spares, taps and repeaters of the metal-only ECO with each changed net's global route, slew and slack, `make eco-metal` builds it on the kit-ECO top into `build/lzhc_top_metal_eco`, `make eco-metal-timing` times the start and the result in both modes, and `make eco-metal-fault` checks that the stage refuses a moved wire.

The project needs the `signoff` command, the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts, SymbiYosys with yices for the mutant proof, and Python 3 with the packages in `model/requirements.txt`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, integration notes and the design review |
| `rtl/`, `sim/` | the RTL, one module per file, and simulation models of the SRAM macros |
| `model/` | the reference model and its cycle estimate |
| `tests/cases/`, `tests/faults/` | the workload generator and the case files it writes; the faults that the ECO's own checks must catch |
| `tb/` | the testbenches of both levels and the mutant proof |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, kit update and view scripts, one per stage |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, clock tree, SLVT share, outline, M6 demand, banned cells, ECO changes, hand-off SDC |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `eco/` | functional changes after the freeze, as patches on the frozen sources, and the make rules that apply them to a copy |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
