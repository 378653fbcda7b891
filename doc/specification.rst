.. ------------------------------------------------------------------
.. specification.rst   Network complex specification and plan
.. ------------------------------------------------------------------

=========================================
Bandon-RTR Network Complex Specification
=========================================

The network complex is the interconnect of one supercomputer node chip.
It contains eight deflection-routing router tiles that form a 2x2x2
block of the machine's 16x16x16 torus, one injection overflow queue per
tile built from two SRAM macros, the register ring master and the
spine. It is built in ASAP7 at 1.0 GHz as two levels: the tile
(``router_tile``) is hardened once and placed eight times, and the
complex (``network_complex``) is the top. The requirements are those of
the Bandon-RTR Network Complex Implementation Specification. Ports,
formats, registers and every rule that verification needs are given in
the Bandon-RTR Network Complex Interface and are
not repeated here.

1. Function
===========

1.1 Tiles
---------

Each tile routes for one compute cluster. It has three links to other
tiles, three off-chip links through the link-layer block and one local
port to the cluster's network interface. Packets are single 88-bit
flits, sent on links as 96-bit SEC-DED code words with ``valid`` and
``down``. Every port moves one flit per cycle without credits, because
a deflection router accepts every valid input in every cycle and holds
nothing in flight.

The chip is a 2x2x2 block at even torus coordinates, so each tile has
exactly one on-chip and one off-chip neighbour in each dimension. The
ports are named by dimension and locality (``x_near``, ``x_far`` and so
on), and route compute maps plus and minus onto near and far from the
parity of the tile's own coordinate.

1.2 Throughput
--------------

Each tile moves seven flits per cycle: six link outputs and one
ejection, matched by six link inputs and one injection. The sustained
workload of the testbench drives every off-chip input and every
network interface in every cycle and measures the figure from the
tiles' flit and cycle counters over the ring.

1.3 Top
-------

The top holds the eight overflow queues (128 flits each, two
``fakeregfile_128x64`` macros per queue), the eight two-entry eject
stages between the tiles and the network-interface ports, the ring
master, and the reset synchronizers and pipelines. The links between
tiles are wired without registers, so every tile-to-tile link is one
cycle from the TX register of one tile to the RX register of the other.

2. Tile pipeline
================

2.1 Stages
----------

A tile has five register stages, so a hop takes exactly five cycles pin
to pin. The stages are listed below.

=====  =========================  ===============================================================
Stage  Unit                       Work before the stage register
=====  =========================  ===============================================================
RX     link receive               none, the pins are registered
DEC    link receive               syndrome, correction, word classification, link state machine,
                                  error level and counts
RC     route compute              productive directions, first and second choice, local flag,
                                  outgoing age, the 15 pairwise priorities, eject candidate,
                                  route of the waiting inject flit
SW     allocator and permutation  eject, inject, two-level permutation network
TX     link transmit              SEC-DED encode, idle and down words
=====  =========================  ===============================================================

2.2 Allocation in one cycle
---------------------------

The allocator resolves age order and switch settings together in one
cycle, which the specification names as a known risk. The switch stage
therefore selects only among results that route compute has already
registered: the pairwise priorities of the six lanes, the choice masks
and the eject candidate. Level one has three 2x2 arbiters and level two
two 3x3 groups. Each group places its three flits highest priority first
from the precomputed order, so the deepest path is a three-step choice
followed by an 88-bit three-to-one select.

2.3 Livelock
------------

The oldest flit in the machine wins every arbitration it meets, since
age and destination order are the same in every router, and it always
takes a productive output. A flit whose only productive output is
retired is sent to another dimension first (second choice), and at the
next tile it prefers a productive output other than the link it arrived
on, so it passes a single retired link in two extra hops. Ages count
every hop to 511 and then advance with probability 1/128 per hop, so
ten bits cover about 66,000 hops while one node drains a full machine in
about 25,000 cycles. Saturated flits fall back to destination order,
which does not guarantee progress. This is a stated limit, and the
testbench reports the highest age reached in every run.

Retired links limit the argument further. With one link of a dimension
retired, the flit on that dimension's remaining lane must go to the
group that holds the remaining output, so the oldest flit can be
deflected while the link is retired. With both near links of one
dimension retired in the block (for example all four x near links), a
lone flit can bounce between two tiles without arriving. Progress is
guaranteed only with every link active, and delivery past one retired
link at a time is what the testbench checks.

3. Links and faults
===================

Every cycle carries a checked word. An idle link sends IDLE_A and IDLE_B
in turn, so every data wire carries both values and a stuck wire shows
as an error at any traffic level. The check inversion and the check
bytes of the idle and down words keep these words and the all-zero and
all-one words three bits or more from every code word. An idle link, a
retired end or a dead link layer (all-zero or all-one words with
``valid`` 0) therefore creates no flit, whatever one- or two-bit error
reaches the receiver. ``valid`` and ``down`` lie outside the code and
are believed only when the word agrees with them.

