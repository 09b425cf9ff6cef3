# LZHC match selector

The LZHC match selector is the LZ4 high-compression stage of a storage array controller. It takes 4 KiB logical blocks on a 128-bit stream, compresses each one to the LZ4 block format with a hash-chain search and an overlap resolver, and returns the blocks in arrival order, raw where they don't shrink. Four identical hardened partitions (`lzhc_part`, three search contexts each) parse one block each, under a top (`lzhc_top`) that stages the input, formats the sequences and buffers the output. It is built in ASAP7 at 850 MHz, and re-closed by ECO on a later kit update that takes some cells out of use and adds 10% of wire capacitance on M1 to M7.

![Top layout of release 1.2](runs/release_1.2_top_route.png)

## Targets and results

The figures come from one `make signoff` from a clean checkout of `179ce18`, which is **release 1.2** (record [runs/release_1.2.rst](runs/release_1.2.rst)). All four configurations gave SIGNOFF PASS in that run, and the project's checks passed. Release 1.2 mends two faults of the output buffer that could corrupt a block or stop the output under long output stalls ([runs/outbuf_grants.rst](runs/outbuf_grants.rst)), puts `STATUS` bit 6 (output stalled) into the RTL, and lays the top out again; the partition is byte for byte that of releases 1.0 to 1.1. The project's own checks are in [runs/checks.rst](runs/checks.rst). Timing, power and IR figures rest on the typical-only SRAM views and the specification's SRAM power, so they are estimates.

| target | limit | `lzhc_part` | `lzhc_top` |
|---|---|---|---|
| clock, setup at SS | 850 MHz (1.176 ns) | +90.2 ps (sign-off) | +124.1 ps (sign-off, partitions by their views); +80.6 ps flat (project check) |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +28.1 / +9.5 ps (sign-off) | +31.7 / +10.4 ps (sign-off); +28.1 / +9.4 ps flat |
| clock insertion, flat from `clk_core` | at most 595 ps (frozen aim 565) | 206 ps mean at its port registers at SS (sign-off) | 475.7 ps latest at SS, to every flop and macro (project check) |
| skew, flat | within 100 ps (frozen aim 85 at SS) | in the top's figure | 70.7 ps at SS, 49.9 ps at FF (project check) |
| SLVT share | at most 35% | 1.3% | 5.4% |
| outline | partition at most 1.6:1 at 53%; top 2:1, channels at most 12 um | 114.48 x 151.47 um (17,340 um2), 1.32:1, 53.4% | 540 x 270 um (145,800 um2), 2:1, channels 10.8 um, 62.3% |
| layers | partition M1 to M6; top M1 to M7, M8 and M9 power | met, router from M2 | met, router from M2 |
| static IR drop | partition 1.0%, top 1.5% | 0.41% | 1.13% VDD, 1.16% VSS |
| DRC, LVS | no error beyond a stock block's | 0 (39 of 192 windows in the run), pass | 0 (303 of 1,512 windows in the run), pass |
| partition cycles per block | at most 12,288 | 12,242 | |
| throughput | at least 1,100 MB/s | | 1,314 |
| power, workload at TT | | 40.7 mW | 202.6 mW with the partitions |
| spare cells | about 1% of the top's cells | none (plan, section "Floorplan") | 490 in 35 clusters (46,103 cells in all) |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

Flat timing times the partitions' SRAMs with the derate of their typical-only views, as the partition's own constraints do; on this layout that moves the worst path into a partition SRAM from +102.4 to +82.4 ps at SS and leaves the worst flat path, inside the partitions' resolver, at +80.6 ps (record [runs/release_1.2.rst](runs/release_1.2.rst), section "Flat timing with the partitions' SRAM derate").

The kit-update ECO runs on those frozen databases with the updated kit ([runs/kit_eco.rst](runs/kit_eco.rst)). Its figures come from the same clean run of `179ce18`, on the updated kit's corners. The kit-ECO design is the one to tape out.

| target | limit | `lzhc_part_eco` | `lzhc_top_eco` |
|---|---|---|---|
| banned instances | 0 | 0 | 0 |
| changed standard cells | at most 4%, none moved | 0 of 28,306 | 16 of 46,103 (0.03%), all added buffers, none moved |
| setup at SS / FF | 0 ps | +85.1 / +281.0 ps | +90.7 / +361.6 ps |
| hold at SS / FF | 0 ps | +28.4 / +9.6 ps | +30.7 / +10.5 ps |
| flat insertion, skew (SS / FF) | at most 595 ps, within 100 ps | in the top's figure | 486.9 / 303.7 ps, 70.4 / 50.4 ps (project check); flat setup +73.6 ps, hold +28.4 / +9.6 ps |
| slew at SS | at most 320 ps | met | met |
| static IR drop | 1.0% / 1.5% | 0.41% | 1.13% VDD, 1.16% VSS |
| DRC, LVS | no error beyond a stock block's | 0 (39 of 192 windows in the run), pass | 0 (303 of 1,512 windows in the run, 957 with eight further draws), pass |
| power, workload at TT | | 40.8 mW | 203.0 mW |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

