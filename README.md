# Actinolite-PSE

Actinolite-PSE is the prefix-scan engine of a 64-port scale-up switch. It computes inclusive scans (FP32 add, INT32 add, signed min and max) over groups of up to 256 ranks by recursive doubling. Four identical hardened slices (`pse_slice`, M1-M5) sit under a top (`pse_top`, M1-M7) with dispatch, the descriptor and route tables and an AXI4-Lite slave. It is built in ASAP7 at 850 MHz, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages. It comes in two revisions: the base, with 530-ps fabric budgets, and the I/O ECO revision, with 645-ps fabric budgets and the egress bus on the east half of the south edge.

![pse_top layout, clean build 4](runs/pse_top.png)

*The routed base top (251.9 x 330.5 um) with its four slices, SRAM tables, root clock gates, pin groups and cells by unit, from clean build 4 (build/pse_top/final.odb, flow of commit 2eed7df). Made by `flow/picture.py`. The slice is in runs/pse_slice.png, and the ECO revision of clean build 4, with the egress bus on the south edge, in runs/pse_top_eco.png.*

**Status: revision 1.1. Both revisions are signed off on the RTL with the reset registers: SIGNOFF PASS at pse_slice, pse_top and pse_top_eco in clean build 4, and with `--release` at each (runs/clean_build_4.rst). Our flat-timing script fails its new slew item on both revisions (see Open).** The RTL registers every use of a reset synchronizer's output outside the flops that the reset clears, so that the AXI slave's outputs and the register unit change only at clock edges (runs/reset_domains_1.rst). Clean build 4 laid both revisions out again from that RTL. It is not one untouched `make signoff`: each time a run stopped or missed, the flow was mended and the build resumed from the stage that changed (a full global route in the egress step, a second pass of the post-route rounds, a last swap to faster thresholds, slew buffers, and in the ECO revision a 300-ps slew-buffer step and a last slew fix). Release 1.0 (clean build 3, commit deb309d, runs/release_1.rst) was signed off on the RTL before the reset registers and stands only for that RTL.

