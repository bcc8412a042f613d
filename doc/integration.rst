Actinolite-PSE integration
==========================

The chip takes the engine as one hard block, ``pse_top``, with metal up to M7. It holds the four ``pse_slice`` instances (M1-M5), the descriptor and route tables and the top's own logic, and it is 251.86 x 330.48 um in both revisions. This note gives what chip integration needs from each revision of the block. Ports, formats and registers are in the interface note, and the budgets are derived in the plan.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - revision
     - layout
     - changes
     - state
   * - base
     - clean build 4, from the RTL with the reset registers (the slice's stages repeated byte for byte in a fresh run), with the nets into the slices repaired to the slice views' input slew limit (slice pins 1)
     - The reset synchronizers' outputs reach logic outside their own domain through registers (Actinolite-PSE interface, Resets). Every input of the slice's views and of the top's views has a 300-ps slew limit.
     - Revision 1.2: SIGNOFF PASS at pse_slice (clean build 4) and pse_top (slice pins 1), and with ``--release``. Setup +0.3 ps at SS, hold +5.1 ps at FF, static IR drop 0.78% (est.), port skew 51.9 ps.
   * - ECO
     - the ECO revision of clean build 4, on its base's routed top, with the nets into the slices repaired to the same limit (slice pins 1)
     - Fabric budgets rise from 530 to 645 ps, and the egress bus moves to the east half of the south edge (Actinolite-PSE plan, Budgets and Levels and floorplan).
     - Revision 1.2: SIGNOFF PASS at pse_top_eco (slice pins 1), and with ``--release``, with its frozen table (clock tree, outline, logic and every other pin) and equivalence with the RTL. Setup +7.8 ps at SS, hold +0.18 ps at FF, static IR drop 0.81% (est.), port skew 42.9 ps. The slice is the base's.

In both sign-off runs every port budget is met as it is timed. The pin and scan chain tables below were printed again by ``flow/integration_tables.tcl`` from the final databases of slice pins 1, both revisions, and came out as those of clean build 4. The pin tables are those of clean build 2 and top ECO revision 3; the scan chain table differs from them in chain 7, which holds the two new reset registers.

Hand-off views
--------------

``make handoff`` writes the views of the slice and the top from the final databases that the flow left, into ``build/handoff/base/LEVEL``. Once ``build/pse_top_eco/pse_top/final.odb`` exists (``make top-eco-rev``), it also writes the ECO revision's top into ``build/handoff/eco/pse_top``, with the SDC from the constraints folder that ``make top-eco-rev`` writes (``build/pse_top_eco/constraints``: the base's SDC with the lines of ``eco/pse_top_func.sdc`` after the functional one). The ECO revision shares the base revision's slice views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - how it is made
   * - layout
     - ``LEVEL.gds``
     - copy of the flow's final GDS
   * - abstract
     - ``LEVEL.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database
   * - timing models
     - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - ``write_timing_model`` at SS, TT and FF, one session for each corner, with the extracted parasitics read back and the functional constraints
   * - parasitics
     - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - one OpenRCX extraction with the kit's rules, under each corner's name
   * - netlist
     - ``LEVEL.v``
     - final netlist without fill and taps
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - ``write_sdc`` after the level's SDC is read as sign-off reads it

Notes on the views:

- The top's GDS holds the slices' layout. The stores and tables have no layout in the kit and are empty cells in both GDS files, so the chip's merge must supply them or allow them empty.
- The kit gives one wire RC for every corner, so the three SPEF files are the same extraction. Times in the Liberty and SDC files are in ps, as in the kit's Liberty.
- A timing model is written with one corner in the session, because with several corners loaded every view gets the slow corner's clock-to-output. No driver is set on clk, because ``write_timing_model`` would count it into every arc. The slice's model has no input drivers at all and is written exactly as the flow writes the slice's views for the top.
- The models are written in the functional mode with scan_en left free, so they carry the scan ports' arcs. The shift mode is timed from the SDC with the netlist and SPEF.
- The top's netlist instantiates ``pse_slice`` and the tables as cells. The slice's netlist is in its own folder.
- Every input of each model has a max_transition of 300 ps, which ``write_timing_model`` does not write and ``flow/input_slew.tcl`` adds. The cells behind the pins have Liberty's 320 ps. Driven at 300 ps, the level's own wire adds at most 17.2 ps behind a slice pin (clk) and 0.6 ps behind a top pin, as the session that writes the views checks. The chip must therefore bring every input of ``pse_top`` to its pin within 300 ps, at every corner. The top's flow repairs its nets into the slices to the slice's limit, and sign-off judges it.
- The written SDC holds the budgets as numbers, each as an offset from the clock arrival at a reference register (``-reference_pin``) that stands for the mean arrival, and needs none of the procedures that the project's SDC sources. Every port is driven by a BUFx4_ASAP7_75t_R and loaded by 3 fF, as sign-off times it.

