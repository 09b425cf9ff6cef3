# LZHC match selector

The LZHC match selector is the LZ4 high-compression stage of a storage array controller. It takes 4 KiB logical blocks on a 128-bit stream, compresses each one to the LZ4 block format with a hash-chain search and an overlap resolver, and returns the blocks in arrival order, raw where they don't shrink. Four identical hardened partitions (`lzhc_part`, three search contexts each) parse one block each, under a top (`lzhc_top`) that stages the input, formats the sequences and buffers the output. It is built in ASAP7 at 850 MHz, and re-closed by ECO on a later kit update that takes some cells out of use and adds 10% of wire capacitance on M1 to M7.

![Top layout](runs/lzhc_top_route.png)

## Targets and results

The figures come from one `make signoff` from a clean checkout of `35d378b`, which is **release 1.0.1** (record [runs/release_1.0.1.rst](runs/release_1.0.1.rst)). All four configurations gave SIGNOFF PASS in that run, and again in a second whole run with `--release`. The frozen databases are byte for byte those of release 1.0 and of the earlier clean runs of `71847a2` ([runs/closure.rst](runs/closure.rst), [runs/reproducibility.rst](runs/reproducibility.rst)), so every frozen figure is the same in all of them. The project's own checks are in [runs/checks.rst](runs/checks.rst). Timing, power and IR figures rest on the typical-only SRAM views and the specification's SRAM power, so they are estimates.

| target | limit | `lzhc_part` | `lzhc_top` |
|---|---|---|---|
| clock, setup at SS | 850 MHz (1.176 ns) | +90.2 ps (sign-off) | +82.2 ps (sign-off, partitions by their views); +68.3 ps flat (project check) |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +28.1 / +9.5 ps (sign-off) | +32.8 / +11.4 ps (sign-off); +28.1 / +9.4 ps flat |
| clock insertion, flat from `clk_core` | at most 595 ps (frozen aim 565) | 206 ps mean at SS (sign-off) | 492.7 ps latest at SS, to every flop and macro (project check) |
| skew, flat | within 100 ps (frozen aim 85 at SS) | 25 ps (sign-off) | 77.8 ps at SS, 47.9 ps at FF (project check) |
| SLVT share | at most 35% | 1.3% | 2.3% |
| outline | partition at most 1.6:1 at 53%; top 2:1, channels at most 12 um | 114.48 x 151.47 um (17,340 um2), 1.32:1, 53.4% | 540 x 270 um (145,800 um2), 2:1, channels 10.8 um, 62.2% |
| layers | partition M1 to M6; top M1 to M7, M8 and M9 power | met, router from M2 | met, router from M2 |
| static IR drop | partition 1.0%, top 1.5% | 0.41% | 1.13% VDD, 1.16% VSS |
| DRC, LVS | no error beyond a stock block's | 0 (39 of 192 windows in the run; 128 in 13 draws), pass | 0 (303 of 1,512 windows in the run; 558 in 3 draws), pass |
| partition cycles per block | at most 12,288 | 12,242 | |
| throughput | at least 1,100 MB/s | | 1,314 |
| power, workload at TT | | 40.7 mW | 201.9 mW with the partitions |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

The kit-update ECO runs on those frozen databases with the updated kit ([runs/kit_eco.rst](runs/kit_eco.rst)). The cost of the update before any ECO is in [runs/kit_update_cost.rst](runs/kit_update_cost.rst): no banned instance at either level, flat setup -6.4 ps, insertion +10.5 ps and skew -1.6 ps at SS, and 3 to 7 misses of the top's own tighter slew limit. The ECO design's figures below come from the same clean run of `35d378b`, on the updated kit's corners.

| target | limit | `lzhc_part_eco` | `lzhc_top_eco` |
|---|---|---|---|
| banned instances | 0 | 0 | 0 |
| changed standard cells | at most 4%, none moved | 0 of 28,306 | 1,234 of 46,645 (2.65%), none moved |
| setup at SS / FF | 0 ps | +85.1 / +281.0 ps | +67.5 / +343.4 ps |
| hold at SS / FF | 0 ps | +28.4 / +9.6 ps | +32.8 / +11.8 ps |
| clock arrival, skew (level alone, SS) | | 210.6 ps, 26.7 ps | 423.8 ps, 50.0 ps |
| flat insertion, skew (SS / FF) | at most 595 ps, within 100 ps | in the top's figure | 504.2 / 307.7 ps, 76.2 / 48.3 ps (project check); flat setup +67.2 ps, hold +28.4 / +9.6 ps |
| slew at SS | at most 320 ps | met | met |
| static IR drop | 1.0% / 1.5% | 0.41% | 1.13% VDD, 1.16% VSS |
| power, workload at TT | | 40.8 mW | 202.3 mW |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** (clean run and release run) | **SIGNOFF PASS** (clean run and release run) |

