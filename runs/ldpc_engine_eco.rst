ldpc_engine ECO on the routed database
======================================

The engine's second whole sign-off run failed setup by 69.5 ps at SS and
the slew limit on 87 to 92 pins (``runs/ldpc_engine_signoff.rst``). Both
came from one net: ``place7531`` (BUFx24) drove 123 gates of the
canceller's bin logic, spread over much of the band. Placement estimates
had seen no slew there, but the routed tree reached 470 to 570 ps at the
far gates and added 142 ps of wire delay to the path from
``u_canceller.step_2`` to the bin registers.

The ECO is a stage of its own (``flow/ldpc_engine/eco.tcl``, FLOW_VARIANT
``eco``). It reads the routed ``6_final.odb`` with its SPEF, finds the nets
over the slew limit on the extracted wires, repairs, lets only new and
resized cells move, destroys the wires of the nets they touch, and routes
those again incrementally. The flow's final report and GDS then run on the
result, and the engine's views are written from it, one corner a session.
Every round used four threads; the router peaked at 20.5 GB and took
about 15 minutes.

Rounds
------

The resizer estimates its own wires, and on the routed database it sees
none for the nets it has not touched (``EST-0027``). Plain
``repair_design`` therefore found no slew on that net, and only put a
repeater after its driver. A fanout limit of 24 with every other net held
made it string nine buffers in a row. The last round splits each net over
the slew limit by hand: its loads are clustered by place, at most 24 to a
cluster, and each cluster gets a BUFx6f at its centre.

.. list-table::
   :header-rows: 1

   * - round
     - change
     - setup at SS
     - slew misses
     - hold
   * - routed engine (fourth run)
     -
     - -69.5 ps
     - 95
     -
   * - first
     - ``repair_design``, setup and hold repair
     - -87.7 ps
     - 95
     - met
   * - second
     - fanout limit 24 on that net only
     - -31.0 ps
     - 0
     - met
   * - third (kept)
     - net split into six clusters
     - +21.3 ps
     - 0
     - +7.9 ps

The figures are the flow's final report (slow and fast corners, the flow
SDC). The kept round added 6 buffers, resized one cell and routed 9 nets
again; detailed routing ended with no violation, and the area stayed at
16,281 um2 (57%)::

    [INFO FLW-0985] ECO: 1 nets over the slew limit: net7530
    [INFO FLW-0988] ECO: net7530 split into 6 branches of 124 loads.
    [INFO FLW-0981] ECO: 7 cells added, resized or moved; 9 nets to route again (2 wires removed).

The views written from it differ from the routed engine's in area and in
a few arcs by well under a picosecond. Sign-off's own figures follow in
``runs/ldpc_engine_signoff.rst``.

The engine's stage stamps were made before ``scan_stitch.tcl`` grouped
chains by clock. This ECO ran on the fourth routed run as it stood, so
``make engine-eco`` from this cache would first build the engine again from
placement. A single-clock engine gets the same chains either way, which
was argued from the script and not checked by a rebuild.
