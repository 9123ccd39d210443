Ports and registers
===================

The ingress cluster (``ingress_cluster``) takes eight InfiniBand HDR ports from
their PCS and hands each stored packet to the egress crossbar. This page gives
what you see at its ports and registers, and at the ports of the port partition
(``ingress_port``), fully enough to verify the block from. Sizes come from the
package ``ingress_pkg``. Port numbers ``p`` run from 0 (west) to 7 (east).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``
     - in
     - 1.5625 GHz core clock (640 ps)
   * - ``rst_n``
     - in
     - core reset, active low, asserted asynchronously, released synchronously
       to ``core_clk`` inside the block
   * - ``cfg_rst_n``
     - in
     - AXI4-Lite interface reset, active low
   * - ``cfg_clk_out``
     - out
     - ``cfg_clk``, ``core_clk`` divided by two, driven from the cfg_clk tree
       at about the mean arrival of the slave's registers. Every ``axi_*``
       port is timed against it at this pin in functional mode.
   * - ``rx_clk{p}``
     - in
     - forwarded lane clock of port ``p``, 781.25 MHz +/-100 ppm, asynchronous
   * - ``rx{p}_rst_n``
     - in
     - lane reset of port ``p``, active low, asynchronous
   * - ``scan_clk``
     - in
     - 200 MHz shift clock
   * - ``test_mode``
     - in
     - 1 selects ``scan_clk`` on every clock root
   * - ``scan_en``
     - in
     - 1 shifts the scan chains
   * - ``scan_in[31:0]``, ``scan_out[31:0]``
     - in, out
     - scan chains; chain ``c`` passes through chain ``c % 4`` of partition
       ``c / 4``

Lanes
-----

Each port has four lanes. Lane ``l`` of port ``p`` is
``rx{p}_lane_data[64l+63:64l]`` with ``rx{p}_lane_start[l]`` and
``rx{p}_lane_marker[l]``. The PCS launches each lane word on the falling edge
of ``rx_clk{p}`` and the block captures it on the rising edge. Every rising
edge carries one lane word. The writer never refuses a word.

.. list-table::
   :header-rows: 1

   * - ``marker``
     - ``start``
     - Lane word
   * - 1
     - x
     - alignment marker; data ignored, never stored in the buffer
   * - 0
     - 1
     - first word of a packet
   * - 0
     - 0
     - next word of the packet in progress, or idle between packets

Markers are sent on all four lanes at the same position of each lane's
stream, at least once in every 4,096 lane words (``MARKER_INTERVAL``) and no
more often than once in every ``2 x DESKEW_DEPTH + 3`` lane words (19 at
depth 8). Closer markers can be paired on more than one offset: after a
reset or flush that ends between the lanes' copies of a marker, the port can
align a marker apart or hunt without end. A
packet starts on all four lanes in the same aligned word. After alignment the
block sees one 256-bit word made of the four lanes, lane 0 in bits 63:0.
Byte ``k`` of a word is bits ``8k+7:8k``, and byte 0 is the first byte of the
packet on the link. The header is that of the InfiniBand Architecture
Specification, Volume 1, chapter 7 (Link layer). Its fields are big-endian,
and LVer 0 is the only link version.

Packet format
-------------

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0
     - LRH: VL in bits 7:4, LVer in bits 3:0
   * - 1
     - LRH: SL in bits 7:4, LNH in bits 1:0 (3 means a GRH follows)
   * - 2, 3
     - LRH: DLID
   * - 4, 5
     - LRH: PktLen in bits 10:0 (4-byte words from byte 0 up to and
       including the ICRC)
   * - 6, 7
     - LRH: SLID
   * - 8 to 47
     - GRH; hop limit in byte 15, SGID in bytes 16 to 31, DGID in bytes 32
       to 47. The destination subnet prefix is bytes 32 to 39.
   * - 48 to 59
     - BTH
   * - 4 x PktLen, 4 x PktLen + 1
     - VCRC, least significant byte first

A packet holds ``4 x PktLen + 2`` bytes in ``ceil((4 x PktLen + 2) / 32)``
words. Words after its last word and before the next start are idle. VCRC is
CRC-16 with polynomial 0x100B, processed least significant bit first
(reflected input and output), preset to 0xFFFF and inverted at the end, over
bytes 0 to ``4 x PktLen - 1``. The reference model ``model/ingress_model.py``
computes it.

Header checks and rewrite
-------------------------

A packet is accepted when all of the following hold. Otherwise it is dropped
whole and one ``stat_event`` bit counts it. When several checks fail, the
specification gives which event counts.

.. list-table::
   :header-rows: 1

   * - Check
     - Drop counter (event)
   * - LVer is 0, LNH is 3, PktLen is 16 to 1087, VL is 0 to 7 or 15, and
       no start arrives before the packet's last word
     - header (3)
   * - received VCRC equals the computed VCRC
     - vcrc (1)
   * - hop limit on arrival is 2 or more
     - hop_limit (2)
   * - the route table holds the destination prefix
     - route_miss (4)
   * - a free cell exists for every word of the packet, and
       ``credit{p}_init`` was 0 when the packet started
     - no_buffer (5)
   * - the delay FIFO and lookup queue have room for the packet's worst wait,
       that is, the port has fewer than ``LOOKUP_CREDITS`` lookups outstanding
       at the packet's first word
     - no_room (6)

