.. ------------------------------------------------------------------
.. complex_route_fourteenth.rst   Sixth build of the complex to GDS
.. ------------------------------------------------------------------

=========================================
Complex route: sixth build to GDS
=========================================

1. Run
======

The sixth build (flow of commit 36e8fb0, RTL of 648c36d, tile views of
e947466) went on from its swap stage with `make complex-final
COMPLEX_THREADS=12`. The hold stage began by clearing the wires of the
three nets that had stopped its earlier tries with DRT-1231
(net18980, net18867, net18907). Every later stage ran once.

The stages' figures are listed below. Setup is at SS and hold at FF,
each from the stage's own report.

==================  ===========  =========  ==============================
Stage               Setup (ps)   Hold (ps)  Route
==================  ===========  =========  ==============================
Swap (before)       +10.4        -25.1
Hold                +10.4        +3.0       try 1, 172 markers
Closing round 1     +5.0         +9.4 (SS)  try 1 stopped, try 2 200 markers
Closing round 2     +4.3         +9.4 (SS)  try 1, 400 markers
Vt                  +2.3         +12.4 (SS)
Final               +2.3         +2.1       400 markers
==================  ===========  =========  ==============================

The hold stage placed 894 delay cells and left no pin short, and its
route in a session of its own took one try. Closing round 1 sized 54
slew drivers and 2 setup cells, and its first route try stopped on a
data pin of the top registers.

.. code-block:: text

   [ERROR DRT-1231] Pin registers.queue_count\[4\].level_held\[1\]$_DFF_P_/D does not have access point
   eco close: route stopped (DRT-1231) at registers.queue_count\[4\].level_held\[1\]$_DFF_P_/D; net _00027_ is listed

The second try, in a new session without that net's wire, routed. Round
2 added 351 cells and resized 48, mostly hold cells at FF, and routed
3,543 nets again. The final stage has 48,861 cells in 6,340.3 um2.

2. Markers
==========

The markers of each route are sorted by the tile whose obstruction they
touch in the table below. Between nets means a short of two signal
nets, with no tile.

==============  ======  ==========  ==========
Where           Hold    Round 1     Round 2
==============  ======  ==========  ==========
tile[0]         48      72          64
tile[3]         17      25          180
tile[7]         36      39          39
Other tiles     54      48          52
Between nets    17      16          65
All             172     200         400
==============  ======  ==========  ==========

Round 2 doubled the markers. Its new hold cells stand at the tiles'
edges, and the nets that it routed again take the same link pins that
the tiles' abstract obstructs on all of M1 to M6, so each new route
there adds shorts. The cause is the one of the thirteenth record: via
stacks dropped onto M4 pins inside the abstract's single obstruction.
An abstract that follows the tile's own metal has not been tried.

3. Sign-off
===========

The whole run was started on the final database and GDS.

.. code-block:: text

   signoff run signoff/network_complex.toml --record -j 12 --out build/signoff/network_complex

It gave SIGNOFF FAIL in 2,769 s: 22 checks passed, among them slack
(36 of 36, setup +2.3 ps and hold +0.2 ps), parasitics, corners, grid,
power, gatesim, bench and mutants. The failing and open checks are
listed below, each now a row of signoff/pending.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 590 s
         fail slew/func/SS: 1 pins over; worst wire22351/A 0.354 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed, 2002 s
         fail slew/func/TT: 79.527 ps (at most 60), registers.queue_count[1].flit_counter.count[0]$_SDFF_PN0_/CLK; 2 of 5502 pins over
   FAIL  drc          3 of 5 items passed, 2332 s
         fail rule/M6.AUX.3: 8 of 'M6 may not bend' at (485.06, 46.21) in network_complex ...
         fail rule/V6.S.1-2-3: 1 of 'Min. spacing between V6 : 45nm' at (485.10, 41.68) in network_complex
   FAIL  levels       0 of 1 items passed, 0 s
   OPEN  lvs          5 of 7 items passed, 919 s
         fail shorts: 11 shorts: VDD to VSS to _12155_ to hold_close_20_net, ...
         fail wells: 920 n-wells reach no tap
   OPEN  ir           0 of 2 items passed, 1254 s
         fail drop/VDD: 2.9917 % (at most 1.8), 20.9 mV at tile[3].queue.storage.memory_high
   OPEN  routing      4 of 22 items passed, 2769 s

Against the fifth build, electrical, clocks and drc are new misses. The
slew of net17330 was left by the Vt stage, which only changes a
driver's flavour. The two clock pins belong to queue counters of the
RTL of 648c36d, each fed by an ICGx1 about 29 um away. The drc markers
lie 1.1 um inside tile[3]'s west edge, where round 2 routed nets again.
The levels item fails because the tile's whole run predates the complex
RTL of 648c36d.

4. Own checks and hand-off
==========================

`make complex-handoff` wrote the LEF, three timing models, two resolved
SDCs, netlist, SPEF and GDS from the final database. The project's own
timing checks fail, as listed below.

.. code-block:: text

   FAIL func SS: setup misses by 43.5 ps      (tile[3] to tile[0], link[2] out_valid to rx_valid)
   FAIL func FF: hold misses by 12.7 ps       (4 endpoints from input ports into the tiles)
   FAIL core_clk SS: spread 102.1 ps across the complex, over 100.0 ps

The scan, reset, SLVT, power and IR checks were not run on this build.
