.. ------------------------------------------------------------------
.. integration.rst   Integration notes for the network complex
.. ------------------------------------------------------------------

==============================================
Bandon-RTR Network Complex Integration Notes
==============================================

The network complex (``network_complex``) is a hardened block of the
node chip. It contains eight router tiles, the eight injection overflow
queues on sixteen ``fakeregfile_128x64`` macros, the register ring
master and the spine. It has one supply pair, two asynchronous clocks,
two asynchronous active-low resets and 77 scan chains. The chip places it
against the network-interface and link-layer block, which faces its
south edge. Ports, formats and registers are given in the Bandon-RTR
Network Complex Interface, and the floorplan, clocking and budgets are
derived in the Bandon-RTR Network Complex Specification.

1. Hand-off set
===============

1.1 Views
---------

The hand-off views are built by ``make complex-handoff`` from the final
database of ``make complex-final`` and are written to
``build/complex/handoff/``. The files are listed below.

==========================  ============================================================
File                        Contents
==========================  ============================================================
network_complex.lef         abstract: outline, pins, supply straps, obstructions
network_complex_ss.lib      timing model at SS (0.63 V, 100 C)
network_complex_tt.lib      timing model at TT (0.70 V, 25 C)
network_complex_ff.lib      timing model at FF (0.77 V, 0 C)
network_complex.func.sdc    constraints of the functional mode, port delays resolved
network_complex.shift.sdc   constraints of scan shift, port delays resolved
network_complex.v           netlist, with ``router_tile`` and the queue macro as cells
network_complex.spef        parasitics of the complex's own nets, from the final extraction
network_complex.gds         layout, with the tile's layout merged in
router_tile.v               netlist of the tile, for flat simulation and timing
router_tile.spef            parasitics of the tile
==========================  ============================================================

Each timing model is written in an OpenROAD session that loads its
corner alone, because with several corners loaded the fast model takes
the slow clock-to-output delay and hides hold misses at the chip. The
session reads the final SPEF and the flow SDC (scan_en free, so that its
arcs are kept) with clocks propagated, so the arcs include the complex's
own clock insertion delay. No driving cell is set while the model is
written, because it would be counted into every arc. The queue macro
has a typical-only view, so its arcs are the same in all three models,
and figures that rest on it are estimates.

The project's SDCs take their port delays from procedures of the
sign-off tool, which other tools do not have. Each is read in OpenROAD
on the final database with the three corners loaded and written again
with ``write_sdc``, so every port delay names the register clock pin that
lies nearest the mean clock arrival at every corner (``-reference_pin``).
The macros' clock pins are not candidates, as in sign-off.

The queue macro has no layout of its own in the kit. The GDS holds an
empty ``fakeregfile_128x64`` cell, which must be replaced by the memory
provider's layout.

1.2 Checks
----------

The rule stops, and leaves no LEF behind, when a view cannot be written
or fails one of the checks below.

* The LEF holds the macro ``network_complex`` with exactly one pin per port
  of the database, supplies included.
* Each Liberty file holds the cell ``network_complex`` and at least one
  timing group.
* Each hand-off SDC names none of the sign-off tool's procedures and
  sources no file.
* In a fresh OpenROAD session on the final database, each hand-off SDC
  reads without a message and gives the same worst and total slacks,
  setup and hold, as the project's SDC of that mode.
* In a plain OpenSTA session on the netlist and SPEF of the set, each
  hand-off SDC reads without a message.

2. Outline and pins
===================

The outline is 641.358 x 183.060 um (section 8.2 of the specification).
The block routes signals on M1 to M7 and its power grid on M1 to M9. The
abstract obstructs every layer that the block uses over its whole
outline, so no chip wire can cross it. The pins stand on the edges listed
below.

=====  ==========================================================  ======
Edge   Pins                                                        Layer
=====  ==========================================================  ======
South  far links and network-interface ports of every tile, in     M5, M7
       column order (south tile on M5, north tile on M7); the
       chains of tiles 0 to 3 and the top's chains 72 to 75
South  ``core_clk``, in the middle channel                         M7
North  the chains of tiles 4 to 7, at the x of each tile's scan    M7
       pins
West   ``ring_cmd_*``, ``ring_rsp_*``, ``ring_clk``,                M4
       ``ring_rst_n``, ``core_rst_n``, ``scan_en``, the top's
       ``ring_clk`` chain 76
East   none
=====  ==========================================================  ======

Within a column the south tile's and the north tile's buses are
interleaved bit by bit, so the link-layer block must take the pins in
the order of the LEF.

3. Supplies and power grid
==========================

The block has one supply domain with the nets ``VDD`` and ``VSS``. Its
grid has M1 and M2 rails, M5 and M6 straps, M7 strap pairs over the tiles
and the queue macros, M8 straps, and M9 straps in bands under the bump
columns. The M9 straps are the grid's pins. Each bump column has
a band of five 2 um straps under the west half of its pads for ``VDD``
and one under the east half for ``VSS``.