An accepted packet leaves with DLID set to the route's next-hop LID, SLID set
to the LID that register ``PORT_LID[port]`` gives for the route's egress port,
hop limit decreased by one, LRH VL set to ``SL2VL[p][SL]`` and VCRC computed
again over the rewritten bytes. Every other byte is unchanged, the reserved
LRH bits included. The buffer charges the packet's cells to its arrival VL
and returns credit on that VL. The egress descriptor carries the mapped VL.

Credit return
-------------

One credit is one cell of 256 bytes (eight words). A packet of ``n`` words
takes ``ceil(n / 8)`` cells. For a packet whose PktLen is outside 16 to 1087,
the partner charges the same ``ceil(n / 8)`` cells, ``n`` being the words up
to the next start, at most 136.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``credit{p}_init``
     - out
     - 1 while port ``p``'s buffer manager is in reset or restarting: after
       ``rst_n`` until the route table's clear sweep has ended, and after any
       reset or realignment until the port has drained and its lanes are
       aligned again. When it falls, the link partner restarts its counts:
       ``VL_RESERVE[v]`` cells for each VL ``v`` and
       ``64 - sum(VL_RESERVE)`` shared.
   * - ``credit{p}_valid``
     - out
     - one cell of credit returned in this cycle; never while ``init`` is 1
   * - ``credit{p}_vl[3:0]``
     - out
     - the VL (0 to 7 or 15) that the credit belongs to

Both sides count the cells in use on each VL (``used[v]``). A cell that
takes ``used[v]`` past ``VL_RESERVE[v]`` comes from the shared pool, and a
freed cell goes back to the shared pool while ``used[v]`` is above the
reserve. The partner sends a packet only when its cells fit. Credit is
returned for every freed cell and for every packet dropped before it took its
cells, on the packet's arrival VL.

