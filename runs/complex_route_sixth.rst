.. ------------------------------------------------------------------
.. complex_route_sixth.rst   First routed complex; clock tree rebuilt
.. ------------------------------------------------------------------

================================================
Network complex: first routed database and GDS
================================================

This record follows runs/complex_route_fifth.rst. Two builds of the
complex share one placement (commit 721ebcf, synthesis to detailed
placement):

- ``build/complex``, the clock tree of 721ebcf and the global route stage
  of 31df1d1, routed by the detailed route stage of 86800d7. It is the
  first complex with a routed database, a GDS and a sign-off run of its
  timing.
- a second build folder, which copies that placement and runs the clock
  tree stage of c5aa857 and the global route stage of e92a99e. Its figures
  are named *second build* below.

The clock tree
--------------

The latest sinks of the earlier tree hung on wires of about 300 um. Its
clock-tree stage was split into a run that writes the built tree and a run
of the balance script alone (diagnostic runs, 3 threads), which gave the
same figures as the committed stage (spread 105.3 ps at SS). The builder's
H-tree buffers for ``core_clk`` then stood at:

.. code-block:: text

   clkbuf_1_0_0_core_clk    314.7    20.9   from clknet_0_core_clk
   clkbuf_1_0_2_core_clk    314.7   -70.9   from clknet_1_0_1_core_clk
   clkbuf_1_1_2_core_clk    326.6   170.9   from clknet_1_1_1_core_clk
   clkbuf_4_11_0_core_clk   340.2    98.1   from clknet_3_5_0_core_clk
   wire19504                419.9    53.9   from clknet_4_11_0_core_clk
   wire19503                491.4    13.9   from net19504

Every level-one to level-four buffer stood between x = 312 and 340 um,
some below the die, although the builder's own log split the sink region
east to west at level one (``Direction: Horizontal``, a segment of 102
units). The builder's obstruction-aware mode, which is on by default, had
moved them off the tiles into the middle channel. The leaves at both ends of
the strip were then fed over about 300 um with two long-wire repeaters and
arrived up to 50 ps after the rest; those were tile 3's queue registers and
the reset chains at the east end. With ``-no_obstruction_aware`` the
buffers stand at the H-tree's own points (level one at x = 194 and 442
um), detailed placement takes those over a tile to the nearest row, and
the same balance spread 77.5 ps at SS and 72.7 ps at FF.

``flow/complex/cts.tcl`` now builds the tree that way (commit c5aa857). The
clock tree stage of the second build (``make complex-grt``, 3 threads):

.. code-block:: text

   stage tree       wns   -74.8 tns    -906.6 hold_fast  -74.9 hold_slow  -68.2 spread 77.5
   stage cts        wns   -45.5 tns    -290.0 hold_fast   -2.2 hold_slow   11.5 spread 78.0

against ``wns -59.7``, ``tns -5050.0`` and a spread of 105.2 ps for the
earlier tree.

The global route stage
----------------------

The earlier stage repaired no hold after the route, which left port inputs
of the network interface 40 to 60 ps short at FF. The stage now repairs
hold on global-route parasitics with the kit's hold buffers (701 inserted)
and ends with a second ``repair_design``: without it, setup repair had
removed long-wire buffers of the long y links and left 42 inputs up to
197 ps over the 320 ps slew limit. Second build, 12 threads (commit
e92a99e):

.. code-block:: text

   M6              886105        327695           36.98%            13 /  0 / 9666
   Total          9675970       2006225           20.73%            15 /  0 / 9672

   stage routed     wns   -99.9 tns   -5997.9 hold_fast  -77.6 hold_slow  -75.9 spread 123.1
   stage grt        wns   -34.2 tns     -75.9 hold_fast    3.6 hold_slow    5.2 spread 106.0

Nine slew limits are still missed at the end, by under 5 ps. The spread
reads 106.0 ps on global-route parasitics, against 78.0 ps on placement
parasitics: the balance works on placement estimates with M5 clock wires,
and the routed clock nets are longer.

The first detailed route
------------------------

``make complex-route COMPLEX_THREADS=12`` on the global route stage of
31df1d1 ran all 16 rounds in 2 h 33 min, with a peak of 25.6 GB:

