Top, core_clk distribution from its segment budget
==================================================

The sign-off clock script read core_clk at up to 726.4 ps at SS with 136.7 ps
of skew across both levels (layouts of ``6ad086d`` and ``4854dd0``), against
650 and 120 ps. These trials took the top from a fresh placement at
``2057444`` through the tree stage only, once with the hook as it stood (t0)
and four times with a changed hook, one at a time on four threads. Each was
read with a script of the session, not committed, on the stage's database
with placement parasitics: the rising arrival at every partition clock pin,
register clock pin and SRAM clock pin at SS, FF and TT, and the stage-by-stage
path to the partition pins, to the earliest and latest top registers and to
the latest SRAM. Partition registers are the pin arrival plus 166 to 201 ps
at SS and 104 to 130 ps at FF, read from the partition's own views.

Cause
-----

The path to the partition pins was not wasteful for its length. The trunk's
stages cost about 0.4 ps/um and the four-level H-tree 188 ps for the 434 um
from the stage ahead of the tap to the farthest pin, so the pins came at
538 ps. The top's registers came later still, at up to 783.3 ps, behind six
tree levels and a clock gate, and the SRAMs at up to 756.2 ps through
``BUFx3`` buffers placed across the macro from their pins::

   seg:   core_trunk_7              BUFx16f_ASAP7_75t_SL   out  349.5 slew 24.9
   seg:   partition_tree_west_1     BUFx16f_ASAP7_75t_SL   out  526.7 slew 25.0
   seg:   sram_clock_17             BUFx3_ASAP7_75t_SL     out  690.6 slew 144.3
   seg: worst clock pin slew 199.4 at u_route_w3_b0.u_ram/clk

The buffers of the route SRAMs stood 86 to 90 um from the clock pins, at the
far edge of the macro, because the hook placed each on the side of its
parent.

Trials
------

- t1: trunk buffers at equal steps of at most 120 um (seven instead of
  eight), the drop in three levels, ``BUFx12f`` SRAM buffers, ``BUFx4f`` port
  balance cells, and the tree builder held to ``BUFx12f`` and ``BUFx8``. The
  pins came as before, the top's registers no earlier (690.4 to 783.3 ps) and
  the SRAMs later (up to 784.8 ps). The buffer list left a tree level at
  95 ps of slew and put 72 balance cells in front of port registers.
- t2: the trunk to the centre of the row, its last buffer as the drop's root,
  and four taps, one under each leaf, for the top's registers in quarters.
  The quarters held 1,068, 4,015, 6,418 and 1,353 sinks, the tree below each
  tap was as deep as the single tree, and the latest SRAM came at 820.4 ps.
  Its first run stopped in ``reset_lines.tcl``, which reuses a variable name
  that the hook had made an array.
- t3 (committed): t1 without the buffer list, with one round of SRAM lifting
  and each SRAM buffer placed beyond the macro edge that holds the clock pin.
  A first start of it was stopped by hand to add that placement. The
  committed hook differs from the one run by the removal of one unused line
  and by two comments.
- t4: t3 with trunk steps of at most 150 um (six buffers, 126 um apart). The
  steps took 45 to 48 ps, but the stage ahead of the tap took 90 ps, so the
  partition pins came at 545.1 to 547.2 ps and the latest register at
  766.5 ps, 8 ps later than in t3. cfg_clk reached 810.2 ps, and the
  divider's clock pin 167.6 ps of slew at SS. The spacing went back to
  120 um.

Results
-------

Flow estimate after the tree stage, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - t0 SS
     - t0 FF
     - t3 SS
     - t3 FF
   * - mux output
     - 85.6
     - 46.6
     - 85.6
     - 46.6
   * - stage ahead of the tap
     - 349.5
     - 243.2
     - 341.2
     - 241.3
   * - tap
     - 392.7
     - 276.5
     - 390.3
     - 280.0
   * - partition pins
     - 537.4 to 539.9
     - 384.8 to 387.2
     - 537.5 to 539.6
     - 394.4 to 396.4
   * - partition registers
     - 703.4 to 740.9
     - 488.8 to 517.2
     - 703.5 to 740.6
     - 498.4 to 526.4
   * - top's registers
     - 706.0 to 783.3
     - 484.7 to 564.7
     - 705.6 to 758.9
     - 488.3 to 553.8
   * - SRAM clock pins
     - 681.8 to 756.2
     - 465.3 to 550.3
     - 673.8 to 725.0
     - 469.5 to 519.1
   * - spread, both levels
     - 101.5
     - 99.4
     - 85.0
     - 84.3
   * - cfg_clk registers
     - 770.6 to 796.8
     - 475.0 to 494.3
     - 771.3 to 797.4
     - 479.5 to 499.0
   * - worst clock pin slew, TT
     - 184.1 (SRAM)
     -
     - 113.1 (divider)
     -
   * - clock pins over 60 ps, TT
     - 590
     -
     - 572
     -

The tree stage's own timing report (SS, after repair) and the hold buffers
that its repair inserted:

.. list-table::
   :header-rows: 1

   * - Trial
     - func WNS / TNS
     - func hold
     - shift WNS
     - shift hold
     - hold buffers
   * - t0
     - -32.7 / -128.4 ps
     - -114.8 ps
     - 125.6 ps
     - -130.7 ps
     - 16,016
   * - t1
     - -31.9 / -438.6 ps
     - -127.4 ps
     - 130.6 ps
     - -139.5 ps
     - 23,355
   * - t2
     - -40.3 / -1,740.7 ps
     - -88.0 ps
     - 131.1 ps
     - -99.1 ps
     - 13,132
   * - t3
     - -17.6 / -17.6 ps
     - -104.4 ps
     - 121.5 ps
     - -118.1 ps
     - 15,378
   * - t4
     - -37.1 / -282.1 ps
     - -99.3 ps
     - 119.1 ps
     - -113.4 ps
     - 15,375

For comparison, the tree stage's report in the main build, on a placement of
its own, read func WNS -27.6 ps, TNS -428.5 ps and hold -96.9 ps, and shift
hold -99.2 ps.

t3 takes 24 ps off the latest sink and 16 ps off the spread, and clears the
SRAM slew, but core_clk still misses its cap by 109 ps in this estimate, and
cfg_clk its own by 32 ps. The partition pins did not move. Their path is
bound by the 975 um of wire from the corner to ``u_port7``.

Not checked
-----------

No trial was routed or extracted, so no figure here is a sign-off figure.
``make ingress_cluster.clocks CHECK_STAGE=4_cts`` stopped at once because
the top's settings give no per-corner library lists, and nothing was read::

   [ERROR STA-3485] -period '640' is out of range. No library is read: read_liberty comes first.

Wider trunk wires, a longer divider lead, the mux in SLVT and the balance
between gated and free branches of the top's tree were not tried.
The divider's clock pin, on a trunk net, reached 113.1 ps of slew at TT in
the estimate of t3. Its figure in t0 was not read.
