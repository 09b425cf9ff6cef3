# LZHC match selector

The LZHC match selector is the LZ4 high-compression stage of a storage array controller. It takes 4 KiB logical blocks on a 128-bit stream, compresses each one to the LZ4 block format with a hash-chain search and an overlap resolver, and returns the blocks in arrival order, raw where they don't shrink. Four identical hardened partitions (`lzhc_part`, three search contexts each) parse one block each, under a top (`lzhc_top`) that stages the input, formats the sequences and buffers the output. It is built in ASAP7 at 850 MHz.

![Partition layout](runs/lzhc_part_route.png)

## Targets and results

Figures come from commit `bf19e3a` (RTL) laid out with the flow of `f13527b`, in the sign-off runs recorded in [runs/signoff_part.rst](runs/signoff_part.rst) and [runs/signoff_top.rst](runs/signoff_top.rst), with the project checks in [runs/checks.rst](runs/checks.rst). Timing, power and IR figures rest on the typical-only SRAM views and the specification's SRAM power, so they are estimates.

| target | limit | `lzhc_part` | `lzhc_top` |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) | met, setup +88.4 ps at SS (sign-off) | met by sign-off, setup +54.1 ps at SS with the partitions by their Liberty views; flat across the levels -5.7 ps (project check) |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +27.5 / +9.4 ps (sign-off) | +25.8 / +7.9 ps (sign-off) |
| clock insertion, flat from `clk_core` | at most 595 ps (frozen aim 565) | 206 ps mean at SS (sign-off) | 454 ps latest at SS, flat to every flop and macro (project check) |
| skew | within 100 ps | 23 ps (sign-off) | 84 ps flat (project check) |
| SLVT share | at most 35% | 1.3% (project check) | 2.1% (project check) |
| outline | partition at most 1.6:1 at 53%; top 2:1, channels at most 12 um | 114.48 x 151.47 um, 1.32:1, 53.4% | 540 x 270 um, 2:1, channels 10.8 um |
| layers | partition M1 to M6; top M1 to M7, M8 and M9 power | met (sign-off routing) | rules met, but four VSS shorts to the partitions on M6 (sign-off routing) |
| static IR drop | partition 1.0%, top 1.5% | 0.41% (sign-off) | **1.78% on VDD**, VSS passes (sign-off) |
| partition cycles per block (`block_cycles_max`) | at most 12,288 | 12,242 (partition bench) | |
| throughput (`throughput_mbps`) | at least 1,100 MB/s | | 1,314 (top bench) |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **not signed off**: VSS shorts to the partitions (routing, LVS), IR drop, one slew pin |

## What is closed and what is open

The RTL is frozen at `bf19e3a` (see the plan, section "RTL freeze").

Closed:

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes.
- The reference model, checked by an independent LZ4 decoder, and its cycle estimate, which set `CONTEXTS` to 3.
- Both testbenches pass every run. The partition meets its cycle goal (12,242 against 12,288) and the top its throughput goal (1,314 MB/s against 1,100).
- `lzhc_part` signs off: **SIGNOFF PASS** in a whole run of the sign-off command on its routed database and GDS, and the project's own checks pass on its final netlist (scan shift, four-state reset, SLVT share, outline).
- The top is routed to GDS at its outline, and its own checks on the final netlist pass (scan shift through 21 chains, four-state reset, SLVT share, outline and channels).
- The top's mutant check catches 28 of 30 mutants (93%, against 85%) and 20 of 20 in control logic ([runs/mutants_top.rst](runs/mutants_top.rst)).
- CI (`make test`) passes from a clean checkout in about 15 minutes.

Open (each listed with its figure in [signoff/pending](signoff/pending)):

- `lzhc_top` is not signed off. Its whole sign-off run passes slack and clocks in every mode and corner, but routing and LVS find VSS joined to an M6 obstruction inside each partition, static IR drop on VDD is 1.78% against 1.5%, and one pin misses the slew limit by 7 ps ([runs/signoff_top.rst](runs/signoff_top.rst)).
- Flat timing across both levels misses setup by 5.7 ps at SS, and the partitions' port budgets do not hold in context ([runs/checks.rst](runs/checks.rst)).
- The staging RAMs' read words fill M6, the only horizontal signal layer over those RAMs, so a fresh route of the top can leave markers there. A read selection next to each RAM would remove the cause, and needs an RTL change after the freeze.
- Under the simulator's four-state mode the top bench still fails 9 of its 11 runs on the RTL, 8 of them at the watchdog with blocks taken in and none sent. The formatter's `best` register has no reset, and while no partition is ready the formatter loads it into `part`, which then stays unknown, because the branch that would load it again tests an unknown `eligible`. The two runs with a core reset in mid-traffic pass, since `best` is known by then. A copy of the RTL with a reset on `best` passed the partitions, workload, pages and registers runs in four-state mode, but that is an RTL change after the freeze ([runs/fourstate_top.rst](runs/fourstate_top.rst)). The project's four-state reset check on the netlists passes, because it only asks that control outputs be known after reset.
- The frozen design aims at 25 ps of setup slack at SS for the kit update. The partition keeps 88 ps, the top 54 ps by its own sign-off but not flat.

Not done: the kit-update ECO (banned cells, 10% more wire capacitance) has not been started, and no hand-off views have been released.

## Build and test

The test command, which CI runs from a clean checkout, is

    make test

It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels, synthesis and the layout flow of the partition through placement with its equivalence check, the early sign-off runs of both levels and the floorplan and scan target check. `make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off and the project's own checks (`make checks`). `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC).

The project needs the `signoff` command, the tools named in [tools/README.rst](tools/README.rst) (synthesis, place and route, simulation, equivalence), OpenROAD and KLayout for pictures and the GDS merge, the ASAP7 platform of OpenROAD-flow-scripts, and Python 3 with the packages in `model/requirements.txt`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (specification, floorplan and clocking), the interface, integration notes and the design review |
| `rtl/`, `sim/` | the RTL, one module per file, and simulation models of the SRAM macros |
| `model/` | the reference model and its cycle estimate |
| `tests/cases/` | the workload generator and the case files it writes |
| `tb/` | the testbenches of both levels |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts, one per stage |
| `checks/` | the project's own checks: scan shift, four-state reset, flat timing, clock tree, SLVT share, outline |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
