.. ------------------------------------------------------------------
.. interface.rst   Ports, formats and registers of both levels
.. ------------------------------------------------------------------

=====================================
Bandon-RTR Network Complex Interface
=====================================

The network complex (``network_complex``) contains eight router tiles
(``router_tile``), one injection overflow queue per tile, the register
ring master and the spine. This document gives every port and register
of both levels, the flit and link formats, and the outcome wherever two
requests meet on one address or resource. All times are in cycles of
the clock named. An edge is a rising edge.

1. Flit and link format
=======================

1.1 Flit
--------

A flit is 88 bits. Its fields are listed below.

==========  ======  ==============================================
Bits        Field   Meaning
==========  ======  ==============================================
[63:0]      data    payload, carried unchanged
[67:64]     dest_z  destination z
[71:68]     dest_y  destination y
[75:72]     dest_x  destination x
[85:76]     age     hop age, 0 to 1023
[87:86]     type    carried unchanged
==========  ======  ==============================================

The destination number is bits [75:64] read as one unsigned 12-bit
number (x most significant).

1.2 Link code
-------------

On a link a flit is a 96-bit code word. Bits [87:0] are the flit and
bits [95:88] are the check bits ``c[7:0]``. The code is an odd-weight
column SEC-DED code. Data bit ``i`` has an 8-bit column ``h[i]``:
columns 0 to 55 are the 56 columns of weight 3 and columns 56 to 87 the
first 32 columns of weight 5. Within each weight the columns are the
combinations of set-bit positions in lexicographic order (bits {0,1,2},
{0,1,3}, ... {0,1,7}, {0,2,3}, ...). The first columns are 07, 0B, 13,
23, 43, 83, 0D (hex), and the last is B9.

Check bit ``j`` is the XOR of the data bits whose column has bit ``j``
set, XOR bit ``j`` of the check inversion 0x3E (check bits 1 to 5 are
sent inverted). The syndrome of a received word is the XOR of the check
bits computed from its data bits and its received check bits. The
syndrome is decoded as follows.

===================================  ===========================================
Syndrome                             Outcome
===================================  ===========================================
0                                    clean
equal to ``h[i]``                    data bit ``i`` is inverted (corrected)
one bit set                          check bit in error, data clean (corrected)
any other value                      uncorrectable
===================================  ===========================================

The fixed words are listed below (hex, bit 95 first).

==========  ==========================  ========  ===========================
Word        Value                       Syndrome  Use
==========  ==========================  ========  ===========================
IDLE_A      06A5A5A5A5A5A5A5A5A5A5A5    7A        idle cycle, first of a pair
IDLE_B      F95A5A5A5A5A5A5A5A5A5A5A    BA        complement of IDLE_A
DOWN        1BCCCCCC33333333CCCCCCCC    E9        sent by a retired link end
==========  ==========================  ========  ===========================

The all-zero and all-one words have the syndromes 3E and FE. Each of
these five syndromes has odd weight and is neither a column nor a single
bit, which puts each of the five words at least three bits from every
code word. The five words are also at least three bits from each other.
A one- or two-bit error therefore never makes a code word of any of
them, and with valid 0 never a flit (section 1.4, row 7). The generator
``model/secded_code.py`` holds these tables and checks these distances
and every one- and two-bit error of the five words.

1.3 Link wires
--------------

Each link direction has 98 wires: ``word[95:0]``, ``valid`` and
``down``. A transmitter sends one of the following in every cycle.

====================  ==========  =======  ======
Link end state        word        valid    down
====================  ==========  =======  ======
ACTIVE, flit          code word   1        0
ACTIVE, no flit       IDLE        0        0
RETURNING             IDLE        0        0
LOCAL or REMOTE       DOWN        0        1
core reset, WAIT      DOWN        0        1
====================  ==========  =======  ======

IDLE is IDLE_A and IDLE_B in turn, one per idle cycle sent, starting
with IDLE_A after a core reset. Every data wire therefore carries both
values on an idle link.

1.4 Receive classification
--------------------------

