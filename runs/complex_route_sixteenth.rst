.. ------------------------------------------------------------------
.. complex_route_sixteenth.rst   Seventh build: ECO stages, final database and sign-off
.. ------------------------------------------------------------------

=============================================================
Complex route: seventh build, ECO stages and final database
=============================================================

1. Run
======

``make complex-final COMPLEX_THREADS=12`` went on from the seventh
build's second route (runs/complex_route_fifteenth.rst, section 5) with
the same flow (commit 5c2b797; the later commits up to 9d11708 change
only documents): the hold stage, the two closing rounds, the Vt stage,
the final stage and the GDS. Each stage's database and reports stay in
the build folder, and each ECO route ran in a session of its own.

==============  ===========  =====  =========================
Stage           Start        Time   Router markers afterwards
==============  ===========  =====  =========================
Hold            12:55        1 h 19 32
Closing 1       14:14        1 h 09 9
Closing 2       15:23        54 min 4
Vt and final    16:17        8 min  4
GDS             16:23        2 min
==============  ===========  =====  =========================

The sixth build took 6 h 35 min over the same stages and its markers went
73, 172, 200, 400 (runs/complex_route_fourteenth.rst); this one went 39,
32, 9, 4.

2. Stages
=========

Hold stage
----------

.. code-block:: text

   eco hold start: setup 10.1 ps at SS, hold -31.4 ps at FF, -13.0 ps at SS
   hold cells: 509 endpoints under the 3 ps margin (0 output ports, left alone), 997 delay cells, 0 pins left short
   eco hold: 1934 cells beside the new ones, 2519 more nets routed again
   eco hold end: setup 10.1 ps at SS, hold 3.0 ps at FF, 18.8 ps at SS
   eco hold: router violations 32

The route's rounds went 7,274, 835, 497, 92, 40, 40, 36, 36, 32 and then
stayed at 32 (1 h 15 min, peak 24.8 GB). 27 of the 32 markers are the
second route's at tile[4]'s north-east corner (x 625.3 to 628.1 um, y
166 to 170 um), which the router did not move in its later rounds.

Before its route the stage took the wires off three nets, net18980,
net18867 and net18907, which the list of stop nets in the reports folder
named: the list had been left by the sixth build's hold stage, whose nets
had other names. Those nets were routed again with the rest, so the
result is sound, but the list is stale across builds; from commit
4003527 each stage starts with an empty list.

Closing round 1
---------------

.. code-block:: text

   eco close slew: 27 nets over the target, 25 drivers sized up, 2 nets left; setup -2.0 ps
   eco close setup round 1: 2 cells sized up, setup 8.8 ps
   eco close hold: 26 endpoints under their margin, 33 delay cells, 0 left short
   eco close: 33 new and 27 resized cells, 49 cells moved, 27 nets with the hold stage's markers, 157 nets routed again
   eco close: router violations 9

The route's rounds went 1,218, 206, 138, 64, ... 15, 15, 9 (1 h 4 min).
The 27 nets of the hold stage's markers were routed again with the round's
own nets, and 23 of the 27 markers at tile[4]'s corner went.

Closing round 2
---------------

.. code-block:: text

   eco close slew: 2 nets over the target, 2 drivers sized up, 0 nets left; setup 9.3 ps
   eco close hold SS: 1 endpoints under the 3 ps margin, 1 delay cells, 0 left short; setup 9.3 ps, hold 9.4 ps
   eco close plan start: setup 201.9 ps, hold -24.2 ps
   eco close hold: 312 endpoints under their margin, 405 delay cells, 0 left short
   eco close: 7 cells step away from the tiles' edges
   eco close: 405 new and 40 resized cells, 439 cells moved, 3 nets with the hold stage's markers, 2209 nets routed again
   eco close: router violations 4

The fast session's plan read -24.2 ps of hold at FF after round 1, where
round 1's own session had ended at -2.7 ps before its route; the 312
endpoints took 405 delay cells. Seven of the top's buffers at tile[4]'s
corner stepped 3 um away from the tile's edge, and the corner's last four
markers went. The route's rounds went 6,887, 795, 562, 137, ... 5, 4, 4,
4 (47 min).

