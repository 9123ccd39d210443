Specification
=============

The ingress cluster (``ingress_cluster``) receives eight InfiniBand HDR ports
from their PCS. For each port it aligns the four lanes, checks and rewrites
every packet header, looks up the next hop in a route table shared by the
eight ports, and stores the packet until the egress crossbar reads it. It runs
on ``core_clk`` at 1.5625 GHz (640 ps) on ASAP7. The port partition
(``ingress_port``) is hardened once and placed eight times in a row. The top
level holds the route table, its stash, the route insertion unit, the AXI4-Lite
slave and all 32 SRAMs.

The ports, registers, packet format and VCRC are given in
:doc:`interface`. The floorplan and clock trees are in :doc:`floorplan`, and
route insertion is specified in :doc:`route_insertion`. The reference model
``model/ingress_model.py`` implements every rule below that decides what you
see at the ports, and ``python3 model/ingress_model.py --self-test`` checks it.

Levels, clocks and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``ingress_cluster``
     - 1
     - about 71,000 of its own at synthesis
   * - Partition
     - ``ingress_port``
     - ``u_port0`` (west) to ``u_port7`` (east)
     - 37,000, see :doc:`floorplan` for the delay FIFO's share

The top was planned at 32,000 cells of its own. Synthesis of the complete
RTL gave 70,879 (sign-off run ``top_t7``, commit ``6ad086d``) and 70,426
(commit ``a897548``), more than twice the plan, with the function unchanged,
so the table gives the measured size in place of the requirements'
estimate.

The table below gives the top's own cells by unit, counted by
``scripts/unit_cells.py`` from the synthesized netlist, the placed layout
and the routed layout of one build of commit ``a897548``. Registers keep
their hierarchical names through synthesis, so their counts are exact. Every
other cell lost its name in the flat synthesis, and so did the tree, hold and
repair buffers that the layout adds. The script walks the fanout of each such
cell to the first registers (or named cells) that it reaches and gives the
cell to the unit that holds most of them. A cell that reaches no register is
given to the pins or macros that it feeds. The logic counts are therefore an
estimate. Logic between two units is counted in the unit that it feeds, which
is why the stash, whose compare results go to lookup registers, shows little
logic of its own. At synthesis the row of output pins holds the inverters behind the
``QN`` outputs of the egress, credit and AXI4-Lite output registers (2,384
of its 2,389 cells), and the layout adds the port and repair buffers. The routed column includes
3,496 clock tree cells and clock gates, each given to the unit whose
registers it clocks.

.. list-table:: Top cells by unit, commit ``a897548``
   :header-rows: 1

   * - Unit
     - Registers
     - Synthesized
     - Placed
     - Routed
   * - ``u_lookup`` (lookup engine, queue and LID table)
     - 5,712
     - 26,453
     - 38,096
     - 48,748
   * - ``u_channel0`` to ``u_channel7`` (buffer channels, egress pins)
     - 6,376
     - 16,558
     - 24,635
     - 38,982
   * - ``u_counters`` (event counters)
     - 2,406
     - 12,088
     - 13,425
     - 14,479
   * - ``u_config`` (AXI4-Lite slave and registers)
     - 1,402
     - 3,727
     - 6,588
     - 8,998
   * - ``g_sl2vl`` (SL2VL settings pipes)
     - 1,536
     - 3,072
     - 3,463
     - 4,508
   * - ``u_insert`` (route insertion)
     - 534
     - 2,454
     - 3,193
     - 3,851
   * - ``u_stash``
     - 1,376
     - 1,695
     - 2,080
     - 3,695
   * - ``u_reserve_pipe`` (VL_RESERVE settings pipe)
     - 189
     - 378
     - 396
     - 554
   * - reset distribution, credit and settings registers, lockup latches
     - 91 (80 at synthesis)
     - 113
     - 509
     - 720
   * - clock muxes, divider and reset synchronizers
     - 6
     - 17
     - 64
     - 67
   * - feeding only the packet SRAMs
     -
     - 80
     - 10,408
     - 13,242
   * - feeding only the partitions
     -
     - 991
     - 6,393
     - 7,108
   * - feeding only the route SRAMs
     -
     - 411
     - 3,486
     - 5,043
   * - feeding only output pins
     -
     - 2,389
     - 5,604
     - 7,205
   * - total
     - 19,628 (19,617 at synthesis)
     - 70,426
     - 118,340
     - 157,200

The counts leave out fill, decap and tap cells and the 40 macros (eight
partitions and 32 SRAMs). The placed layout has no hold buffers yet, because
hold is repaired after the clock tree.

The cluster as placed holds the top's 118,340 cells, eight partitions of
37,391 placed cells each (the partition layout of the same build) and 32
SRAMs, that is 417,468 cells and 32 SRAMs. The requirements estimated about
328,000 (8 x 37,000 + 32,000), so the placed cluster is 27% larger, and
nearly all of the difference is the top. The partition's last sign-off
(``signoff_ingress_port_pass``, commit ``2bef0f0``) counts 45,910 cells
after routing.

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Setup / hold uncertainty
   * - ``core_clk``
     - top port, southwest corner
     - 640 ps
     - 20 / 10 ps
   * - ``cfg_clk``
     - ``core_clk`` divided by two beside the AXI4-Lite slave, driven out on
       ``cfg_clk_out``
     - 1,280 ps
     - 35 / 10 ps
   * - ``rx_clk0`` to ``rx_clk7``
     - forwarded by each PCS, asynchronous to ``core_clk`` and to each other,
       +/-100 ppm
     - 1,280 ps
     - 35 / 10 ps
   * - ``scan_clk``
     - top port, southwest corner
     - 5 ns
     - 20 / 10 ps

