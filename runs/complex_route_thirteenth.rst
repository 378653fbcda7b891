.. ------------------------------------------------------------------
.. complex_route_thirteenth.rst   Complex rebuilt on the mended RTL
.. ------------------------------------------------------------------

==================================================
Complex: rebuild on the mended RTL (sixth build)
==================================================

The link code and the readies at reset changed at commit 088fb09, so
the complex is rebuilt by make on an empty build folder, on the views of
the tile rebuilt and signed off in runs/tile_route_fourth.rst. Every
stage runs by make at 12 threads (``COMPLEX_THREADS=12``).

1. Placement: the queue level drawn west
========================================

The first placement (088fb09) missed setup by 130.4 ps, and the clock
tree stage's repair left -179.5 ps:

.. code-block:: text

   -130.4  19 ni_3_inject_valid    tile[3].queue.in_ready$_SDFF_PP0_/D
    -42.4  16 ni_4_inject_valid    tile[4].queue.in_ready$_SDFF_PP0_/D
   stage cts        wns  -179.5 tns   -1759.2 hold_fast    7.5 hold_slow   12.1 spread 67.0

The path left the port, crossed the strip to the queue's level logic
and came back to ``in_ready`` beside the port (two wire chains of about
270 ps each). The level registers of queues 2, 3 and 4 stood at x 155
to 172 um, some 350 um west of their queues at x 360 to 600 um, drawn
there by the top registers' highest-level comparator and snapshot,
which read the level of every queue. The stage was stopped at global
route.

Two changes followed. First the queue kept two equal counters, each
with its own adder and both kept through synthesis (commit b7350e2), one
for its ready logic and one for the top. A try that shared the adder
left both registers in the west (-63.3 ps). With separate adders the
placed slack was +0.7 ps, but the top's counter stayed in the west with
its adder, and at global route the path from the port across the strip
to it missed by 58.1 ps:

.. code-block:: text

   final |  0 | 169 | 10 | 0 | 22 | +0.0% | -58.140 | -131.5 | -527.8 | 16 | tile\[3\].queue.level\[7\]$_SDFF_PN0_/D

That run was stopped in detailed route. Since commit be75859 the queue
has one level register again and gives its registered out transfer
(``flit_sent``) beside ``flit_taken``. The top registers take each level
a cycle late (``level_seen``) and add ``flit_taken`` and subtract
``flit_sent``, which gives the queue's level of the same cycle, so no
path runs from an inject port to the top's logic:

.. code-block:: text

   worst slack max -24.64
   -24.6  16 ni_4_inject_valid     tile[4].queue.level[6]$_SDFF_PN0_/D
   -17.0  15 ni_4_inject_valid     tile[4].queue.in_ready$_SDFF_PP0_/D

The level registers of queues 2 to 5 still stand at x 213 to 293 um,
west of their queues, so the path from the port to them is long; the
fourth build placed at -27.2 ps and its clock tree stage closed setup
to -2.8 ps.

2. Clock tree
=============

The clock tree stage of the run with two counters (b7350e2), stopped
later in detailed route:

.. code-block:: text

   stage tree       wns   -89.9 tns    -625.9 hold_fast  -88.2 hold_slow  -88.1 spread 90.6 cells 40937 area 5569.7
   stage cts        wns   -11.7 tns     -29.3 hold_fast   -5.0 hold_slow    4.8 spread 88.1 cells 46860 area 6176.1

