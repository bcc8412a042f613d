# Actinolite-PSE

Actinolite-PSE is the prefix-scan engine of a 64-port scale-up switch. It computes inclusive scans (FP32 add, INT32 add, signed min and max) over groups of up to 256 ranks by recursive doubling. Four identical hardened slices (`pse_slice`, M1-M5) sit under a top (`pse_top`, M1-M7) with dispatch, the descriptor and route tables and an AXI4-Lite slave. It is built in ASAP7 at 850 MHz, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages. It comes in two revisions: the base, with 530-ps fabric budgets, and the I/O ECO revision, with 645-ps fabric budgets and the egress bus on the east half of the south edge.

![pse_top layout, slice pins 1](runs/pse_top.png)

*The routed base top (251.9 x 330.5 um) with its four slices, SRAM tables, root clock gates, pin groups and cells by unit, from slice pins 1 (build/pse_top/final.odb, flow of commit fa656ba). Made by `flow/picture.py`. The slice is in runs/pse_slice.png, and the ECO revision, with the egress bus on the south edge, in runs/pse_top_eco.png.*

**Status: revision 1.2. Both revisions are signed off on the RTL with the reset registers, and our own scripts pass on both, flat slew included: SIGNOFF PASS at pse_slice (clean build 4), pse_top and pse_top_eco (slice pins 1), and with `--release` at each (runs/slice_pins_1.rst).** Every input of the slice's timing views now states a 300-ps slew limit, which the views lacked, so the top's flow repairs its nets into the slices and sign-off judges them (runs/slice_pins_1.rst). Clean build 4 laid both revisions out from the RTL of d8345a9, which registers every use of a reset synchronizer's output outside the flops that the reset clears (runs/reset_domains_1.rst, runs/clean_build_4.rst). Slice pins 1 resumed both tops of clean build 4 at their last slew step with the new views, routed each from the guides once more and added a hold swap after that route. Neither is one untouched `make signoff`. Release 1.0 (clean build 3, commit deb309d, runs/release_1.rst) stands only for the RTL before the reset registers. **A clean `make signoff` of 858adfd does not pass: it fails hold at pse_top by 2.4 ps (func) and 2.0 ps (shift) at FF on fab_in3_flit[8] into u_ingress_port3. The flow now holds every path from an input port to 20 ps in its post-route rounds at FF. Clean build 5, from an empty build folder with that flow (resumed once at its slew-buffer step after a session stop), meets hold at pse_top's sign-off (+6.0 ps at FF in both modes, setup +5.5 ps at SS; SIGNOFF PASS with `--record`, which renewed the base's rows of runs/signoff.csv), but our flat scripts fail on its base: clock insertion 606.2 ps and skew 115.6 ps at SS, and flat setup -1.0 ps at SS across the slice boundary, because the top's routed clock branch to u_slice0 arrives about 31 ps after the tree's estimate; that comes from the top's stages before the post-route ECO. Its ECO revision had not finished at this commit (runs/input_hold_1.rst).**

Closed:
- the specification and the interface (corrected for the reset timing, egress depth 7, ingress rate, lost flits, credit grants and the eight statements of runs/interface_1.rst, among them 13 cycles from fab_in to fab_out), the review table, the protocol models, the reference model and the RTL of both levels;
- the bench (12 runs, `reset_edges` among them, and the reset test's second seed as an extra bench for coverage and mutants), coverage, mutants, the proofs of the two mutants that survive the top's draw (`make formal`) and the reset-domain check (`make reset-domains`), in CI;
- the slice: its layout of clean build 4 (its final database byte for byte that of a fresh run of the slice's stages), SIGNOFF PASS with the figures of release 1.0, and with `--release`; its views now carry the input slew limit;
- the base top: SIGNOFF PASS in slice pins 1 (setup +0.3 ps at SS, hold +5.1 ps at FF, static IR drop 0.78% est., port skew 51.9 ps), and our scripts on it (`make check-targets check-scan check-flat`: 77 PASS, no FAIL);
- the ECO revision: SIGNOFF PASS in slice pins 1 with its frozen table and equivalence to the RTL (setup +7.8 ps at SS, hold +0.18 ps at FF, static IR drop 0.81% est., port skew 42.9 ps, 7.10% of the top's instances changed), and our scripts on it (`make check-eco`: 73 PASS, no FAIL);
- slews at the slice inputs: flat timing of both levels finds no pin over its Liberty limit in either revision (clean build 4 had 45 pins over at SS in the base, up to 472.3 ps);
- the hand-off views of both revisions (`make handoff` on the final layouts of slice pins 1), with a 300-ps limit on every input of every Liberty view, and the integration note's tables, printed again from them.

Open:
- a clean build of the base: `make signoff` of 858adfd failed pse_top's hold items at FF (-0.002355 ns func, -0.002009 ns shift, fab_in3_flit[8] to u_ingress_port3/pin_flit[8]); clean build 5 with the 20-ps input margin passes them, and fails our flat clock tree at SS (insertion 606.2 ps against 600 ps, skew 115.6 ps against 100 ps) and flat setup at SS (-1.0 ps, u_slice0/u_egress.sts_done to u_clock_reset/u_setup_gate/u_icg/ENA); the top's clock branch to u_slice0 reads 391 ps with a 114-ps slew at SS, 31 ps after the tree's estimate, already on the routed top before its post-route ECO: its wire runs 49.8 of its 73 um on M2 where the other branches run on M4 and M6, and nothing in the flow repairs the tree after its route (runs/input_hold_1.rst);
- the ECO revision of clean build 5: its first pass ended at -95.5 ps of setup at SS after its route (the egress move's route leaves slews up to 644 ps for the rounds), and its second pass had not finished at this commit;
- the locked planned sizes, which are twice the statement of work's cell estimates (pending row lock-planned-cells); the engine has 184,490 placed cells (base) and 186,173 (ECO revision) in slice pins 1 against the statement's "about 114,000".

Weaknesses that pass but are listed:
- the margins are the thinnest of the project: setup +0.3 ps at SS in the base, hold +0.18 ps at FF in the ECO revision (shift mode, from axi_wdata[3] into the AXI slave); the base's flat clock skew at SS is 95.8 ps against 100 ps and its port skew 51.9 ps against 58.8 ps;
- neither top was laid out again from its placement with the new views: their placement, tree and global route never saw the slice pins' limit, and the repair came only at the last slew step; the ECO revision's slew fix ran with the flow of 9fd4e7e, which repairs only the nets over the limit, where the flow now also repairs those within 20% of it;
- every route from the guides moves every wire: the route after the first trial's repair took seven slice pins of other nets over the limit (up to 347.2 ps), which is why nets near the limit are now repaired too; a route of only the changed nets, which would keep the other wires, stopped on DRT-1231 at pins that nothing had changed;
- nothing after the last route repairs hold but the hold swap, which can only take a cell to a slower threshold: the ECO revision's path to u_axi_slave/host_wdata[3] has no cell left to swap and holds by +0.18 ps; the 20-ps margin for input paths in the rounds is meant to leave the last routes room: in clean build 5 the first route after the rounds left the input paths at +9.6 ps or more at FF, and the base signed off at +6.0 ps of hold; the rounds at FF add their input buffers without timing setup (925 in clean build 5's base, where the round at SS then repaired -29.1 ps), and may add more than the routed top needs;
- no `make signoff` has run to its end untouched: clean build 5 (the flow of this commit) stopped with a session and resumed at the base's slew-buffer step and the ECO revision's route after its rounds, and its ECO revision had not finished; a fresh run of the slice's stages gave the same final database byte for byte (its GDS differs only in time stamps); that the top's stages repeat is argued from the fixed thread count, not shown;
- the reset registers are single flops behind the reset synchronizers, like the design's other reset fan-out registers, so a reset asserted within a flop's setup window can leave that flop metastable for part of a cycle;
- the AXI-reset half of the fix is shown by the structural check alone: in zero-delay RTL simulation the register unit's state bits always change together, so no run shows that hang, and gate-level and timed simulation of the new registers was not run beyond sign-off's own gatesim;
- in zero-delay RTL simulation axi_clk comes from a flop and lags clk by delta cycles, so at one boundary a route write answered just in time reads SLVERR in simulation where the timed netlist answers OKAY (the write is performed either way);
- a descriptor or route table write that the register unit had already issued when rst_n falls is kept although it is answered SLVERR (interface, Resets);
- the bench's fabric model grants egress credits three cycles after the core reset ends, earlier than the interface now allows (after the engine's first fab_inN_credit pulse); the RTL keeps those credits in the bench's timing;
- the bench's `reset_edges` test repeats the shape of an existing master loop of the testbench, which was left unchanged;
- the latency at the pins (13 cycles) was measured with a flit monitor outside the bench (runs/interface_1.rst); the bench itself does not check it;
- 46% of the egress bus ran on M2/M3 in release 1.0; eco/route.tcl has the shape of flow/pse_top/eco_route.tcl.

## Targets and measured results

Figures name the run that made them (records in `runs/`, table in runs/runs.rst) and the commit whose RTL and flow made them. The RTL is that of d8345a9 (the reset registers). The slice is that of clean build 4 (flow of 7c2d213), the same in both revisions. Both tops are slice pins 1: the base resumed from clean build 4 with the flow of fa656ba, and the ECO revision resumed with the flow of 9fd4e7e at its last slew fix and of fa656ba at its hold swap (runs/slice_pins_1.rst). "est." marks a figure that rests on the typical-only SRAM models.

| target | limit | base | ECO revision | run | commit |
|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS | slice: PASS, and PASS with `--release` (clean build 4); top: PASS (30 checks), and PASS with `--release` (30 checks, record included) | PASS (31 checks, frozen and equivalence included), and PASS with `--release` (31 checks, record included) | clean build 4 (slice); slice pins 1 | 7c2d213 (slice); fa656ba; 9fd4e7e and fa656ba |
| clean build (`make signoff` from an empty build folder) | SIGNOFF PASS and our scripts pass | base top: SIGNOFF PASS (29 checks, with `--record`; runs/signoff.csv's pse_top rows are these), setup +5.5 ps at SS, hold +6.0 ps at FF; our scripts: 6 of 77 lines fail (flat clock insertion 606.2 ps and skew 115.6 ps at SS in both modes, flat setup -1.0 ps at SS); slice: SIGNOFF PASS (29 checks) | not finished | clean build 5 (input hold 1) | 5f271ee (c3e58d8's flow steps) |
| core clock | 850 MHz (1.1765 ns) at SS, 5% OCV, 35/8 ps uncertainty | slice: setup +122.3 ps at SS, hold +8.1 ps at FF; top: setup +0.3 ps at SS, hold +5.1 ps at FF (func), +5.8 ps (shift) | setup +7.8 ps at SS, hold +6.0 ps at FF (func), +0.18 ps (shift) | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| fabric budgets | 530 ps (base), 645 ps (ECO) in the functional mode | met (sign-off's slack and sdc checks) | met | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| throughput | 435 Gb/s per engine | 435.19 Gb/s on the sustained workload | 435.19 Gb/s | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| latency | a matching arrival leaves within 10 cycles of entering its slice | 8 cycles in the slice, 13 from fab_in to fab_out (RTL) | the same RTL | interface 1 | 84e735c |
| slice utilization, outline | 54%; die at most 14,290 um2 | 54.0% routed, 100.656 x 129.6 um core (1:1.29), 13,490 um2 die | the base's slice | clean build 4 | 7c2d213 |
| top channels | at most 12 um | 11.664 and 10.776 um | 11.664 and 10.776 um | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| SLVT share | at most 35% of cells | engine 11.2% (slice 13.8%, top 0.1%) | engine 11.1% (top 0.2%) | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| insertion delay, skew (flat) | 600 ps on clk, 715 ps on axi_clk; 100 ps | at SS: 582.9 ps on clk, 686.6 ps on axi_clk; skew 95.8 ps on clk; at FF 61.0 ps | at SS: 586.7 ps on clk, 700.2 ps on axi_clk; skew 84.8 ps on clk; at FF 52.4 ps | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| port skew | 5% of the period (58.8 ps) | slice 9.7 ps; top 51.9 ps | 42.9 ps | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| static IR drop | 1.5% | slice 1.49% (est.); top 0.78% (est.) | 0.81% (est.) | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| flat timing | both levels, both modes, SS and FF | all four scenes meet setup and hold: setup +0.3 ps at SS, hold +17.5 ps at SS and +5.1 ps at FF (func), +7.5 ps at FF (shift), across the slice boundary setup +2.9 ps at SS, hold +14.6 ps at FF | all four scenes meet setup and hold at 645 ps: setup +7.8 ps at SS, hold +25.2 ps at SS and +6.0 ps at FF (func), +3.5 ps at FF (shift), across the slice boundary hold +14.6 ps at FF | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| slew on every pin, flat | Liberty's limit (320 ps) | no pin over its limit in any scene | no pin over its limit in any scene | slice pins 1 (our check-flat) | fa656ba; 9fd4e7e and fa656ba |
| idle power | at most 15% of full load | 2.8%: standard cells idle 2.874 mW over 101.5 mW on the workload, engine (est.) | 2.8%: 2.891 mW over 105.1 mW (est.) | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| power |  | top 182.9 mW, slice 37.97 mW on the workload at TT (est.) | top 186.4 mW (est.) | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| ECO instances changed | at most 12% of the top, 5% of a slice |  | 7.10% of the top (1,932 added, 1,019 moved, 111 resized), 0% of the slice, no flop added | slice pins 1 | 9fd4e7e and fa656ba |
| DRC, LVS | clean | slice: 0, clean; top: 0 judged markers on the command's draw of windows, clean | 0 judged markers, clean | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| equivalence | final netlist to RTL | slice and top pass | pass | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| coverage | 90% of lines and branches | slice 100%, 100%; engine 99.75%, 98.6% | engine 99.75%, 98.6% | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20; top 29 of 30, 19 of 20, the two survivors proved equivalent | 29 of 30, 19 of 20, the same survivors | slice pins 1; formal 1 | fa656ba; 9fd4e7e and fa656ba; a86b44d (proofs) |
| scan | every scan flop on one chain; patterns shift through | all 2 slice and 8 top chains: 31,045 scan flops each on one chain, every pattern through with no unknown bit | 31,045 scan flops, the same, through the revision's chains | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |
| cells | about 114,000 placed in the engine; estimates 25,000 per slice, 14,000 top | placed: 37,242 per slice, 35,522 top, 184,490 in the engine; synthesized: 36,219 per slice, 27,109 top | 37,205 top, 186,173 in the engine | slice pins 1 | fa656ba; 9fd4e7e and fa656ba |

## Building each revision

- `make signoff` builds everything from a checkout: the slice to GDS and its views, the base top to GDS (post-route ECO included), the ECO revision from the base's routed top (`make top-eco-rev`), the sign-off command on pse_slice, pse_top and pse_top_eco, and our own scripts on both revisions (`check-targets check-scan check-flat`, then `check-eco`); `SIGNOFF_FLAGS=--record` renews runs/signoff.csv. The top's post-route ECO (flow/pse_top/eco.tcl) runs the timing rounds on extracted parasitics, takes every wire off and routes the top from the guides, swaps slew drivers to LVT, and, when setup or a slew still misses, runs the rounds again on the routed database and routes once more; a last swap takes slew drivers and the cells of failing setup paths to their next faster threshold of the same layout, and a pin still over the slew limit gets a buffer and one more route (flow/pse_top/slew_buffer.tcl). At a slice pin over the slice views' 300-ps input limit, or within 20% of it, the resizer repairs the whole net instead, since these nets feed all four slices. In the rounds at FF, a path from an input port under 20 ps of hold gets a buffer ahead of its endpoint (flow/pse_top/eco_round.tcl). After the last route, the cells of a path under 3 ps of hold at FF take a slower threshold of the same layout, unless that leaves the path short of setup at SS; a path with no cell left to swap is passed over and, if still short, printed as HOLD SHORT (flow/pse_top/hold_swap.tcl). The ECO revision's flow (eco/eco.tcl) has the same steps, with its slew buffers for every pin over 300 ps, and then a last slew fix: a pin that the last route took over Liberty's limit gets a buffer (or its net repaired, at a slice pin) and the top is routed from the guides once more, followed by the hold swap. `FLOW_ECO_RESUME` (`swap`, `buffer` or `hold`) and `ECO_RESUME` (`swap`, `buffer`, `fix` or `hold`) restart either at those steps from the saved eco.odb, and `ECO_RESUME=route` restarts the ECO revision at its route after the rounds, from the saved eco_ss_func.odb. In clean build 3 (the flow of deb309d) the whole make took six hours at 6 threads a stage.
- eco/retired/retry.tcl retried an incremental route that stopped on DRT-1231 and ran in the flow up to commit deb309d (clean build 3); the flow now routes from the guides at once and no longer calls it.
- `make top-eco-rev` builds only the ECO revision into build/pse_top_eco from build/pse_top/route.odb; `signoff run signoff/pse_top_eco.toml` signs it off; `make check-eco` runs our scripts on it, and `make check-eco-changes` counts the instances that it added or moved against the base.
- `make handoff` writes GDS, LEF, Liberty at SS, TT and FF (every input limited to 300 ps of slew, flow/input_slew.tcl), the final netlist, SPEF for each corner and SDC by mode of the slice and the base top into build/handoff/base/, and of the ECO revision's top into build/handoff/eco/ once it is built. doc/integration.rst says what chip integration needs from each revision.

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