The receiver classifies the registered word of every cycle. "Near W"
means equal to W or one bit from it. The first row that matches
applies, and each cycle counts at most one error.

===  =======================================  ============  ======================
No.  Condition                                Outcome       Count
===  =======================================  ============  ======================
1    down 1, word near DOWN                   down cycle    CE if not exact
2    down 0, word exactly DOWN                no flit       CE
3    valid 1, word clean or corrected         flit          CE if corrected, or
                                                            if down was 1
4    valid 1, word exactly IDLE_A or IDLE_B   no flit       CE
5    valid 1, otherwise                       no flit       UE
6    valid 0, word near IDLE_A or IDLE_B      idle cycle    CE if not exact, or
                                                            if down was 1
7    valid 0, word clean                      flit          CE
8    valid 0, otherwise                       no flit       UE
===  =======================================  ============  ======================

CE is the corrected-error count and UE the uncorrectable-error count of
that link. Every cycle is classified and counted in every link state. In rows 3 to 8 a ``down`` of 1 with a word that is not near
DOWN is counted as CE (row 3 and 6) or is part of the row's own count.

2. Link ends
============

2.1 States
----------

Each of the six links of a tile has one state machine. Its states are
listed below.

===========  ================================================================
State        Behaviour
===========  ================================================================
WAIT         after a core reset, until the configuration copy arrives
ACTIVE       sends flits and idle words, accepts flits
LOCAL        locally retired: sends DOWN, discards input
REMOTE       remotely retired: sends DOWN, discards input
RETURNING    sends idle words, discards input, ignores down cycles until the
             first idle cycle is received
===========  ================================================================

The transitions are listed below. Error level and threshold are in
section 2.2. A local cause is an error level at the threshold or a
link enable of 0.

=============  ==========================================================  ============
From           Condition                                                   To
=============  ==========================================================  ============
WAIT           configuration copy, enable 1                                RETURNING
WAIT           configuration copy, enable 0                                LOCAL
ACTIVE         local cause                                                 LOCAL
ACTIVE         four consecutive down cycles                                REMOTE
RETURNING      local cause                                                 LOCAL
RETURNING      four consecutive down cycles, after the first idle cycle    REMOTE
RETURNING      at least four idle words sent and four idle cycles          ACTIVE
               received since entry
REMOTE         local cause                                                 LOCAL
REMOTE         16 consecutive idle cycles received                         RETURNING
LOCAL          an applied LINK_ENABLE with this link's bit 1               RETURNING
=============  ==========================================================  ============

Leaving LOCAL clears the link's error level. A local cause wins over
every other transition in the same cycle, except in WAIT, which acts on
the copy's enable alone (a local cause then applies from the next
cycle). In RETURNING a remote retirement wins over the return to ACTIVE.
A flit received in any state but ACTIVE is discarded and counted in the
link's DISCARD count.

An end stays in WAIT and in LOCAL for at least 16 cycles before it
leaves. A configuration copy or apply that arrives during the hold takes
effect when the hold ends. The far end takes up to 12 cycles to answer
DOWN words with its own, so an end that left sooner could take the far
end's last idle words as an answer and then retire again on its DOWN
words, leaving both ends in REMOTE. Down cycles are counted as one run
across state changes, except that a RETURNING end counts none before its
first idle cycle. Idle cycles received in RETURNING are counted in total
since entry, at the classification of the DEC stage, and those received
before entry do not count.

The RX register samples the pins in every cycle, reset included. The
word sampled at the last reset edge is classified in the first cycle
after reset, when the link is in WAIT.

A link in any state but ACTIVE has no input lane and no output, so the
switch never places a flit on it. The state is registered along the
pipeline with the flits: a change takes effect on the input at the DEC
stage, on the switch two cycles later and on the transmitter one cycle
after that. Every flit accepted before a change is therefore sent.

2.2 Error level
---------------