M6 over the staging RAMs is a routability aim of the closure review (at most 85% of the free tracks of any global-route cell over a RAM), not a target of the specification. It is **missed** on both tops and stands in `signoff/pending`; `make signoff` prints it apart from the verdicts ([runs/m6_demand.rst](runs/m6_demand.rst)). Tracks used across each RAM's middle at the flow's global route of release 1.2: 48.2%, 71.9%, 78.8% and 36.8%, with 1,148, 2,837, 3,825 and 1,326 cells over 85% (`runs/checks_179ce18.txt`).

## What is closed and what is open

The figures of this README come from the clean `make signoff` of `179ce18` (record [runs/release_1.2.rst](runs/release_1.2.rst)). The RTL was frozen at `bf19e3a`; the changes to the top that followed, each with its reason, are in `2823316`, `e91d554` and `8e3c574` (plan, section "RTL freeze"). The partition's RTL is unchanged.

**Release 1.2** is `179ce18`, and it is **signed off**: `lzhc_part`, `lzhc_top`, `lzhc_part_eco` and `lzhc_top_eco` give SIGNOFF PASS in one clean `make signoff`, and `make checks` and `make checks-eco` pass. A second whole `make signoff` with `--release`, from a clean clone of `5298b5a` (the design files of `179ce18` with the recorded figures), gave SIGNOFF PASS for all four again, each compared with the recorded figures, with the same checksums of both levels' final DEF, netlist and GDS (record [runs/release_1.2.rst](runs/release_1.2.rst), section "Release runs").

**Release 1.1** is `e7c94dc`, and it is **signed off** (record [runs/release_1.1.rst](runs/release_1.1.rst)). Its `STATUS` bit 6 was made by a metal-only ECO from spare cells on the routed kit-ECO top; the scripts, patches and configuration of that ECO stay in the tree for it, outside the build and CI, and run at `e7c94dc` ([eco/README.rst](eco/README.rst)). Under long output stalls its output buffer can send a block with another block's pages, or stop ([runs/outbuf_grants.rst](runs/outbuf_grants.rst)).

**Release 1.0.1** is `35d378b`, and it is **signed off** ([runs/release_1.0.1.rst](runs/release_1.0.1.rst)); it shares the output buffer faults of 1.1. **Release 1.0** (`73807ea`) is not signed off: both ECO configurations were SIGNOFF OPEN there (record "Hand-off views of the frozen design", section "One thread"). Each stays buildable from its own commit with `make signoff`.

