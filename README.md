# LZHC match selector

The LZHC match selector is the LZ4 high-compression stage of a storage array controller. It takes 4 KiB logical blocks on a 128-bit stream, compresses each one to the LZ4 block format with a hash-chain search and an overlap resolver, and returns the blocks in arrival order, raw where they don't shrink. Four identical hardened partitions (`lzhc_part`, three search contexts each) parse one block each, under a top (`lzhc_top`) that stages the input, formats the sequences and buffers the output. It is built in ASAP7 at 850 MHz.

![Partition layout](runs/lzhc_part_route.png)

## Targets and results

Both levels are signed off. The partition's figures come from the frozen RTL (`bf19e3a`) laid out with the flow of `f13527b` ([runs/signoff_part.rst](runs/signoff_part.rst)). The top's come from RTL `2823316` (two top-only changes after the freeze, listed in the plan's section "RTL freeze") laid out with the flow of `043d61a` as `top-route-11` ([runs/top_signoff_2.rst](runs/top_signoff_2.rst)). The project checks are in [runs/checks.rst](runs/checks.rst). Timing, power and IR figures rest on the typical-only SRAM views and the specification's SRAM power, so they are estimates.

| target | limit | `lzhc_part` | `lzhc_top` |
|---|---|---|---|
| clock | 850 MHz (1.176 ns) | met, setup +88.4 ps at SS (sign-off) | met, setup +135.6 ps at SS (sign-off, partitions by their Liberty views); +68.9 ps flat across the levels (project check) |
| hold, SS and FF | 0 ps, 8 ps uncertainty | +27.5 / +9.4 ps (sign-off) | +26.0 / +7.2 ps (sign-off) |
| clock insertion, flat from `clk_core` | at most 595 ps (frozen aim 565) | 206 ps mean at SS (sign-off) | 509.6 ps latest at SS, flat to every flop and macro (project check) |
| skew | within 100 ps | 23 ps (sign-off) | 90.7 ps flat at SS (project check) |
| SLVT share | at most 35% | 1.3% (project check) | 1.8% (project check) |
| outline | partition at most 1.6:1 at 53%; top 2:1, channels at most 12 um | 114.48 x 151.47 um, 1.32:1, 53.4% | 540 x 270 um, 2:1, channels 10.8 um, 62.1% |
| layers | partition M1 to M6; top M1 to M7, M8 and M9 power | met (sign-off routing) | met (sign-off routing) |
| static IR drop | partition 1.0%, top 1.5% | 0.41% (sign-off) | 1.13% VDD, 1.16% VSS (sign-off) |
| partition cycles per block (`block_cycles_max`) | at most 12,288 | 12,242 (partition bench) | |
| throughput (`throughput_mbps`) | at least 1,100 MB/s | | 1,314 (top bench) |
| power, workload at TT | | 40.7 mW | 201.5 mW with the partitions |
| sign-off verdict | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** |

![Top layout](runs/lzhc_top_route.png)

## What is closed and what is open

The RTL was frozen at `bf19e3a`. Two changes to the top followed, each with its reason, in `2823316` (plan, section "RTL freeze"): the formatter's `best` register is reset, and the staging read words reach the drain and formatter through a chain with one step beside each staging RAM. The partition's RTL is unchanged.

Closed:

- The specification ([doc/plan.rst](doc/plan.rst), [doc/interface.rst](doc/interface.rst)), the design review table ([doc/design_review.rst](doc/design_review.rst)) and the integration notes.
- The reference model, checked by an independent LZ4 decoder, and its cycle estimate, which set `CONTEXTS` to 3.
- Both testbenches pass every run. The partition meets its cycle goal (12,242 against 12,288) and the top its throughput goal (1,314 MB/s against 1,100). All 11 top runs also pass in the simulator's four-state mode.
- `lzhc_part` signs off: **SIGNOFF PASS** in a whole run of the sign-off command on its routed database and GDS.
- `lzhc_top` signs off: **SIGNOFF PASS** in a whole run on `top-route-11`, with 29 checks passed and mutants at 28 of 30.
- The project's own checks pass on both final netlists: scan shift through 4 and 21 chains, four-state reset, SLVT share, outline and channels, flat clock insertion and skew, and flat timing across the levels with the partitions' port budgets. Nothing is pending.
- CI (`make test`) passes from a clean checkout with an empty HOME: 9 steps passed, 0 failed, in 727 s on `173eaf7`.

Open:

- The sign-off DRC draws 303 of the top's 1,512 windows and 39 of the partition's 192, so most of the area is not checked by the deck. The partition is still routed with the router's own M1 wires, which caused two V0.M1.AUX.3 markers on earlier tops; none was found in its drawn windows.
- Over staging RAM 2 about 900 wires share M6 with some 1,200 free tracks. The read chains did not lower that count, and `top-route-11` routed clean without our having shown why, so a change to the top's netlist can bring router markers back there.
- The signed-off databases are not rebuilt exactly by a clean `make`. A clean `make gds-lzhc_top` (about 21 minutes) gives a partition with the same cells but slightly different slack, hence different views and a different top, which routed clean and ended at +12.1 ps setup at SS and +0.4 ps hold at FF in the flow's timing. It has not been signed off ([runs/top_signoff_2.rst](runs/top_signoff_2.rst), section "Clean rebuild").
- The two top mutants that survived on `top-route-11` are settled since ([runs/mutants_top.rst](runs/mutants_top.rst)). The pages run now catches the formatter's `active` flag, which raised the top to 29 of 30 in a bench, coverage and mutants run, and `make mutant-proof` proves the head file's read enable equal to the RTL. The sign-off command still counts the second as a survivor, and the longer bench has not been through a whole sign-off run.
- The flow's hold at FF is read against the slow corner's neighbour shift, which pads the output ports harder than sign-off does.

Not done: the kit-update ECO (banned cells, 10% more wire capacitance) has not been started. Hand-off views have been built for the frozen design only, from `top-route-11` ([runs/handoff_views.rst](runs/handoff_views.rst)), and none has been released.

## Build and test

The test command, which CI runs from a clean checkout, is

    make test

It runs the model's tests, the sign-off command's `lock`, `design`, `bench` and `mutants` checks on both levels, synthesis and the layout flow of the partition through placement with its equivalence check, the early sign-off runs of both levels and the floorplan and scan target check. `make signoff` rebuilds every level from the RTL to GDS and runs the whole sign-off and the project's own checks (`make checks`). `make views` writes the hand-off views of the frozen and the ECO design (GDS, LEF, pin order, Liberty, netlists, SPEF and stand-alone SDC), and `make check-views-sdc` checks that the stand-alone SDC times the top exactly as the committed constraints do. What chip integration needs is in [doc/integration.rst](doc/integration.rst).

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