Each link has an 8-bit error level. It rises by one in every cycle that
counts an error (CE or UE) and falls by one in every cycle in which the
low DECAY bits of the tile's free-running 16-bit cycle counter (0 in
the first cycle after a core reset, and not cleared by a snapshot) are
all zero (DECAY 0: every cycle). Both in one cycle leave it unchanged. It
saturates at 0 and 255. The level register is updated at the same edge
as the DEC register that carries the counted cycle. A level register at
or above THRESHOLD is a local cause. THRESHOLD 0 disables the error
cause. Going from WAIT to LOCAL does not restart the 16-cycle hold.

CE, UE and DISCARD counts are 16 bits and saturate at 0xFFFF.

3. Routing
==========

3.1 Lanes and directions
------------------------

The six link ports of a tile are numbered as lanes. The lane number is
also the last priority key.

====  ========  ===================================
Lane  Port      Direction
====  ========  ===================================
0     x_near    x+ if own x is even, else x-
1     x_far     x- if own x is even, else x+
2     y_near    y+ if own y is even, else y-
3     y_far     y- if own y is even, else y+
4     z_near    z+ if own z is even, else z-
5     z_far     z- if own z is even, else z+
====  ========  ===================================

3.2 Route compute
-----------------

For each dimension the distance is (destination - own) mod 16. A
distance of 1 to 7 makes the plus output productive, 9 to 15 the minus
output, 8 both and 0 neither. An output whose link is not ACTIVE is
never productive. A flit whose destination equals the tile's own
coordinates is local.

Each non-local flit gets a first and a second choice of outputs.

* First choice: the productive outputs, less the output of the link the
  flit arrived on when another productive output remains.
* Second choice, only when the flit has no productive output but some
  output of its distances was productive before retired links were
  removed: every active output of the other dimensions.

A local flit that is not ejected, and a flit with neither choice, is
deflected to any free output.

3.3 Age
-------

Route compute sets the outgoing age of each flit. An age below 511 is
incremented. An age from 511 to 1022 is incremented when the lane's
7-bit random field is zero (one hop in 128 on average), and 1023 stays.
The random fields come from one 48-bit LFSR per tile, stepped once per
core cycle: new bit = s[47] ^ s[46] ^ s[20] ^ s[19], shifted in at bit
0, reset value 0xA5A55A5AC3C3, which route compute uses in the first
cycle after reset. Lane ``i`` uses bits [7i+6:7i]. An ejected flit
carries its outgoing age.

An injected flit leaves with age 0 and is not incremented in its own
tile.

3.4 Priority
------------

Of two flits the one with the larger outgoing age wins, then the one
with the smaller destination number, then the one in the lower lane.
An injected flit loses to every other flit.

3.5 Switch
----------

The switch stage does the following in one cycle.

1. Eject: the highest-priority local flit is written into the ejection
   buffer when the buffer had room at the start of the cycle.
2. Inject: the waiting flit from the inject port is placed in the lane
   freed by the ejection, or else in the lowest empty lane of an ACTIVE
   link, when there is one. Its outgoing age is 0. An injected flit has
   no arrival link, and one addressed to its own tile is deflected like
   any other flit and ejected when it returns.
3. Level one: for each dimension the two lanes meet in a 2x2 arbiter.
   The winner goes to the group (plus outputs or minus outputs) that
   holds its first choice, else its second choice, else the plus group.
   A choice with outputs in both groups takes the plus group.
   The loser goes to the other group. A dimension with one ACTIVE link
   sends its single flit to the group that holds that link's output.
4. Level two: each group places its flits highest priority first. Each
   takes a free output of its first choice, else of its second choice,
   else any free output, the lowest lane number first within each
   choice.

Every flit that enters the switch leaves it on an output or into the
ejection buffer.

3.6 Latency
-----------

A flit sampled on a link input at edge ``n`` is driven on a link output
from edge ``n+4`` and sampled by the next tile at edge ``n+5``: a hop
takes five cycles pin to pin, deflected or not. An ejected flit appears
on the tile's ``eject_*`` port from edge ``n+3`` when the ejection
buffer was empty.

4. Router tile ports
====================

4.1 Ports
---------

