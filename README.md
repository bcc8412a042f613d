# Actinolite-PSE

Actinolite-PSE is the prefix-scan engine of a 64-port scale-up switch. It computes inclusive scans (FP32 add, INT32 add, signed min and max) over groups of up to 256 ranks by recursive doubling. Four identical hardened slices (`pse_slice`, M1-M5) sit under a top (`pse_top`, M1-M7) with dispatch, the descriptor and route tables and an AXI4-Lite slave. It is built in ASAP7 at 850 MHz, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages. It comes in two revisions: the base, with 530-ps fabric budgets, and the I/O ECO revision, with 645-ps fabric budgets and the egress bus on the east half of the south edge.

![pse_top layout, clean build 4](runs/pse_top.png)

*The routed base top (251.9 x 330.5 um) with its four slices, SRAM tables, root clock gates, pin groups and cells by unit, from clean build 4 (build/pse_top/final.odb, flow of commit 2eed7df). Made by `flow/picture.py`. The slice is in runs/pse_slice.png; runs/pse_top_eco.png is still the ECO revision of release 1.0 (top ECO revision 3).*

**Status: revision 1.1 in progress. The base and the slice are signed off on the RTL with the reset registers; the ECO revision is not yet.** The RTL now registers every use of a reset synchronizer's output outside the flops that the reset clears, so that the AXI slave's outputs and the register unit change only at clock edges (runs/reset_domains_1.rst). Both revisions were therefore laid out again in clean build 4 (runs/clean_build_4.rst), which is not one untouched `make signoff`: its first pass stopped in the ECO revision's egress step and at the base's sign-off, and the flow gained a full global route in the egress step, a second pass of the post-route rounds, a last swap to faster thresholds and a slew-buffer step, each resumed from the stage that changed. The base's final layout gave SIGNOFF PASS at pse_top (29 checks), and the slice's gave SIGNOFF PASS with the figures of release 1.0. The ECO revision's third route was still running when this README was last written, so it has no sign-off on this RTL (see Open). Release 1.0 (clean build 3, commit deb309d, runs/release_1.rst) was signed off on the RTL before the reset registers and stands only for that RTL.

