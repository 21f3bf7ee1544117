top-15: repair on top-14's extracted detailed routes
====================================================

This run tried ``flow/cmu/route_repair.tcl``, written as the detailed
route stage's ``POST_DETAIL_ROUTE_TCL``, against top-14's hold and slew
misses. It did not improve the top, so the script is not a flow step and
top-14 stays the routed top of record.

How it ran
----------

The first attempt ran the route stage again with the hook in a copy of
top-14's build folder. The detailed route was the same as top-14's (same
violation counts in every pass), and then the hook stopped at once: the
route stage drops ``HOLD_SLACK_MARGIN`` from its environment. To save the
27 minutes of a third detailed route, the hook, with the margin kept in
the script, was then applied in a session of its own to the detailed
route that top-14's stage had written, with 12 threads, and wrote the
route stage's database. A ``make`` rebuild would run the same steps in one
session; that was not run.

On the extracted routes it found the flow's figures, then repaired::

    route_repair: routed slow setup WNS 31.1 ps, TNS 0.0 ps, hold WNS -36.4 ps
    route_repair: routed fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS -33.4 ps
    [INFO RSZ-0034] Found 54 slew violations.
    [INFO RSZ-0038] Inserted 52 buffers in 54 nets.
    [INFO RSZ-0046] Found 361 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 40 hold buffers.
    route_repair: estimated fast setup WNS 192.0 ps, TNS 0.0 ps, hold WNS 10.0 ps
    route_repair: 302 new or resized cells, 46838 nets routed again

Detailed routing of only the 602 nets whose pins had changed read 90,998
violations a tenth into its first pass and 614,890 at four tenths, as
top-13's three attempts had, and was stopped. With every signal wire
taken off and the global routes kept, it read 639 at a tenth, as a route
from scratch does, and ended with no violation after 30 minutes.

Result
------

::

    route_repair: repaired slow setup WNS -25.9 ps, TNS -264.3 ps, hold WNS 12.9 ps
    route_repair: repaired fast setup WNS 192.2 ps, TNS 0.0 ps, hold WNS -36.2 ps

* Setup fell from +31.1 to -25.9 ps at SS, on the output FIFO's read path
  from ``u_queue/read_pointer`` to ``u_queue/out_data``, which the new
  routes made longer.
* The flow's hold figure at FF (-36.2 ps) still holds the paths from
  ``scan_en`` to the register file's SE pins, which no sign-off mode times.
* Slew misses fell from 179 to 32 pins in the flow's check, but the
  drain's band stage still saw up to 0.53 ns at its D pins: the repeaters
  that ``repair_design`` put on the climb were estimated on placement
  wires, and the climb, routed in detail, is far more resistive than the
  global routes' estimate. top-14's climb repeaters' own inputs saw up to
  0.55 ns over about 110 um.

The database was not finished or signed off. What this shows for the next
attempt: the climb needs its repeaters at a pitch set from the extracted
resistance (two or three a net rather than one), and a repair on routed
wires must not route every net again, or it needs the incremental route
mended.