The ports of ``router_tile`` are listed below. L is one of x_near,
x_far, y_near, y_far, z_near, z_far. Every output is driven from a
register, and no input reaches an output through logic alone.

===========================  =====  ======  ==================================================
Port                         Dir    Width   Description
===========================  =====  ======  ==================================================
core_clk                     in     1       core clock, 1.0 GHz
ring_clk                     in     1       ring clock, 100 MHz
core_rst_n                   in     1       core reset, active low, synchronous to core_clk
ring_rst_n                   in     1       ring reset, active low, synchronous to ring_clk
scan_en                      in     1       scan shift enable
scan_in                      in     9       chains 0 to 7 on core_clk, chain 8 on ring_clk
scan_out                     out    9       chain outputs
L_in_word                    in     96      received code word
L_in_valid                   in     1       received valid
L_in_down                    in     1       received down
L_out_word                   out    96      sent code word
L_out_valid                  out    1       sent valid
L_out_down                   out    1       sent down
inject_flit                  in     88      flit to inject
inject_valid                 in     1       inject_flit is valid
inject_ready                 out    1       the tile takes a flit this cycle if valid
eject_flit                   out    88      ejected flit
eject_valid                  out    1       eject_flit is valid
eject_ready                  in     1       the consumer takes the flit this cycle
ring_in_valid                in     1       ring packet from the previous node
ring_in_write                in     1
ring_in_hop                  in     4
ring_in_addr                 in     8
ring_in_data                 in     32
ring_out_valid               out    1       ring packet to the next node
ring_out_write               out    1
ring_out_hop                 out    4
ring_out_addr                out    8
ring_out_data                out    32
===========================  =====  ======  ==================================================

4.2 Local port
--------------

A transfer happens at an edge at which valid and ready are both 1.
``inject_ready`` is registered, and the tile holds two waiting flits so
that one flit per cycle is taken: ``inject_ready`` is 1 after an edge
at which fewer than two flits wait. A flit taken at edge ``e`` can be
placed by the switch at edge ``e+1`` and is then driven on a link output
from edge ``e+2``. ``eject_valid`` and ``eject_flit``
hold until the transfer. The ejection buffer holds ``EJECT_DEPTH``
flits (4 in this implementation, from the accepted range of 4 to 16). It accepts a flit when it was not full at the start of the
cycle. A read and a write in one cycle both take effect, and a read
from a full buffer makes room only from the next cycle.

4.3 Ring node
-------------

The ring packet is registered once in each node. A node whose
``ring_in_hop`` is 0 executes the access and forwards the packet with
hop 15. Every other node forwards it with hop decremented by one. A
read replaces ``data`` with the register value. A write forwards the
data unchanged.

4.4 Resets
----------

``core_rst_n`` and ``ring_rst_n`` are sampled synchronously. A core
reset without a ring reset must last at least 40 core cycles (four
``ring_clk`` cycles). While ``core_rst_n`` is 0, every link output sends
DOWN, ``inject_ready`` and ``eject_valid`` are 0, and every flit held by
the tile is lost. After it rises, the tile requests a full copy of the
configuration from the ring side (section 5.3); until the copy arrives
the links stay in WAIT and ``inject_ready`` stays 0. While
``ring_rst_n`` is 0 the ring node forwards no packet (``ring_out_valid``
0) and its registers return to their defaults. The core side keeps its
applied configuration and keeps routing.

5. Router tile registers
========================

5.1 Map
-------

The registers of each tile are listed below. Addresses are 8 bits and
data 32 bits. Unused bits read 0, writes to read-only registers and to
unused addresses are ignored, and reads of unused addresses return 0.

=======  ==============  ======  ===========  =============================================
Addr     Name            Access  Reset        Fields
=======  ==============  ======  ===========  =============================================
0x00     COORD           RW      0x000        [3:0] x, [7:4] y, [11:8] z
0x01     LINK_ENABLE     RW      0x3F         [5:0] one bit per lane
0x02     ERROR_LIMIT     RW      0xA10        [7:0] THRESHOLD, [11:8] DECAY
0x03     CONTROL         RW      0x0          see 5.2
0x04     LINK_STATE      RO      --           [5:0] ACTIVE, [13:8] LOCAL, [21:16] REMOTE,
                                              one bit per lane, each synchronized alone
