.. ------------------------------------------------------------------
.. design_review.rst   Faults found in the plan and their fixes
.. ------------------------------------------------------------------

=========================
Bandon-RTR Design Review
=========================

The plan was reviewed twice before design work by reviewers who had no
part in it and were given only the requirements and the plan. Each
fault below was shown with a concrete failing case. The fix is in the
specification and the interface, and the last column names the test or
run that covers it. Bench runs are named by their plusargs.

1. First review
===============

The first review found the ten faults below.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 40 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1.1
     - A retired link is cleared by software but still sees down from the far end and retires again; during a core reset the neighbours deflect flits into inputs that discard them uncounted
     - high
     - Local and remote retirement kept apart; a returning end carries no flit until it has seen the far end's idle word; a core reset sends the down word on every link
     - bench test=retire, bench test=core_reset
   * - 1.2
     - valid and down lie outside the code: an upset on valid delivers the held flit twice, a stuck valid loses every flit, false down words retire a healthy link
     - high
     - Idle and down words that are not code words; every cycle checked; a clean word with valid 0 taken and counted; the idle word with valid 1 discarded and counted; down believed only with the down word
     - bench test=errors, bench test=faults, unit link tests
   * - 1.3
     - A ring reset or a core reset copies wrong configuration (default coordinates) into the core
     - high
     - Level-based four-phase handshake; written flags; full copy after a core reset, links down and ``ni_`` ready low until it arrives
     - bench test=ring_reset, bench test=core_reset, unit tile_reset
   * - 1.4
     - A lone flit whose only productive hop is retired is returned for ever by dimension-ordered route compute
     - high
     - Retired outputs are never productive; a flit prefers a productive output other than its arrival link
     - bench test=routes
   * - 1.5
     - The tile's link ports cannot meet the budget (90 ps for a clock to QN of 97 to 118 ps)
     - high
     - Tile output 180 ps, input 90 ps (120 ps after case 3.3), 100 ps skew, 5% OCV, 575 ps left for the top wire (545 ps after case 3.3)
     - tile placed timing (runs/), complex flat timing; see 3.2 and 3.3
   * - 1.6
     - The queue bypass collides with a read in flight when a queue drains while the network interface keeps sending
     - medium
     - Bypass only when the SRAM is empty and no read is in flight; three-entry prefetch FIFO
     - bench test=queue, unit queue test
   * - 1.7
     - The kit has no usable model of the 1R1W macro
     - medium
     - The project's own model from the Liberty pins, mask polarity defined, X on a read and a write of one address
     - every bench run (the model of the [[macro]] entry)
   * - 1.8
     - Part of the IR drop is counted at neither level (the drop along the tile's M6 pins)
     - high
     - M7 straps over the tiles at 10.8 um; the tile's IR run fed only at those crossings
     - tile and complex IR runs (not run yet)
   * - 1.9
     - With an 8-bit age, saturated flits are deflected without limit
     - medium
     - 10-bit age; destination order beyond saturation is a stated limit
     - bench test=ages; highest age printed in every run
   * - 1.10
     - The north tiles' z_near route is not defined
     - medium
     - 6 um north margin with via stacks, and M7 south over the own tile
     - first global route of the complex (not clean yet)

2. Second review
================

The second review found the six cases below. Each held for the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 40 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 2.1
     - After a core reset of one end, both ends send down for ever, because the returning end retires again on the far end's down words; ignoring down instead loses flits under full load
     - high
     - A returning end ignores down until it has seen an idle word, and carries flits only after sending four idle words and receiving four; WAIT and LOCAL are held for 16 cycles
     - bench test=retire, bench test=core_reset, unit link tests
   * - 2.2
     - A flit in front of a single retired link bounces for ever when it arrived from the only productive direction
     - high
     - A flit whose productive outputs are all retired goes to another dimension first (second choice)
     - bench test=routes
   * - 2.3
     - All-zero words from a dead link layer are clean code words and create flits; an idle word one bit from a code word turns an error into a flit
     - high
     - Check bits 1 to 5 inverted (0x3E), and the check bytes of the idle and down words chosen, so that the idle pair, the down word and the all-zero and all-one words have odd-weight syndromes that are neither a column nor a single bit. Each of them is then three bits or more from every code word and from the others, and no one- or two-bit error makes a code word of it. RTL change (``router_pkg``). Interface section 1.2
     - model/secded_code.py self-check (every one- and two-bit error of the five words), unit model test test_fixed_word_errors, bench test=errors (idle-pair case, in which every two-bit error driven on IDLE_A, DOWN and the all-zero and all-one words must give a UE and no flit), bench test=faults
   * - 2.4
     - The south-edge pin order needs more horizontal tracks in the spine and strip than they have
     - high
     - The south and north tiles' buses are interleaved bit by bit in each column
     - complex floorplan check (pin order); the first global route of the complex still overflows over the tiles (open)
   * - 2.5
     - Ages saturate in an ordinary hot spot and livelock is then possible
     - medium
     - Count every hop to 511, then advance with probability 1/128 per hop
     - bench test=ages, unit tile tests
   * - 2.6
     - A wire stuck at the idle word's value is invisible on an idle link
     - medium
     - The idle word alternates with its complement
     - bench test=faults, unit link tests

3. Found during implementation
==============================

The cases below were found while the switch was built and checked against a cycle model, when the tile's clock tree was first built and the routed tile was signed off, and when the complex was first routed. Case 3.1 is open. Case 3.7 replaces the fix of case 3.6, and case 3.8 gives the north margin of case 1.10 rows and the north row's long y link.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 40 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 3.1
     - With one link of a dimension retired, the flit on that dimension's remaining lane must go to the group of the remaining output. When it is the highest-priority flit and its first choice lies in the other group, it is deflected, so the oldest flit does not always move productively
     - medium
     - None yet. The permutation network must send the flit to the group that holds the remaining output, or a group could receive more flits than it has outputs. The livelock argument holds only with every link active, which is a stated limit
     - switch cycle model (about 8,000 such deflections per 120,000 cycles with random retired links); bench test=routes bounds delivery round a retired link
   * - 3.2
     - The tile's link inputs have 90 ps from pin to RX setup and a minimum input delay of 0 at the mean clock arrival. With the tree built, setup and hold of the RX register cannot both be met
     - high
     - Fixed in the budget. At SS the RX registers had +15.5 ps of setup and -32.2 ps of hold, so no data delay met both. Specification section 9 now gives every link input a hold floor of 40 ps after the receiving tile's mean clock arrival, which the complex meets with hold buffers on its own wire (545 ps of setup to spare)
     - tile runs tile_route_1 and tile_route_2 (runs/), complex flat timing
   * - 3.3
     - On the routed tile, sign-off at SS found 554 link inputs short of setup by up to 15.2 ps against the 880 ps input delay. The reference register of the mean arrival is clocked 266 ps late (late derate) and the RX register 218 ps early (early derate), so the 90 ps from pin to RX setup hold neither the OCV of the two clock paths nor the RX registers' place in the tree. In shift mode the same inputs missed hold by 26.6 ps with a minimum input delay of 0
     - medium
     - Fixed in the budget. Specification section 9 gives the tile input 120 ps (input delay 850 ps), which leaves 545 ps for the top wire against the 420 ps that the long y link needs. The hold floor of 40 ps holds in shift mode too
     - tile sign-off runs router_tile.r1 and router_tile.r2 (runs/tile_route_second.rst)
   * - 3.4
     - At power-up with both resets asserted, a core reset that ends within about five ring cycles of the ring reset's start lets the core side sample the ring side's apply request before the ring reset has reached it. A request that powers up at 1 is taken as the full copy, so the unreset shadows are applied and no further copy is asked for
     - medium
     - Fixed in the interface (section 6.7): at power-up ``core_rst_n`` is held for at least eight ring cycles after ``ring_rst_n`` is asserted. No RTL change
     - four-state reset check of the complex netlist (runs/scan_shift_first.rst): fails with a 20-cycle core reset, passes with 100 core cycles
   * - 3.5
     - The queue macros stood rotated (R270 and MXR90) in two rows across a 24 um strip. Their M4 pins then lie on a horizontal edge, where the router can leave a pin neither along the edge nor by a via when the pin ends 24 nm from the end of one of the macro's own 96 nm M4 rails, since wide M4 needs 72 nm. 52 of the 210 signal pins of every macro are placed so, and pin access stopped (DRT-0073)
     - high
     - The macros stand upright, back to back in pairs with their pin edges facing out, one pair to a tile. The pairs stand outside the columns' south-edge pin spans, so that the port buffers can stand right above their pins. A first upright layout, whose pairs faced a 7.3 um band between them under the inject pins, left the macros' pins and the band's logic with only M4 and M6 over the macros to leave by, and global routing overflowed there. The strip grows to the macro's height (33.75 um in whole rows), and the outline to 641.358 x 180.150 um (3.56:1). Specification section 8.2
     - pin access on the 16 macros alone passes with every orientation upright and fails with both rotated pairs (runs/complex_route_second.rst); complex floorplan check (queue macros)
   * - 3.6
     - A tile's ``z_near`` inputs and outputs stand in two halves 57 um apart on its north edge, so each of the 784 z wires of the complex must jog 57 um. With no horizontal routing in the north margin, the jogs fell to the spine, which also carries the north row's long y link and ring, and global routing placed them over the north tiles, where no horizontal track is free
     - medium
     - The jogs are made in the north margin on M4 and M6 (specification section 8.2). The margin holds no cells
     - complex global route (runs/complex_route_second.rst)
   * - 3.7
     - With the jogs of case 3.6 in the north margin, 784 wires of 55 um each must cross a 6 um margin. A diagnostic global route of the clock-tree database put about 80% of its 50,005 overflow there, on M6, and a margin 8 um taller still left 39,587
     - high
     - The tile's ``z_near`` inputs and outputs are interleaved bit by bit on its north edge (``in_word[0]``, ``out_word[0]``, ``in_word[1]``, ...). Tile t and tile 7 - t share a column and an orientation, so each output lies one pin step (0.48 um, more across an M7 strap pair) from the input that it drives, and each z wire runs straight from the margin to the spine. Specification section 8.2
     - complex global route (runs/complex_route_fourth.rst)
   * - 3.8
     - The 12 um spine cannot hold the north row's long y link beside the ring, the reset pipeline, the north clock trunk and the north tiles' ``z_far`` and scan wires. With the margin cleared by case 3.7, the global route stage still ended at 22,209 overflow on M6, in the spine and the strip. A cut across the spine was crossed by 475 nets, 192 of them the north row's long y link and 77 the south row's, whose repeaters the legalizer had put into the spine
     - high
     - The north margin takes the whole rows that keep the outline at 3.5:1 (8.91 um, outline 641.358 x 183.060 um) and carries the north row's long y link and its repeaters. A trial global route then found M6 full over the queue pairs, the only layer on which east-west wires cross them, so the south row's link is split by bit between the strip (even word bits, valid and down) and the spine (odd word bits). After repair, each link's repeaters are moved into their band and detailed placement legalizes them there. The core straps keep a 1.08 um halo from each tile, so that no M6 strap runs over the north tiles' edge where the ``z_near`` via stacks land. Specification section 8.2
     - complex floorplan check (north margin); complex global route
   * - 3.9
     - A tile's scan chains had their ports on the west edge. In the functional mode the complex's scan outputs keep 40% of the core clock period as output delay, and from the east tiles a 600 um wire to the west edge missed that budget by about 170 ps after the clock tree, on placement parasitics
     - medium
     - A tile's scan ports stand on the outer edge of its row at the x of the tile's scan pins: the south row's on the south edge beside the column's link ports, the north row's on the north edge, reached on M7 over the tile. The top's four ``core_clk`` chains, each stitched in a quarter of the die from west to east, have their ports on the south edge at the ends of their slices, since the east chain's last flop stood 600 um from the west edge (-84 ps). Specification section 8.2
     - complex floorplan check (pin sides); complex timing after the clock tree
   * - 3.10
     - Synthesis merged the 17 equal register chains of the core reset pipeline into one, so a single register drove the ``core_rst_n`` pins of all eight tiles, the queues and the top's logic across the die. After the clock tree its paths to the tiles missed setup by up to 123 ps at SS on placement parasitics
     - medium
     - Each chain's process carries a keep attribute, so synthesis keeps the 17 chains of the RTL and each last register can stand beside its target. RTL change (``reset_pipeline``) after the freeze, for this timing report. Specification section 6.2
     - complex timing after the clock tree
