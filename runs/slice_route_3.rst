Slice back end 3 and slice sign-off 3: port buffers, and views with extracted wires
===================================================================================

Two faults sent the slice back to placement. Sign-off's electrical check had found cfg_valid and in_valid reaching logic without a buffer, and the first flat timing of the engine (on the first top pass) showed that the slice's views had been written without parasitics:

.. code-block:: text

   slice internal clock latency in the view (SS)    118 to 145 ps
   same registers in flat timing (SS)               about 240 ps
   u_slice0 sts_done: clock pin to output, view     about 230 ps
   same path in flat timing                         469.5 ps

``extract_parasitics`` fills OpenROAD's own store, and the timer reads none of it until the SPEF is written and read back, so every arc of the views had ideal wires. Each view session now writes the extracted SPEF and reads it before ``write_timing_model``. The placement stage now runs ``buffer_ports -inputs -outputs`` after stitching (204 input and output buffers in the slice), with the stage's dont-use list.

.. list-table::
   :header-rows: 1

   * - figure
     - slice sign-off 2
     - slice sign-off 3
   * - setup at SS (func)
     - +136.3 ps
     - +177.3 ps
   * - hold at FF (func and shift)
     - +13.5 ps
     - +3.2 ps (u_match.arrival_write to the arrival store's we_in)
   * - clock latency, skew at SS
     - 190.7 ps, 23.9 ps
     - 188.7 ps, 30.1 ps
   * - view's internal latency at SS (min to max)
     - 118 to 145 ps
     - 150 to 195 ps
   * - standard-cell area, utilization
     - 5,662.9 um2, 52.5%
     - 5,678.6 um2, 52.6%
   * - DRC, LVS, router violations, IR drop
     - 0, clean, 0, 1.34%
     - 0, clean, 0, 1.34% (estimate: typical-only SRAM models)
   * - power on the workload at TT
     - 38.27 mW
     - 38.33 mW (estimate)
   * - verdict
     - FAIL (port buffers pending)
     - SIGNOFF PASS

``signoff run signoff/pse_slice.toml --record -j 5`` ran from a clean checkout of commit 32df986 and wrote runs/signoff.csv. Its mutant draw still has two survivors (runs/function_2.rst). The hold slack of +3.2 ps at FF sits on the store's write enable. Flat timing in the engine read it as described in top back end 3.

Our own scripts on the final database: outline (52.6%, 1:1.306, core height 63 x 2.16 um) and both chains (2,999 flops each, flushed) pass.
