.. ------------------------------------------------------------------
.. complex_route_fourth.rst   z links straightened; complex routed
.. ------------------------------------------------------------------

==================================================
Network complex: z links straightened, first route
==================================================

This record follows runs/complex_route_third.rst. Every figure below was
made by the committed flow on an empty build folder, unless it is named as
a diagnostic run.

The z links
-----------

The previous record put about 80% of the global route's M6 overflow in the
north margin, where each of the 784 z wires jogged about 55 um between the
two halves of the tile's ``z_near`` pins. ``flow/tile/pins.tcl`` now
interleaves the ``z_near`` inputs and outputs bit by bit on the tile's
north edge (review case 3.7). Tile t and tile 7 - t share a column and an
orientation, so each output lies one pin step from the input that it
drives. The tile was rebuilt with the new pins by ``make tile-final``.

A trial global route of the placed complex (``make complex-congestion``,
ten rounds, 15 minutes at six threads) then ended as below:

.. code-block:: text

   M2             1019617        263198           25.81%             2 /  0 / 48
   M4              938028        270006           28.78%             2 /  0 / 70
   M6              845341        388446           45.95%            12 /  0 / 20054
   M7             3567880        687826           19.28%             1 /  1 /  3
   Total          9396554       2104894           22.40%            17 /  1 / 20175

A diagnostic repeat of that route wrote its guides, which were summed per
gcell (0.57 um) and set against an estimated capacity a gcell (M2 11,
M4 8.9, M6 8.5 wires). The margin now carries 6,330 M6 guide-gcells in
all, and its gcells exceed those capacities by 25 in all (M4 19, M6 6). What is left lies in the
spine and the strip, where the 2D route is near its capacity on all three
horizontal layers: at x = 160 to 240 um the spine's gcells carry about 10
of 11 wires on M2, 7 of 9 on M4 and 7 to 10 of 8.5 on M6. A cut across the
spine at x = 200 um is crossed by 475 nets:

==========================================  =====
Nets                                        Count
==========================================  =====
north row's long y link (tile 4 and 7)      192
south row's long y link (tile 0 and 3)      77
tile 6's ``z_far`` to its ports             46
scan chains of the north tiles              55
ring and others                             105
==========================================  =====

So a part of the south row's long y link, which the plan puts in the
strip, crosses in the spine with its repeaters.

The tile with the new pins
--------------------------

``make tile-final`` rebuilt the tile on an empty build folder (about two
hours at eight threads, detailed route to 0 violations). The first
sign-off run of the new GDS failed only ``slack``:

.. code-block:: text

   fail hold/func/SS: -1.4e-05 ns (at least 0), x_far_in_word[9] to link[1].receive.rx_word[9]$_DFF_P_/D

