tile-10: tile-09 rebuilt on a new machine
=========================================

The build folder of the earlier runs was gone, so the tile was rebuilt
from the committed files (``make views-tile``, ``make timing-routed-tile
picture-tile``) with ``TILE_CORES=8``, exactly as tile-09 was, and signed
off again. Nothing in the tile's flow changed since tile-09.

Results
-------

The final report gives the same figures as tile-09::

   final: slow setup WNS 68.8 ps, TNS 0.0 ps, hold WNS 36.0 ps
   final: fast setup WNS 214.4 ps, TNS 0.0 ps, hold WNS 10.3 ps

The whole sign-off run (``runs/tile-10-signoff.txt``) passes the same 29
checks as tile-09, ``record`` among them against tile-09's rows in
``runs/signoff.csv``, and its figures line equals tile-09's to the last
digit::

   SIGNOFF PASS cmu_tile: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Detailed routing took 30 minutes here against 56 for tile-09, on the same
thread count; the result is the same. The top's runs from top-14 on use
this tile's views and GDS, and its ``levels`` check reads this run.