The top's model carries no arcs for the AXI ports. ``write_timing_model`` relates a check only to a clock that is defined on a port, and axi_clk is generated inside the block. The arcs of axi_clk_out also name axi_clk_out itself as their related pin. The AXI interface is therefore integrated against its budgets (see Port budgets) or timed with the netlist, SPEF and SDC.

Pins
----

The table gives the pins of the base revision as ``flow/integration_tables.tcl`` reads them from the final database of slice pins 1. Each row is a run of pins of one port or bus along one edge, with its first and last pin position measured from the south end (west and east edges) or the west end (south and north edges). Fabric port 0 is at the north end of the west and east edges. clk enters the north edge above the channel between the slice columns, so that the clock trunk runs straight down to the root gates.

.. list-table:: Pins of pse_top (251.86 x 330.48 um)
   :header-rows: 1

   * - edge
     - port
     - dir
     - pins
     - layer
     - from (um)
     - to (um)
   * - west
     - ``fab_in3_valid``
     - input
     - 1
     - M4
     - 0.25
     - 0.25
   * - west
     - ``fab_in3_flit``
     - input
     - 160
     - M4
     - 0.73
     - 81.85
   * - west
     - ``fab_in3_credit``
     - output
     - 1
     - M4
     - 82.33
     - 82.33
   * - west
     - ``fab_in2_valid``
     - input
     - 1
     - M4
     - 82.86
     - 82.86
   * - west
     - ``fab_in2_flit``
     - input
     - 160
     - M4
     - 83.34
     - 164.46
   * - west
     - ``fab_in2_credit``
     - output
     - 1
     - M4
     - 164.94
     - 164.94
   * - west
     - ``fab_in1_valid``
     - input
     - 1
     - M4
     - 165.47
     - 165.47
   * - west
     - ``fab_in1_flit``
     - input
     - 160
     - M4
     - 166.00
     - 247.07
   * - west
     - ``fab_in1_credit``
     - output
     - 1
     - M4
     - 247.60
     - 247.60
   * - west
     - ``fab_in0_valid``
     - input
     - 1
     - M4
     - 248.08
     - 248.08
   * - west
     - ``fab_in0_flit``
     - input
     - 160
     - M4
     - 248.60
     - 329.68
   * - west
     - ``fab_in0_credit``
     - output
     - 1
     - M4
     - 330.20
     - 330.20
   * - east
     - ``fab_out3_valid``
     - output
     - 1
     - M4
     - 0.25
     - 0.25
   * - east
     - ``fab_out3_flit``
     - output
     - 160
     - M4
     - 0.73
     - 81.85
   * - east
     - ``fab_out3_credit``
     - input
     - 1
     - M4
     - 82.33
     - 82.33
   * - east
     - ``fab_out2_valid``
     - output
     - 1
     - M4
     - 82.86
     - 82.86
   * - east
     - ``fab_out2_flit``
     - output
     - 160
     - M4
     - 83.34
     - 164.46
   * - east
     - ``fab_out2_credit``
     - input
     - 1
     - M4
     - 164.94
     - 164.94
   * - east
     - ``fab_out1_valid``
     - output
     - 1
     - M4
     - 165.47
     - 165.47
   * - east
     - ``fab_out1_flit``
     - output
     - 160
     - M4
     - 166.00
     - 247.07
   * - east
     - ``fab_out1_credit``
     - input
     - 1
     - M4
     - 247.60
     - 247.60
   * - east
     - ``fab_out0_valid``
     - output
     - 1
     - M4
     - 248.08
     - 248.08
   * - east
     - ``fab_out0_flit``
     - output
     - 160
     - M4
     - 248.60
     - 329.68
   * - east
     - ``fab_out0_credit``
     - input
     - 1
     - M4
     - 330.20
     - 330.20
   * - north
     - ``scan_in``
     - input
     - 8
     - M5
     - 50.89
     - 58.67
   * - north
     - ``scan_en``
     - input
     - 1
     - M5
     - 59.77
     - 59.77
   * - north
     - ``test_mode``
     - input
     - 1
     - M5
     - 60.92
     - 60.92
   * - north
     - ``rst_n``
     - input
     - 1
     - M5
     - 62.03
     - 62.03
   * - north
     - ``axi_rst_n``
     - input
     - 1
     - M5
     - 63.13
     - 63.13
   * - north
     - ``axi_awaddr``
     - input
     - 16
     - M5
     - 64.24
     - 80.89
   * - north
     - ``axi_awready``
     - output
     - 1
     - M5
     - 82.00
     - 82.00
   * - north
     - ``axi_awvalid``
     - input
     - 1
     - M5
     - 83.15
     - 83.15
   * - north
     - ``axi_wdata``
     - input
     - 32
     - M5
     - 84.25
     - 118.67
   * - north
     - ``axi_wready``
     - output
     - 1
     - M5
     - 119.77
     - 119.77
   * - north
     - ``axi_wstrb``
     - input
     - 4
     - M5
     - 120.92
     - 124.24
   * - north
     - ``axi_wvalid``
     - input
     - 1
     - M5
     - 125.34
     - 125.34
   * - north
     - ``axi_bready``
     - input
     - 1
     - M5
     - 126.44
     - 126.44
   * - north
     - ``axi_bresp``
     - output
     - 1
     - M5
     - 127.55
     - 127.55
   * - north
     - ``clk``
     - input
     - 1
     - M5
     - 128.70
     - 128.70
   * - north
     - ``axi_clk_out``
     - output
     - 1
     - M5
     - 129.80
     - 129.80
   * - north
     - ``axi_bresp``
     - output
     - 1
     - M5
     - 130.91
     - 130.91
   * - north
     - ``axi_bvalid``
     - output
     - 1
     - M5
     - 132.01
     - 132.01
   * - north
     - ``axi_araddr``
     - input
     - 16
     - M5
     - 133.12
     - 149.77
   * - north
     - ``axi_arready``
     - output
     - 1
     - M5
     - 150.92
     - 150.92
   * - north
     - ``axi_arvalid``
     - input
     - 1
     - M5
     - 152.03
     - 152.03
   * - north
     - ``axi_rdata``
     - output
     - 32
     - M5
     - 153.13
     - 187.60
   * - north
     - ``axi_rresp``
     - output
     - 2
     - M5
     - 188.70
     - 189.80
   * - north
     - ``axi_rvalid``
     - output
     - 1
     - M5
     - 190.91
     - 190.91
   * - north
     - ``axi_rready``
     - input
     - 1
     - M5
     - 192.01
     - 192.01
   * - north
     - ``scan_out``
     - output
     - 8
     - M5
     - 193.12
     - 200.89

