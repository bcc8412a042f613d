# Actinolite-PSE

Actinolite-PSE is the prefix-scan engine of a 64-port scale-up switch. It computes inclusive scans (FP32 add, INT32 add, signed min and max) over groups of up to 256 ranks by recursive doubling. Four identical hardened slices (`pse_slice`, M1-M5) sit under a top (`pse_top`, M1-M7) with dispatch, the descriptor and route tables and an AXI4-Lite slave. It is built in ASAP7 at 850 MHz, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages. It comes in two revisions: the base, with 530-ps fabric budgets, and the I/O ECO revision, with 645-ps fabric budgets and the egress bus on the east half of the south edge.

![pse_top layout, top back end 4](runs/pse_top.png)

*The routed base top (251.9 x 330.5 um) with its four slices, SRAM tables, root clock gates, pin groups and cells by unit, from top back end 4. Made by `flow/picture.py` from build/pse_top/final.odb. The ECO revision on that base (top ECO revision 2, egress bus on the south edge) is in runs/pse_top_eco.png, and the slice in runs/pse_slice.png.*

**Status: not signed off.** Release 1.0 covers the slice only. At this commit:

- `pse_slice` gives SIGNOFF PASS, and SIGNOFF PASS with `--release` (slice release 1): rebuilt from an empty build folder by `make signoff` in a fresh clone (clean build 1), with every figure equal to slice back end 4.
- The base top is being rebuilt by `make signoff` in that clone (clean build 2, flow of the commits up to defe496): the tree, global route and detailed route passed, with 0 router violations, and the post-route ECO's timing rounds ran; its incremental detailed route stopped three times on DRT-1231 (a pin without access point, each time a new pin on a net that no round had touched), so the top is being routed again from the guides, and its GDS and sign-off run are not done yet. The last whole sign-off run of the top (top sign-off 4, commit 991abe7) missed static IR drop (1.547% of 1.5%) and port skew (75.9 ps of 58.8 ps); the grid and tree changes for both (commits 0d7f553 and 201ef5c) are in this build, and sign-off's own drop script on the old layout with only the new grid read 0.80%.
- The ECO revision was built and signed off whole once on the old base (top ECO revision 2): equivalence with the frozen RTL, frozen tree and pins, DRC, LVS, bench, mutants and gate simulation passed, 5.99% of the top's instances changed (limit 12%); it failed on the old base's IR drop and port skew, on one hold endpoint (-0.09 ps at FF, fixed in commit a4d91f7), a stale pending row and its first record. Its build on the new base (top ECO revision 3) is at the same route as the base's.

Closed:
- the specification, the review table, the protocol models, the reference model and the RTL of both levels, frozen;
- the bench (12 runs), coverage, mutants and the proofs of the two mutants that survive the top's draw (`make formal`), in CI;
- the slice: GDS, SIGNOFF PASS in both modes at 54% (13,490 um2 die, under the 14,290 um2 goal) and its release run, from a clean build;
- the ECO revision's scripts (eco/), its sign-off configuration with a frozen table (signoff/pse_top_eco.toml), our instance count (checks/eco_changes.tcl, seen to fail on a bad top) and `make check-eco`; `make signoff` builds and signs off both revisions.

Open (no row in `signoff/pending` stands for them, since no sign-off run of the new top has ended):
- the base top's and the ECO revision's GDS and sign-off on this flow, with our own scripts on both (flat timing, flat tree, channels, SLVT share, scan, idle power, instance count);
- the top's release;
- the locked planned sizes, which are twice the statement of work's cell estimates (pending row lock-planned-cells); the engine has 184,962 placed cells (top back end 4) against the statement's "about 114,000";
- the hand-off views (`make handoff`) have not been built from the new layouts.

## Targets and measured results

Figures name the run that made them (records in `runs/`, table in runs/runs.rst) and the commit whose RTL and flow made them. "est." marks a figure that rests on the typical-only SRAM models. The slice is the same in both revisions.