Closed:

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes of every release ([doc/integration.rst](doc/integration.rst)).
- The reference model, checked by an independent LZ4 decoder, and its cycle estimate, which set `CONTEXTS` to 3.
- Both testbenches pass every run, the partition meets its cycle goal and the top its throughput goal. The top bench's `full_buffer` run fails on the output buffer of release 1.1 and on each half-mended one, and passes on the mended one ([runs/outbuf_grants.rst](runs/outbuf_grants.rst)). The top's mutant check kills 29 of 30 mutants and 20 of 20 in control logic in the clean run of `179ce18`; the survivor, mutant 20, is proved equal to the RTL by `make mutant-proof` ([runs/mutants_top.rst](runs/mutants_top.rst)).
- The two long output-stall cases that first showed the output buffer's faults are top bench runs of their own (`make long-cases`, outside the sign-off bench). They pass on the mended RTL in seeds 1 to 32 and fail on release 1.1's output buffer in seeds 1 to 4, each with wrong data in a block ([runs/outbuf_long.rst](runs/outbuf_long.rst)).
- One-line RTL faults that once passed every test stand in `tests/faults/rtl_faults.txt`, each with the top bench run that must catch it; `make fault-cases` (a CI step) requires that run to fail on the fault and pass on the RTL. The drain fault that writes the short-block beat counts only in cycles without a block end is caught by the malformed run, since `12e92e2`, which sends three short blocks that end in adjacent cycles behind a block still being compressed ([runs/rtl_faults.rst](runs/rtl_faults.rst)). No run aims at the one cycle in which such a count would be read before its write, so a fault that only delayed the write could still pass (same record, section "Weakness").
- Spare cells: 490 in 35 clusters in the top's standard-cell area, spare flops on the core tree and the scan chains, none in the keep-outs beside RAMs 2 and 3, no global-route overflow (plan, section "Floorplan"; [runs/spares_trial.rst](runs/spares_trial.rst), [runs/spares_closure.rst](runs/spares_closure.rst)).
- All four configurations give SIGNOFF PASS in one `make signoff` from a clean checkout, and again in a second whole run with `--release`, with the frozen design's margins for the kit update: flat setup +80.6 ps at SS (aim 25), hold met at FF, insertion 475.7 ps (aim 565) and skew 70.7 ps (aim 85) at SS.
- The partition's final DEF, netlist and GDS are those of releases 1.0 to 1.1, checksum for checksum ([runs/release_1.2.rst](runs/release_1.2.rst), [runs/reproducibility.rst](runs/reproducibility.rst)).
- The updated kit is written by `make kit-update` from the installed one, and the kit-update ECO of both levels by `make eco-kit`. On the updated kit the kit-ECO design meets every target of the frozen design.
- `make views` writes the hand-off views of the frozen and kit-ECO designs, with stand-alone SDC that times every endpoint exactly as the committed constraints do ([runs/handoff_views.rst](runs/handoff_views.rst)).
- M6 at RAM 2's edges: on the release 1.2 top the bottom 8 um use 100 and 103 of 120 tracks, within release 1.0.1's 104 and 105 (the spare plan's aim, missed in release 1.1 with 109 and 112). It came with the new placement, not from a change made for it.
- CI (`make test`) passes from a clean checkout with an empty HOME: 11 steps passed, 0 failed, in 678 s on `af122ed` (`.ci/run` with HOME set to an empty folder, alone on the machine). The sign-off command's runs in CI use a fixed 8 cores (`CI_JOBS`), since `836d550`. A CI run of `f07ea68` on another machine failed one step: the top's mutant check could not start one of its bench scripts (`Text file busy`), so it gave an error and no verdict. The error comes from inside the sign-off command, which writes each run's script and starts it while other runs are starting, and it was not seen on this machine in any run of releases 1.0 to 1.2. Fewer runs at once should make it rarer, but cannot rule it out, and a repeat of it fails CI.

Open:

- M6 over the staging RAMs (`signoff/pending`, `lzhc_top_m6_demand`), an aim of the closure review. A strip with RAM 1 mirrored and RAMs 1 to 3 on channels met 85% in a trial build, but overflowed the global route by one or two tracks on the closure flow in two further attempts, so the top keeps the strip that routed, with cells at 100%.
- DRC coverage. The sign-off DRC draws a fifth of each level's windows: 303 of the 1,512 windows of each 1.2 top and 39 of the partition's 192, with no judged marker. Eight further draws (seeds 1 to 8) on a rebuild of the kit-ECO top, the design that tapes out, bring it to 957 of 1,512 windows (63.3%), with no judged marker. The frozen top had the sign-off's draw only, and the partition, unchanged, reached 128 of 192 (67%) in release 1.0.1 ([runs/release_1.2.rst](runs/release_1.2.rst), section "DRC coverage").
- The grant rule has a formal check only to a bounded depth (`make grant-check`): the output buffer keeps `grant_rule` and its page bookkeeping for 14 steps from reset on free inputs under the driving modules' rules, and along a steered trace through a full buffer, while release 1.1's buffer and both half-mended ones fail it. Induction proves 124 of the checker's 323 assertions for every step (block states, writer records and the grant pipeline), but not `grant_rule`, the page counts or the page lists, which stay bounded ([runs/grant_rule_check.rst](runs/grant_rule_check.rst)). The `grant_rule` assertion holds in every bench run and in the long output-stall runs.
- Timing, power and IR drop rest on the SRAMs' typical-only views and the specification's SRAM power, so they are estimates.

## Build and test

The test command, which CI runs from a clean checkout, is

    make test

It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels, the top bench's long output-stall runs (`make long-cases`, seeds 1 to 4), the listed RTL faults against the top bench (`make fault-cases`), synthesis and the layout flow of the partition through placement with its equivalence check, the early sign-off runs of both levels and the floorplan and scan target check.

`make signoff` rebuilds every level from the RTL to GDS, the kit-update ECO included, runs the sign-off command on the four configurations one at a time while the layouts go on beside them, then the project's own checks (`make checks`, `make checks-eco`), and prints every verdict. It then prints the M6 aim over the staging RAMs (`make m6-demand`) on a line of its own, which does not count in its exit status. `make fingerprint` prints the checksums of both levels' final DEF, netlist and GDS. `make views` writes the hand-off views of the frozen and kit-ECO designs (GDS, LEF, pin order, Liberty, netlists, SPEF and stand-alone SDC), and `make kit-cost` times the frozen databases on the updated kit. The metal-only ECO of release 1.1 is not part of the build ([eco/README.rst](eco/README.rst)).

The project needs the `signoff` command, the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts, SymbiYosys with yices for the mutant proof and the grant rule check, and Python 3 with the packages in `model/requirements.txt`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, integration notes and the design review |
| `rtl/`, `sim/` | the RTL, one module per file, and simulation models of the SRAM macros |
| `model/` | the reference model and its cycle estimate |
| `tests/cases/`, `tests/faults/` | the workload generator and the case files it writes; the faults that the ECO's own checks must catch, and the one-line RTL faults that the top bench must catch |
| `tb/` | the testbenches of both levels and the mutant proof |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO, kit update and view scripts, one per stage |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, clock tree, SLVT share, outline, M6 demand, banned cells, ECO changes, hand-off SDC |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `eco/` | release 1.1's metal-only ECO: its patches on the sources of `e7c94dc` and the make rules that apply them, outside the build (run at `e7c94dc`) |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