Closed:
- the specification and the interface (corrected for the reset timing, egress depth 7, ingress rate, lost flits and credit grants), the review table, the protocol models, the reference model and the RTL of both levels;
- the bench (12 runs, `reset_edges` among them, and the reset test's second seed as an extra bench for coverage and mutants), coverage, mutants, the proofs of the two mutants that survive the top's draw (`make formal`) and the reset-domain check (`make reset-domains`), in CI;
- the slice: unchanged, GDS and SIGNOFF PASS again in clean build 4 with the figures of release 1.0;
- the base top on the new RTL: GDS and SIGNOFF PASS in clean build 4, also with `--release` (setup +8.2 ps at SS, hold +6.8 ps at FF, static IR drop 0.78% est., port skew 53.1 ps), and our scripts on it (`make check-targets check-scan check-flat`: 73 PASS, no FAIL), the idle-power ratio measured in one pass.

Open:
- the ECO revision on the RTL with the reset registers: in clean build 4 its first pass ended at -53.3 ps of setup at SS with 92 pins over the slew limit (the egress step now routes every net globally again, which moved the base's wires), its second pass and last swap brought setup to +4.2 ps with 20 pins still over the limit, and its slew-buffer route was still running; it has no sign-off and no run of our scripts on this RTL. Its saved stages under build/pse_top_eco let it resume (`ECO_RESUME=buffer`);
- the hand-off views, the integration note's pin, chain, clock and power tables and the slice's `--release` run, which are still those of release 1.0 (clean build 3 and top ECO revision 3) and were not made again from clean build 4;
- the locked planned sizes, which are twice the statement of work's cell estimates (pending row lock-planned-cells); the engine has 184,412 placed cells in clean build 4 against the statement's "about 114,000".

Weaknesses that pass but are listed:
- the base's port skew is 53.1 ps against 58.8 ps (32.0 ps in release 1.0), after three routes from the guides, and its flat clock skew at SS 94.9 ps against 100 ps;
- clean build 4 is a resumed build: a full `make signoff` of this commit was not run, so that its stages repeat the resumed ones is argued from the unchanged first steps and the fixed thread count, not shown;
- the reset registers are single flops behind the reset synchronizers, like the design's other reset fan-out registers, so a reset asserted within a flop's setup window can leave that flop metastable for part of a cycle;
- the AXI-reset half of the fix is shown by the structural check alone: in zero-delay RTL simulation the register unit's state bits always change together, so no run shows that hang, and gate-level and timed simulation of the new registers was not run beyond sign-off's own gatesim;
- in zero-delay RTL simulation axi_clk comes from a flop and lags clk by delta cycles, so at one boundary a route write answered just in time reads SLVERR in simulation where the timed netlist answers OKAY (the write is performed either way);
- a descriptor or route table write that the register unit had already issued when rst_n falls is kept although it is answered SLVERR (interface, Resets);
- the bench's fabric model grants egress credits three cycles after the core reset ends, earlier than the interface now allows (after the engine's first fab_inN_credit pulse); the RTL keeps those credits in the bench's timing;
- the bench's new `reset_edges` test repeats the shape of an existing master loop of the testbench, which was left unchanged;
- 46% of the egress bus ran on M2/M3 in release 1.0; eco/route.tcl has the shape of flow/pse_top/eco_route.tcl.

## Targets and measured results

Figures name the run that made them (records in `runs/`, table in runs/runs.rst) and the commit whose RTL and flow made them. The base column is clean build 4: the RTL of d8345a9 (the reset registers) with the flow as of 2eed7df, in which the base resumed at its last ECO step (runs/clean_build_4.rst). The ECO column is release 1.0's revision (top ECO revision 3, flow 442bf62), laid out from the RTL before the reset registers, and stands only for that RTL. "est." marks a figure that rests on the typical-only SRAM models. The slice is the same in both.

| target | limit | base, clean build 4 (RTL with the reset registers) | ECO revision, release 1.0 (RTL before them) | run | commit |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | slice: PASS; top: PASS (29 checks), and PASS with `--release` (30 checks, record included) | PASS, and PASS with `--release` (31 checks, frozen included); not yet remade on the new RTL | clean build 4; top ECO revision 3, top ECO release 1 | 2eed7df (base), 7c2d213 (slice inputs); 442bf62, deb309d |
| core clock | 850 MHz (1.1765 ns) at SS, 5% OCV, 35/8 ps uncertainty | slice: setup +122.3 ps at SS, hold +8.1 ps at FF; top: setup +8.2 ps at SS, hold +6.8 ps at FF (func), +7.4 ps (shift) | setup +5.6 ps at SS, hold +5.0 ps at FF | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| fabric budgets | 530 ps (base), 645 ps (ECO) in the functional mode | met (sign-off's slack and sdc checks) | met | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| throughput | 435 Gb/s per engine | 435.19 Gb/s on the sustained workload | 435.19 Gb/s | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| slice utilization, outline | 54%; die at most 14,290 um2 | 54.0% routed, 100.656 x 129.6 um core (1:1.29), 13,490 um2 die | the base's slice | clean build 4 | 7c2d213 |
| top channels | at most 12 um | 11.664 and 10.776 um | 11.664 and 10.776 um | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| SLVT share | at most 35% of cells | engine 11.2% (slice 13.8%, top 0.1%) | engine 11.0% | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| insertion delay, skew (flat) | 600 ps on clk, 715 ps on axi_clk; 100 ps | at SS: 581.4 ps on clk, 685.4 ps on axi_clk; skew 94.9 ps on clk; at FF 64.4 ps | at SS: 583.0 ps on clk, 677.1 ps on axi_clk; skew 96.7 ps on clk; at FF 62.8 ps (shift) | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| port skew | 5% of the period (58.8 ps) | slice 9.7 ps; top 53.1 ps | 32.0 ps | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| static IR drop | 1.5% | slice 1.49% (est.); top 0.78% (est.) | 0.86% (est.) | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| flat timing | both levels, both modes, SS and FF | all four scenes pass: setup +8.2 ps at SS, hold +21.4 ps at SS and +7.5 ps at FF (func), +9.6 ps at FF (shift), across the slice boundary hold +11.3 ps at FF | all four scenes pass at 645 ps: setup +10.8 ps at SS, hold +5.0 ps at FF, boundary hold +9.0 ps at FF | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| idle power | at most 15% of full load | 2.8%: standard cells idle 2.872 mW over 101.5 mW on the workload, engine (est.) | 2.6%: 2.752 mW over 104.7 mW (est.) | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| power |  | top 182.9 mW, slice 37.97 mW on the workload at TT (est.) | top 186.1 mW (est.) | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| ECO instances changed | at most 12% of the top, 5% of a slice |  | 6.84% of the top (1,905 added, 1,041 moved, 13 resized), 0% of the slice, no flop added | top ECO revision 3 | 442bf62 |
| DRC, LVS | clean | slice: 0, clean; top: 0 judged markers on the command's draw of windows, clean | 0 judged markers, clean | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| equivalence | final netlist to RTL | slice and top pass | pass against the RTL before the reset registers | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| coverage | 90% of lines and branches | slice 100%, 100%; engine 99.75%, 98.6% | engine 99.7%, 98.6% | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 19 of 20, the two survivors proved equivalent | 29 of 30, 19 of 20 | clean build 4; formal 1 | 2eed7df; a86b44d (proofs) |
| scan | every scan flop on one chain; patterns shift through | all 2 slice and 8 top chains: 31,045 scan flops each on one chain, every pattern through with no unknown bit | 31,043 scan flops, the same, through the revision's chains | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |
| cells | about 114,000 placed in the engine; estimates 25,000 per slice, 14,000 top | placed: 37,242 per slice, 35,444 top, 184,412 in the engine; synthesized: 36,219 per slice, 27,109 top | 37,309 top, 186,277 in the engine | clean build 4; top ECO revision 3 | 2eed7df; 442bf62 |

## Building each revision

- `make signoff` builds everything from a checkout: the slice to GDS and its views, the base top to GDS (post-route ECO included), the ECO revision from the base's routed top (`make top-eco-rev`), the sign-off command on pse_slice, pse_top and pse_top_eco, and our own scripts on both revisions (`check-targets check-scan check-flat`, then `check-eco`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's post-route ECO (flow/pse_top/eco.tcl) runs the timing rounds on extracted parasitics, takes every wire off and routes the top from the guides, swaps slew drivers to LVT, and, when setup or a slew still misses, runs the rounds again on the routed database and routes once more; a last swap takes slew drivers and the cells of failing setup paths to their next faster threshold of the same layout, and a pin still over the slew limit gets a buffer and one more route (flow/pse_top/slew_buffer.tcl). The ECO revision's flow (eco/eco.tcl) has the same steps. `FLOW_ECO_RESUME` and `ECO_RESUME` (`swap` or `buffer`) restart either at those steps from the saved eco.odb. In clean build 3 (the flow of deb309d) the whole make took six hours at 6 threads a stage.
- eco/retired/retry.tcl retried an incremental route that stopped on DRT-1231 and ran in the flow up to commit deb309d (clean build 3); the flow now routes from the guides at once and no longer calls it.
- `make top-eco-rev` builds only the ECO revision into build/pse_top_eco from build/pse_top/route.odb; `signoff run signoff/pse_top_eco.toml` signs it off; `make check-eco` runs our scripts on it, and `make check-eco-changes` counts the instances that it added or moved against the base.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF, the final netlist, SPEF for each corner and SDC by mode of the slice and the base top into build/handoff/base/, and of the ECO revision's top into build/handoff/eco/ once it is built. doc/integration.rst says what chip integration needs from each revision.

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI suite (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its constraint checks, `signoff run --early` on both levels, the floorplan and scan check, the mutant proofs and the reset-domain check |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make unit` | the combine lane's unit test against the host's IEEE arithmetic |
| `make xprop` | the four-state Icarus run |
| `make slice-place`, `make top-place` | the flow through placement at each level |
| `make check-targets check-flat check-scan` | our own scripts on the base's final layouts and sign-off runs: outline, channels, SLVT share, placed cells, flat clock tree, idle-power ratio, flat timing, scan shift |
| `make check-eco`, `make check-eco-changes`, `make test-eco-changes` | our scripts on the ECO revision, its instance count against the base, and that count seen to fail on a bad top |
| `make formal` | the proofs of the top's two surviving mutants (SymbiYosys; in CI) |
| `make reset-domains` | the check that every reset synchronizer output reaches logic outside its own domain only through a register on that logic's clock (Yosys; in CI) |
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
| `tests/` | the testbench (`pse_tb.sv`), its case files (`tests/cases/`, written by `model/pse_model.py gen`), the lane's unit test, the four-state run, the reset-domain check, the floorplan check and the bad top for the ECO count |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and our Tcl stages |
| `eco/` | the I/O ECO revision: pins, egress repeaters, routes, its SDC and its make rules; `eco/retired/` keeps a script that the flow no longer runs |
| `checks/` | our scripts for the targets that the sign-off command does not measure, the scan shift simulation, flat timing and the ECO count |
| `signoff/` | sign-off configurations (pse_slice, pse_top, pse_top_eco), the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the integration note, the design review and the protocol models |
| `runs/` | the table of runs, a record of each decisive run, report excerpts and the layout pictures |