0x08+i   ERRORS_i        RO      0            [15:0] CE, [31:16] UE of lane i (snapshot)
0x10+i   DISCARDS_i      RO      0            [15:0] DISCARD of lane i (snapshot)
0x18+i   LINK_FLITS_i    RO      0            flits sent on lane i (snapshot)
0x1E     EJECT_FLITS     RO      0            flits written into the ejection buffer
0x1F     INJECT_FLITS    RO      0            flits injected
0x20     CYCLES          RO      0            core cycles since core reset, wraps
0x21     MAX_AGE         RO      0            [9:0] highest outgoing age from route compute
=======  ==============  ======  ===========  =============================================

COORD, LINK_ENABLE and ERROR_LIMIT read back their shadows (the last
write, or the default after a ring reset), not the applied values.
CONTROL bit 2 reads 0. The snapshot registers (0x08 to 0x21) read 0 while
a snapshot is in progress, and are undefined while the core side is in
reset. The counts behind them are 32 bits unless stated, wrap, and
are cleared by a core reset.

5.2 CONTROL
-----------

The fields of CONTROL are listed below.

=====  ==============  ===============================================================
Bit    Name            Write 1 / read
=====  ==============  ===============================================================
0      APPLY           write: copy the configuration fields written since the last
                       apply; read: an apply is in progress
1      SNAPSHOT        write: copy every count into the snapshot registers; read: a
                       snapshot is in progress
2      CLEAR           write with SNAPSHOT: clear the counts as they are copied
3      DROPPED         read: a write was ignored (5.3); cleared by a write that starts
                       an apply
4      CORE_READY      read: the core side is out of reset and configured
=====  ==============  ===============================================================

5.3 Configuration apply
-----------------------

A write to COORD, LINK_ENABLE or ERROR_LIMIT sets its shadow register
and its written flag. An apply raises a request that crosses to
``core_clk`` through a two-flop synchronizer. On the request's rising
edge the core side copies, in one cycle, every field whose flag is set,
and answers with an acknowledge. The ring side then clears those flags
and lowers the request, and the core side lowers the acknowledge. The
handshake is level based, so no reset can create a request. Each
synchronizer is cleared by the reset of the clock domain that it enters.

* A configuration write or an APPLY while an apply is in progress is
  ignored and sets DROPPED.
* A ring reset returns the shadows and flags to their defaults and
  lowers the request. A request cut before the core side saw it makes
  no copy. The ring side starts no new apply until the acknowledge is
  low again.
* After a core reset the core side requests a full copy. The ring side
  answers with an apply of all three fields as soon as no apply is in
  progress. A request that the core side sees while it waits for the
  full copy is taken as a full copy.
* A core reset during an apply leaves the request to the rules above:
  the copy happens after the core reset ends.
* The full copy after a core reset shows as an apply in progress, so a
  configuration write made then is dropped. After any reset, software
  waits until CONTROL reads APPLY 0 and CORE_READY 1 before it writes
  the configuration.

5.4 Snapshot
------------

A SNAPSHOT write raises a request of the same kind. On its rising edge
the core side copies every count into its snapshot register in one
cycle. With CLEAR, the counts restart in that cycle, CYCLES and MAX_AGE
included: a count that increments in the copy cycle holds 1 afterwards,
and the snapshot holds the value before that increment. A SNAPSHOT while one is in progress is
ignored and sets DROPPED. When one write both starts an apply and has its
SNAPSHOT ignored, DROPPED is set.

6. Network complex ports
========================

6.1 Tiles
---------

Tile ``t`` stands in row ``t / 4`` (0 south, 1 north) and in column
``t`` for t < 4 and ``7 - t`` otherwise (0 west). Its block
coordinates, which its COORD must match in parity, are listed below.