The partition ECO's frozen check compares the ECO's final layout with the frozen partition's final netlist and holds its ports, every cell and connection, and its clock tree. Its placement, pins, pin order and outline rest on the project's change check (`make checks-eco`), which found the ECO DEF equal to the frozen one: no cell, macro or pin moved. The ECO top's frozen check holds placement, pins, pin order and outline itself.

M6 over the staging RAMs is a routability aim of the closure review (at most 85% of the free tracks of any global-route cell over a RAM), not a target of the specification. It is **missed** on both tops and stands in `signoff/pending`; `make signoff` prints it apart from the verdicts ([runs/m6_demand.rst](runs/m6_demand.rst)). Tracks used across each RAM's middle, and cells over 85%:

| top, source | RAM 0 | RAM 1 | RAM 2 | RAM 3 |
|---|---|---|---|---|
| frozen, the flow's global route | 48.4%, 1,394 | 72.8%, 3,539 | 82.0%, 4,580 | 36.4%, 1,091 |
| frozen, final database routed again | 48.5%, 1,288 | 72.6%, 3,385 | 82.1%, 4,710 | 36.5%, 1,276 |
| ECO, final database routed again | 48.4%, 1,340 | 72.7%, 3,384 | 81.1%, 3,983 | 36.6%, 1,087 |
| frozen, routed wires | 47.4%, 1,384 | 71.9%, 3,319 | 79.7%, 4,132 | 34.4%, 939 |
| ECO, routed wires | 47.4%, 1,366 | 71.8%, 3,256 | 79.7%, 4,045 | 34.4%, 936 |

## What is closed and what is open

The figures of this README come from the clean `make signoff` of `35d378b` and its release runs (record [runs/release_1.0.1.rst](runs/release_1.0.1.rst)). The RTL was frozen at `bf19e3a`. Two changes to the top followed, each with its reason, in `2823316` (plan, section "RTL freeze"). The partition's RTL is unchanged.