The supply pins are VDD and VSS on M6 and M7. Each has 24 vertical M7 straps over the full height of the block, 0.544 um wide, at a pitch of 10.8 um.

The table is printed again from every new layout. Since top back end 3 the slice's core shrank to 100.656 x 129.6 um, which kept the edges and the order of the pins and moved their positions.

ECO pin map
~~~~~~~~~~~

The ECO revision moves the egress bus to the east half of the south edge; every other pin stays where the base has it. The crossbar faces the south edge and reads the ports 3, 2, 1, 0 from west to east, as it read them on the east edge from south to north. Each port keeps its valid, its flit bits in ascending order and its credit together, all on M5 at the south edge, 0.024 um wide, on the M5 tracks, with neighbours 0.192 or 0.240 um apart. ``flow/integration_tables.tcl`` printed the rows below from the ECO revision's final database (slice pins 1, ``TOP_DB=build/pse_top_eco/pse_top/final.odb``). Its other pins and its scan chains print as the base's.

.. list-table:: Egress pins of the ECO revision (south edge, from the west end)
   :header-rows: 1

   * - port
     - dir
     - pins
     - layer
     - from (um)
     - to (um)
   * - ``fab_out3_valid``
     - output
     - 1
     - M5
     - 126.01
     - 126.01
   * - ``fab_out3_flit``
     - output
     - 160
     - M5
     - 126.20
     - 156.88
   * - ``fab_out3_credit``
     - input
     - 1
     - M5
     - 157.07
     - 157.07
   * - ``fab_out2_valid``
     - output
     - 1
     - M5
     - 157.26
     - 157.26
   * - ``fab_out2_flit``
     - output
     - 160
     - M5
     - 157.45
     - 188.12
   * - ``fab_out2_credit``
     - input
     - 1
     - M5
     - 188.36
     - 188.36
   * - ``fab_out1_valid``
     - output
     - 1
     - M5
     - 188.56
     - 188.56
   * - ``fab_out1_flit``
     - output
     - 160
     - M5
     - 188.75
     - 219.42
   * - ``fab_out1_credit``
     - input
     - 1
     - M5
     - 219.61
     - 219.61
   * - ``fab_out0_valid``
     - output
     - 1
     - M5
     - 219.80
     - 219.80
   * - ``fab_out0_flit``
     - output
     - 160
     - M5
     - 220.00
     - 250.67
   * - ``fab_out0_credit``
     - input
     - 1
     - M5
     - 250.86
     - 250.86

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - use
   * - clk
     - port clk
     - 1176.5 ps (850 MHz)
     - the core clock
   * - axi_clk
     - clk divided by 2 in the clock unit
     - 2353 ps
     - the AXI slave
   * - axi_clk_out
     - axi_clk forwarded at port axi_clk_out
     - 2353 ps
     - clocks the AXI master, and the AXI ports are timed against it at its pin
   * - scan_clk
     - port clk in the shift mode
     - 5000 ps (200 MHz)
     - the scan chains