Setup repair reached +0.08 ps; hold repair stopped at -5.2 ps at FF
(RSZ-0064) on ``tile[6].queue.level_count[2]``, and its buffers took
setup to -11.7 ps. The core_clk spread on placement parasitics is
88.1 ps at SS (the fifth build's 78.2 ps).

3. The run on be75859
=====================

``make complex-final COMPLEX_THREADS=12`` from the placement of
be75859, stopped in detailed route. The stage reports read as below (two corners, placement
parasitics at the tree stage, global-route parasitics after it):

.. code-block:: text

   stage tree       wns   -91.5 tns   -1532.8 hold_fast  -58.2 hold_slow  -63.8 spread 70.3 cells 41281 area 5621.6
   stage cts        wns   -39.5 tns    -112.3 hold_fast    5.1 hold_slow   13.3 spread 71.6 cells 46912 area 6198.3
   stage routed     wns   -76.2 tns   -2962.0 hold_fast  -19.7 hold_slow  -46.3 spread 73.9 cells 46973 area 6212.5
   stage grt        wns   -41.6 tns    -187.8 hold_fast   -9.9 hold_slow   10.7 spread 97.7 cells 48476 area 6315.4

The clock tree stage's setup repair stopped at -43.1 ps on
``tile[4].queue.in_ready`` (RSZ-0062); its hold repair met the 10 ps
margin with 1,132 buffers. At global route the setup repair left
-41.6 ps on 9 endpoints, the same path, and the hold stage placed 1,422
delay cells, leaving 77 pins short (worst -32.9 ps at
``master.rsp_rdata[2]`` SI). The core_clk spread on global-route
parasitics is 97.7 ps at SS.

The worst paths all run from ``ni_4_inject_valid`` and
``ni_5_inject_valid`` to their queue's level and ready registers, which
the placer leaves 200 to 300 um west of the queue. Two placement
experiments on the same netlist, in a scratch build at 3 threads:

- Inclusive regions (``odb::dbRegion_create``) over each queue's span
  of the strip, with the queue's 393 cells added: the placement came out
  identical, worst -24.64 ps, so neither placer honoured them.
- The queue's flops that the global placer left outside that span moved
  to its nearer end before legalization (8 to 12 a queue): the combinational
  cells between them keep no hierarchical name and stayed behind, and
  the placed slack fell to -137.0 ps.

- ``-timing_driven_net_weight_max 5`` on the global placement: the
  placement came out identical (-24.64 ps). The timing-driven iterations
  report a worst slack of -4 ns (GPL-0106) while the placed design's
  worst is -130 ps before repair, so the placer's net reweighting serves
  other paths than the queue's; which ones was not traced.

None of the three is in the flow.

4. Only the transfers cross the strip
=====================================

The eight long level nets to the top registers outweighed the two
transfer nets to the port and the ready logic, so wire length alone drew
the level logic west. From commit 648c36d the top counts each queue's
level itself, a cycle late, from the queue's registered transfers
(``flit_taken``, ``flit_sent``) and adds the last edge's transfers, which
gives the queue's level of the same cycle. Placed in a scratch build at
3 threads:

.. code-block:: text

   worst slack max 63.63      (after global placement; -129.97 on be75859)
   worst slack max 61.39      (detailed placement; -24.64 on be75859)
     61.4   9 ni_2_inject_valid     tile[2].queue.level[4]$_SDFF_PN0_/D
     80.2  10 ni_0_inject_valid     tile[0].queue.level[5]$_SDFF_PN0_/D

The bench's 12 runs and coverage pass on it. The sixth build restarted
from synthesis on 648c36d, ``make complex-final COMPLEX_THREADS=12``.

.. code-block:: text

   stage tree       wns   -17.6 tns     -62.7 hold_fast  -59.3 hold_slow  -69.0 spread 59.1 cells 40947 area 5590.2
   stage cts        wns     9.2 tns       0.0 hold_fast    7.7 hold_slow    6.7 spread 59.3 cells 46824 area 6190.0

The detailed placement at 12 threads gave the same +61.4 ps as the
scratch build at 3. The clock tree stage meets setup and hold on
placement parasitics, with a core_clk spread of 59.3 ps at SS (the fifth
build's 78.2 ps).

At global route (clock nets first, then the signal nets, repair and the
hold delay cells):

.. code-block:: text

   stage routed     wns  -107.2 tns   -1857.2 hold_fast   -4.7 hold_slow    2.0 spread 69.8 cells 46902 area 6208.2
   stage grt        wns     0.3 tns       0.0 hold_fast    3.2 hold_slow   15.7 spread 69.8 cells 47533 area 6261.3

The fifth build read hold -6.0 ps at FF and a core_clk spread of
83.6 ps at the same stage.

The detailed route took 1 h 28 min at 12 threads (peak 25.0 GB) and
left 83 markers (fifth build: 81): 66 shorts, 64 of them against the
tiles' obstructions at their link pins (M4 19, M5 18, M6 30 by layer,
counting both shapes), two between nets (near_out_word[148] and [186];
net27023 and net27145), 14 metal spacing and 3 end-of-line.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44845.     (round 0)
   [INFO DRT-0199]   Number of violations = 6665.      (round 1)
   [INFO DRT-0199]   Number of violations = 83.        (last round)
   [INFO DRT-0267] cpu time = 12:50:25, elapsed time = 01:28:19, memory = 19248.34 (MB), peak = 24987.66 (MB)

The flavour-swap stage (5_3) on the extracted route:

.. code-block:: text

   eco start: setup -91.6 ps at SS, hold -27.0 ps at FF, -10.7 ps at SS
   eco setup round 1: 922 cells swapped, setup 11.2 ps at SS
   eco hold round 1: 298 buffers slowed, hold -24.0 ps at FF
   eco swapped 1265 cells
   eco end: setup 11.2 ps at SS, hold -24.0 ps at FF, -1.9 ps at SS

The fifth build read setup -20.8 ps at SS and hold -15.1 ps at FF after
the same stage. The stages after it follow.

5. Hold stage: a second route try in the same session
=====================================================

The hold stage (5_4) placed its delay cells and routed the touched nets:

.. code-block:: text

   hold cells: 589 endpoints under the 3 ps margin (0 output ports, left alone), 751 delay cells, 64 pins left short
   eco hold: 1318 cells beside the new ones, 1695 more nets routed again

The first route try stopped in round 0 on a flop's scan enable that no
new cell touched:

.. code-block:: text

   [ERROR DRT-1231] Pin tile\[1\].queue.out_flit\[2\]$_DFF_P_/SE does not have access point
   eco hold: route try 1 stopped (DRT-1231) at tile\[1\].queue.out_flit\[2\]$_DFF_P_/SE; net net18907 loses its wire

The stage then ran ``detailed_route`` again in the same session, as it
had done since the fourth build. That try began its count at the first
try's 11,437 markers and stood still from round 2 on:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27073.     (round 0)
   [INFO DRT-0199]   Number of violations = 12699.     (round 1)
   [INFO DRT-0199]   Number of violations = 11796.     (round 3)
   [INFO DRT-0199]   Number of violations = 11667.     (round 11)

Of the markers of round 8, 5,709 were shorts between signal nets. The
router keeps the first try's partial wires in its own state, and the
second try routes against them; the fifth build's first closing round,
whose third try routed in the same way, had likewise ended with 790
markers against 89 for a route without a stop (runs/complex_route_eleventh.rst).
The run was stopped in round 12.

Since then both ECO stages route in a session of their own
(``flow/complex/route_session.tcl``). The stage writes its guided
database, and a fresh openroad reads it and routes. A stop lists the
pin's net in the stage's access file and ends with status 3, and the
next try, again in a new session, starts with that net's wire removed.
Nets that earlier stops listed lose their wires before the first try.
On a copy of the routed tile with three nets' wires removed, the first
session stopped with DRT-1231 on ``link[4].receive.lane_flit[29]`` SE,
listed net3832, and the second session routed (16 rounds, 59 min at 3
threads) with 0 markers.

The hold stage on the same database, with net18907 listed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15636.     (round 0)
   [INFO DRT-0199]   Number of violations = 1258.      (round 1)
   [INFO DRT-0199]   Number of violations = 204.       (round 15)
   eco hold: router violations 204

Of the 204 markers, 179 lie against the tiles' obstructions (tile[0]
51, tile[7] 40, tile[4] 23, tile[3] 21, tile[2] 20, tile[5] 19), on M4
to M6, where the delay cells at the tiles' link inputs crowd the pin
edges. The fifth build's hold stage left 102.

