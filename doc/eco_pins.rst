Egress pins after the I/O ECO
-----------------------------

In the ECO revision the egress bus leaves the engine on the east half of the south edge. All 648 pins are on M5 at y = 0, each 0.024 um wide and 0.084 um deep, on the M5 tracks (0.048 um pitch), with neighbours 0.192 or 0.240 um apart. Seen from the crossbar, which lies south of the engine, the ports read 3, 2, 1, 0 from left to right (west to east), as they did on the east edge, and bit 0 of each flit is on the left. Every other pin is where the base layout has it.

.. list-table::
   :header-rows: 1

   * - pins
     - direction
     - x (um)
     - order
   * - fab_out3_valid
     - out
     - 129.468
     -
   * - fab_out3_flit[0] to [159]
     - out
     - 129.660 to 161.196
     - ascending to the east
   * - fab_out3_credit
     - in
     - 161.388
     -
   * - fab_out2_valid
     - out
     - 161.580
     -
   * - fab_out2_flit[0] to [159]
     - out
     - 161.772 to 193.308
     - ascending to the east
   * - fab_out2_credit
     - in
     - 193.500
     -
   * - fab_out1_valid
     - out
     - 193.740
     -
   * - fab_out1_flit[0] to [159]
     - out
     - 193.932 to 225.468
     - ascending to the east
   * - fab_out1_credit
     - in
     - 225.660
     -
   * - fab_out0_valid
     - out
     - 225.852
     -
   * - fab_out0_flit[0] to [159]
     - out
     - 226.044 to 257.580
     - ascending to the east
   * - fab_out0_credit
     - in
     - 257.772
     -

The x positions are pin centres in the 258.768 x 343.44 um die, as ``eco/pins.tcl`` places them. In the revision every fabric port, egress included, is timed at 645 ps in the functional mode, counted from the mean clock arrival at the port registers.