Each link counts corrected and uncorrectable errors and keeps a
leaky-bucket error level. Isolated transient errors decay, and a level
at the programmed threshold retires the link locally. Four down cycles
retire it remotely. A returning end sends idle words, ignores ``down``
until it has received an idle word, and carries flits only after it has
sent four idle words and received four. Two ends that return in any
order, or after a core reset of either, therefore come back without
software and without losing a flit. A core reset sends the down word on
every link, so the neighbours retire their ends for the duration.

4. Queues, ejection and injection
=================================

The ejection buffer is a flip-flop FIFO of ``EJECT_DEPTH`` entries
(planned 8, accepted 4 to 16), the parameter that moves the tile's size
most. A local flit that finds it full is deflected.

The overflow queue of each tile writes at most one flit per cycle from
its ``ni_`` port and reads one per cycle into a three-entry prefetch
FIFO that feeds the tile's inject port. A flit bypasses the SRAM only
when the SRAM is empty and no read is in flight, so a read never meets a
write of the same address and the order is kept. The SRAM read takes one
cycle into its output register, so three prefetch entries cover the read
in flight, the entry being handed to the tile and one in reserve, and the
prefetch FIFO is full whenever the queue holds flits. The SRAM timing
view is typical only, so every SRAM figure is an estimate.

5. Register ring and clock-domain crossings
===========================================

The ring runs on ``ring_clk``. The master at the west end of the complex
takes one command per ring cycle and returns each response ten ring
cycles later. A packet moves one tile per ring cycle through tiles 0 to 7
and back to the master, and carries a hop count that each tile
decrements, so the tiles need no identity straps.

Configuration crosses to ``core_clk`` as a qualified crossing: shadow
registers on the ring side are held while a level-based four-phase
request and acknowledge pass through two-flop synchronizers. Counters
cross the other way as snapshots held stable between handshakes. Single
status bits use two-flop synchronizers. No reset can create a request,
because the handshake is level based.

6. Clocks, resets and test
==========================

6.1 Clocks
----------

The clocks are listed below. They are asynchronous to each other.

==========  ========  =======================================================
Clock       Period    Use
==========  ========  =======================================================
core_clk    1.0 ns    tiles, queues, eject stages, counters
ring_clk    10 ns     ring nodes and master
shift       10 ns     both clock ports carry the tester clock in mode shift
==========  ========  =======================================================

Setup uncertainty is 30 ps and hold uncertainty 10 ps. Every timing run
uses 5% derates, early and late, on cells and nets. Setup is met at SS
(0.63 V, 100 C) with OCV in every mode, and hold at SS and FF. Skew is at
most 80 ps within a tile and 100 ps across the complex.

6.2 Resets
----------

Each reset port is synchronized once at the top and reaches every tile
and the top's logic through pipeline registers of equal depth, so all
leave reset on one edge. Each tile, each queue and the top's logic have a
chain of their own (17 for ``core_rst_n``), which synthesis keeps, so that
the last register of each chain can stand beside its target. Every flip-flop has a synchronous reset, because
no ASAP7 scan flip-flop has an asynchronous one.

6.3 Scan and clock gating
-------------------------

Full scan uses SDFH flip-flops. Each tile has eight ``core_clk`` chains
and one ``ring_clk`` chain, the top has four ``core_clk`` chains and one
``ring_clk`` chain, and every chain has its own ``scan_in`` and
``scan_out`` bit. In mode ``shift`` both clock ports carry the 100 MHz
tester clock and ``scan_en`` is 1, and no chain mixes the two domains.
Clock gates are ICGx1 cells behind a wrapper, with the test enable tied
to ``scan_en``. They gate the ejection buffer entries, the counter and
configuration registers, the prefetch FIFO entries, and the data part of
each pipeline lane when its valid bit is 0.

7. Hierarchy and size
=====================

The size estimates of the plan are listed below. The measured counts of
the first synthesis replace them in runs/.

=====================  ===================================================  ==========  ==========
Level                  Contents                                             Estimate    Ceiling
=====================  ===================================================  ==========  ==========
router_tile            units of section 2, ring node, counters, ejection    24,000      48,000
network_complex (own)  queue controllers, eject stages, ring master, reset  10,000      20,000
Whole complex          8 tiles, top, 16 macros                              202,000
=====================  ===================================================  ==========  ==========

``EJECT_DEPTH`` is set within 4 to 16 to come nearest to 24,000 cells per
tile at the first synthesis. The first synthesis gave 30,177 cells at a
depth of 4, 30,608 at 8 and 33,775 at 16, so the depth is 4 and the
estimate is 26% low even at the lowest depth. The top's own logic
synthesized to about 21,200 cells against its estimate of 10,000, within
the locked ceiling's allowance of 1.5 times 20,000. The measured figures
are in runs/.

