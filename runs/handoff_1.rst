Hand-off 1
==========

``make handoff HANDOFF_THREADS=2`` in the clone of clean builds 1 and 2 at commit deb309d, after top ECO revision 3 had left ``build/pse_top_eco/pse_top/final.odb``. It took 8 minutes and ended with 0. The views are not committed; they are rebuilt from the final databases by the same command.

Written, with sizes in bytes:

.. code-block:: text

   base/pse_slice: gds 62,565,112; lef 68,355; v 4,370,854; slow/typical/fast lib 345,655 / 345,227 / 344,948;
                   spef 67,494,469 (one extraction, copied for each corner); func sdc 196,622; shift sdc 200,772
   base/pse_top:   gds 162,050,816; lef 255,874; v 6,537,354; slow/typical/fast lib 1,110,091 / 1,108,537 / 1,107,122;
                   spef 76,507,201; func sdc 616,746; shift sdc 644,747
   eco/pse_top:    gds 164,395,918; lef 251,100; v 6,705,211; slow/typical/fast lib 1,111,476 / 1,109,091 / 1,108,101;
                   spef 80,567,300; func sdc 616,746 (645-ps fabric delays); shift sdc 644,747

What was read afterwards: each Liberty view was written in a session with one corner loaded, and the clock-to-output arcs differ by corner as they should (slice, rising-edge cell_rise 288 to 657 ps in the slow view, 211 to 459 ps typical, 166 to 350 ps fast; top 633 to 1,399 ps slow, 398 to 824 ps fast). The ECO revision's functional SDC sets 645 ps on 1,296 input and output delay lines (the fabric ports) and keeps 530 ps on 17 (the scan ports' functional budget); the base's sets 530 ps on all 1,313. The views were not timed again against the layouts, and the LEF and GDS were not compared with each other here; the sign-off runs' lvs and drc read the same GDS files.