6. Closing round 1 on that database: detours into tile[4]
=========================================================

The closing round's extraction of the hold stage's route read setup
-439.5 ps at SS, against +11.2 ps after the swap stage:

.. code-block:: text

   eco close slow start: setup -439.5 ps, hold 9.5 ps
   eco close setup: wire26564 BUFx6f_ASAP7_75t_R -> BUFx24_ASAP7_75t_R, tile[4].router/z_far_in_down at -364.7 ps
   eco close slew: net26564 (wire26564, BUFx6f_ASAP7_75t_R) stays at 1589.2 ps
   eco close slow end: setup -364.7 ps, hold -14.1 ps

Every failing path ran from a link input port through its input buffer
and wire buffer into tile[4] (z_far_in) or tile[7]. The hold stage had
put a delay cell beside each of these tile pins, so the wire buffer's
net was routed again to it. Net26564 runs 76 um straight from wire26564
(x 524 um, y 32 um) to the tile's pin; its guides after the hold stage's
incremental global route, which ended with congestion (GRT-0115),
spanned 552 um, against 133 um before, and its extracted capacitance
rose from 24.2 to 97.7 fF. Of the hold stage's 751 delay cells, 613
stood within 3 um of a tile, as did 358 of the global route stage's 551.
The round was stopped in its route, since no sizing recovers such a
wire.