Setup uncertainty is 35 ps and hold uncertainty 8 ps on every clock, with derates of 0.95 and 1.05 on all delays. The two clocks come from one source with a fixed phase, so the crossings between clk and axi_clk are timed as synchronous paths. The divider is held while both resets are asserted, so axi_clk_out is low from the second clk edge after the later assertion reaches the block (it can rise once more at the first) and rises again at the fourth clk edge after rst_n's release reaches the block (see Resets).

The sign-off runs (port skew) and our flat clock-tree script (``make check-clock-tree`` on both levels' netlists and parasitics) measured:

.. list-table::
   :header-rows: 1

   * - figure
     - base (slice pins 1)
     - ECO (slice pins 1)
     - limit
   * - insertion delay of clk at SS
     - 582.9 ps
     - 586.7 ps
     - 600 ps
   * - insertion delay of axi_clk at SS
     - 686.6 ps
     - 700.2 ps
     - 715 ps
   * - skew over every register of both levels
     - 95.8 ps at SS, 61.0 ps at FF
     - 84.8 ps at SS, 52.4 ps at FF
     - 100 ps
   * - port skew on clk at SS
     - 51.9 ps
     - 42.9 ps
     - 58.8 ps

The ECO revision keeps the base's clock tree cells; its routes from the guides laid the tree's wires again, so its figures differ from the base's. The base's skew at SS is 4.2 ps under its limit, and its port skew 6.9 ps under.

Resets
------

Both resets are active low, asserted asynchronously and released through two-stage synchronizers in their own domains. The SDC bounds only their delay to the synchronizers, to 1000 ps, and leaves the removal check to the synchronizers.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it resets
   * - rst_n alone
     - 16 clk cycles
     - the engine on clk, while the tables keep their contents and the AXI slave stays out of reset
   * - axi_rst_n alone
     - 8 axi_clk cycles (16 clk)
     - the AXI slave only
   * - both
     - rst_n 16 clk cycles, axi_rst_n released at least 8 axi_clk cycles after rst_n
     - everything but the tables' contents, the clock divider included

The divider is held while both resets are asserted (see Clocks), so once it stops the AXI slave and master see no edge of axi_clk until rst_n is released. The chip must therefore hold axi_rst_n for at least 8 axi_clk cycles after it releases rst_n, so that both AXI ends clear their synchronous state on live edges (Actinolite-PSE interface, Resets).

Port budgets
------------

A budget is the outside share of a path. For an input it is the latest arrival at the pin after the reference edge, and for an output it is the time that the chip needs after the pin, setup included. Fabric budgets are counted from the mean clock arrival at the port registers and AXI budgets from the edge of axi_clk_out at its pin. The minimum delay is 0 ps on every port, which leaves hold at the ports to the block. Both revisions meet it (hold at FF +5.1 ps in the base and +0.18 ps in the ECO revision).

.. list-table::
   :header-rows: 1

   * - mode
     - ports
     - clock
     - base (ps)
     - ECO (ps)
   * - func
     - ``fab_inN_valid``, ``fab_inN_flit``, ``fab_outN_credit`` (in), ``fab_inN_credit``, ``fab_outN_valid``, ``fab_outN_flit`` (out)
     - clk
     - 530
     - 645
   * - func
     - AXI inputs and outputs
     - axi_clk_out
     - 940
     -
   * - func
     - ``scan_en``, ``scan_in`` (in), ``scan_out`` (out)
     - clk
     - 530
     -
   * - shift
     - ``scan_in``, ``scan_out``, the fabric and AXI ports and axi_clk_out
     - scan_clk
     - 530
     -
   * - both
     - ``rst_n``, ``axi_rst_n``
     - the mode's port clock
     - 1000 (maximum delay)
     -

The scan ports take the fabric budget in the functional mode because the tester holds them still. In the shift mode axi_clk_out carries scan_clk and is timed as data. The plan names no change for the ECO revision but the fabric budgets: ``eco/pse_top_func.sdc`` reads the base's functional SDC and raises the input and output delays of every fabric port to 645 ps against the same mean clock arrival. The shift mode's SDC is the base's.

The mode ports are held by case analysis: test_mode and scan_en at 0 in the functional mode and at 1 in the shift mode.

Test mode and scan
------------------

In the shift mode (test_mode = 1, scan_en = 1) scan_clk enters on clk at 5 ns, the divider is bypassed and every clock gate is open. test_mode is static. The top has eight chains from ``scan_in[c]`` to ``scan_out[c]``. Each runs from the port through chain c / 4 of slice c mod 4 and then through a segment of the top's flops to ``scan_out[c]``, so the slices' scan inputs are joined as in the RTL. After the clock tree, each chain is linked again leaf by leaf, so neighbours in a chain share a clock leaf.

The table below was traced from scan_out back to scan_in over buffers, inverters and scan flops in the final databases of slice pins 1, both levels.

.. list-table:: Scan chains of pse_top
   :header-rows: 1

   * - chain
     - slice chain
     - slice flops
     - top flops
     - top segment
     - total
   * - 0
     - u_slice0 chain 0
     - 2999
     - 882
     - after the slice
     - 3881
   * - 1
     - u_slice1 chain 0
     - 2999
     - 882
     - after the slice
     - 3881
   * - 2
     - u_slice2 chain 0
     - 2999
     - 882
     - after the slice
     - 3881
   * - 3
     - u_slice3 chain 0
     - 2999
     - 882
     - after the slice
     - 3881
   * - 4
     - u_slice0 chain 1
     - 2999
     - 882
     - after the slice
     - 3881
   * - 5
     - u_slice1 chain 1
     - 2999
     - 882
     - after the slice
     - 3881
   * - 6
     - u_slice2 chain 1
     - 2999
     - 882
     - after the slice
     - 3881
   * - 7
     - u_slice3 chain 1
     - 2999
     - 879
     - after the slice
     - 3878

Because the kit's scan flops invert, a pattern arrives inverted at scan_out when the chain has an odd number of flops (Actinolite-PSE interface, Test mode). On slice pins 1, in both revisions, our scan-shift simulation (``make check-scan`` and ``make check-eco``) found every one of the 31,045 scan flops on exactly one chain, and each pattern arrived after 3,878 to 3,881 edges with no unknown bit.

Power and IR drop
-----------------

Every figure below was measured by the sign-off command or our scripts in the named run. Power is taken over the workload window of the bench at TT. Every figure rests on the typical-only models of the stores and tables and is marked est. (estimate).

.. list-table::
   :header-rows: 1

   * - figure
     - measured
     - limit
     - run
   * - slice power on the workload
     - 37.97 mW (est.), of it 18.99 mW in the four stores
     -
     - clean build 4 (slice)
   * - top power on the workload, base
     - 182.9 mW (est.), of it 157.3 mW in the four slices and the tables
     -
     - slice pins 1 (base)
   * - top power on the workload, ECO revision
     - 186.4 mW (est.), of it 157.3 mW in the four slices and the tables
     -
     - slice pins 1 (ECO revision)
   * - engine standard-cell power, workload and idle, base
     - 101.5 mW and 2.874 mW, a ratio of 2.8% (est.)
     - 15%
     - slice pins 1 (``make check-idle-power``)
   * - engine standard-cell power, workload and idle, ECO revision
     - 105.1 mW and 2.891 mW, a ratio of 2.8% (est.)
     - 15%
     - slice pins 1 (our scripts of ``make check-eco``)
   * - static IR drop in the slice
     - 1.49% (est.)
     - 1.5%
     - clean build 4 (slice)
   * - static IR drop in the top, base
     - 0.78% (est.)
     - 1.5%
     - slice pins 1 (base)
   * - static IR drop in the top, ECO revision
     - 0.81% (est.)
     - 1.5%
     - slice pins 1 (ECO revision)

The top's run counts each slice as one block at the 37.97 mW of the slice's own run, so its macro share (157.3 mW) holds the four slices (151.9 mW) and the top's tables together; the top's own standard cells take 25.6 mW (base) and 29.1 mW (ECO revision) in the idle-power script's workload runs. The engine's idle ratio sums the top and four times the slice's power measured on ``u_slice0`` in the top's bench, without the macros.

The IR analysis draws each instance's current from the power check of the same sign-off run, macros included, so the stores and tables count at the power that their typical-only Liberty gives on the workload. In the slice's run (clean build 4) that is 3.92 mW for the arrival store and 5.02 to 5.03 mW for each of the three running-partial banks, 18.99 mW of the slice's 37.97 mW; at the top each slice counts as one instance of 37.97 mW. The locked limits also list an assumed power for each macro (Actinolite-PSE plan, Budgets): 1.5 mW for fakeram_256x128 and 0.3 mW for fakeregfile_32x46, well under what Liberty gives, so the drop figures are not at the assumed power but at Liberty's.

What rests on estimates
-----------------------

- The stores and tables have a typical view only. Their timing at SS and FF is the typical view with 10% derate on each side, so every timing model and slack that crosses them is an estimate.
- Every power and IR figure in this note is an estimate, for the reason above: the macros' power is their typical-only Liberty's.
- The stores and tables have no layout, so DRC and LVS do not cover them and the chip's merge must supply them.
- ``make handoff`` was run on the final layouts of slice pins 1 (the slice of clean build 4, the base top and the ECO revision's top); it wrote every view listed under Hand-off views. The views themselves were not timed again against the layouts here.

Known misses
------------

- A clean ``make signoff`` of 858adfd fails hold at FF in the base top by 2.4 ps (functional mode) and 2.0 ps (shift mode), on the one path from fab_in3_flit[8] to u_ingress_port3/pin_flit[8]. The hand-off views of this note are those of the signed-off slice pins 1 layouts, which pass; a fresh build from the repository does not yet reproduce them. Clean build 5, with the rounds' 20-ps hold margin for input paths, meets hold at the top's sign-off (+6.0 ps at FF), but its base misses the flat clock targets at SS (insertion 606.2 ps, skew 115.6 ps) and flat setup at SS by 1.0 ps across the boundary of u_slice0, whose clock branch the top's route made about 31 ps late; its ECO revision was not finished. Views from clean build 5 were not written.
- The thinnest margins of the signed-off layouts are setup +0.3 ps at SS in the base and hold +0.18 ps at FF (shift mode) in the ECO revision.