| target | limit | base revision | ECO revision | run | commit |
|---|---|---|---|---|---|
| core clock | 850 MHz (1.1765 ns) at SS, 5% OCV, 35/8 ps uncertainty | slice: setup +122.3 ps at SS, hold +8.1 ps at FF, func and shift; top: setup +5.3 ps, hold +7.3 ps at FF (old base) | setup +6.1 ps at SS, hold -0.09 ps at FF (one endpoint, old base) | slice release 1; top sign-off 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |
| fabric budgets | 530 ps (base), 645 ps (ECO) in the functional mode | met in both modes | met but for the hold endpoint above | top sign-off 4; top ECO revision 2 | 991abe7; 69835e4 |
| flat timing | both levels, both modes, SS and FF | setup +5.3 ps at SS, hold +6.3 ps at SS and +7.3 ps at FF (old base) | not run | top sign-off 4 | 991abe7 |
| throughput | 435 Gb/s per engine | 435.19 Gb/s on the sustained workload | 435.19 Gb/s (bench on the revision) | slice release 1; top ECO revision 2 | a4d91f7; 69835e4 |
| slice utilization, outline | 54%; die at most 14,290 um2 | 54.0% routed, 100.656 x 129.6 um core (1:1.29), 13,490 um2 die | the base's slice | slice release 1 | a4d91f7 |
| top channels | at most 12 um | 11.664 and 10.776 um | the base's outline | top back end 4 | 991abe7 |
| SLVT share | at most 35% of cells | engine 11.1% (slice 13.8%, top 0%) | not run | top back end 4 | 991abe7 |
| insertion delay, skew | 600 ps on clk, 715 ps on axi_clk; 100 ps | flat at SS: 559.1 ps, 670.5 ps; skew 110.8 ps at SS (not met, old base), 60.3 ps at FF | frozen tree (frozen check passed) | top sign-off 4; top ECO revision 2 | 991abe7; 69835e4 |
| port skew | 5% of the period (58.8 ps) | slice 9.7 ps; top 75.9 ps at SS (not met, old base) | 76.6 ps (old base) | slice release 1; top sign-off 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |
| static IR drop | 1.5% | slice 1.49% (est.); top 1.547% at VSS (est., not met, old base), 0.80% with the new grid on the old layout (est., sign-off's script, not a sign-off run) | 1.547% (est., old base) | slice release 1; top sign-off 4; IR grid experiment (runs/clean_build_1.rst); top ECO revision 2 | a4d91f7; 991abe7; 0d7f553; 69835e4 |
| idle power | at most 15% of full load | 2.7% (est., engine, old base) | not run | top sign-off 4 | 991abe7 |
| ECO instances changed | at most 12% of the top, 5% of a slice | | 5.99% of the top, 0% of the slice, no flop added | top ECO revision 2 | 69835e4 |
| DRC, LVS | clean | slice: 0, clean; top: 0 judged markers on 177 of 884 windows, clean (old base) | 0 judged markers on 177 of 884 windows, clean | slice release 1; top sign-off 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |
| equivalence | final netlist to RTL | slice and top pass | pass against the frozen RTL | slice release 1; top sign-off 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |
| coverage | 90% of lines and branches | slice 100%, 100%; engine 99.7%, 98.6% | engine 99.7%, 98.6% | slice release 1; top sign-off 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 19 of 20, the two survivors proved equivalent | as the base | slice release 1; top sign-off 4; formal 1 | a4d91f7; 991abe7; a86b44d |
| cells | about 114,000 placed in the engine; estimates 25,000 per slice, 14,000 top | placed: 37,242 per slice, 35,994 top, 184,962 in the engine; synthesized: 36,219 per slice, 27,107 top | 37,386 placed in the top (old base), 1,566 added | slice release 1; top back end 4; top ECO revision 2 | a4d91f7; 991abe7; 69835e4 |

## Building each revision

- `make signoff` builds everything from a checkout: the slice to GDS and its views, the base top to GDS (post-route ECO included), the ECO revision from the base's routed top (`make top-eco-rev`), the sign-off command on pse_slice, pse_top and pse_top_eco, and our own scripts on both revisions (`check-targets check-scan check-flat`, then `check-eco`). It takes about four hours on 15 cores; `SIGNOFF_FLAGS=--record` renews runs/signoff.csv.
- `make top-eco-rev` builds only the ECO revision into build/pse_top_eco from build/pse_top/route.odb; `signoff run signoff/pse_top_eco.toml` signs it off; `make check-eco` runs our scripts on it, and `make check-eco-changes` counts the instances that it added or moved against the base.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF for each corner and SDC by mode of the slice and the base top into build/handoff/base/, and of the ECO revision's top into build/handoff/eco/ once it is built. doc/integration.rst says what chip integration needs from each revision.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI suite (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its constraint checks, `signoff run --early` on both levels, the floorplan and scan check, and the mutant proofs |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make unit` | the combine lane's unit test against the host's IEEE arithmetic |
| `make xprop` | the four-state Icarus run |
| `make slice-place`, `make top-place` | the flow through placement at each level |
| `make check-targets check-flat check-scan` | our own scripts on the base's final layouts and sign-off runs: outline, channels, SLVT share, placed cells, flat clock tree, idle-power ratio, flat timing, scan shift |
| `make check-eco`, `make check-eco-changes`, `make test-eco-changes` | our scripts on the ECO revision, its instance count against the base, and that count seen to fail on a bad top |
| `make formal` | the proofs of the top's two surviving mutants (SymbiYosys; in CI) |
| `make pictures` | the layout pictures in runs/ from the final databases |
| `make handoff` | the hand-off views of both revisions into build/handoff/ |
| `make top-eco` | the base top's timing ECO on its routed database (rounds on extracted parasitics, then detailed routing); part of the top's flow |
| `make top-eco-rev` | the I/O ECO revision from the base's routed top |
| `make signoff` | both levels and both revisions from a checkout to GDS, then the sign-off command and our own scripts (hours) |

Tools needed: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, SymbiYosys with Yices and Z3, Verilator, Icarus Verilog 13, KLayout, Python 3 and GNU make. The protocol models also need rumur.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `slice_files.f` and `top_files.f` give the order |
| `macros/` | our simulation models of the kit's SRAM macros |
| `model/` | the reference model and the Murphi protocol models |
| `tests/` | the testbench (`pse_tb.sv`), its case files (`tests/cases/`, written by `model/pse_model.py gen`), the lane's unit test, the four-state run, the floorplan check and the bad top for the ECO count |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and our Tcl stages |
| `eco/` | the I/O ECO revision: pins, egress repeaters, routes, its SDC and its make rules |
| `checks/` | our scripts for the targets that the sign-off command does not measure, the scan shift simulation, flat timing and the ECO count |
| `signoff/` | sign-off configurations (pse_slice, pse_top, pse_top_eco), the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the integration note, the design review and the protocol models |
| `runs/` | the table of runs, a record of each decisive run, report excerpts and the layout pictures |