The input reached its register through an SL hold buffer, 14 fs inside
the 40 ps hold floor. The tile's ECO stage (``flow/tile/eco.tcl``) now also
moves each data-path buffer on a path within 3 ps of a hold miss at SS
one flavour slower (SL to L, L to R), and back again if a path through it
then comes within 5 ps of a setup miss. On this database it slowed that
one buffer (worst SS hold in the ECO's own session +1.1 ps). The next
sign-off run, on the tile of commit e296bb4 (``router_tile.pins``, build
folder ``build/signoff/router_tile``), gave:

.. code-block:: text

   SIGNOFF PASS router_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

   setup_slack_ns 0.002108   hold_slack_ns 0.000958 (FF)   clock_skew_ns 0.0518
   placed_cells 34950        cell_area_um2 5013.09          router_violations 0
   drc_violations 0          ir_drop_pct 0.480 (3.357 mV)  power_mw 23.45

The figures lie within the record check's 2% of runs/signoff.csv, which
was therefore not renewed. The tile's clock spread rose from 43.3 ps
(``router_tile.clean4``) to 51.8 ps, against 80 ps.

The complex on the new tile
---------------------------

``make complex-grt COMPLEX_THREADS=8`` rebuilt the complex from synthesis
on the new tile's views, at commit e296bb4. That commit also times the
reset ports from the clock's ideal edge: the 400 ps bound on each reset
input had counted the 582 ps latency of the mean-arrival reference, and
the first synchronizer stage missed setup by 237.6 ps in a diagnostic
session (SS only, placement parasitics) on the clock-tree database of the
earlier SDC. The stage figures (``reports/stages.txt``):

.. code-block:: text

   stage tree    wns  -232.9 tns  -7999.8 hold_fast  -83.8 hold_slow  -71.2 spread  78.0 cells 32393
   stage cts     wns  -159.0 tns  -5317.7 hold_fast    5.6 hold_slow    7.2 spread  77.9 cells 38092
   stage routed  wns  -713.4 tns -101086.4 hold_fast -170.5 hold_slow -175.1 spread 251.8 cells 38092

After the clock tree, the worst setup paths are the north tiles' scan
outputs to the west-edge ``scan_out`` ports (a 600 um run from tile 4,
-174 ps on placement parasitics before routed repair) and the last reset
pipeline stage into the tiles' ``core_rst_n``; 5,741 hold buffers were
added. The clock spread at SS is 77.9 ps against 100 ps.

The global route stage ended its 15 rounds with:

.. code-block:: text

   M2             1019573        290434           28.49%             0 /  0 /  0
   M4              938028        297090           31.67%             1 /  0 / 52
   M6              845341        403847           47.77%            13 /  0 / 22157
   Total          9396510       2442130           25.99%            14 /  0 / 22209

That is less than half of the 47,321 of the same stage before the pin
change (runs/complex_route_second.rst), with the margin cleared, but the
spine and the strip still overflow on M6. On the global route's
parasitics the top's registers spread from 483.4 to 716.6 ps at SS
(251.8 ps with the tiles), against 77.9 ps on placement parasitics, and
setup reads -713.4 ps: some clock nets are routed long around the
congestion. The routed repair of the stage was still running when this
record was written; no detailed route of the complex was started.

Power and IR drop
-----------------

The own power and IR checks ran on the routed tile of e296bb4 and the
placed complex (no clock tree or hold buffers, placement parasitics, ideal
clocks), with the complex named on the command line:

.. code-block:: text

   make check-power POWER_COMPLEX_ODB=build/complex/3_3_detail.odb POWER_COMPLEX_SPEF=
   make check-ir    POWER_COMPLEX_ODB=build/complex/3_3_detail.odb POWER_COMPLEX_SPEF=

   tile     sustained 19.134 mW, virus 23.453 mW
   complex  sustained 226.651 mW, virus 284.196 mW     placement, ideal clocks
   POWER PASS virus power is above sustained power at both levels

   drop at 1.25 times virus power, supply 0.7 V
   level     power mW   VDD mV   VDD %   VSS mV   VSS %  share %
   tile        29.316    3.950   0.564    4.190   0.599    0.750
   complex    355.245   16.700   2.386   12.300   1.757    2.250
   VDD: tile and complex together 20.650 mV, 2.950% of 0.7 V
   VSS: tile and complex together 16.490 mV, 2.356% of 0.7 V
   IR PASS both rails within 3.000% at 1.25 times virus power

The two levels together meet the specification's 3%, but the complex's
VDD drop (2.386%, so 1.91% at virus power) is above its 1.8% share of the
sign-off limit, which the tile's lower drop makes up. The worst VDD nodes
are the queue macros (tile 3's upper macro at 615.9, 16.9 um: 16.7 mV);
the worst other node is 12.1 mV (tile 7). Each macro then had one M7 pair
of its own. In a diagnostic run, the grid stage's commands were run again
on the same placed database (``pdngen -ripup`` first), once as committed
and once with two M7 pairs over each macro (4.32 um pitch), and the IR
step of the check was run on each with the same instance power:

==============================  ==========  ==========
Queue macro M7                  VDD         VSS
==============================  ==========  ==========
one pair (e296bb4)              16.7 mV     12.3 mV
two pairs                       13.5 mV     12.1 mV
==============================  ==========  ==========

With two pairs the complex's share is 1.93% and 1.72% at 1.25 times virus
power, 1.54% and 1.38% at virus power, within its 1.8%. The grid stage now
gives each macro two pairs. The database carries no clock tree; the
earlier estimate on a clock-tree database counted 13.9 mW for the tree and
hold buffers (runs/complex_route_third.rst).

With the two pairs, ``make complex-global complex-check`` on a separate
build folder passed every floorplan check row, the regenerated bump list
equalled the committed one, and ``signoff run --early`` on its global
placement passed placement, exceptions, constrained and sdc (SIGNOFF
PARTIAL, as an early run is). The complex has not been taken further with
this grid. runs/complex_placed.png is that build's detailed placement
(``make complex-picture``); runs/tile_routed.png is the GDS of the tile
of e296bb4 (``make tile-routed-picture``).

Next steps
----------

- Take the load off the spine and strip: keep the south row's long y
  link and its repeaters in the strip, and find the clock nets whose
  arrival grew on the global route, which the congestion detours.
- Judge each change by the global route stage, then route in detail.
