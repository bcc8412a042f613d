# Actinolite-PSE

Actinolite-PSE is the prefix-scan engine of a 64-port scale-up switch. It computes inclusive scans (FP32 add, INT32 add, signed min and max) over groups of up to 256 ranks by recursive doubling. Four identical hardened slices (`pse_slice`, M1-M5) sit under a top (`pse_top`, M1-M7) with dispatch, the descriptor and route tables and an AXI4-Lite slave. It is built in ASAP7 at 850 MHz, synthesized with OpenROAD-flow-scripts and laid out by our own OpenROAD Tcl stages.

![pse_top layout, top back end 3](runs/pse_top.png)

*The routed top (258.8 x 343.4 um) with its four slices, from run top back end 3. Made by `flow/picture.py` from build/pse_top/final.gds.*

**Status: not signed off.** The slice gives SIGNOFF PASS (slice sign-off 3). The top reaches GDS and its whole sign-off run is OPEN: it misses hold at FF by 13.7 ps and setup at SS by 8.7 ps, and 8 pins in dispatch are over the slew limit. The RTL is frozen (doc/plan.rst, RTL freeze).

Closed:
- the specification, the review table, the protocol models, the reference model and the RTL of both levels, now frozen;
- the bench (12 runs), coverage and mutants, in CI;
- the slice: GDS and SIGNOFF PASS in both modes, with its outline, SLVT share and scan chains checked by our scripts;
- the top: GDS with 0 router violations, DRC, LVS, IR drop, clocks, port skew, crossings, structure and power pass in its whole sign-off run;
- flat across both levels: insertion delay (577.9 ps of 600 on clk, 678.7 of 715 on axi_clk) and skew (90.4 ps of 100) at SS and FF in both modes, the boundary paths, the idle-power ratio (2.6% of 15%), the engine's SLVT share (9.9%), the top's channels and all eight scan chains.

Open (each stands in `signoff/pending`):
- the top's hold misses (FF, 71 endpoints in func and 82 in shift, worst 13.7 ps; SS 7.2 ps; TT 1.2 ps) and one setup miss at SS (8.7 ps), which flat timing shows too. The timing ECO (`make top-eco`) repairs them on extracted parasitics, but its detailed route on the read-back routed database counts over half a million markers in its first pass and was stopped (runs/top_route_3.rst);
- 8 pins in dispatch over the 320 ps slew limit at SS (367.8 ps);
- equiv and rtl, item macros: the slices' scan_in pins sit behind the top's scan segments and can't be listed under `[[inserted]]` (a `tool:` row; the top's scan-shift simulation stands in);
- the locked planned sizes, which are twice the statement of work's cell estimates;
- two mutant survivors at the top, argued equivalent but not proved (runs/function_2.rst); the slice's draw has none;
- the ECO revision.

## Targets and measured results

Figures name the run that made them (records in `runs/`) and the commit whose RTL and flow made them. "est." marks a figure that rests on the typical-only SRAM models.

| target | limit | measured | run | commit |
|---|---|---|---|---|
| core clock | 850 MHz (1.1765 ns) at SS, 5% OCV, 35/8 ps uncertainty | slice: setup +177.3 ps at SS, hold +3.2 ps at FF, func and shift; top: setup -8.7 ps at SS, hold -13.7 ps at FF (not met) | slice sign-off 3; top sign-off 3 | 32df986; 4f1741d |
| flat timing | both levels, both modes, SS and FF | setup -8.7 ps at SS, hold -11.5 ps at FF, both in the top; every path across the slice boundary passes | top sign-off 3 | 4f1741d |
| throughput | 435 Gb/s per engine | 435.19 Gb/s on the sustained workload | slice sign-off 3 | 32df986 |
| slice utilization | 54% | 52.6% routed (104.1 x 136.1 um core, 1:1.31); 54% would give 103.248 x 133.92 um | slice sign-off 3 | 32df986 |
| top channels | at most 12 um | 11.7 and 10.8 um | top sign-off 3 | 4f1741d |
| SLVT share | at most 35% of cells | engine 9.9% (slice 12.0%, top 0%) | top sign-off 3 | 4f1741d |
| insertion delay, skew | 600 ps on clk, 715 ps on axi_clk; 100 ps | flat at SS: 577.9 ps, 678.7 ps; 90.4 ps (62.1 ps at FF) | top sign-off 3 | 4f1741d |
| static IR drop | 1.5% in the slice, 1.5% in the top | slice 1.34% (est.); top 1.28% (est.) | slice sign-off 3; top sign-off 3 | 32df986; 4f1741d |
| idle power | at most 15% of full load | 2.6% (standard cells, est.) | top sign-off 3 | 4f1741d |
| DRC, LVS | clean | slice: 0 DRC, LVS clean; top: 0 judged DRC markers on 182 of 910 windows (the command's draw), LVS clean | slice sign-off 3; top sign-off 3 | 32df986; 4f1741d |
| coverage | 90% of lines and branches | slice 100%, 100%; engine 99.7%, 98.6% | slice sign-off 3; top sign-off 3 | 32df986; 4f1741d |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30, 20 of 20 (bench of 220a27b); top 29 of 30, 19 of 20 | function 2; top sign-off 3 | 220a27b; 4f1741d |
| cells | estimates 25,000 per slice, 14,000 top | 36,219 per slice, 27,107 top at synthesis | slice place 2 | 859c859 |

## Using the repository

| command | what it does |
|---|---|
| `make test` | the CI suite (`.ci/run` calls it): `signoff run --only lock,design,bench,coverage,mutants` at both levels, the slice through global placement with its constraint checks, `signoff run --early` on both levels, and the floorplan and scan check |
| `make model` | the protocol models (needs Debian's `rumur`; outside CI) |
| `make unit` | the combine lane's unit test against the host's IEEE arithmetic |
| `make xprop` | the four-state Icarus run |
| `make slice-place`, `make top-place` | the flow through placement at each level |
| `make check-targets check-flat check-scan` | our own scripts on the final layouts and the sign-off runs: outline, channels, SLVT share, flat clock tree, idle-power ratio, flat timing, scan shift |
| `make top-eco` | the top's timing ECO rounds on its routed database (its detailed route does not converge yet) |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command and our own target scripts (hours) |

Tools needed: the installed `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and OpenSTA, OpenROAD-flow-scripts with its ASAP7 platform in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog 13, KLayout, Python 3 and GNU make. The protocol models also need rumur.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; `slice_files.f` and `top_files.f` give the order |
| `macros/` | our simulation models of the kit's SRAM macros |
| `model/` | the reference model and the Murphi protocol models |
| `tests/` | the testbench (`pse_tb.sv`), its case files (`tests/cases/`, written by `model/pse_model.py gen`), the lane's unit test, the four-state run and the floorplan check |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis configuration and our Tcl stages |
| `checks/` | our scripts for the targets that the sign-off command does not measure, the scan shift simulation and flat timing |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, the design review and the protocol models |
| `runs/` | the table of runs, a record of each decisive run, report excerpts and the layout picture |