====  ======  ===  ========================
Tile  Column  Row  (x, y, z) parity
====  ======  ===  ========================
0     0       0    (0, 0, 0)
1     1       0    (1, 0, 0)
2     2       0    (1, 1, 0)
3     3       0    (0, 1, 0)
4     3       1    (0, 1, 1)
5     2       1    (1, 1, 1)
6     1       1    (1, 0, 1)
7     0       1    (0, 0, 1)
====  ======  ===  ========================

The near links join the tiles below. Each far link is a port of the
complex.

=========  ==========================================
Link       Tile pairs
=========  ==========================================
x_near     0-1, 2-3, 4-5, 6-7
y_near     0-3, 1-2, 4-7, 5-6
z_near     0-7, 1-6, 2-5, 3-4
=========  ==========================================

The ring runs from the master to tile 0, through tiles 1 to 7 in
order, and back to the master.

6.2 Ports
---------

The ports of ``network_complex`` are listed below. ``t`` is 0 to 7 and
``d`` is x, y or z.

===========================  =====  ======  ==================================================
Port                         Dir    Width   Description
===========================  =====  ======  ==================================================
core_clk                     in     1       core clock, 1.0 GHz
ring_clk                     in     1       ring clock, 100 MHz, asynchronous to core_clk
core_rst_n                   in     1       core reset, active low, asynchronous
ring_rst_n                   in     1       ring reset, active low, asynchronous
scan_en                      in     1       scan shift enable
scan_in                      in     77      chain inputs (section 6.6)
scan_out                     out    77      chain outputs
link_t_d_in_word             in     96      far link of tile t in dimension d
link_t_d_in_valid            in     1
link_t_d_in_down             in     1
link_t_d_out_word            out    96
link_t_d_out_valid           out    1
link_t_d_out_down            out    1
ni_t_inject_flit             in     88      flit from the network interface to tile t
ni_t_inject_valid            in     1
ni_t_inject_ready            out    1       registered; the queue takes a flit this cycle
ni_t_eject_flit              out    88      flit ejected at tile t
ni_t_eject_valid             out    1
ni_t_eject_ready             in     1
ring_cmd_valid               in     1       register command
ring_cmd_ready               out    1       registered; a command is taken this cycle
ring_cmd_write               in     1
ring_cmd_target              in     4       0 to 7: tile, 8: top; others: no access
ring_cmd_addr                in     8
ring_cmd_wdata               in     32
ring_rsp_valid               out    1       response
ring_rsp_rdata               out    32      read data, or the write data for targets 0 to 8
===========================  =====  ======  ==================================================

The link ports are wired to the tile pins with no register between, so
a hop across the complex takes five cycles as in section 3.6.

6.3 Network interface
---------------------

A transfer happens at an edge at which valid and ready are both 1, and
a valid with ready 0 transfers nothing. ``ni_t_inject_ready`` is the
registered not-almost-full flag of queue ``t``: it is 1 after an edge
at which the queue holds fewer than 131 flits, counting its input
register, the SRAM, a read in flight and the prefetch buffer. It is 0
during a core reset (section 6.7) and stays 0 after it until the tile's
``inject_ready`` has been 1 once. The queue takes one flit per cycle.
Flits from one ``ni_t_inject`` port are injected in the order received.
The queue holds 128 flits in its SRAM and three in its
prefetch buffer. ``ni_t_eject_*`` is tile t's ejection port behind a
two-entry register stage, so an ejected flit appears there one cycle
after it appears at the tile.

6.4 Register ring
-----------------

The master takes one command per ``ring_clk`` cycle when
``ring_cmd_ready`` is 1. The response to a command taken at edge ``n``
is driven on ``ring_rsp_*`` from edge ``n+10`` for one cycle, for every
target. Targets 9 to 15 access nothing and return 0, for writes too.

6.5 Top registers
-----------------

Target 8 holds the queue registers below. They are snapshots taken by a
write of CONTROL bit 1, as in section 5.4. The top has no DROPPED bit, so
a SNAPSHOT ignored during a snapshot leaves no trace. The highest level
includes the level in the copy cycle, and with CLEAR it restarts from
that level.