==========  =======  ==========  =======
Round       Markers  Round       Markers
==========  =======  ==========  =======
0           33,358   8           268
1           3,678    9           246
2           2,731    10          149
3           467      11          143
4           368      12          139
5           301      13          135
6           286      14          123
7           275      15          113
==========  =======  ==========  =======

97 markers are left: 60 shorts (36 on M6), 15 end-of-line keep-outs, 13
spacing and 9 others. 66 of them touch a tile, most on M6 along a tile's
edge.

The final stage and the grid
----------------------------

The final stage (``make complex-final``, 3 threads; the clock tree and
global route stages were held as built with make's ``-o``, since their
scripts had changed since) first stopped on its power grid check:
``PSM-0069``, with every unconnected instance on the VDD rail at y = 32.670
um, the top of the strip's last row under the south tiles. The tiles' macro
grid had a 1.08 um halo, the same as the rows', so the core's M5 straps
ended exactly on that rail, got no via there and were trimmed back to the
M6 strap at 32.268 um. With the halo at 0.945 um the same placement passes
check_power_grid on both nets (a diagnostic run that rebuilt the grid on
the placed database), and no M6 strap moves, since none lies between 0.945
and 1.08 um of a tile's edge. ``flow/complex/power.tcl`` has that halo
since commit e92a99e; both routed builds were made before it, so their
grid still leaves that rail unconnected. The final stage now prints a
failed grid check and writes its views, so that sign-off's grid check
judges the same database.

The final database of the first route, extracted:

.. code-block:: text

   stage final      wns   -87.4 tns   -3929.7 hold_fast  -59.4 hold_slow  -42.5 spread 149.3

The spread grew from 113.5 ps on global-route parasitics to 149.3 ps at SS
(140.5 ps at FF) once extracted. The GDS was written (189 MB); the GDS rule
first failed because KLayout takes the format from the file's suffix, and
now writes ``6_final.part.gds`` before renaming it.

The ECO stage
-------------

``flow/complex/eco.tcl`` (commit 3ca5b15) swaps flavours on the extracted
route with both corners loaded. Run by hand on the first route, it took
setup at SS from -87.4 to -70.9 ps with 739 swaps, 682 of them in its
first round. Hold at FF stayed at -51.8 ps: the misses are port inputs
into registers whose clock arrives late, with no buffer on the path to
slow. A first version read path properties after a swap and crashed
OpenSTA (signal 11 in ``Properties::getProperty``); it now gathers the
cells before swapping.

Sign-off of the first routed database
-------------------------------------

``signoff run signoff/network_complex.toml`` was run on the final
database and GDS of the first route in two parts (3 and 2 cores beside
the second build's route): ``--only timing`` (out
``build/signoff/network_complex``, 69 minutes) and ``--only
placement,macros,grid,routing,antenna,structure,crossings`` (out
``build/signoff/network_complex.v3-layout``, 35 minutes):

===========  ======  ==========================================================
Check        Result  What failed
===========  ======  ==========================================================
parasitics   pass    (failed only on its pending row, now removed)
corners      pass    (as above)
sdc          pass    (as above)
constrained  pass    (as above)
exceptions   pass    (as above)
structure    pass    (as above)
crossings    pass
placement    pass
macros       pass
antenna      n/a     the kit has no antenna rules
slack        open    setup -87.4 ps at SS; hold -50.4 ps at FF, -42.5 ps at SS
electrical   open    411 slew misses at SS, worst 671 ps on the long y links
clocks       open    clock slew 174 ps at TT; port registers up to 66 ps off
                     the mean arrival at FF
