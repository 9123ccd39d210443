Top, registered egress pins, reset lines and the timing ECO
===========================================================

The layout of ``536ac90`` missed on the egress inputs in both directions
(record "Top, egress inputs timed late in the flow"): each input passed the
pin-side skid buffer's head mux and spare enable before its first register.
This series of top runs took in the changes that followed, one at a time,
on the partition built at ``c07b33a``.

Changes
-------

* Every ``eg{p}_*`` input goes straight to a plain flop at the pins, with a
  three-entry read buffer and a descriptor ready latency of two cycles (review
  row F14), and the flow times the egress inputs at their 320 ps budget as
  sign-off does.
* ``rst_n`` and ``cfg_rst_n`` reach the reset synchronizers at the centre of
  the band through lines of ``BUFx12f`` buffers, and the partition-side skid
  buffers stand in a strip under each partition.
* The cfg_clk divider drives the mux through an inverter of its own, beside
  the mux, with repair kept off those nets. Slew repair had put three buffers
  there after global routing, and placement repair six with a delay cell.
* The clock plan of record "Top, core_clk distribution from its segment
  budget" (three-level drop, even trunk, SRAM buffers at their pins).
* Repair is kept off the scan line to the cfg_clk mux. In func it carries a
  constant, and slew repair had put five buffers on it.
* A timing ECO stage after routing extracts the layout with the kit's rules
  and trims or adds hold padding at the 96 egress capture registers against
  both corners.

Runs
----

Figures at SS unless marked; "flow" is the route stage's estimate on
global-route parasitics, "extracted" the ECO stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Flow setup
     - Flow shift hold
     - Sign-off
   * - top_s4a
     - ``a897548``
     - -83.5 ps (TNS -18,189)
     - -131.8 ps
     - not run; cfg_clk registers up to 994.9 ps
   * - top_s4b
     - ``5daa3d4``
     - -97.3 ps
     - -72.2 ps
     - not run; divider and inverter 295 ps
   * - top_s4d
     - ``1288fce``
     - -46.0 ps (TNS -5,243)
     - -239.1 ps
     - slack group: setup -42.8 ps on 125 endpoints, hold -6.0 ps at FF on
       13, shift hold -218.0 ps at SS on 695 (AXI inputs into cfg_clk
       registers); no recovery miss
   * - top_s4e, top_s4f
     - ``b6a97e9``, ``1b47757``
     - -79.9 ps (TNS -24,508)
     - -13.4 ps
     - not run; extracted -76.4 ps on 905 endpoints
   * - top_s4g
     - ``569b8a8``
     - -43.9 ps (TNS -5,658)
     - -13.8 ps
     - extracted before the ECO: -37.8 ps on 245 endpoints, hold -3.2 ps;
       whole sign-off in record "Top, whole sign-off on the registered egress
       pins"

Port balance against the tree's mean instead of the port registers' own
mean (``b6a97e9``) added one delay cell, and the route stage's repair then
ended 34 ps worse; it was taken back at ``569b8a8``. Holding the trunk and
drop nets out of repair changed nothing (``top_s4f`` equals ``top_s4e``).

The egress input window
-----------------------

The ECO stage logs each capture register whose padding it cannot change. On
``top_s4g`` most of the 96 have none to give: setup misses by 2 to 63 ps at SS
while hold keeps only 1 to 16 ps at FF, and one pad takes 24 to 41 ps at SS
and 11 to 17 ps at FF. One path read on the extraction of ``top_s4d`` shows
the cause (``eg0_rd_word[0]`` into ``u_channel0.u_read_pin_skid``):

.. code-block:: text

   setup, SS   reference register clock 631.8 ps, capture clock 530.0 ps
               data 212 ps (port buffer and five pads), slack -32.7 ps
   hold, FF    reference register clock 369.0 ps, capture clock 434.7 ps
               hold time 8.3 ps, slack +5.3 ps

The capture register is clocked 42 ps before the tree's mean register at SS
and 26 ps after it at FF, before derates, since its branch to the foot of the
SRAM channel is mostly wire and the mean register's mostly cells. With the 5%
derates on both clock paths, which share no credited common path with the
reference pin, that swing takes the window. Three approaches have now missed
here: a flow budget 100 ps late (``536ac90``), the registered pins (this
series), and the ECO's pad trimming. A branch to the channel whose delay is
in cells rather than wire, so that it scales with the mean register's across
corners, is the cause to fix next.

Not checked on these runs: flat timing and the own clock scripts, except on
the layout of ``top_s4g``.