The delay cells now go in front of the buffer chain that drives the
pin alone (``hold_cells::insertion_pin``), up to the first buffer whose
input is a port's net; for net26564 that is in front of wire26564, 76 um
from the tile. The chain restarted at global route (commit 36e8fb0):

.. code-block:: text

   hold cells: 464 endpoints under the 10 ps margin (0 output ports, left alone), 575 delay cells, 18 pins left short
   stage grt        wns     0.3 tns       0.0 hold_fast    3.2 hold_slow   15.7 spread 69.8 cells 47557 area 6262.7

Of the 575 cells, 269 stand within 3 um of a tile (358 before). Those
stay at their pin because its net has more than one load or a driver
that is not a buffer (a tile's output, for one). The detailed route
then started again.

7. Detailed route and swap stage with the moved hold cells
==========================================================

The detailed route took 1 h 21 min at 12 threads (peak 25.1 GB) and
left 73 markers (83 before the change): 65 shorts, 71 of the 73 against
the tiles' obstructions at their link pins (tile[0] 25, tile[7] 24,
tile[4] 16, tile[3] 6, counting both shapes), and the two net shorts
near_out_word[148] with near_out_word[181], and net27036 with net27145.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 44197.     (round 0)
   [INFO DRT-0199]   Number of violations = 6743.      (round 1)
   [INFO DRT-0199]   Number of violations = 73.        (last round)

The west tiles, tile[0] and tile[7], keep most of the markers, where the
west channel's M5 tracks are taken by the links.

The swap stage and the hold stage's cells:

.. code-block:: text

   eco start: setup -91.9 ps at SS, hold -28.2 ps at FF, -12.3 ps at SS
   eco end: setup 10.4 ps at SS, hold -25.1 ps at FF, -3.3 ps at SS
   hold cells: 667 endpoints under the 3 ps margin (0 output ports, left alone), 894 delay cells, 0 pins left short
   eco hold: 1946 cells beside the new ones, 2828 more nets routed again
   eco hold end: setup 10.4 ps at SS, hold 3.0 ps at FF, 13.0 ps at SS

Of the 894 delay cells, 254 stand within 3 um of a tile (613 of 751
before), and no pin is left short (64 before). The hold figures still
read the old nets' parasitics. In the guided database, 81 of the 1,416
nets over 20 um that are routed again have guides more than twice
their half-perimeter, the longest 182 um for 21 um.

The shorts at tile[0] and tile[7] lie 0.2 to 0.4 um inside the tiles'
west edge (x 12.18 to 12.46 um) on M5 and M6, in pairs: the M5 and M6
shapes of a via stack dropped onto an M4 link pin. The tile's abstract
(``write_abstract_lef -bloat_occupied_layers``) gives one obstruction
over the whole tile on each of M1 to M6, so any via at a pin shorts to
it, and a wire can reach an M4 pin legally only along M4 from outside
the tile. Where the channel's M4 and M5 are taken, the router's best
path drops the via at the pin. An abstract whose obstructions follow
the tile's own metal would leave room for those vias where the tile has
none near its edge; it changes the views and so the whole complex, and
has not been tried.

The hold stage's route on this build stopped three times with
DRT-1231, each time about ten minutes into round 0 and on the scan
enable of a flop in the strip (``tile[5].eject.out_flit[54]`` with
net18980, ``tile[0].queue.out_flit[62]`` with net18867, then
``tile[1].queue.out_flit[2]`` with net18907, the pin of the first
stop in section 5); each listed net lost its wire and the next try
started in a new session. The fourth try passed round 0 with 12,126
markers and was in round 1 when this record was written. The stage allows five tries, and after a fifth stop it
writes the swap stage's database without delay cells. Both nets stay listed in the
build folder's access file, so a later run of the stage clears them
before its first try.