The grid was designed for the chip's bump array at a 45 um pitch,
centred across the block's outline, with its first row as close to the
south edge as the 16 um pads allow, and with ``VDD`` and ``VSS``
alternating as a checkerboard (``VDD`` where the column and row numbers
add up to an even number). Over this outline that is 14 columns by 4
rows, with the south-west bump at (28.179, 8.500) um from the block's
origin. The first row stands low because the south strip, with the
queue macros, draws most of the block's own current. The IR-drop
budget of section 10 of the specification, 1.8% for the complex at virus
power and 0.6% for the tile, assumes that each bump feeds the M9 straps
under its pad. Sign-off takes the feed points from
``flow/complex/bump_sources.toml``. A chip whose bumps lie elsewhere must
run the block's IR analysis again with its own feed points.

4. Clocks
=========

The clocks are listed below. ``core_clk`` and ``ring_clk`` are
asynchronous to each other, and every path between them ends on a
synchronizer or on a register loaded after a handshake.

==========  ======  ======  ==========================================
Clock       func    shift   Pin
==========  ======  ======  ==========================================
core_clk    1 ns    10 ns   south edge, middle channel
ring_clk    10 ns   10 ns   west edge
==========  ======  ======  ==========================================

The block was timed with 30 ps of setup and 10 ps of hold uncertainty
and 5% derates, early and late. The clock trees inside the complex and
the tiles are built and are included in the timing models, so the
chip's clock tree must allow for the latency that the models give at
each corner.

5. Constraints and port budgets
===============================

The chip uses ``network_complex.func.sdc`` and
``network_complex.shift.sdc`` of the hand-off set. Every port delay
is the time outside the block, counted from the clock arrival at the
named reference register, so the chip's logic and wire at an input or
output must fit in it. The functional budgets are listed below.

==========================================  ========  ==============  ==============
Ports                                       Clock     Input max/min   Output max/min
==========================================  ========  ==============  ==============
``link_*``                                  core_clk  400 / 0 ps      400 / 0 ps
``ni_*``                                    core_clk  450 / 0 ps      450 / 0 ps
``scan_en``, core_clk chains                core_clk  400 / 0 ps      400 / 0 ps
``ring_cmd_*``, ``ring_rsp_*``,             ring_clk  4000 / 0 ps     4000 / 0 ps
ring_clk chains (8, 17, ..., 71, 76)
==========================================  ========  ==============  ==============

The resets are asynchronous at the ports and enter two-flop
synchronizers, so they carry no port budget. Each is bounded to 40% of
its clock period from the port (400 ps for ``core_rst_n``, 4 ns for
``ring_rst_n``) with no hold check. In mode ``shift`` every port has an
input and output delay of 4 ns and 0 on its own clock, and both resets
are bounded to 4 ns. Mode ``func`` holds ``scan_en`` at 0 and mode
``shift`` at 1.

The block was closed with every input driven by a ``BUFx4_ASAP7_75t_R``
and every output loaded with 4 fF, and the hand-off SDCs keep these
settings.

6. Resets and power-up
======================

Each reset port is synchronized once inside the block and reaches every
tile and the top's logic through pipeline registers of equal depth.
Every flip-flop has a synchronous reset, so each clock must run while its
reset is asserted. A change sampled at an edge takes effect at the fourth
edge after it. Section 6.7 of the interface gives what each reset alone
does and when the readies fall.

The power-up order is listed below.

====  ======================================================================
Step  Action
====  ======================================================================
1     Supplies up, ``core_clk`` and ``ring_clk`` running.
2     Assert ``core_rst_n`` and ``ring_rst_n`` together.
3     Hold ``core_rst_n`` for at least eight ``ring_clk`` cycles (80 core
      cycles) after ``ring_rst_n`` is asserted, because the ring side's
      apply request is reset only at the fifth ring edge.
4     Release both resets. ``ring_cmd_ready`` rises once every ring node
      has left reset.
5     For each tile, wait until CONTROL reads APPLY 0 and CORE_READY 1,
      then write COORD, LINK_ENABLE and ERROR_LIMIT and apply them
      (interface, section 5.3).
====  ======================================================================

A core reset alone must last at least 40 core cycles.

7. Scan
=======

Every chain holds flip-flops of one clock and has its own ``scan_in`` and
``scan_out`` bit. The chains are listed below.

============  ========  ==============================================
Bits          Clock     Chain
============  ========  ==============================================
9t to 9t+7    core_clk  chains 0 to 7 of tile t (t 0 to 7)
9t+8          ring_clk  ring chain of tile t
72 to 75      core_clk  the top's chains, in four slices west to east
76            ring_clk  the top's ring chain
============  ========  ==============================================

In mode ``shift`` both clock ports carry the 100 MHz tester clock and
``scan_en`` is 1. The clock gates' test enable is tied to ``scan_en``.
The chains are stitched after placement, so their order and length are
those of the netlists in the hand-off set.

8. Status
=========

The views are written from the final database whatever its sign-off
state. The README lists what has been signed off at each level and every
open item with its figure, and the pending list of the sign-off
configuration holds the same items. Timing through the block's Liberty is
an abstraction of the tiles and the top. The project's flat timing check
(``make check-flat-timing``) times the complex with the tiles' netlists
and parasitics, and its result is also in the README.