The block has two modes. In functional mode ``test_mode`` and ``scan_en`` are
0. In shift mode both are 1, and a clock mux behind a wrapper puts
``scan_clk`` on every clock root (the core and cfg roots at the top, and the rx
root in each partition, whose mux takes it from the partition's ``core_clk``
pin). The mux is built from two kit cells that synthesis
keeps as written, an inverter and an OA222 with the consensus term, because a
mux mapped from an ``assign`` puts logic in the clock path and synthesis then
gates no register behind it. Every flop in the chains has a synchronous reset,
because the ASAP7 scan flops have none. Reset and data synchronizers are built
from their own wrapper cells and stay out of the chains.

The cfg_clk divider is held low while the core is in reset and makes its
first rising edge on the first core_clk edge after the core leaves reset. The
phase of cfg_clk is therefore fixed by rst_n, and every cfg-to-core path is a
single-cycle path in both directions.

Data path of one port
---------------------

Lane capture and deskew
~~~~~~~~~~~~~~~~~~~~~~~

Each lane word (64 data bits, ``start`` and ``marker``) is captured on the
rising edge of ``rx_clk`` by a register under the lane's pins and written into
the lane's deskew FIFO on every rising edge. The writer never refuses a word,
because the PCS cannot be stalled, so only the write pointer crosses to
core_clk. The four lanes of a port share one write pointer value.

Each FIFO has ``DESKEW_ENTRIES = DESKEW_DEPTH + 4`` entries. ``DESKEW_DEPTH``
entries hold the lane skew, and four cover the crossing. A written word is
seen by the reader after the three-stage pointer synchronizer and one compare
cycle (four core cycles, two lane words), and the word at the head waits one
more slot for its pop. These take three entries, and the fourth holds the
rise of the count between two markers, which is derived under Marker
spacing. The skew tolerated is ``DESKEW_DEPTH`` lane words, that is
``DESKEW_DEPTH x 1.28`` ns, for any depth from 4 to 20:

.. list-table::
   :header-rows: 1

   * - ``DESKEW_DEPTH``
     - Entries
     - Skew tolerated
   * - 4 (smallest)
     - 8
     - 5.12 ns
   * - 8 (built)
     - 12
     - 10.24 ns
   * - 18 (planned)
     - 22
     - 23.04 ns
   * - 20 (largest)
     - 24
     - 25.60 ns

