eco-tile-02: the tile's ECO stage on tile-10
============================================

``make eco-tile eco-views-tile`` on tile-10, with the stage script now
shared by both levels (``eco/eco_stage.tcl``). As on tile-09, the frozen
tile meets 869.6 ps, so nothing was repaired and the database was written
unchanged::

    eco: before slow setup WNS 29.4 ps, TNS 0.0 ps, hold WNS 36.0 ps
    eco: before fast setup WNS 198.5 ps, TNS 0.0 ps, hold WNS 10.4 ps
    eco: no repair needed, the frozen database is written unchanged
    eco_share: PASS 0 of 37251 instances touched, 0.00% against 5%
    slvt_share: pass: 0.2% SLVT of 35408 cells

``signoff run signoff/cmu_tile_eco.toml`` gives SIGNOFF PASS with 30
checks, and a figures line equal to eco-tile-01's
(``runs/eco-tile-02-signoff.txt``). Its views (``build/cmu_tile/views-eco``)
are those the top's ECO reads.
