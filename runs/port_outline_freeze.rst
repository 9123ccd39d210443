Partition, deskew crossing entry and the outline of RTL freeze
==============================================================

The partition's RTL took three repairs: a fourth crossing entry in each
deskew FIFO with the overflow threshold one higher (264 more flops at depth
8), the LVer check in the header parse, and the skid buffer's handshake
checks (simulation only). The partition SDC bounds the FIFO entries to one
core period instead of 1,280 ps.

Run ``port_s9a``: the flow built the partition at these changes with its
outline derived again from the synthesized area, as it was at every run
until then. Synthesis gave 33,879 cells and 6,956.1 um2, and the outline came
out 2.16 um taller. Sign-off's whole run (``-j 6 --record``) passed every
check but one::

   FAIL  goals
         die_area_um2 = 14285 (at most 14100)

Its slack passed with setup +18.1 ps and hold +12.0 ps. The outline of RTL
freeze (92.016 x 153.09 um, 14,086.7 um2) is the specification's goal, so the
partition keeps it now (``761ea44``), as the top keeps its own.

Run ``port_s9b``: the same RTL in the fixed outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``port_s9a``
     - ``port_s9b``
   * - die
     - 92.016 x 155.25 um, 14,285 um2
     - 92.016 x 153.09 um, 14,086.7 um2
   * - flow setup / hold after routing, SS
     - +8.1 / +32.2 ps
     - +13.7 / +32.9 ps
   * - router markers
     - 0
     - 0

The whole run of ``port_s9b`` is in the record of the release's sign-off
(``runs/signoff_release_1_3.rst``). A first whole run on it failed the design
check, because two new bench checks reached inside the design
(``fail bench/inside: 2 places``), and was stopped; the bench was changed and
the run made again.