The RTL sets ``DESKEW_DEPTH`` to 8, the depth at which the placed partition
comes nearest its planned 37,000 cells (34,744 at depth 4, 37,289 at 8,
37,390 at 9 and 41,497 at 18, run record "Port partition, cells against
deskew depth"). The block therefore tolerates 8 lane words (10.24 ns) of
skew, not the 18 words (23 ns) of the plan.

Both pointers step through ``2 x DESKEW_ENTRIES`` consecutive codes of the
6-bit reflected Gray code, from binary ``32 - DESKEW_ENTRIES`` to
``31 + DESKEW_ENTRIES``. The reflected code is symmetric about its middle, so
the last and first codes differ only in bit 5 and the wrap changes one bit,
like every other step. A plain Gray count modulo 24 (depth 8) would change
five bits at the wrap. The entry addressed is the pointer's offset from the
first code, modulo ``DESKEW_ENTRIES``. The self-test checks the one-bit rule
for every depth from 4 to 20.

The reader (core_clk) keeps one read pointer per lane and compares it with
the synchronized write pointer, so it knows each lane's count. While it is
unaligned, it pops and discards every lane word whose head is not a marker. A
lane with a marker at its head waits. When all four heads are markers, the
reader pops the four markers together and is aligned.

While aligned, the reader pops all four lanes together at most every second
core cycle and delivers one 256-bit word (lane 0 in bits 63:0). The word
starts a packet when lane 0's ``start`` is 1. The ``start`` flags of lanes 1
to 3 are ignored. When the heads of all four lanes are markers, the four
markers are popped and dropped in the idle cycle after a data pop, or in any
cycle when no data pop is due. A marker at the head of some lanes but not all
is a misalignment.

The reader flushes the four FIFOs and pulses event 7 (lane realignment) when
an aligned lane shows a misalignment, or when a lane's count exceeds
``DESKEW_DEPTH + 2`` (overflow). An overflow also flushes and counts while the
reader hunts for markers, so event 7 counts every such flush. A flush by a
reset is not counted. After a flush the reader hunts for markers again, and
every word that arrives while it hunts is discarded. The packet being received
at the flush is dropped and counts in no drop event.
A skew of ``DESKEW_DEPTH`` words or less causes no realignment while the lanes
keep their skew. The exception is one counted overflow when a reset or a
flush ends between the lanes' copies of one marker, because the later lanes
then wait at copies that have no partner. The port then aligns on the next
marker. For the same reason a one-word slip of one lane can count twice, once
for the misalignment and once for the overflow that follows. A skew of
``DESKEW_DEPTH + 4`` words or more always causes a realignment, because the
count of the earliest lane is at least the skew less one, which exceeds
``DESKEW_DEPTH + 2``. In between the outcome depends on the phase of the
clocks.

Marker spacing
~~~~~~~~~~~~~~

The marker drop is the only way the reader can take more than one word per two
core cycles. Let a lane clock be fast by a fraction *e* and let markers come
every *M* lane words. The lane delivers *M* words in the time of *M* / (1 +
*e*) nominal lane words, that is 2 *M* / (1 + *e*) core cycles. The reader
needs 2 (*M* - 1) core cycles for the data words and takes the marker in an
idle cycle, so it keeps up when *M* / (1 + *e*) >= *M* - 1, which is
*M* <= 1 + 1 / *e*. At 100 ppm this is *M* <= 10,001 words.

The PCS must send markers at least every ``MARKER_INTERVAL = 4096`` lane
words. This leaves a factor of 2.4 at 100 ppm, and still meets the limit
(5,001 words) if core_clk itself is off by 100 ppm in the other direction.

Between two markers the count of a lane rises, and the marker drop takes it
back. With the lane clock 100 ppm fast and core_clk 100 ppm slow (200 ppm in
total), the arrival of lane words steps one core cycle against the pops about
every 2,500 lane words. Two such steps can fall in one marker period of 4,096
words before the marker drop takes the lag back. The fourth crossing entry
holds the rise that they cause.

Header parse and checks
~~~~~~~~~~~~~~~~~~~~~~~

Word 0 of a packet carries the LRH and the GRH up to the hop limit, and word 1
carries the destination prefix (bytes 32 to 39). The parse stage decides at
word 0 whether the packet issues a lookup. It issues one when PktLen is 16 to
1087, LVer is 0, LNH is 3, VL is 0 to 7 or 15, the hop limit is 2 or more, and
the port has fewer than ``LOOKUP_CREDITS`` lookups outstanding (the room check
below). The reserved LRH bits are not checked and pass unchanged.
The lookup request register is loaded one cycle after word 1 arrives. A packet
that issues no lookup is not written into the delay FIFO. VCRC is checked on
the received words of every packet with a PktLen of 16 to 1087, whether it
issues a lookup or not, and the result is known four core cycles after the
packet's last word.

A packet ends at its last word by PktLen, or at the word before the next
start, whichever comes first. Words after its last word and before the next
start are idle and are dropped. With a PktLen outside 16 to 1087 the packet
runs to the next start.

Every dropped packet pulses exactly one event, chosen by this priority:

.. list-table::
   :header-rows: 1

   * - Rank
     - Event
     - Cause
   * - 1
     - header (3)
     - PktLen outside 16 to 1087, or a start arrives before the last word
   * - 2
     - vcrc (1)
     - the received VCRC differs from the VCRC computed over bytes 0 to
       4 x PktLen - 1
   * - 3
     - header (3)
     - LVer is not 0, LNH is not 3, or VL is 8 to 14
   * - 4
     - hop_limit (2)
     - hop limit on arrival is 0 or 1
   * - 5
     - no_room (6)
     - the port had ``LOOKUP_CREDITS`` lookups outstanding at word 0
   * - 6
     - route_miss (4)
     - the lookup found no entry for the prefix
   * - 7
     - no_buffer (5)
     - the packet's cells do not fit on its arrival VL
   * - 8
     - accepted (0)
     - none of the above; the descriptor is sent

The event of a packet that issues no lookup is pulsed with its last word at
the parse stage. Route_miss and no_buffer are pulsed when the packet's last
word leaves the delay FIFO. A packet that issued its lookup and is then cut
short or fails VCRC pulses header or vcrc when its last word leaves the delay
FIFO, and any cells that it took are freed.

Room check
~~~~~~~~~~

A lookup is outstanding from its request until its result reaches the
partition. A packet whose word 0 finds ``LOOKUP_CREDITS`` (4) lookups
outstanding is dropped whole as no_room before its lookup, and its credit is
returned. This bounds the lookup queue at the top at 32 entries, and with it
the wait of every lookup. The delay FIFO needs no check of its own, because
its output side loses no word slot (see below), and the bound on the wait
alone sizes it.

Lookup request and delay FIFO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every word of a packet that issued a lookup passes through the port's delay
FIFO, and a packet's first word leaves it only in the cycle after its lookup
result has reached the partition's result register. Results return in request
order, one per packet, so the delay FIFO needs no tag. Words leave at most one
every two cycles, the rate at which they arrive.

The depth follows from the longest time that the first word of a packet can
wait:

.. list-table::
   :header-rows: 1

   * - Step
     - Core cycles
   * - word 0 written to word 1 written
     - 2
   * - word 1 to the request register
     - 1
   * - round trip, request register to result register
     - 8
   * - worst bank wait (see route lookup)
     - 34
   * - result register to the first read of the delay FIFO
     - 1
   * - total
     - 46

At one word every two cycles, 23 words arrive in 46 cycles, and one more
entry covers the cycle in which the first word is read as the next is
written. The delay FIFO has 24 entries.

A later packet never waits longer behind an earlier one. Once the packet at
the head has its result, the output side takes a word every two cycles and
loses no slot between packets. A backlog left by one long wait therefore
drains no faster than words arrive, but it never grows, and the FIFO holds at
most the words of the last 46 cycles. Because one lost slot per packet
would add up over a stream of packets and overflow the FIFO, the output side
follows these rules:

* A packet cut short by the next start ends with its last stored word. When
  the start arrives the parse stage flags that word as the last, in its FIFO
  write if it is written in the same cycle, so the cut takes no slot of its
  own. Only when the word has already left, and the FIFO held nothing behind
  it, does the end take a slot.
* A packet that is known to be cut short or to have failed VCRC when its
  first word leaves takes no cells and is dropped as its last word leaves.
* At its last word, only a packet that holds cells and will free them waits
  while the buffer manager is still freeing the cells of an earlier dropped
  packet, which it does one cell a cycle along the links. Such a packet's
  first word left before its cut or VCRC result was known, at most three
  cycles after the next packet's start. Egress reads free at most one cell
  every two cycles and go first, so the manager frees a chain of up to 17
  cells within 35 cycles. The next packet's first word then leaves at most
  39 cycles after its start, inside the 46 cycles of the table.

The last word of a packet also waits for its VCRC result, four cycles after
it arrived, which stays inside the same 46 cycles. After an rx reset or a
realignment cuts a packet short, its end takes a slot, but the port then
drops every packet until it has drained (see restart and credit_init below).

Rewrite
~~~~~~~

On its way out of the delay FIFO an accepted packet is rewritten:

* DLID becomes the route's next-hop LID.
* SLID becomes ``PORT_LID[i]``, where ``i`` is the route's egress router port.
* The hop limit (byte 15) is decreased by one.
* The LRH VL becomes ``SL2VL[p][SL]``, as configured, even for values 8 to 14.
* VCRC is regenerated as the received VCRC XOR the change in CRC that the
  rewritten header bits cause. This equals the VCRC computed over bytes 0 to
  4 x PktLen - 1 of the rewritten packet whenever the received VCRC is
  correct, and a packet whose received VCRC is wrong is dropped anyway.

Every other byte is unchanged, the padding after the VCRC included. The ICRC
masks every field that is rewritten here (InfiniBand Architecture
Specification, Volume 1, chapter 7), so it stays valid. ``SL2VL`` is read
when the packet's first word leaves the delay FIFO, and ``PORT_LID`` in its
lookup's response stage. A change of ``SL2VL`` reaches packets whose first
word leaves four core cycles or more after the write's response, and a change
of ``PORT_LID`` reaches packets whose word 0 arrives after the write's
response. Earlier packets may use either value.

Route lookup (top)
------------------

The prefix is hashed in the stage after the top's receive register. Way
``w`` (0 to 3) maps the 64-bit prefix to a 10-bit index. The prefix is cut
into seven chunks ``c0 = prefix[9:0]``, ``c1 = prefix[19:10]``, up to
``c5 = prefix[59:50]`` and ``c6 = {6'b0, prefix[63:60]}``. Then

   ``index_w = XOR over j = 0 to 6 of rotl10(c_j, (j x k_w) mod 10)``

with ``k = (0, 1, 3, 7)`` for ways 0 to 3, where ``rotl10`` rotates left
within 10 bits. Index bits 9:8 select the bank ``u_route_w{w}_b{bank}`` and
bits 7:0 the word. Each index bit is the XOR of at most seven prefix bits,
three gate levels. The per-chunk rotation makes the ways differ on keys that
differ only in a few adjacent chunks. A rotation of the whole prefix before a
10-bit fold would not, because it only permutes the index bits of keys whose
differences stay clear of bit 63. Filled by the insertion rule below, the
table took 3,547 to 3,692 random keys before the stash was full in the
model's runs. Consecutively numbered prefixes fill every slot and the stash
(4,112 keys).

An entry holds prefix (bits 63:0), next-hop LID (79:64), egress port (84:80),
valid (85) and parity (86). Bits 86:0 have even parity. A lookup hits the
entry whose valid bit is set, whose parity is even and whose prefix is equal,
in any way or in the stash. An entry with bad parity never hits. A key is held
once, except for the moment during a displacement when an entry is in its old
and new slot with equal contents. A lookup that then hits both takes the
lower way.

Pipeline
~~~~~~~~

A lookup takes eight core cycles from the partition's request register to
its result register when it waits for no bank:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
     - Work
   * - 1
     - receive
     - wire from the partition to the top's receive register
   * - 2
     - hash
     - the four indices are formed and the lookup joins its port's queue
   * - 3
     - issue
     - two slots are filled and their bank addresses registered
   * - 4
     - SRAM
     - the banks are read, or written by the insertion
   * - 5
     - read
     - each way's word is selected from its bank and registered, and the
       stash match is formed
   * - 6
     - compare
     - prefix compares, parity and the choice between ways and stash
   * - 7
     - response
     - the source LID is read from ``PORT_LID``, and the result is
       registered for the ports
   * - 8
     - return
     - wire to the partition's result register

The read stage forms the stash match from the registered prefix against the
stash as the compare cycle will hold it, that is, with the stash write of the
read cycle applied. The compare stage reads the matching stash entry's LID
and port live. The early match with its write bypass gives the same result as
the Murphi pipeline model's compare, which reads the whole stash as it stands
in cycle 6.

Issue
~~~~~

Lookups queue at the top in arrival order, up to ``LOOKUP_CREDITS`` per port.
Only the head of each port's queue, its oldest queued lookup, can issue. A
head's age counts from the cycle in which it became the head, and equal ages
go to the lower port.

The issue stage fills two lookup slots from nine candidates: the eight heads
and the access of the insertion unit. The first slot takes the oldest
candidate, and the second the oldest remaining candidate whose banks differ
from the first's. The insertion counts as the youngest candidate, except in
the reserved cycle (one cycle in every 16), where it counts as the oldest. It
therefore needs a free slot as well as free banks. Its request is registered,
so it is not a candidate in the two cycles after a grant.

A head whose prefix equals that of a lookup issued in the previous cycle
shares that lookup's reads and result and leaves its queue, unless a lookup of
its own port was issued in that cycle. A head that issues in the current
cycle does not share. Each port therefore receives its results in request
order and at most one per cycle.

The worst bank wait follows from these rules. A lookup has at most
``LOOKUP_CREDITS - 1`` (3) lookups of its own port ahead of it. Once it is a
head, at most seven heads are older, one for each other port, and a head that
arrives later is never older. In every unreserved cycle the oldest head
issues, or leaves as a sharer, so a head issues within 8 unreserved cycles and
a lookup within 4 x 8 = 32 unreserved cycles of entering its queue. A window
of 35 cycles holds at most three reserved ones, so the lookup issues by the
35th cycle and waits at most 34. Without the room check the queue, and this
wait, would grow without bound whenever the eight ports send different
prefixes that meet in one bank.

Route insertion
---------------

Route insertion is specified in :doc:`route_insertion`. What it does to the
table, as seen through the registers, is fixed by the reference model:

* A key already present, in a way or in the stash, is rewritten in place
  (updated) or cleared (deleted). A delete of an absent key reports absent and
  changes nothing.
* A new key takes the lowest-numbered way whose candidate slot is free.
* With no free candidate, the path is found by a fixed-order walk. The first
  entry displaced is the key's candidate in way 0. For each displaced entry in
  way ``w``, one access reads its four candidates. If one of its candidates in
  ways ``w + 1``, ``w + 2``, ``w + 3`` (modulo 4, in that order) is free, the
  first such is the free end of the path. Otherwise the next entry displaced
  is its candidate in the first of those ways whose candidate slot is not
  already on the path. The walk gives up after ``MAX_KICKS`` (8) displaced
  entries, or when all three candidate slots are on the path.
* A path is executed from its free end back to the new key, so every entry is
  written to its new slot before its old slot is overwritten. ROUTE_RESULT
  reports the entries moved (0 to 8).
* A key that finds no path goes to the lowest free stash entry, and nothing is
  moved. With the stash full, the command reports table and stash full and
  changes nothing.

VL buffer manager and credits
-----------------------------

Each port owns 64 cells of 256 bytes (eight words) in its two 256x256 SRAMs.
Bank ``h`` holds cells ``32h`` to ``32h + 31``. The buffer channel alternates
read and write cycles, starting with a read in the top's first cycle after
reset, so one write and one read every two cycles never meet. The partitions
leave reset two cycles after the top, so their first cycle is a read cycle
as well. Cell links, the free map (one bit a cell), per-cell arrival VL and
per-VL counts are flops.

A packet of ``n`` words is charged ``ceil(n / 8)`` cells on its arrival VL,
the VL in its LRH as received. Reserves, counts and ``credit_vl`` use the
arrival VL. The mapped VL appears only in the rewritten header and in the
egress descriptor. When the packet's first word leaves the delay FIFO the
manager checks that its cells fit, using the same account as the link
partner: with ``used[v]`` the cells in use on VL ``v`` and ``R[v]`` its
reserve, the cells available to VL ``v`` are
``max(0, R[v] - used[v]) + max(0, 64 - sum(R) - sum over u of max(0, used[u] - R[u]))``,
and never more than the free cells. If they do not fit, the packet is dropped
as no_buffer. Otherwise its cells are taken one at a time as its words are
written, each time the lowest-numbered free cell. Cell numbers therefore
depend on the order of earlier frees, and your testbench should follow the
links rather than predict them.

A descriptor is sent after the packet's last word is stored and its VCRC has
passed, in arrival order. Descriptors wait while the descriptor port's ready
latency of two cycles holds them back (see :doc:`interface`), and an accepted
packet is never dropped for want of descriptor space.

One credit is one cell. Credit is returned once for every packet, on its
arrival VL:

.. list-table::
   :header-rows: 1

   * - Packet
     - Credit returned
   * - stored, then read by the egress
     - one credit as each cell is freed by a read with ``eg{p}_rd_free``
   * - took cells, then dropped (vcrc, or a start before its last word)
     - at the drop, one credit as each cell that it took is freed, and the
       credit of the cells that it was charged but had not yet taken
   * - dropped before taking cells (header, vcrc, hop_limit, no_room,
       route_miss, no_buffer)
     - ``ceil(n / 8)`` credits, with ``n`` from PktLen, or the words received
       up to the next start (at most 136) when PktLen is out of range
   * - arrival VL 8 to 14
     - none, because the sender holds no credit for it
   * - arrived while ``credit{p}_init`` is 1
     - none, because the partner restarts its counts

Credits wait in per-VL counters and leave at most one per cycle. Their order
is free. A cell freed by a read can be taken again only after that read has
reached its SRAM, so a cell being freed is always read before it is written
again. A free on a cell that is already free changes nothing and
returns no credit.

Restart and credit_init
~~~~~~~~~~~~~~~~~~~~~~~

``credit{p}_init`` is 1 while port ``p``'s manager is in reset or restarting,
and ``credit{p}_valid`` is 0 while it is 1. The manager restarts after
``rst_n``, after ``rx{p}_rst_n`` and after a realignment of port ``p``, and
``credit{p}_init`` falls only when all of the following hold:

* the route table's clear sweep after ``rst_n`` has ended (256 cycles),
* the port has drained: its delay FIFO and packet queue are empty, all 64
  cells are free and no descriptor is waiting,
* the lanes are aligned again, with a marker seen at the head of every lane.

The last condition is needed because the reader discards every word that
arrives while it hunts for markers. A packet sent in that time would never
return its credit. The top also holds every ``credit{p}_init`` at 1 and
blocks ``credit{p}_valid`` until the sweep has ended.

After ``rx{p}_rst_n``, ``credit{p}_init`` rises on the fifth core_clk edge
after the assertion, or on the sixth when the assertion meets an edge,
because the core side takes the reset through its three-stage synchronizer
and then through the manager's register and the output register. After a
realignment of port ``p`` it rises one core cycle after the flush.
The packet being received is dropped. Complete packets already in the delay
FIFO finish as usual, and stored packets stay readable. A packet that starts
while ``credit{p}_init`` is 1 issues no lookup, is dropped and returns no
credit. It counts as no_buffer unless rank 1 to 4 of the drop priority
applies. Draining needs the egress to read out and free every stored packet.

When ``credit{p}_init`` falls, the manager takes ``VL_RESERVE``, clears its
counts and pending credits, and starts from an empty buffer. The partner
restarts from the same reserves and a shared pool of ``64 - sum(VL_RESERVE)``
cells. The sum must be 64 or less. A larger sum leaves no shared pool, and
packets then fit only while free cells remain.

Egress
------

The egress crossbar reads a stored word by cell and word number. Read data
comes in request order, with the cell's link beside it, and a read with
``eg{p}_rd_free`` returns the stored word and frees the cell after it. A read
of a free cell returns undefined data and changes nothing. All ``eg{p}_*``
signals are registered in the channel of the port's SRAM pair. Every input
goes straight to a plain flop beside the pins, with no logic, reset or enable
ahead of its D pin, and every output comes straight from a flop. With the
core clock's insertion, logic ahead of the first register left no window for
both setup at SS and hold at FF. Behind the pins each valid/ready pair passes
a pin-side buffer and a two-entry skid buffer beside the partition, because
the partition's end of the pair arrives late and the skid buffer can take it
from close by.

The descriptor pin buffer captures ``eg{p}_desc_ready`` and sends a
descriptor only on the captured value, which gives the descriptor port its
ready latency of two cycles. It holds two descriptors besides the output
register, so that a descriptor can leave in every cycle while ready stays 1.

The read pin buffer captures ``eg{p}_rd_valid`` and the request fields in
every cycle, together with the ready that was driven in that cycle, and
counts a captured request only if that ready was 1. It holds three requests,
because its registered ready must leave room for the request already in the
capture flops as well as for one taken under the new ready. The capture adds
one cycle to the read latency.

The partition takes at most one read every two cycles. Its ready falls for
one cycle after each read that it takes, and the channel's buffers hold
requests that come sooner. Count for each request the cycle in which it was
taken at the pins, or two cycles after the count of the request before it if
that is later. ``eg{p}_rdata_valid`` rises ``EGRESS_READ_LATENCY`` (9) cycles
after that count, in request order. Requests taken at least two cycles apart
therefore return 9 cycles after they are taken. From E4 after ``rst_n`` is
released (see the reset table), ``eg{p}_rd_ready`` is 0 in a cycle k only if
the count of the last request taken before cycle k is k+2 or later.

Configuration and counters
--------------------------

The AXI4-Lite slave and the configuration registers run on cfg_clk at the
east end of the top. Every setting is registered into core_clk beside the
slave and passes three further core_clk stages to the partitions. The
``PORT_LID`` table is a core_clk register file beside the lookup compare
stage. Each port's eight events are counted in 32-bit core_clk counters that
wrap, and ``rst_n`` clears them. A counter read returns its value at one core
cycle inside the read transfer, so an event in that cycle may or may not be
included.

The slave takes one write and one read at a time. Writes honour ``wstrb``
byte by byte. A write to a read-only register answers SLVERR and changes
nothing. A read of ``ROUTE_CMD`` returns 0. A ``ROUTE_CMD`` write starts a
command only with a value of 1 or 2 in the bytes that ``wstrb`` writes,
unwritten bytes counting as 0, and any other value answers SLVERR. The
command copies ``ROUTE_KEY_LO``, ``ROUTE_KEY_HI`` and ``ROUTE_DATA`` when it
starts, so you can write the next key while it runs.

Meeting requests
----------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - two heads on one bank in one cycle
     - the older head issues, and the younger waits or, when its prefix is
       equal, shares the result in the next cycle
   * - two queued lookups of one port
     - only the head can issue or share, and results return in request order
   * - the insertion and a lookup on one bank, or with no free slot
     - the lookup goes first, except in the reserved cycle
   * - egress read requests in consecutive cycles
     - taken one every two cycles after the channel's buffers fill, data in
       request order
   * - a lookup and an insertion access on one entry
     - see :doc:`route_insertion`; a lookup never misses a key that is
       present before and after the command
   * - INSERT of a key already present
     - updated in place, outcome 2
   * - DELETE of an absent key
     - outcome 4, nothing changes
   * - INSERT with no free candidate, no path and a full stash
     - outcome 5, nothing changes
   * - a packet whose cells do not fit
     - dropped as no_buffer, credit returned
   * - reads of a cell before and after the read that frees it
     - reads taken before the freeing read return the stored word, in order,
       and later reads return undefined data
   * - an AXI read and write of one register accepted in one cfg cycle
     - the read returns the value before the write
   * - a ``ROUTE_CMD`` write while a command is busy
     - SLVERR, the write changes nothing
   * - an event in the cycle that its counter is read
     - order free
   * - a freed credit and a dropped packet's credit in one cycle
     - both are returned, order free

Resets
------

Each reset is asserted asynchronously and released synchronously in the
domain that it clears. The exception is the core side of ``rx{p}_rst_n``,
which is entered through a three-stage data synchronizer on core_clk, so it
is asserted as well as released on a core_clk edge:

.. list-table::
   :header-rows: 1

   * - Reset
     - Release path
   * - ``rst_n``
     - two-stage reset synchronizer on core_clk, then one distribution
       register for the top and two in series for each partition, and one
       more register at each partition's pin
   * - ``cfg_rst_n``
     - three-stage reset synchronizer on cfg_clk (``u_cfg_reset``), whose
       input is ``cfg_rst_n && rst_n``
   * - ``rx{p}_rst_n``
     - three-stage reset synchronizer on ``rx_clk{p}`` for the writer, and a
       three-stage data synchronizer on core_clk for the core side of port
       ``p``

No interface accepts a transfer while the logic behind it is in reset:
``eg{p}_rd_ready`` and every AXI ready are 0, ``eg{p}_desc_valid``,
``eg{p}_rdata_valid`` and ``credit{p}_valid`` are 0, ``credit{p}_init`` is 1,
and lane words are discarded. Every AXI ready and valid output is gated with
the output of ``u_cfg_reset``, which either reset clears at once, so these
outputs are 0 from the assertion of ``rst_n`` or ``cfg_rst_n`` until the
interface leaves reset, even while cfg_clk is held. ``axi_bresp`` and
``axi_rresp`` are reset to OKAY from the first cfg_clk edge of the interface
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does alone
     - Minimum length
   * - ``rst_n``
     - clears the core side of every port, the lookup and insertion pipelines,
       the stash, the buffer managers, the counters, the configuration
       registers and the AXI4-Lite handshake; flushes every deskew FIFO;
       holds cfg_clk low; then sweeps the route table clear
     - 4 core_clk cycles
   * - ``cfg_rst_n``
     - clears the AXI4-Lite handshake and drops the transfer in flight; a
       write whose address and data were both taken still takes effect, and a
       route command keeps running; the configuration and the table are kept
     - 2 cfg_clk cycles
   * - ``rx{p}_rst_n``
     - clears port ``p``'s write pointer; the core side of port ``p`` flushes
       its FIFOs, drops the packet being received and restarts its credit;
       other ports are untouched
     - 2 rx_clk{p} cycles with rx_clk{p} running

The lengths are derived as follows.

* ``rst_n``: the synchronizer clears on assertion. The top enters reset at the
  next core edge and the partitions three edges after the assertion. After
  release the top stays in reset for three core edges and the partitions for
  five. The deskew flush loads each read pointer from the synchronized write
  pointer in every cycle of the reset. That synchronizer is not reset, because
  a reset value would not be the pointer, and it carries the current pointer
  within three cycles (review finding R5). rx_clk need not run, because a
  still pointer is carried as well. Every other core flop, the eight-cycle
  lookup pipeline and the egress and credit handshakes clear on one core edge.
  The cfg_clk registers are reset after release, over the cfg_clk edges from
  E4 to E10, so they add nothing. Because the release alone gives these lengths,
  four cycles are more than the logic needs, and they are the length that the
  testbench applies. The clear sweep (256 cycles, all 16 banks in parallel)
  runs after release.
* ``cfg_rst_n``: the synchronizer and the AXI handshake outputs clear at
  once. The handshake flops clear on one cfg_clk edge, and the synchronizer
  holds them for three more after release. Two cycles make sure that the
  assertion meets a cfg_clk edge.
* ``rx{p}_rst_n``: the write pointer returns to its first code on the first
  rx_clk edge of the reset. The core side's synchronizer has as many stages
  as the pointer synchronizer, so the core side is flushing by the time it
  sees that code. It sees a pulse of two rx_clk cycles (four core cycles) and
  releases three core cycles after the pin, by which time it carries the new
  pointer.

State after release
~~~~~~~~~~~~~~~~~~~

Count the clock edges of the released domain from the first rising edge at
which the reset pin is high (E1).

.. list-table::
   :header-rows: 1

   * - Reset
     - First cycles after release
   * - ``rst_n``
     - The top leaves reset after E3, and the partitions after E5. The
       top's first cycle, from E3 to E4, is a read cycle of every buffer
       channel, and so is the partitions' first cycle, from E5. From E4
       ``eg{p}_rd_ready`` is 1 and the clear sweep runs, and a read taken
       then reaches its partition only after the partition has left reset.
       After E5 every deskew reader hunts for markers. cfg_clk first rises at
       E4. The interface synchronizer is released over the cfg_clk edges at
       E4, E6 and E8, and the slave's handshake and configuration
       registers, which take the settings reset through a cfg_clk register,
       are reset over the edges at E6, E8 and E10. The AXI readies rise at
       E12, so the first transfer is taken at E14. ``STATUS`` bit 0 rises when the sweep ends, 256 cycles after E4. Every
       ``credit{p}_init`` stays 1 until then and until its port is aligned.
       The table is empty, every counter is 0, ``SL2VL`` is 0, ``VL_RESERVE``
       is 2 and every cell is free.
   * - ``cfg_rst_n``
     - The AXI readies rise at the fourth cfg_clk edge after release.
       Nothing else changes.
   * - ``rx{p}_rst_n``
     - The writer stores lane words from the fourth rx_clk{p} edge. The core
       side of port ``p`` leaves its flush after the third core_clk edge and
       its reader hunts for markers. ``credit{p}_init`` stays 1 until port
       ``p`` has drained and is aligned again.

Your testbench should wait for the handshakes rather than count these cycles.

Verification
------------

The self-checking testbench (``tb/``) is written from this specification and
checks every port against the reference model's rules. It follows cell links
and never predicts cell numbers. Its runs are selected with ``+test=NAME``:

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
   * - ``workload``
     - 128-byte packets back to back on all eight ports with the egress
       always ready. It prints ``FIGURE line_rate_pct``, the lowest port's
       packet words returned on ``eg{p}_rdata`` in the measurement window
       over that port's lane word slots without a marker in the same window.
       Sign-off holds it to 99.9 or more, the window's edges taking the rest,
       and the current RTL gives 99.96. The run fails if any packet offered
       is not delivered.
   * - ``one_prefix``
     - every port sends to one prefix while route commands run
   * - ``collide``
     - lookups from four and then eight ports that meet in one bank
   * - ``skew``
     - ``DESKEW_DEPTH`` (8) words of lane skew, then 16 on one lane, with
       the realignment counted
   * - ``ppm``
     - every rx clock 100 ppm fast over several marker periods. All resets
       are then applied again with markers every ``DESKEW_ENTRIES + 1``
       words (13), so that they reach every deskew entry, and every lane clock swings between +100
       and -100 ppm across a core_clk edge. No port may realign in either
       part
   * - ``keys``
     - route commands, the Murphi counterexamples, a full stash, an update
       of a stashed key and a displacement walk of five moves that steps
       over a slot already on its path, with lookups running
   * - ``credit``
     - dropped packets only, non-identity SL-to-VL maps, full buffers, rst_n
       with full buffers, egress stalls that meet descriptors already in
       flight, packets on VL 15, bad VCRC with hop limit 0, packets with
       PktLen out of range, and test_mode held with scan_clk high while the
       lanes are idle
   * - ``reset_core``, ``reset_rx``, ``reset_cfg``
     - each reset alone, at its minimum length and in mid-traffic, then
       traffic or register accesses as soon as the interfaces are ready;
       after the lane reset, packets while credit_init is still 1, then a
       fixed set of such packets, each of which must add exactly one to the
       COUNT of the event that the drop priority gives (no_buffer for a good
       packet or a missing route); every read-write register read back and
       written byte by byte
   * - ``reset_core``, second part
     - all resets applied again with ``DESKEW_DEPTH`` words of lane skew,
       then ``rst_n`` alone at three write pointer positions. ``credit{p}_init`` must stay
       1 until a marker has passed, and every port must then align without
       a realignment and carry traffic again
   * - ``reset_all +seed=7``
     - all resets together from a random register state (simulator seed
       23), after which every ``PORT_LID`` entry must read 0
   * - ``small_packets``
     - 66-byte packets back to back to one way-0 bank, a fifth of them cut
       short, with room drops
   * - ``reset_core``, then ``lid_reset``
     - a write of ``PORT_LID[12]``, ``SL2VL``, ``VL_RESERVE``,
       ``ROUTE_KEY_LO`` or ``ROUTE_DATA`` taken one or two core cycles before
       ``rst_n``. Each must read its reset value after the release, and a
       packet routed to router port 12 must leave with SLID 0
   * - ``ppm``, then ``skew_ppm``
     - idle lanes with exactly ``DESKEW_DEPTH`` words of skew and markers
       every 4,096 words, every rx clock 100 ppm fast and core_clk 100 ppm
       slow. No port may realign in 16,384 core cycles after alignment
   * - ``credit``, then ``lver``
     - packets with LVer 1 to 15 on every port, alone and with hop limit,
       VCRC and route faults. Each must drop by the priority above and
       return its credit, and the good packets between them must pass

Every run checks the egress pins on each falling edge of core_clk. It takes a
descriptor in every cycle in which ``eg{p}_desc_valid`` is 1 and fails if
``eg{p}_desc_ready`` was not 1 two cycles before. Read data must come
``EGRESS_READ_LATENCY`` cycles after the request's count, and
``eg{p}_rd_ready`` may be 0 from E4 after ``rst_n`` only as the Egress
section allows.

The one-bit pointer step is proved for every depth from 4 to 20 by
``tests/formal/run_gray_step.sh`` (``make formal``), and the two Murphi models
of route insertion are run by ``make model`` (``model/murphi/run.sh``).

Scan chains
-----------

The top has 32 chains. Chain ``c`` enters at ``scan_in[c]``, passes through
chain ``c % 4`` of partition ``c / 4`` and then through a share of the top's
own flops to ``scan_out[c]``. The chains are balanced, and their lengths are
set at scan insertion. Shift mode runs on ``scan_clk`` at 5 ns.
