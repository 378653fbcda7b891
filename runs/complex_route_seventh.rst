.. ------------------------------------------------------------------
.. complex_route_seventh.rst   Third build: long wires, clock leaves, grid
.. ------------------------------------------------------------------

===================================================
Network complex: third build from the floorplan
===================================================

This record follows runs/complex_route_sixth.rst. It reads the causes of
the second build's slew, setup and clock-slew misses, names the flow
changes of commit 6b2c2fc, and gives the third build's figures, which
start from the floorplan with the grid halo of e92a99e (the first build
with a connected strip rail), up to its global route. The build folder is ``build/complex``; the
synthesis, floorplan, grid, pins, scan and global placement stages were
run from a clean build folder at e92a99e's scripts, which are unchanged
since.

Why the long y links missed slew and setup
------------------------------------------

The second build's 416 slew misses at SS were read against its routed
database. 334 of the pins are inputs of repair buffers (``place*``), 101
are on nets driven by a tile's output pin, 20 on nets driven by a scan
flop. The link repeaters in the north margin (y = 178.7 um) stood 129 to
166 um apart, BUFx3 driving BUFx3:

.. code-block:: text

   place16194 (165.9, 178.7) -> place16193 (309.4, 178.5)   143 um
   placement estimate (3_2_repair.odb):  24.8 fF wire, slew 188 ps at SS
   sign-off extraction (SS):             32.8 fF, 4,418 ohm, slew 384 ps

The extracted net puts its whole resistance (4,255.6 ohm) in one segment
and its coupling capacitance (26 of 32.8 fF, to the two neighbouring bits)
at the far node, so the wire reads about twice the delay of the
distributed estimate that placement and repair use. Repair had spaced the
repeaters for the estimate. Before the move into the bands, driver-to-load
spans over 100 um counted 4,342 nets on the placed database (ties aside).

Flat timing of the same build shows the tile-to-tile path that misses by
266.0 ps: the tile's BUFx2 output buffer drives 46.0 fF (131 ps, slew 380
ps), and the link's last repeater drives 88.5 fF into tile 3's input (583
ps of wire).

Flow changes (commit 6b2c2fc)
-----------------------------

- repair.tcl splits wires at 70 um (``repair_design -max_wire_length``),
  before and after the link repeaters are moved into their bands.
- cts.tcl and global_route.tcl run setup repair with
  ``-skip_buffer_removal``: in the second build, buffer removal had taken
  out long-wire repeaters.
- The global route stage keeps its plain ``repair_design`` for slew and
  capacitance. Two tries to split wires there too failed. On global-route
  parasitics each new repeater rerouted its nets at once
  (``updateDirtyRoutes`` under ``makeRepeater``, read in the running
  process with gdb), and the split had not ended after 70 minutes; it was
  stopped. On placement estimates after the route it found 3,445 nets just
  over 70 um (the clock tree stage's database has 5,816 driver-to-load
  spans of 60 to 80 um, since legalization moves the ends of the split
  wires), left the 3,453 new buffers unrouted, and the repair on
  global-route parasitics after it crashed with signal 11.
- global_route.tcl repaired hold with a 20 ps margin (was 5 ps), since
  the second build met hold at FF on global-route parasitics (+3.6 ps) and
  missed it by 19.7 ps once extracted. That repair did not finish (below),
  and f45473c puts the margin back to 5 ps.
- clock_leaves.tcl, sourced by global_route.tcl ahead of the route,
  splits clock leaf nets wider than 40 um into groups of registers within
  12 um, each behind its own BUFx12. In the second build, the register
  clock pins over 60 ps in sign-off's TT table (134 by rise or fall; the
  check counted 126) hung on 26 nets, mostly the ring master's registers
  on ring_clk leaves 80 to 105 um wide. The split measures the loads' own
  span, not the driver's distance from them, so a far driver with close
  loads, and the balance script's single-register delay nets (9 of the
  26), are left as they were: a weakness of this script.
  A diagnostic run on the second build's clock tree stage split 8 nets
  with 23 buffers: core_clk's spread stayed at 77.5 ps at SS, ring_clk's
  rose from 39.8 to 61.6 ps (placement parasitics).

Third build: placement and clock tree
-------------------------------------

``make complex-final COMPLEX_THREADS=12`` (the repair stage onward;
the earlier stages as above):

.. code-block:: text

   repair: 6,112 long wires, 7,836 buffers; links' repeaters moved:
           1,154 and 1,104 (tiles 0 and 3), 1,142 and 1,097 (tiles 7 and 4)
           after the move 668 long wires, 669 buffers; setup -2.62 ps
   detail: setup +0.21 ps, 38,898 cells, 5,198.2 um2 (second build 30,642, 4,097.9)
   spans over 100 um: 15 nets (second build 4,342)
   stage tree       wns   -74.5 tns    -839.1 hold_fast  -75.1 hold_slow  -65.0 spread 77.5
   stage cts        wns     4.8 tns       0.0 hold_fast    8.4 hold_slow    9.5 spread 77.6 cells 46728 area 6195.1

The clock tree stage inserted 3,261 hold buffers. Its arrivals at SS: top
sinks 483.1 to 511.0 ps, with the tiles 458.8 to 536.4 ps; ring_clk 39.0
ps.

Third build: global route
-------------------------

``make complex-grt COMPLEX_THREADS=12`` with global_route.tcl as committed
in 6b2c2fc (after the two failed tries above). Clock leaves: 8 nets split
with 23 buffers. The route after its ten rounds, on global-route
parasitics before repair:

