Design review
=============

The plan was reviewed before design work from the requirements and the plan
alone. A second review later worked further cases through the plan. Every
finding below held, and the plan and this specification carry its fix. The
last column names the testbench run (``+test=NAME``) or the sign-off report
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Eight ports send 128-byte packets to one subnet. Equal prefixes read
       the same banks, so lookups cannot pair, and the reserved insertion slot
       leaves a backlog that grows until each port falls to about 94% of line
       rate.
     - serious
     - Eligible lookups with the prefix of one being issued share its reads
       and result. Issue is age-ordered.
     - run ``test=one_prefix`` with inserts running, ``line_rate_pct`` 99.5
       or more
   * - R2
     - VCRC sits in the last word and must be regenerated over a header that
       is known only after the lookup, while about eleven more words arrive.
     - serious
     - A per-port delay FIFO holds the stream until the packet's result
       returns. Rewrite and VCRC regeneration happen at its output.
     - run ``test=collide``, every rewritten header and VCRC checked
   * - R3
     - Gray pointers counting modulo 36 change three bits at the wrap, so the
       reader could take stale or unwritten entries.
     - serious
     - Pointers step through consecutive codes from the middle of a 6-bit
       reflected Gray code, so the wrap changes one bit at every depth.
     - model self-test for depths 4 to 20, and an RTL assertion in every run
   * - R4
     - The crossing holds two or three words, so 18 entries tolerated less
       than the 23 ns tied to depth 18, and a writer honouring a full flag
       would refuse words at depth 4.
     - serious
     - ``DESKEW_DEPTH`` counts skew words, each FIFO has three more entries,
       the writer never refuses a word and the reader realigns on overflow.
     - run ``test=skew`` at 18 words (no loss) and beyond (realignment
       counted)
   * - R5
     - rst_n alone cleared the read pointers while rx_clk kept writing, so
       the reader replayed old words or lost its skew margin.
     - serious
     - Under rst_n each read pointer loads the synchronized write pointer.
       The minimum rst_n length covers that synchronizer.
     - run ``test=reset_core``, in mid-traffic and from a random start
   * - R6
     - INSERT of a key already present placed a second copy, so lookups
       could return the old route and DELETE left a copy live.
     - serious
     - Every command reads the four candidates and the stash first, and
       rewrites or clears a present key in place.
     - run ``test=keys``; the message-level model checks that a key is held
       once
   * - R7
     - rst_n freed every cell without returning credit, so the partner lost
       buffer with each reset and stalled.
     - serious
     - ``credit{p}_init`` restarts the partner's counts from the reserves and
       the shared pool.
     - runs ``test=reset_core`` and ``test=credit``
   * - R8
     - A lane 100 ppm fast gains a word every 10,000 words and overflows an
       18-deep FIFO in about 180 us.
     - serious
     - Markers are dropped in idle pop cycles. The specification derives the
       largest marker spacing (10,001 words) and fixes 4,096.
     - run ``test=ppm`` over several marker periods
   * - R9
     - Outlines sized at exactly 68% and 62% of synthesized area would end
       at 82 to 95% after scan and buffering.
     - serious
     - First outlines include the expected growth and are reset from the
       first routed layout.
     - floorplan check on every placed and routed layout
   * - R10
     - Settings launched at the east end missed single-cycle paths of about
       775 um to the partitions, and the LID table stage failed too.
     - serious
     - The LID table sits beside the compare stage. Settings are registered
       into core_clk beside the slave and pass two core stages.
     - placed timing at SS of the cfg-to-core and lookup paths
   * - R11
     - Egress outputs from partition registers about 216 um above the pins
       missed the 320 ps budget.
     - moderate
     - Every ``eg{p}_*`` signal is registered in the SRAM pair's channel,
       with skid buffers on valid/ready.
     - egress port paths in sign-off timing
   * - R12
     - A capture tree shared with the FIFO flops failed hold and the 40 ps
       within-lane spread.
     - moderate
     - The capture flops get their own first branch, with clock minus data
       between -250 and 250 ps and within 20 ps inside a lane.
     - per-lane capture-budget report at SS and FF
   * - R13
     - The farthest core_clk sink is about 1,075 um from the corner, which
       leaves about 55 ps of the 650 ps cap.
     - moderate
     - The trunk is planned for that length with LVT buffers, and the cap is
       split 450 ps to a partition pin and 180 ps inside.
     - insertion and skew report across both levels at SS and FF
   * - S1
     - A port's younger lookup could issue before an older one that waits on
       a bank, so its packet took the other's route with a valid VCRC. Two
       queued lookups of one port with equal prefixes could return in one
       cycle.
     - serious
     - Only the oldest queued lookup of each port may issue or share a
       result, so results return in request order, one per cycle at most.
     - run ``test=collide``
   * - S2
     - Packets dropped before taking a cell never returned credit, and
       packets lost to an rx reset or realignment neither, so a VL stopped
       for good.
     - serious
     - Credit is returned for every packet dropped without cells. After an
       rx reset or realignment ``credit{p}_init`` rises and falls once the
       port has drained.
     - run ``test=credit``, and ``test=skew`` for the realignment
   * - S3
     - Cells charged to the mapped VL returned credit on a VL that the sender
       had not spent, stopping the arrival VL and overrunning the other.
     - serious
     - The arrival VL is carried with each packet and used for reserves,
       counts and ``credit_vl``. The mapped VL is used only in the header and
       the descriptor.
     - run ``test=credit`` with a non-identity SL-to-VL map
   * - S4
     - With eight ports sending short packets to prefixes that meet in one
       bank, the lookup backlog and the wait grew without bound and the
       12-word delay FIFO lost words in mid-packet.
     - serious
     - A packet whose port has ``LOOKUP_CREDITS`` lookups outstanding is
       dropped whole as no_room before its lookup and its credit returned.
       This bounds the wait at 34 cycles, and the delay FIFO has 24 entries.
     - run ``test=small_packets``