The four markers left are on M6 at the inner edge of tile[4]'s east band
(x 625.27 to 625.35 um, where the obstruction of the tile's interior
starts at 625.352 um):

.. code-block:: text

   Short          M6 625.27 138.50  inst:tile[4].router net:net26718
   Short          M6 625.27 138.50  net:VSS net:net26718
   Short          M6 625.33 158.98  inst:tile[4].router net:net26714
   Metal Spacing  M6 625.35 157.76  inst:tile[4].router net:net26712

Vt and final stages
-------------------

.. code-block:: text

   eco vt: 0 nets over the limit, 0 drivers swapped, 0 left; setup 9.3 ps, hold 5.0 ps
   final slow setup: worst 9.3 ps, 0 endpoints below 0
   final slow hold: worst 5.0 ps, 0 endpoints below 0
   final slow electrical: 0 slew or capacitance misses
   final fast setup: worst 202.0 ps, 0 endpoints below 0
   final fast hold: worst 2.3 ps, 0 endpoints below 0
   final fast electrical: 0 slew or capacitance misses

These are the one-corner reports (corner_report.tcl, one session a
corner). The final stage's own line, with both corners loaded in one
session, reads hold -8.5 ps at FF and -0.7 ps at SS and a spread of 114.2
ps; the closing text names that mixing of corners as unreliable for a
clock whose latency mixes them, and sign-off judges one corner at a time.
The final database holds 48,771 cells, 6,311.5 um2.

==================  ===========  ==========  ======  =======
Stage               Setup (ps)   Hold FF     Cells   Markers
==================  ===========  ==========  ======  =======
Global route        -3.3         -1.1        47,311
Detailed route                                       39
Hold                +10.1        +3.0                32
Closing 1           +8.8                             9
Closing 2           +9.3                             4
Final (one corner)  +9.3         +2.3        48,771  4
==================  ===========  ==========  ======  =======

3. Sign-off
===========

.. code-block:: text

   signoff run signoff/network_complex.toml --record -j 12 --out build/signoff/network_complex
   SIGNOFF FAIL network_complex (not signed off): 24 passed; failed: clocks, electrical; open: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, faults, record