Closed:
- the specification and the interface (corrected for the reset timing, egress depth 7, ingress rate, lost flits and credit grants), the review table, the protocol models, the reference model and the RTL of both levels;
- the bench (12 runs, `reset_edges` among them, and the reset test's second seed as an extra bench for coverage and mutants), coverage, mutants, the proofs of the two mutants that survive the top's draw (`make formal`) and the reset-domain check (`make reset-domains`), in CI;
- the slice: unchanged (its final database byte for byte that of a fresh run of the slice's stages), SIGNOFF PASS in clean build 4 with the figures of release 1.0, and with `--release`;
- the base top: SIGNOFF PASS in clean build 4, also with `--release` (setup +8.2 ps at SS, hold +6.8 ps at FF, static IR drop 0.78% est., port skew 53.1 ps), and our scripts on it (73 PASS, no FAIL, before the flat slew item existed);
- the ECO revision: SIGNOFF PASS in clean build 4 with its frozen table and equivalence to the new RTL, also with `--release` (setup +3.5 ps at SS, hold +4.0 ps at FF, static IR drop 0.81% est., port skew 39.9 ps, 7.09% of the top's instances changed), and our scripts on it (`make check-eco`: 71 PASS; the two FAIL lines are the new flat slew item, below);
- the hand-off views of both revisions (`make handoff` on the final layouts of clean build 4) and the integration note's tables, printed again from them.

Open:
- slews at the slice inputs: the slice's timing view states no slew limit on its inputs, so neither the top's repairs nor sign-off limit the edge that a top net brings to a slice pin, while the cells behind it have Liberty's 320 ps. Our flat timing (`make check-flat`, which now counts every pin over its Liberty limit) fails on both revisions: base 45 pins over at SS, the worst 472.3 ps at u_slice2/hold4538/A behind cfg_rank[4], and 13 at FF; ECO revision 4 pins over at SS, the worst 340.3 ps at u_slice0/hold4534/A behind cfg_rank[5], none at FF. The slew-buffer step gives each pin a buffer of its own, which lengthened a net that feeds all four slices (runs/clean_build_4.rst), so it is no cure here. The mend is a limit on the slice pins that the top's flow and sign-off read (a max_transition in the slice's views, or a design-wide set_max_transition in the top's SDC) and a new layout of the top; it was not made;
- the locked planned sizes, which are twice the statement of work's cell estimates (pending row lock-planned-cells); the engine has 184,412 placed cells (base) and 186,168 (ECO revision) in clean build 4 against the statement's "about 114,000".

Weaknesses that pass but are listed:
- the base's port skew is 53.1 ps against 58.8 ps (32.0 ps in release 1.0), after three routes from the guides, and its flat clock skew at SS 94.9 ps against 100 ps; the ECO revision's setup (+3.5 ps) and hold (+4.0 ps) margins are the thinnest of the design;
- every route from the guides moves every wire: between two routes of the ECO revision a slew moved by up to 42 ps, which is why the revision needed a last slew fix and one more route; a route of only the changed nets, which would keep the other wires, stopped on DRT-1231 at pins that nothing had changed;
- clean build 4 is a resumed build: a full `make signoff` of this commit was not run. A fresh run of the slice's stages gave the same final database byte for byte (its GDS differs only in the time stamps of the library and cell records); that the top's stages repeat is argued from the unchanged first steps and the fixed thread count, not shown;
- the reset registers are single flops behind the reset synchronizers, like the design's other reset fan-out registers, so a reset asserted within a flop's setup window can leave that flop metastable for part of a cycle;
- the AXI-reset half of the fix is shown by the structural check alone: in zero-delay RTL simulation the register unit's state bits always change together, so no run shows that hang, and gate-level and timed simulation of the new registers was not run beyond sign-off's own gatesim;
- in zero-delay RTL simulation axi_clk comes from a flop and lags clk by delta cycles, so at one boundary a route write answered just in time reads SLVERR in simulation where the timed netlist answers OKAY (the write is performed either way);
- a descriptor or route table write that the register unit had already issued when rst_n falls is kept although it is answered SLVERR (interface, Resets);
- the bench's fabric model grants egress credits three cycles after the core reset ends, earlier than the interface now allows (after the engine's first fab_inN_credit pulse); the RTL keeps those credits in the bench's timing;
- the bench's new `reset_edges` test repeats the shape of an existing master loop of the testbench, which was left unchanged;
- 46% of the egress bus ran on M2/M3 in release 1.0; eco/route.tcl has the shape of flow/pse_top/eco_route.tcl.

## Targets and measured results

Figures name the run that made them (records in `runs/`, table in runs/runs.rst) and the commit whose RTL and flow made them. Both columns are clean build 4, from the RTL of d8345a9 (the reset registers): the base with the flow as of 2eed7df, resumed at its last ECO step, and the ECO revision with the flow as of b031358, resumed at its swap, slew-buffer and last slew-fix steps (runs/clean_build_4.rst). "est." marks a figure that rests on the typical-only SRAM models. The slice is the same in both.

| target | limit | base | ECO revision | run | commit |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | slice: PASS, and PASS with `--release`; top: PASS (29 checks), and PASS with `--release` (30 checks, record included) | PASS (30 checks, frozen and equivalence included), and PASS with `--release` (31 checks, record included) | clean build 4 | 2eed7df (base), 7c2d213 (slice inputs), b031358 (ECO revision) |
| core clock | 850 MHz (1.1765 ns) at SS, 5% OCV, 35/8 ps uncertainty | slice: setup +122.3 ps at SS, hold +8.1 ps at FF; top: setup +8.2 ps at SS, hold +6.8 ps at FF (func), +7.4 ps (shift) | setup +3.5 ps at SS, hold +4.0 ps at FF | clean build 4 | 2eed7df; b031358 |
| fabric budgets | 530 ps (base), 645 ps (ECO) in the functional mode | met (sign-off's slack and sdc checks) | met | clean build 4 | 2eed7df; b031358 |
| throughput | 435 Gb/s per engine | 435.19 Gb/s on the sustained workload | 435.19 Gb/s | clean build 4 | 2eed7df; b031358 |
| slice utilization, outline | 54%; die at most 14,290 um2 | 54.0% routed, 100.656 x 129.6 um core (1:1.29), 13,490 um2 die | the base's slice | clean build 4 | 7c2d213 |
| top channels | at most 12 um | 11.664 and 10.776 um | 11.664 and 10.776 um | clean build 4 | 2eed7df; b031358 |
| SLVT share | at most 35% of cells | engine 11.2% (slice 13.8%, top 0.1%) | engine 11.1% (top 0.2%) | clean build 4 | 2eed7df; b031358 |
| insertion delay, skew (flat) | 600 ps on clk, 715 ps on axi_clk; 100 ps | at SS: 581.4 ps on clk, 685.4 ps on axi_clk; skew 94.9 ps on clk; at FF 64.4 ps | at SS: 586.7 ps on clk, 702.7 ps on axi_clk; skew 83.1 ps on clk; at FF 51.3 ps | clean build 4 | 2eed7df; b031358 |
| port skew | 5% of the period (58.8 ps) | slice 9.7 ps; top 53.1 ps | 39.9 ps | clean build 4 | 2eed7df; b031358 |
| static IR drop | 1.5% | slice 1.49% (est.); top 0.78% (est.) | 0.81% (est.) | clean build 4 | 2eed7df; b031358 |
| flat timing | both levels, both modes, SS and FF | all four scenes meet setup and hold: setup +8.2 ps at SS, hold +21.4 ps at SS and +7.5 ps at FF (func), +9.6 ps at FF (shift), across the slice boundary hold +11.3 ps at FF | all four scenes meet setup and hold at 645 ps: setup +3.5 ps at SS, hold +23.1 ps at SS and +5.3 ps at FF (func), +8.0 ps at FF (shift), across the slice boundary hold +16.6 ps at FF | clean build 4 | 2eed7df; b031358 |
| slew on every pin, flat | Liberty's limit (320 ps) | FAIL: 45 pins over at SS (worst 472.3 ps at u_slice2/hold4538/A, behind a slice input), 13 at FF; sign-off, which reads the slice's view, passes | FAIL: 4 pins over at SS (worst 340.3 ps at u_slice0/hold4534/A, behind a slice input), none at FF; sign-off passes | clean build 4 (our check-flat) | 2eed7df; b031358 |
| idle power | at most 15% of full load | 2.8%: standard cells idle 2.872 mW over 101.5 mW on the workload, engine (est.) | 2.8%: 2.891 mW over 105.1 mW (est.) | clean build 4 | 2eed7df; b031358 |
| power |  | top 182.9 mW, slice 37.97 mW on the workload at TT (est.) | top 186.4 mW (est.) | clean build 4 | 2eed7df; b031358 |
| ECO instances changed | at most 12% of the top, 5% of a slice |  | 7.09% of the top (1,927 added, 1,019 moved, 110 resized), 0% of the slice, no flop added | clean build 4 | b031358 |
| DRC, LVS | clean | slice: 0, clean; top: 0 judged markers on the command's draw of windows, clean | 0 judged markers, clean | clean build 4 | 2eed7df; b031358 |
| equivalence | final netlist to RTL | slice and top pass | pass | clean build 4 | 2eed7df; b031358 |
| coverage | 90% of lines and branches | slice 100%, 100%; engine 99.75%, 98.6% | engine 99.8%, 98.6% | clean build 4 | 2eed7df; b031358 |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 19 of 20, the two survivors proved equivalent | 29 of 30, 19 of 20, the same survivors | clean build 4; formal 1 | 2eed7df; b031358; a86b44d (proofs) |
| scan | every scan flop on one chain; patterns shift through | all 2 slice and 8 top chains: 31,045 scan flops each on one chain, every pattern through with no unknown bit | 31,045 scan flops, the same, through the revision's chains | clean build 4 | 2eed7df; b031358 |
| cells | about 114,000 placed in the engine; estimates 25,000 per slice, 14,000 top | placed: 37,242 per slice, 35,444 top, 184,412 in the engine; synthesized: 36,219 per slice, 27,109 top | 37,200 top, 186,168 in the engine | clean build 4 | 2eed7df; b031358 |

## Building each revision

- `make signoff` builds everything from a checkout: the slice to GDS and its views, the base top to GDS (post-route ECO included), the ECO revision from the base's routed top (`make top-eco-rev`), the sign-off command on pse_slice, pse_top and pse_top_eco, and our own scripts on both revisions (`check-targets check-scan check-flat`, then `check-eco`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's post-route ECO (flow/pse_top/eco.tcl) runs the timing rounds on extracted parasitics, takes every wire off and routes the top from the guides, swaps slew drivers to LVT, and, when setup or a slew still misses, runs the rounds again on the routed database and routes once more; a last swap takes slew drivers and the cells of failing setup paths to their next faster threshold of the same layout, and a pin still over the slew limit gets a buffer and one more route (flow/pse_top/slew_buffer.tcl). The ECO revision's flow (eco/eco.tcl) has the same steps, with its slew buffers for every pin over 300 ps, and then a last slew fix: a pin that the last route took over Liberty's limit gets a buffer and the top is routed from the guides once more. `FLOW_ECO_RESUME` (`swap` or `buffer`) and `ECO_RESUME` (`swap`, `buffer` or `fix`) restart either at those steps from the saved eco.odb. In clean build 3 (the flow of deb309d) the whole make took six hours at 6 threads a stage.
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
| `make check-targets check-flat check-scan` | our own scripts on the base's final layouts and sign-off runs: outline, channels, SLVT share, placed cells, flat clock tree, idle-power ratio, flat timing and slew on every pin, scan shift |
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