grid         open    1,008 VDD pins and shapes cut off (the strip's top row)
routing      open    16 rule groups, at the tiles' edges and the z link ports
===========  ======  ==========================================================

The worst setup paths run from tile 6's ``inject_ready`` into its queue's
first clock gate (-87.4 ps) and from tile 7 to tile 4 over the north
margin (-80.6 ps); the worst hold paths run from ``ni_3_eject_ready`` into
tile 3's eject registers (-50.4 ps at FF). Not run in this pass: lock,
design, bench, coverage, mutants and size (CI runs the first four), gatesim,
equiv, rtl, power, ir, drc and lvs; each has its pending row.

The project's own checks on the same final database: ``check-utilization``
passes (channels 11.928 to 11.976 um, spine 11.868 um, outline 641.358 x
183.060 um, 3.50:1), ``check-slvt`` passes (top 2.6%, whole complex 12.3%),
``check-scan-complex`` and ``check-reset-complex`` pass on its final
netlist. Flat timing and skew were not run.

The second build's route and final stage
----------------------------------------

``make complex-route COMPLEX_THREADS=12`` on the second build's global
route stage ran 16 rounds in 2 h 8 min (peak 24.2 GB): 29,443 markers after
round 0, 3,226 after round 1, 280 after round 3 and 61 at the end (39
shorts, 17 spacing, 5 end-of-line; 60 of them touch a tile). ``make
complex-final`` then ran the ECO stage and the final stage (the power stage
was held as built with make's ``-o``, since power.tcl had changed after it):

.. code-block:: text

   eco start: setup -92.0 ps at SS, hold -19.7 ps at FF, -2.7 ps at SS
   eco setup round 1: 865 cells swapped, setup -80.9 ps at SS
   eco hold round 1: 20 buffers slowed, hold -19.7 ps at FF
   stage final      wns   -80.9 tns    -258.1 hold_fast  -19.7 hold_slow   -2.7 spread 131.5

Setup came out 58 ps worse than on global-route parasitics, hold 23 ps
worse at FF. The spread is 131.5 ps at SS and 93.7 ps at FF once
extracted, against 149.3 and 140.5 ps for the first route: the balance is
made on placement estimates, and the routed clock nets run longer. The
total negative slack fell from -3,929.7 to -258.1 ps. The grid check fails
on the same rail as the first build's.

Sign-off of the second build
----------------------------

The same two partial runs on the second build's final database and GDS
(``-D database=../complex-v4/6_final``; the synthesized netlist and the
tile's views are the same files as the first build's), at 7 and 6 cores:
out ``build/signoff/network_complex.v4-timing`` (47 minutes) and
``build/signoff/network_complex.v4-layout`` (26 minutes).

===========  ======  ==========================================================
Check        Result  What failed
===========  ======  ==========================================================
parasitics   pass
corners      pass
sdc          pass
constrained  pass
exceptions   pass
structure    pass
crossings    pass
placement    pass
slack        open    setup -80.9 ps at SS (10 endpoints, the south row's long y
                     link from tile 0 to tile 3); hold -19.7 ps at FF (250
                     endpoints, tiles' ring outputs into the ring master) and
                     -2.7 ps at SS (one scan hop of the reset chains)
electrical   open    416 slew misses at SS, worst 531 ps, at the long y links'
                     repeaters; one capacitance miss (26.4 fF against 23.04)
clocks       open    clock slew 177 ps at TT (126 pins, the ring reset chains)
grid         open    1,008 VDD pins and shapes cut off (the strip's top row)
routing      open    10 rule groups, at tile 0's west and tile 3's east edge,
                     where the x links run between the tile and the die edge
===========  ======  ==========================================================

Flat timing (``make check-flat-timing`` on that run's netlist and
parasitics and the tile's sign-off run, 4 threads) fails: the long y links
miss setup at SS by 266.0 ps from tile 0 to tile 3, 175.6 ps back, 100.8
ps from tile 4 to tile 7 and 80.3 ps back, since the path inside each tile
adds to the top's wire; hold misses by 21.1 ps at FF on tile 6's near link
into tile 7 and by up to 15.3 ps on three others, and by 2.7 ps at SS.
``check-skew`` then fails too: ``core_clk`` spreads 114.0 ps at SS and
87.0 ps at FF across the complex with the tiles' own trees, ``ring_clk``
127.4 and 164.2 ps; each tile spreads within its 80 ps.

The long y links are the next cause to take up: their repeaters, moved into
the margin and the strip after repair, stand up to 190 um apart, which
gives the slew misses and the setup misses above.

A weakness of the tile's ECO
----------------------------

Path slacks in these OpenROAD sessions are in ps, the Liberty's unit
(``find_timing_paths`` returned -60.82 for a 60.8 ps hold miss). The
tile's ``flow/tile/eco.tcl`` compares them with 0.005 and 0.003, so the
5 ps and 3 ps margins that its comments name are 5 and 3 fs. The tile
still passes sign-off (run ``router_tile.pins``), with setup +2.1 ps and
hold +0.96 ps; its script is left as it is until the tile's next rebuild.
The complex's ECO stage states its margins in ps.