8. Floorplan
============

8.1 Tile
--------

The tile is a rectangle of about 2.3:1 at 52% starting utilization. The
plan's estimate of 3,300 um2 of cell area gave a core of about 6,300 um2,
or 120 x 52.5 um. The first synthesis measured 4,183 um2 of cells. With
401 um2 for the scan swap and 30 um2 of taps this needs 8,874 um2 at 52%,
or a core of 143.2 x 62.1 um at 2.3:1 (2,652 sites by 230 rows). With the
1.08 um margin for the power rings the die is 145.368 x 64.260 um. The
placed tile holds 4,632 um2 of cells with scan flops and taps (run
tile_route_2), which is 52% of its 8,893 um2 core, so the outline holds.
The pins stand on the sides below, in the tile's own R0 frame.

=====  ================================================================
Edge   Pins
=====  ================================================================
South  x_far, y_far, z_far, local port, clocks, resets, ring, scan
North  z_near
East   x_near
West   y_near
=====  ================================================================

8.2 Complex
-----------

The complex is laid out from south to north as listed below. Tiles stand
in two rows of four: the south row holds tiles 0 to 3 and the north row
tiles 7 to 4, west to east. Columns 0 and 2 are placed R0 and columns 1
and 3 mirrored (MY), so x pairs and the middle y pair are neighbours and
only the y link between the end columns is long.

=============  ========  ===================================================================
Band           Height    Contents
=============  ========  ===================================================================
South strip    33.75 um  16 queue macros standing upright, back to back in pairs, one pair
                         to a tile; queue logic, eject stages, port buffers, ring master at
                         the west end, even word bits of the south row's long y link,
                         south clock trunk
South tiles    64.26 um  tiles 0 to 3
Spine          11.88 um  north clock trunk, reset pipeline, odd word bits of the south
                         row's long y link
North tiles    64.26 um  tiles 7 to 4
North margin   8.91 um   via stacks from each north tile's z_near pin up to M7, the north
                         row's long y link and its repeaters
=============  ========  ===================================================================

With the plan's tile of 120 x 52.5 um the width was 4 x 120 um of tiles,
3 x 12 um of channels and two 12 um end channels, or 540 um, and the
height 147 um. The measured tile is 145.368 x 64.260 um and the channels
are planned one routing track short of 12 um (11.976 um). The strip is as
tall as an upright queue macro (33.6 um, 33.75 um in whole rows), because
a rotated macro leaves 52 of its pins without router access (design
review case 3.5), and the spine takes the 44 whole rows that fit in
12 um. That spine cannot also carry the north row's long y link (design
review case 3.8), so the link runs in the north margin, which takes the
33 whole rows that keep the outline at 3.5:1. The outline is then
641.358 x 183.060 um, a ratio of 3.50:1. The die area is 0.1174 mm2, of
which the eight tiles take 0.0747 mm2 (64%).

Both tiles of a column have their south-edge pins in the same span
(84.7 um), and the port buffers stand right above the south-edge pins.
The queue pairs therefore stand outside those spans, in the gaps between
the columns' spans and at the two ends, each pair beside its column. The
two macros of a pair stand back to back with their pin edges facing out,
so that the logic of each half stands in open rows beside it. The low
half, which holds 64 of the flit's 88 bits, faces the column's pin span.
The north tile's pair takes the side nearer to the inject pins, because
its inject wires also cross the south tile.

The channels between tiles carry no rows at tile height, so that no
repeater stands where its wires would have to cross a tile, and the rows
on the core's south and north edges are left out, because pdngen cannot
reach their outer rails.

All far links and local ports leave the south edge (6,144 pins) in
column order. Within a column, the south tile's and the north tile's
buses are interleaved bit by bit in the tile's own pin order (mirrored in
MY columns), so that each wire drops almost straight to its pin. The
north tiles' buses cross the spine and then the south tiles on M7, about
770 wires over a 120 um tile. The ``ring_`` ports, ``core_rst_n``,
``ring_clk``, ``ring_rst_n``, ``scan_en`` and the top's ``ring_clk``
chain are on the west edge, and ``core_clk`` is at the middle of the
south edge. The top's four ``core_clk`` chains are stitched in four
slices of the die from west to east, so each has its ``scan_in`` and
``scan_out`` bits on the south edge at the ends of its slice. A tile's nine chains have their ``scan_in`` and ``scan_out``
bits on its row's outer edge at the x of the tile's scan pins: the south
row's among the column's link ports, the north row's on the north edge,
reached on M7 over the tile (design review case 3.9).