The run took 42 min. Slack passes in every mode and corner (setup +9.3
ps, hold +2.3 ps), ir passes (VDD 11.6 mV or 1.66%, VSS 12.5 mV or
1.79%, against 1.8%; the same figures as on the routed database before
the ECO stages), and so do power (343.5 mW), grid, placement, corners,
parasitics, macros, levels and the function checks. Clocks and
electrical fail only on their pending rows:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 587 s
         fail pending/slew/*: nothing fails under the pending row network_complex:electrical:slew/*: remove the row
   FAIL  clocks       16 of 17 items passed, 1906 s
         fail pending/slew/*: nothing fails under the pending row network_complex:clocks:slew/*: remove the row

The sixth build's clock slew at the queue counters' gates (79.5 ps) and
data slew on net17330 (354 ps) are gone, and both rows have left
signoff/pending. Run again without them on the same database:

.. code-block:: text

   signoff run signoff/network_complex.toml --only clocks,electrical -j 3 --out build/signoff/ce_s17
   PASS  electrical   13 of 13 items passed, 276 s
   PASS  clocks       16 of 16 items passed, 2946 s The open items:

.. code-block:: text

   OPEN  routing      4 of 7 items passed
         fail rules/Metal_Spacing/M6: 1 ... inst:tile[4].router and net26712 at 625.375 157.776 um
         fail rules/Short/M6: 3 ... VSS and net26718 at 625.372 138.512 um, inst:tile[4].router and net26714 at 625.342 158.992 um, inst:tile[4].router and net26718 at 625.311 138.512 um
         fail shorts: 15 shorts: VSS to the obstruction of tile[0].router on M5 at 18.780 96.540 um, VSS to the obstruction of tile[1].router on M6 at 204.540 96.528 um, VSS to the obstruction of tile[2].router on M6 at 377.340 96.656 um, VSS to the obstruction of tile[3].router on M5 at 487.536 96.540 um, VSS to the obstruction of tile[4].router on M5 at 627.936 113.820 um and 10 more
   OPEN  drc          3 of 7 items passed
         fail rule/M5.AUX.3: 10 of 'M5 may not bend' at (539.33, 96.40) ... and 7 more
         fail rule/M6.AUX.3: 18 of 'M6 may not bend' at (540.57, 36.30), (542.19, 36.30), (415.43, 36.30) and 15 more
         fail rule/M6.S.1: 54 of 'Min. vertical spacing between M6 : 32nm' at (61.62, 96.70), (61.62, 96.68), (541.77, 110.05) and 51 more
         fail rule/V4.S.1-2-3: 3 of 'Min. spacing between V4 : 33nm' at (549.95, 97.91), (212.75, 97.91), (31.64, 97.91)
         note: the deck ran on 247 of the die's 1235 windows; --seed draws others
   OPEN  lvs          5 of 7 items passed
         fail wells: 920 n-wells reach no tap (fill every row): 556.668,120.99 um, ... and 915 more
         fail shorts: 1 shorts: VDD to VSS to hold_close_320_net to inject_flit[154]

The routing markers are the router's last four. The 15 shorts join the
top's VSS to shapes of the tile's own metal that the abstract's band
lists as obstructions. The named places lie in the bands that face the
spine (y 96.5 um is inside the south row's north bands, y 113.8 um inside
the north row's south bands); the other ten were not read. Section 6
gives their cause: the top's grid runs M5 and M6 straps through the
bands.
The drc markers lie in the same bands and in the south row's
south bands (y 36.3 um); the 'may not bend' rules are the deck's own and
the router has none of them. The lvs short names VDD, VSS and two
signal nets; hold_close_320_net is driven by hold_close_320, an HB1xp67
of closing round 2 placed MX on an MX row at x 157.734 um, y 107.19 um,
in the spine. The short's shapes were not read; the straps of section 6
can join VDD and VSS through the tiles' own metal.

The wells item, a 'tool:' row, was run again as the closing text of
signoff 1.6d asks of such rows: it counts the same 920 n-wells, the
first five again on x 556.668 um, the centre line of tile[4].

4. Own checks
=============

On the final database and netlist, with sign-off's netlist and
parasitics of the run above:

- ``make check-flat-timing``: FAIL. Setup at SS -15.7 ps on 18 endpoints
  from tile to tile (the sixth build -43.5 ps), and -0.5 ps on one from a
  port to the top; hold -5.9 ps at FF on 26 endpoints from input ports
  into the tiles and -4.5 ps on 6 into the top, -5.5 ps at SS, in both
  modes. Inside the tiles, tile to tile and top to tile, hold passes
  (+3.6, +0.4 and +1.7 ps at FF).
- ``make check-skew``: FAIL. core_clk spreads 106.6 ps at SS across the
  complex, from tile[6].queue.slot[2].entry[74] to tile[4].router's
  route.rc_inject_route[4]; ring_clk 82.4 ps at FF passes. tile[4]'s
  tree starts about 40 ps later than the other tiles' (ring_clk at FF:
  415.8 ps against 367.8 to 382.2 ps), as on the sixth build.
- ``make check-slvt``: PASS, tile 13.3%, top 5.1%, whole complex 12.1%
  of 322,365 cells.
- ``make check-scan-complex``: PASS, 77 chains, 47,062 scan flops, 0
  with a wrong shift, 297 s.
- ``make check-reset-complex``: PASS, 66 control outputs, 0 unknown samples,
  208 s.
- ``make check-power`` and ``make check-ir`` were not run.

``make complex-handoff`` wrote the hand-off views from the final
database, and ``make complex-routed-picture`` the picture in
runs/complex_routed.png.

5. M5 kept out of the east and west bands
=========================================

The picture of the hold stage's database round tile[4]'s north-east
corner, M5 alone, showed the top's M5 wires packed in the tile's east
band (x 625.35 to 629.35 um) and in the first 2 um of the margin beside
it, from the y_near pins at y 164 to 170 um down past y 158 um, while the
rest of the 12 um margin held no signal wire. The global router gives M5
one and a half times its capacity back everywhere (route_layers.tcl, for
the queue macros), so the band's free M5 tracks read as a channel. A
region adjustment of M5 over the bands (set_global_routing_region_
adjustment, 0.9) was tried first in a scratch global route at 3 threads:
the router's M5 resources then read 9,264,207 against 2,246,451 without
it, so the adjustment did not act as a reduction, and it was dropped.

From commit d26c3fa the global route stage obstructs M5 over the east
and west bands of every tile, short of the north and south bands, whose
pins are on M5 (band_obstructions.tcl); the obstructions stay through the
ECO routes and the finish stage takes them off. A scratch global route
of the seventh build's clock tree database with it, at 3 threads:

===========================  ==============  ==============
Global route                 Seventh build   With obstruction
===========================  ==============  ==============
Setup at SS (ps)             -3.3            +0.3
Hold at FF (ps)              -1.1            -0.7
Spread at SS (ps)            75.7            75.7
M5 guides, east/west bands   14,147 um       4,485 um
M7 guides, east/west bands   12,681 um       16,325 um
M4 guides, east/west bands   2,859 um        2,120 um
===========================  ==============  ==============

The guides were summed per layer over the bands from the global route's
guides in the database (a scratch script). Pin access on that database
(``pin_access``) found the same access points as the seventh build's
detailed route (107,964 planar and 80,264 via access points on macro
pins, none without one): the obstruction is not seen by pin access, so
the router may still take a via access point under it and must then
move. This change has not been routed; it takes effect at the next
``make complex-final``, from the global route on.

6. Power straps in the tiles' bands
===================================

The final database's special wires, counted where they overlap a tile
(a scratch query of 6_final.odb):

.. code-block:: text

   VDD M5: 280 boxes over tiles; [tile[3].router 628032 247 628152 182813] ...
   VDD M6: 180 boxes over tiles; [tile[4].router 628032 170220 641358 170508] ...
   VSS M5: 272 boxes over tiles; [tile[3].router 627840 517 627960 182543] ...
   VSS M6: 163 boxes over tiles; [tile[4].router 627840 169836 641358 170124] ...

pdngen cuts the core's straps round a macro's obstructions and their
halo (0.945 um). With the band abstract the tile obstructs M4 to M6 only
inside its band at the power stage, so the core's M5 and M6 straps run
through the bands: a VDD strap on M5 at x 628.03 to 628.15 um crosses
the east bands of tile[3] and tile[4] (x 625.35 to 629.35 um) from the
south edge to the north, over the tile's own M5 wires there. In the
merged GDS such straps touch the tile's metal, which explains both the
routing check's VSS shorts with the band's obstruction shapes and an lvs
short between VDD and VSS; the single short was not traced to its
shapes.

From commit 5eed58d the power stage obstructs M4 to M6 over every
whole tile while pdngen runs and takes the obstructions off after it.
On the seventh build's floorplan database the grid then has no M5 or M6
box over a tile (M7, M8 and M9 as before), and check_power_grid passes
for VDD and VSS, as it does on the seventh build's own grid. The change
takes effect from the power stage on, so the next build starts again
there.

7. Eighth build, started
========================

``make complex-final COMPLEX_THREADS=12`` on the flow of 5eed58d (the
power stage's tile obstructions and the global route's band obstructions)
started again at the power stage, on the seventh build's synthesis and
floorplan:

==================  ===========  ==========  ===========  ======
Stage               Setup (ps)   Hold FF     Spread SS    Cells
==================  ===========  ==========  ===========  ======
Clock tree          +3.1         +6.5        59.0         46,668
Global route        +0.3         -0.6        76.6         47,307
==================  ===========  ==========  ===========  ======

The clock tree stage gave the seventh build's figures exactly, and the
global route those of the scratch route in section 5 within 0.1 ps; the
router's M5 resources read 2,127,449 with no overflow on any layer. Its
detailed route had started when this record was written and was not
finished.
