.. ------------------------------------------------------------------
.. complex_ir_sixth.rst   IR drop of the complex's sixth build
.. ------------------------------------------------------------------

=====================================
IR drop of the complex: sixth build
=====================================

1. Run
======

The limits of the complex no longer add a power of their own to the
queue macros, so sign-off counts each macro at the power of its Liberty
under the virus workload. The ir check was run alone on the sixth
build's swap-stage database (flow of commit 36e8fb0), with signoff 1.6d.

.. code-block:: text

   signoff run signoff/network_complex.toml --only ir -D database=5_3_eco -j 2

The check ran in 527 s and failed on both rails.

.. code-block:: text

   fail drop/VDD: 2.9907 % (at most 1.8), 20.9 mV at tile[3].queue.storage.memory_high (615.892, 16.944)
   fail drop/VSS: 2.9463 % (at most 1.8), 20.6 mV at tile[0].queue.storage.memory_high (25.51, 16.56)

The same check stops before any analysis on a placed database
("extraction found no routed net"), so a grid change can be judged by
sign-off only after detailed route.

2. Where the current goes
=========================

The run's instance power table puts 160 mW on the complex's own cells
and macros and none on the tiles, whose drop is judged at their own
level. The table below sums it by region.

=================  ============  ==========================
Region             Power (mW)    Of it
=================  ============  ==========================
South strip        139.7         16 queue macros, 88.9 mW
Spine              14.0
North strip        5.5
Elsewhere          0.5
=================  ============  ==========================

Each macro counts 5.56 mW, where the specification takes 3 mW a macro.
The strip is 33.6 um tall along the whole south edge, and the bump array
had its first row at y 24 um and its second at 69 um. The first row
has a VDD bump every 90 um, the last one at x 568 um. The two worst
nodes are the macro pairs at the strip's two ends: tile[3]'s at x 601 to
620 um for VDD and tile[0]'s at x 21 to 40 um for VSS, each 45 um from
the nearest first-row bump of its net.

3. Diagnosis
============

To see where the drop builds up, the swap-stage database was solved
again with OpenROAD's `analyze_power_grid`, fed at the same bump points
with the sign-off run's instance power, and the tool's IR map was dumped
for each layer. This solve is a diagnosis in a scratch folder and not a
project script. It reads 2.80% VDD where sign-off reads 2.99%, so its
figures below serve only to compare grids with one another.

The worst VDD drop of each layer over tile[3]'s macros is listed below.

=====  ==========
Layer  Drop (mV)
=====  ==========
M9     12.5
M8     13.2
M7     14.7
M6     16.2
M5     19.3
M4     19.6
=====  ==========

Two causes stand out. The M8 and M9 mesh alone is 12.5 mV down at the
strip's east end, which is already 1.8% of VDD. M8 and M9 are at the
deck's limits (2 um straps at 1 um spacing), so the mesh cannot be made
denser, and the load is carried east along M8 from the last VDD bump of
the first row. The macros' own grid then adds 6.4 mV, 3.1 mV of it
between M6 and M5, because two M5 pairs 0.12 um wide feed each macro.

With each macro at the specification's 3 mW the same solve reads 1.61%
against its 2.80%.

4. Grid variants
================

Each variant below regenerates the grid on a copy of the placed
database of the same build and is solved as in section 3. Sign-off
cannot judge these, since none of them is routed.

=====================================================  =========  =========
Variant                                                VDD (%)    VSS (%)
=====================================================  =========  =========
Grid of the sixth build                                2.76
Bump array's first row at 8.5 um (pads just inside)    2.54       2.37
Queue M5 0.312 um at 2.16 um                           2.31
Queue M5 as above, queue M6 at 4.32 um                 1.96
Both, and the first row at 16.8 um                     1.84
Both, and the first row at 12.5 um                     1.82
Both, and the first row at 8.5 um                      1.70       1.58
As above, array 6.3 um east (x0 34.5 um)               1.78       1.58
As above, array 6.2 um west (x0 22.0 um)               1.72       1.68
First row at 8.5 um, M5, M6, four queue M7 pairs       1.56       1.41
As above with M5 0.6 um                                1.50       1.37
As above without the M6 change                         1.69       1.60
=====================================================  =========  =========

The second row was solved on the routed database, since a new bump row
changes no shape. M9 bands of seven straps at a 3 um pitch were also
tried, but pdngen kept only 57 of the 98 VDD straps and 42 of the VSS
straps, so that variant was not solved.

The queue grid's M5 and M7 are not free of signals. On the sixth
build 1,209 nets run short M5 jogs over the macros (5.8 mm in all),
2,657 nets cross them on M6 (19.1 mm) and 548 on M7 (3.8 mm).

5. Next
=======

The grid of the next build takes the bump array's first row at 8.5 um,
queue M5 straps of 0.312 um at 2.16 um, queue M6 straps at 4.32 um and
four queue M7 pairs, which read 1.56% VDD and 1.41% VSS in the
diagnosis solve. The whole complex is placed and routed again on it,
and sign-off's ir judges the routed result.

The grid was committed at 81e9337 and built in a scratch folder at 3
threads through global route, from the sixth build's synthesis and
floorplan. The floorplan check passes every item. The global route
stage reads setup -17.8 ps at SS, hold -8.2 ps at FF and a clock spread
of 107.9 ps, against +0.3 ps, +3.2 ps and 69.8 ps for the sixth build
at 12 threads. Detailed route and sign-off have not run on it.