The north row's long y link runs in the north margin with its
repeaters. Over a queue pair the strip has only M6 for east-west wires,
so the south row's link is split by bit: the even word bits, valid and
down run in the strip and the odd word bits in the spine. The repeaters
are moved into their band after repair and legalized there.

The north tiles' ``z_near`` pins are reached in the north margin and run
south over their own tiles on M7 to the spine. A tile's ``z_near`` inputs
and outputs are interleaved bit by bit on its north edge, and tile t and
tile 7 - t share a column and an orientation, so every output lies one pin
step (0.48 um, or the width of an M7 strap pair) from the input that it
drives. A z wire therefore runs straight from the margin to the spine with
a jog of one pin step, and the z wires make no horizontal run in the
margin.

9. Timing budgets
=================

Each tile-to-tile link is timed as one cycle from the TX register of one
tile to the RX register of the other. The budget is derived below.

=========================================================  ======
Part                                                        ps
=========================================================  ======
Period less setup uncertainty                               970
Tile output, mean clock arrival to pin                      180
Tile input, pin to RX setup                                 120
Skew between tiles (the specification's limit)              100
OCV on the top wire (5% of about 500 ps)                    25
Left for the top wire                                       545
=========================================================  ======

The tile's own constraints therefore use an output delay of 790 ps and an
input delay of 850 ps on its link ports, counted from the mean clock
arrival. The tile input holds the RX register's setup time (about 23 ps
at SS), its input buffer, the RX register's place in the tile's tree
(up to 20 ps ahead of the mean) and the 5% OCV on both clock paths
(about 25 ps, which gets no reconvergence credit against the reference
register).

Hold is budgeted at the receiving tile. Each RX register stands one
buffer behind its pin, and the 5% OCV on the latency of the two clock
paths (about 250 ps at SS) takes about 30 ps of the window that the
tile could otherwise keep. A link input therefore changes no earlier
than 40 ps after the receiving tile's mean clock arrival, at every
corner. The tile is timed with a minimum input delay of 40 ps, and the
complex meets the floor with hold buffers on its own wire, where the
545 ps above leave room. Tile outputs keep a minimum output delay of 0,
so a tile drives its link outputs no earlier than its mean clock
arrival. The tile output allows for the SDFHx1 clock-to-QN of 97 to
118 ps at SS and a pin buffer. The long y link is about 670 um and needs
about 420 ps at SS on M6 with repeaters every 150 um, in the north
margin, the strip and the spine. The links are also timed flat at the top.

The complex port budgets are those of the specification: 400 ps on the
off-chip link ports, 450 ps on the network-interface ports, 4 ns on the
ring ports on ``ring_clk``, and 40% of the clock period on every other
port. Ports are driven by BUFx4_ASAP7_75t_R and loaded with 4 fF.

10. Power grid and IR drop
==========================

The target is 3% static drop per rail at 1.25 times virus power. Drop
scales with current, so the limit at virus power is 3% / 1.25 = 2.4%. The
tile's and the top's drops add, so the limit is shared as 0.6% for the
tile (fed at its M6 straps) and 1.8% for the complex (bumps to tile
pins).

The tile grid has M1 and M2 rails and M5 and M6 straps, and its power
pins are the M6 straps. The top grid uses M7, M8 and M9, with M9 straps
under the bump columns. Over the tiles, M7 straps come in VDD and VSS
pairs at a 10.8 um pitch. A LEF pin has no resistance, so the tile's own
IR run is fed only where those M7 straps cross its M6 straps, and the
drop along M6 is counted at the tile. The pairs stand over each tile
at a 10.8 um pitch, 13 to a tile and symmetric about its vertical centre
line, so R0 and MY tiles see the same pattern. Each strap is 0.544 um
wide and 0.256 um from its partner, and in an R0 tile the VDD strap is
the west one. The tile's 12 M6 straps of each net then give 156 feed
points a net (flow/tile/feed_sources.toml, generated by
flow/tile/feed_points.tcl). Bumps lie on a 45 um checkerboard,
VDD and VSS alternating, and each is given to sign-off as points on the
M9 straps under its pad. Each queue macro draws 3 mW.

The power virus is a testbench workload: every input of every tile
carries a flit each cycle, the bits invert each cycle, the destinations
force deflection, and every queue is read and written each cycle. Hot
spots are cleared with local straps and vias or by spreading clock
buffers, without losing timing.

11. Verification
================

The reference model (model/) is written from this specification and the
interface. Unit tests compare the RTL's link units, the tile and the
queue with it on generated cases. The self-checking complex testbench
is written from the specification by another engineer than the RTL's
author. Its sustained workload measures throughput and its power virus
gives the activity for power at both levels. The tile is tested where it
stands in the complex, and its power is taken from one north tile.
