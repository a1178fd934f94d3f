ECO routing of the changed nets only (run E6h)
==============================================

The first pass's ECO stage destroyed the wires of every net that repair touched and ran the detailed router over the routed block. The router then worked over the whole block: on the engine (trial E6f, 300 new cells, 1,446 nets) its first pass took 26 minutes at 37 to 39 GB and left 3,288 markers, and the out-of-memory handler stopped the trial in its second pass. A routed level could not take a timing ECO beside any other run.

Fix
---

flow/scripts/eco.tcl now runs repair in a child session and routes in sessions of flow/scripts/eco_route.tcl, one for each band of the block, each about a quarter of the die:

* Repair runs as before on the parasitics that ``IDWT_ECO_PARASITICS`` names, with the unchanged cells LOCKED around ``detailed_placement``. A net is routed again if it reaches a new, resized or moved cell, or if repair moved one of its pins.
* Each routing session reads the repaired DEF, makes every other net special, and keeps their wiring exactly, as special wiring, only within 5 um of the changed nets' pins and guides. Standard cells off the changed nets become their pin and obstruction shapes. Held clock wires get an obstruction as wide as their non-default rule's extra spacing, because the router applies that spacing only to nets it routes itself.
* The routed wires are copied back into the repaired database by flow/scripts/eco_wires.tcl, which checks that each reads back identically, since ``read_def -incremental`` adds no wiring to existing nets.
* The stage fails, writing 5_3_eco_failed.odb, when a changed net has no wire, when any pass leaves a marker, or when the design is not fully routed.

Before and after
----------------

All on a copy of the routed engine E6, at 4 threads. The timing before is sign-off's parasitics of E6, and after is the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Trial
     - Cells changed
     - Nets routed again
     - Run time
     - Peak memory
     - Markers
     - Setup WNS
     - Hold WNS
   * - E6f (whole-block router, 8 threads)
     - 300
     - 1,446
     - first pass 26 min, stopped
     - 37 to 39 GB
     - 3,288, then 2,548 when stopped
     - -21.7 to +1.3 ps (estimated)
     - -6.2 to +6.0 ps (estimated)
   * - E6h
     - 312 (300 new, 12 resized or moved)
     - 637 in three passes (284, 233, 120)
     - 49 min (repair 5 min, passes 11, 13 and 17 min)
     - 8.8 GB
     - 0
     - -21.7 to +1.6 ps
     - -6.2 to +4.9 ps
   * - One buffer resized
     - 1
     - 2
     - 10 min
     - 3.9 GB
     - 0
     - unchanged
     - unchanged
   * - No repair
     - 0
     - 0
     - 6 min
     - 3.9 GB
     - the routed block's report
     - unchanged
     - unchanged

In E6h all 112,063 unchanged nets and both supply nets came out identical to the routed block's (DEF comparison), and with no repair the whole DEF was byte-identical. The stage was seen to fail on a dropped net (``1 of 2 changed nets unrouted``) and on an injected marker (``1 markers``), each time writing no 5_3_eco.odb. The finishing stage on E6h's result gave the same slack and 0 markers.

Not done: the router's first passes still reroute every window that holds a changed net's guides, which is why a pass takes 11 to 17 minutes. No whole-block DRC was run on the result, because drt::check_drc on the whole block grew past 11 GB in two minutes, so the gate is each pass's own marker count, which does not cover a conflict between a new cell and held wiring; sign-off's drc covers it and was not run on E6h. The stage has not been run at the top.

Later use
---------

The routing session now also serves the engine's second ECO round (5_3_eco to 5_4_eco, doc/signoff.rst) and the write-age ECO layout at the top, which routed 54 nets in one pass with no new marker (run EL2, runs/eco_layout.rst). Held wiring cannot move, so a marker against it stays however long the router works. The session therefore writes out the held nets at each marker, and eco.tcl routes the pass again with those nets added and their old wires cleared, at most twice. The second engine round hit that case in trial E8e2b, whose first pass ended after 23 minutes with a short between clock_split_net10, the net of a copied clock driver, and held wiring. The retry has not been run yet, and the ECO layout stage does not retry.
