.. ------------------------------------------------------------------
.. tile_route_fourth.rst   Tile rebuilt on the mended link code
.. ------------------------------------------------------------------

===================================================
Router tile: rebuild on the mended link code
===================================================

The link code's check inversion and the idle and down words changed at
commit 088fb09, so the tile was rebuilt by ``make tile-place`` and
``make tile-final`` on an empty build folder, 8 threads, and signed off
again. Its flavour-swap ECO (``flow/tile/eco.tcl``, commit e947466) now
compares slacks in ps with its stated margins of 5 ps for setup and 3 ps
for hold. It had compared them with 0.005 and 0.003, that is 5 fs and
3 fs, and read only the slow libraries. It now runs one corner a
session and checks every setup swap against hold at FF.

Stages
------

Placement took about 8 minutes and the rest about 54, of which the
detailed route took 39 minutes (0 markers). The stage reports read as
below (two corners loaded, placement or extracted parasitics).

.. code-block:: text

   stage cts        wns     1.8 tns       0.0 hold_fast    6.4 hold_slow   12.7 spread 28.8 cells 34054 area 4919.3
   stage grt        wns    -1.7 tns      -5.4 hold_fast    6.9 hold_slow   15.4 spread 32.5 cells 34199 area 4933.1
   stage final      wns     0.4 tns       0.0 hold_fast    4.1 hold_slow   13.7 spread 36.8 cells 34199 area 4933.1

The ECO's sessions, one corner each, on the extracted route:

.. code-block:: text

   eco slow start: setup 1.6 ps, hold 17.2 ps at SS
   eco setup round 1: 3 cells swapped, setup 5.4 ps at SS
   eco fast: 0 setup swaps taken back for hold, hold 4.1 ps at FF
   eco margin setup at SS: 5 ps, met (worst slack 5.4 ps)
   eco margin hold at SS: 3 ps, met (worst slack 17.2 ps)
   eco margin hold at FF: 3 ps, met (worst slack 4.1 ps)

Sign-off
--------

``signoff run signoff/router_tile.toml --record -j 3`` on the final
database and GDS gives SIGNOFF PASS, with 26 checks passing and the
tile's row of runs/signoff.csv written.

.. code-block:: text

   SIGNOFF PASS router_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: ... synth_cells=30409 cell_area_um2=4933.1 power_mw=23.031 setup_slack_ns=0.005434 hold_slack_ns=0.004126 ...
   ir drop/VDD 0.48686 % (at most 0.6), 3.41 mV
   ir drop/VSS 0.48243 % (at most 0.6), 3.38 mV

The figures against the tile's row of runs/signoff.csv before this run
are listed below.

===================  ===========  ===========
Figure               Before       e947466
===================  ===========  ===========
Setup slack          +2.61 ps     +5.43 ps
Hold slack           +3.36 ps     +4.13 ps
Cells, synthesis     30,883       30,409
Cell area            4991.99 um2  4933.11 um2
Wire length          209,626 um   203,705 um
Power, virus         23.38 mW     23.03 mW
===================  ===========  ===========

Mutants: 28 of 30 caught and 14 of 20 in control (six survivors there,
one proved equivalent), as before.

Not run: the project's own checks on the new tile (scan shift, reset,
SLVT); they run in ``make signoff`` with the complex.