**Release 1.0.1** is `35d378b`, and it is **signed off**: `lzhc_part`, `lzhc_top`, `lzhc_part_eco` and `lzhc_top_eco` give SIGNOFF PASS in one clean `make signoff`, `make checks` and `make checks-eco` pass, and the release runs of all four configurations (`signoff run --release`, a second whole run on the clean run's databases) gave SIGNOFF PASS, with `record` passing 17 of 17 figures at the partition and 18 of 18 at the top. Its recorded figures are those of release 1.0, which the clean run wrote back unchanged. To build it, check out `35d378b` and run `make signoff`.

**Release 1.0** (`73807ea`) is not signed off: both ECO configurations were SIGNOFF OPEN there, and its record's claim that `make checks-eco` passed holds only for some builds. A later clean build of it failed the stand-alone SDC check of the ECO views by 0.0006 ps, because the timer's threads made that check's result vary from run to run (record "Hand-off views of the frozen design", section "One thread").

Closed:

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes of both designs ([doc/integration.rst](doc/integration.rst)).
- The reference model, checked by an independent LZ4 decoder, and its cycle estimate, which set `CONTEXTS` to 3.
- Both testbenches pass every run, the partition meets its cycle goal and the top its throughput goal. Top mutant 28 is caught by the stalled-output round of the pages run, and mutant 20 is proved equal to the RTL by `make mutant-proof` ([runs/mutants_top.rst](runs/mutants_top.rst)).
- All four configurations give SIGNOFF PASS in one `make signoff` from a clean checkout, with the margins that the kit update draws on: setup +68.3 ps flat at SS (aim 25), insertion 492.7 ps (aim 565) and skew 77.8 ps (aim 85) at SS. The partition is routed from M2 like the top.
- Four clean builds, on two machines, gave the same final DEFs, netlists and GDS of both levels ([runs/reproducibility.rst](runs/reproducibility.rst), [runs/release_1.0.rst](runs/release_1.0.rst), [runs/release_1.0.1.rst](runs/release_1.0.1.rst)).
- The updated kit is written by `make kit-update` from the installed one, and the kit-update ECO of both levels by `make eco-kit`. On the updated kit the ECO design meets every target of the frozen design: 0 banned instances, 0 and 2.65% of the standard cells changed with none moved, setup, hold and slew met at SS and FF, flat insertion 504.2 ps and skew 76.2 ps. The project's ECO checks (`make checks-eco`) pass.
- `make views` writes the hand-off views of the frozen and the ECO design, with stand-alone SDC that times every endpoint exactly as the committed constraints do. The check runs the timer on one thread, and passed on two clean builds ([runs/handoff_views.rst](runs/handoff_views.rst)).
- The sign-off command's `record` check passed in the release runs of all four configurations.
- CI (`make test`) passes from a clean checkout with an empty HOME: 9 steps passed, 0 failed, in 11 min 46 s on `d980d14`, the last commit that changed more than documents.

Open:

- M6 over the staging RAMs (`signoff/pending`, `lzhc_top_m6_demand`), an aim of the closure review. A strip with RAM 1 mirrored and RAMs 1 to 3 on channels met 85% in a trial build, but overflowed the global route by one or two tracks on the closure flow in two further attempts, so the frozen design keeps the strip that routed, with cells at 100%. The kit ECO did not raise the demand.
- DRC coverage. The sign-off DRC draws a fifth of each level's windows, and further draws with other seeds (`--only drc --seed N`) found no marker. They brought the partition to 128 of its 192 windows (67%) and the ECO top to 558 of its 1,512 (37%), short of 90%. Further partition draws add only 2 to 6 windows each, since they seldom fall on the windows over its SRAMs and register files, and a top draw takes close to two hours ([runs/release_1.0.1.rst](runs/release_1.0.1.rst), section "DRC coverage").
- Timing, power and IR drop rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.
- **Release 1.1** (spare cells at the top and a metal-only ECO that adds `STATUS` bit 6, output stalled) is under way and **not released**; no clean `make signoff` of its flow has passed yet. What has landed, in the flow as of `e6b1032`:
  - the RTL and testbench change as patches in `eco/`, applied to a copy of the frozen sources by `make eco-sources`; on that copy the top testbench passes all 11 runs and fails 5 of them on the frozen RTL, and the sign-off bench, coverage and mutant checks pass ([runs/status_stalled.rst](runs/status_stalled.rst), [runs/status_stalled_bench.rst](runs/status_stalled_bench.rst), [runs/metal_eco_checks.rst](runs/metal_eco_checks.rst));
  - 490 spare cells in the top, placed by a stage within placement (`SPARES=0` leaves them out); the aim of no more M6 tracks in the bottom 8 um at RAM 2's edges than release 1.0.1 (104 and 105 of 120) is **missed** after four attempts, with 109 and 112 on the current flow ([runs/spares_trial.rst](runs/spares_trial.rst));
  - three faults that the spares brought out, each fixed in the flow: slew at the end of long detours round RAM 2, a partition pin strip that was not metal (an LVS open), and ECO rounds of repair_design that left hundreds of shorts; and the top's pins held at their places of release 1.0.1 ([runs/spares_closure.rst](runs/spares_closure.rst), [runs/kit_eco.rst](runs/kit_eco.rst));
  - the metal-only ECO stage (`make eco-metal`): 8 spares, about 20 changed nets routed alone, every other net's wiring byte-equal to the start, its wiring check seen to refuse a moved wire ([runs/metal_eco_plan.rst](runs/metal_eco_plan.rst), [runs/metal_eco.rst](runs/metal_eco.rst)); its sign-off configuration `signoff/lzhc_top_metal_eco.toml`, `make checks-metal-eco` with four faults, and its hand-off views (`make views-metal_eco`);
  - the integration notes of 1.1 ([doc/integration.rst](doc/integration.rst), section "Release 1.1").
- **The gate of release 1.1 is not passed.** One clean `make signoff` of `492f7ad` (flow of `e6b1032`) gave SIGNOFF PASS for `lzhc_part` and `lzhc_part_eco` and SIGNOFF FAIL for `lzhc_top`, `lzhc_top_eco` and `lzhc_top_metal_eco`, each on the `routing` check alone: 16 end-of-line keep-out markers on M5 where the top's wires end on two pins of each partition (the clock pin and `start_block[1]`), beside the part of the pin strip that the corrected partition abstract now leaves as an obstruction. Every other check of the three passed, the metal ECO's `frozen` check (6 of 6, `nets_rerouted = 20`) and the project's checks included; frozen top setup +84.5 ps and hold +9.3 ps at sign-off, flat `func` setup +64.0 ps at SS and hold +9.3 ps at FF, insertion 461.4 ps, skew 73.2 ps ([runs/release_1.1_gate.rst](runs/release_1.1_gate.rst)). Open for release 1.1: `ec60371` starts the obstruction on those pins' tracks outside M5's end-of-line keep-out; the top rebuilt on it with the same timing, cells and area and no router marker, and the sign-off command's routing check alone (`--only routing`) on that frozen top passed 6 of 6 (no marker); the kit-ECO and metal-ECO tops and the whole sign-off on it have not been run. Then the clean `make signoff` of all five configurations, the second whole run with `--release`, and their records.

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