Egress
------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``eg{p}_desc_valid``, ``eg{p}_desc_ready``
     - out, in
     - one descriptor per accepted packet, in arrival order, after its last
       word is stored and its VCRC has passed. The ready latency is two
       cycles. ``eg{p}_desc_valid`` is 1 in cycle k only if
       ``eg{p}_desc_ready`` was 1 in cycle k-2, and every cycle in which
       ``eg{p}_desc_valid`` is 1 transfers one descriptor, whatever
       ``eg{p}_desc_ready`` is in that cycle. Your crossbar must therefore
       take up to two descriptors after it lowers ready. With
       ``eg{p}_desc_ready`` held at 1, one descriptor can leave every cycle.
   * - ``eg{p}_desc_cell[5:0]``
     - out
     - first cell of the packet
   * - ``eg{p}_desc_words[7:0]``
     - out
     - words in the packet, 3 to 136
   * - ``eg{p}_desc_vl[3:0]``
     - out
     - mapped VL
   * - ``eg{p}_desc_port[4:0]``
     - out
     - egress router port from the route
   * - ``eg{p}_rd_valid``, ``eg{p}_rd_ready``
     - in, out
     - read request, taken in a cycle in which both are 1. A request that
       is not taken may be withdrawn or changed. The port reads at most one
       word every two cycles, and ``eg{p}_rd_ready`` falls only while taken
       requests wait, by the rule in the specification's Egress section
   * - ``eg{p}_rd_cell[5:0]``, ``eg{p}_rd_word[2:0]``
     - in
     - cell and word to read
   * - ``eg{p}_rd_free``
     - in
     - 1 frees the cell after this read and returns its credit
   * - ``eg{p}_rdata_valid``
     - out
     - read data valid, in request order, ``EGRESS_READ_LATENCY`` (9)
       cycles after the request is taken when requests are taken at least two
       cycles apart, and later by the cycles that a request waits for the
       requests before it
   * - ``eg{p}_rdata[255:0]``
     - out
     - the stored word
   * - ``eg{p}_rdata_link[5:0]``
     - out
     - the cell that follows the one read in its packet (undefined after the
       packet's last cell)

A read of a free cell, or of a cell after the read that freed it, returns
undefined data and changes nothing.

AXI4-Lite
---------

The slave has 12 address bits and 32 data bits, and takes one write and one
read at a time: ``axi_awvalid``, ``axi_awready``, ``axi_awaddr[11:0]``,
``axi_wvalid``, ``axi_wready``, ``axi_wdata[31:0]``, ``axi_wstrb[3:0]``,
``axi_bvalid``, ``axi_bready``, ``axi_bresp[1:0]``, ``axi_arvalid``,
``axi_arready``, ``axi_araddr[11:0]``, ``axi_rvalid``, ``axi_rready``,
``axi_rdata[31:0]``, ``axi_rresp[1:0]``. Address bits 1:0 are ignored. An
address that maps to no register answers SLVERR (2), and its write changes
nothing. While ``rst_n`` or ``cfg_rst_n`` holds the interface in reset, every
ready and valid is 0, as the specification's section on resets gives.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Description
   * - 0x000
     - ``ID``
     - RO
     - 0x49475231
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 table ready (the clear sweep after ``rst_n`` has ended), bit 1
       route command busy
   * - 0x010, 0x014
     - ``ROUTE_KEY_LO``, ``ROUTE_KEY_HI``
     - RW
     - prefix bits 31:0 and 63:32
   * - 0x018
     - ``ROUTE_DATA``
     - RW
     - bits 15:0 next-hop LID, bits 20:16 egress router port
   * - 0x01C
     - ``ROUTE_CMD``
     - WO
     - 1 inserts or updates the key, 2 deletes it; SLVERR while busy
   * - 0x020
     - ``ROUTE_RESULT``
     - RO
     - bit 0 busy; bits 3:1 outcome (1 inserted, 2 updated, 3 deleted,
       4 absent, 5 table and stash full); bits 7:4 moves made; bit 8 the
       command found or wrote the key in the stash
   * - 0x024
     - ``ROUTE_COUNT``
     - RO
     - bits 12:0 keys held, bits 20:16 of them in the stash
   * - 0x040 + 8p, 0x044 + 8p
     - ``SL2VL[p]``
     - RW
     - VL for SL 0 to 7 (4 bits each, SL 0 in bits 3:0), then SL 8 to 15;
       reset value 0
   * - 0x080, 0x084, 0x088
     - ``VL_RESERVE``
     - RW
     - reserved cells for VL 0 to 3, 4 to 7 and 15, 7 bits each in bytes 0
       to 3; reset value 2. A port takes the value that reaches it when its
       ``credit{p}_init`` falls, so write it only while the ports that use it
       hold their rx reset.
   * - 0x100 + 4i
     - ``PORT_LID[i]``
     - RW
     - LID of router port ``i`` (0 to 31), bits 15:0
   * - 0x200 + 32p + 4e
     - ``COUNT[p][e]``
     - RO
     - 32-bit count of event ``e`` of port ``p``, wrapping, cleared by
       ``rst_n``

Bits that the table does not list read 0 and ignore writes. Every register
without a stated reset value resets to 0.

.. list-table:: Events
   :header-rows: 1

   * - ``e``
     - Event
   * - 0
     - packet accepted (descriptor sent)
   * - 1
     - vcrc drop
   * - 2
     - hop_limit drop
   * - 3
     - header drop
   * - 4
     - route_miss drop
   * - 5
     - no_buffer drop
   * - 6
     - no_room drop
   * - 7
     - lane realignment, counted at every flush for overflow or misalignment,
       also while the reader hunts for markers

Partition ports
---------------

``ingress_port`` has the lane, credit and egress control ports above without
the port number (``rx_clk``, ``rx_rst_n``, ``rx_lane_*``, ``credit_*``,
``eg_desc_*``, ``eg_rd_*``), and these. The egress read data does not pass
through the partition. The partition's ``eg_rd_ready`` is 0 in the cycle after
each read that it takes.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``core_clk``, ``scan_en``, ``test_mode``
     - in
     - as at the top; ``core_clk`` is already muxed at the top, so it carries
       ``scan_clk`` in shift, and it is also the test clock of the
       partition's rx clock mux
   * - ``rst_n``
     - in
     - core reset, synchronous to ``core_clk``, from the second of the top's
       two distribution registers for the partition, and registered once more
       at the pin
   * - ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan chains
   * - ``lookup_req_valid``, ``lookup_req_prefix[63:0]``
     - out
     - one route lookup, driven from a register; at most ``LOOKUP_CREDITS``
       outstanding
   * - ``lookup_rsp_valid``, ``lookup_rsp_hit``, ``lookup_rsp_lid[15:0]``,
       ``lookup_rsp_slid[15:0]``, ``lookup_rsp_port[4:0]``
     - in
     - the result, in request order and at most one per cycle, into a
       register, eight cycles after the request register when the lookup
       waits for no bank; the wait is at most 34 cycles more
   * - ``buf_wr_valid``, ``buf_wr_addr[8:0]``, ``buf_wr_data[255:0]``
     - out
     - buffer write of cell ``addr[8:3]`` word ``addr[2:0]``, at most one
       every two cycles; ``addr[8]`` picks the bank
   * - ``buf_rd_valid``, ``buf_rd_addr[8:0]``, ``buf_rd_link[5:0]``
     - out
     - buffer read for the egress, at most one every two cycles, with the
       link that goes out beside its data
   * - ``cfg_sl2vl[63:0]``, ``cfg_vl_reserve[62:0]``
     - in
     - static settings (``SL2VL[p]`` and ``VL_RESERVE``, 7 bits a VL in the
       order VL0 to VL7, VL15)
   * - ``stat_event[7:0]``
     - out
     - one-cycle pulses of the events above