=======  ================  ======  ================================================
Addr     Name              Access  Fields
=======  ================  ======  ================================================
0x03     CONTROL           RW      bit 1 SNAPSHOT, bit 2 CLEAR, as in the tile
0x08+t   QUEUE_LEVEL_t     RO      [7:0] flits held by queue t, [15:8] highest
                                   level since the last clear
0x10+t   QUEUE_FLITS_t     RO      flits taken from ni_t_inject
=======  ================  ======  ================================================

6.6 Scan
--------

Every chain holds flip-flops of one clock. ``scan_in[9t+k]`` and
``scan_out[9t+k]`` are chain ``k`` of tile ``t`` (k 0 to 7 on
``core_clk``, 8 on ``ring_clk``). Bits 72 to 75 are the top's
``core_clk`` chains and bit 76 its ``ring_clk`` chain. In the RTL the
scan outputs are 0; the chains are stitched after placement.

6.7 Resets
----------

Each reset port is synchronized once at the top by a two-flop
synchronizer and reaches every tile and the top's logic through
pipeline registers of equal depth, so that all leave reset on one edge:
a change sampled at an edge of the port's clock takes effect in the
tiles at the fourth edge after it.

At power-up both resets must be asserted together, and ``core_rst_n``
must be held for at least eight ``ring_clk`` cycles (80 core cycles)
after ``ring_rst_n`` is asserted. The ring side's apply request powers up
at 0 or 1 and is reset only at the fifth ring edge, so a core side that
left reset earlier could take the unreset request as its full copy.

The table below gives what each reset alone does.

===================  ======================================================================
Reset                Effect
===================  ======================================================================
core_rst_n alone     Must last at least 40 core cycles (four ``ring_clk`` cycles). Flits
                     in tiles, queues and the eject stages are lost. Every link output
                     sends DOWN and every link input is discarded. ``ni_*_ready`` and
                     ``ni_*_eject_valid`` are 0 until the tile's configuration copy has
                     arrived. Counts restart at 0. The ring keeps running.
ring_rst_n alone     Shadows, flags, snapshot requests and the ring return to their
                     defaults. Commands in flight are lost and ``ring_cmd_ready`` is 0
                     until every node has left reset. Routing goes on with the applied
                     configuration.
===================  ======================================================================

``ni_t_inject_ready`` and ``ring_cmd_ready`` fall at the third edge after
their reset port is sampled 0, one edge before the reset reaches the
queue or the master behind them, so that no transfer is taken at the
edge that resets that logic.

7. Meeting requests
===================

The outcome wherever two requests meet on one resource is listed below.

=========================================  =======================================================
Case                                       Outcome
=========================================  =======================================================
Queue SRAM read and write of one address   Never issued: a flit bypasses the SRAM only when it is
                                           empty and no read is in flight. The SRAM model gives X.
Ejection buffer read and write in a cycle  Both take effect; a full buffer takes no write.
Two flits want one output                  The higher priority (3.4) takes it; the other gets its
                                           next choice or is deflected.
Injection against link flits               Link flits are placed first; the injected flit takes
                                           an empty lane and loses every arbitration.
Two local flits, one ejection              The higher priority is ejected, the other deflected.
Counter cleared in the cycle it counts     The count holds 1; the snapshot holds the old value.
Ring write during an apply                 Ignored, DROPPED set.
Ring read of a snapshot during a snapshot  Returns 0.
Core reset and ring reset together         Each acts as alone; the core waits for the full copy
                                           that the ring side gives once out of reset. When the
                                           core leaves reset less than about three core cycles
                                           before a ring reset edge cuts a pending request, it
                                           copies the shadows held for that edge, not the
                                           defaults.
Ring reset length at power-up              At least two ring cycles: the shadows are held for one
                                           ring edge after a request is cut. After power-up a ring
                                           reset alone may last one ring cycle.
=========================================  =======================================================