.. code-block:: text

   M2 4   M4 56   M6 145   M7 1   total 206 overflow (second build: M6 9,666, total 9,672)
   stage routed     wns  -144.8 tns   -3675.0 hold_fast  -43.0 hold_slow  -40.6 spread 122.3

``repair_design`` then mended 20 slew misses with 35 buffers (the second
build: 184), and setup repair took the 182 failing endpoints from -144.8
to -22.2 ps (5 left, the worst into tile 3's queue level register; 101
cells resized, 3 buffers added, none removed). Hold repair at its 20 ps
margin found 4,654 endpoints, and each hold buffer rerouted its nets at
once (``updateDirtyRoutes`` under ``makeHoldDelay``, read with gdb): the
repair was still running after 65 minutes and was stopped, so the third
build has no global route database. Commit f45473c puts the margin back to
5 ps (701 hold buffers in the second build) and leaves the rest of hold to
the ECO stage.

The open causes are therefore measured only up to global route: the
overflow fell from 9,672 to 206 with the same floorplan, and setup repair
on global-route parasitics reached -22.2 ps, against -34.2 ps for the
second build. A fourth build, from the grid stage with d1d33bb's M9
straps and f45473c's flow, was started at the end of this pass
(``make complex-final COMPLEX_THREADS=12`` in ``build/complex``). Its
first stages, before the record was closed:

.. code-block:: text

   detail: setup -27.16 ps, 38,911 cells, 5,200.7 um2
   stage tree       wns  -104.4 tns   -1713.5 hold_fast  -68.7 hold_slow  -63.2 spread 79.1
   stage cts        wns    -2.8 tns      -6.8 hold_fast    3.0 hold_slow  -12.4 spread 78.2 cells 46545 area 6164.1
   clock leaves: 7 nets wider than 40 um split with 17 buffers

Its clock tree stage leaves hold 12.4 ps short at SS on placement
parasitics, which the third build's did not (+9.5 ps). Its global route
and later stages were still running when this record was closed.

Sign-off subsets on the second build
------------------------------------

With the third build running, sign-off ran more of its checks on the
second build's final database and GDS (``-D
database=../complex-v4/6_final``), each in its own output folder:

==========  ======  ======  ==================================================
Check       Result  Time    Figures
==========  ======  ======  ==================================================
equiv       pass    73 s    3,106 outputs, 5,430 registers' next states,
                            clocks, edges and resets, 8,256 macro inputs
                            proved equal to the synthesized netlist (scan_en
                            held at 0)
rtl         pass    70 s    the final netlist matches the RTL
gatesim     pass    312 s   all twelve runs pass on the synthesized and the
                            final netlist from three random starts and from
                            all ones
power       pass    343 s   386.1 mW on the virus run at TT (each tile counted
                            at its own run's 23.45 mW; the queue macros only
                            as their Liberty states)
drc         open    9,973 s 247 of the die's 1,235 windows (sign-off's draw);
                            one failing rule, M9.W.5 (maximum M9 width 2 um),
                            26 markers on the 20 um M9 straps; 280,702
                            markers in 17 rules that stock blocks break too,
                            not judged
==========  ======  ======  ==================================================

Each of equiv, rtl and power also failed its pending row, which sign-off
requires to be removed once nothing fails under it; the rows are gone.

The M9 straps and the bump feed points
--------------------------------------

Reading the straps' positions for the DRC fix showed a second fault: the
``-offset`` of ``add_pdn_stripe`` places a strap's centre line, and
power.tcl had given it the west edge, so the 20 um straps stood 10 um west
of their bumps (first VSS strap 19.16 to 39.16 um, under the first bump
column at 28.18 um; the first VDD strap fell off the die). The VDD feed
points of ``bump_sources.toml`` (28.18 - 4.5 um) therefore lay on VSS
straps. The own IR figures of runs/complex_route_fourth.rst were taken
with those points.

power.tcl (commit d1d33bb) now lays each band as five 2 um straps at a 4.2
um pitch, the two bands' inner straps 3 um apart, on the bump column's
centre line; each bump feeds its two straps under the pad at five points
each. Trial grids on the floorplan showed that pdngen drops straps of one
net that stand 2 um apart or less (1.8 um straps at a 3.0, 3.6 or 3.8 um
pitch kept two of every three, at 4.0 or 4.2 um all), and that it wants
the bump pitch to hold two strap pairs (PDN-0175). A scratch build from
the floorplan (``build/complex-m9``, 3 threads) gave 71 VDD and 70 VSS M9
straps, all 2.0 um wide; ``make complex-check`` passes on its global
placement, as does ``signoff --early``.

A diagnostic IR run (the own ``checks/power/ir.tcl`` with instances
missing from the database skipped, by hand, not committed) on the placed
databases of the third build (old grid) and the scratch build (new grid),
with the power table of the own check's last run (30,245 of its 36,026
instances found, 0.354 W at 1.25 times virus power):

.. code-block:: text

   old grid, feeds as before:   VDD 1.92%   VSS 1.66%
   new grid, feeds on straps:   VDD 2.19%   VSS 2.21%

The complex's share at virus power is then 1.75% and 1.77%, inside its
1.8%, with the tile's 0.56% and 0.60% at 1.25 times virus power on top:
2.75% and 2.81% against 3%. These are estimates from a placed database
without the clock tree, hold buffers and repeaters of a routed one, and
without the queue macros' own power beyond their Liberty.
