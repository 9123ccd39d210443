# Salzgitter-IGR ingress cluster

The ingress cluster takes eight InfiniBand HDR ports (four 64-bit lanes each)
from their PCS, aligns each port's lanes, checks and rewrites every packet
header, looks up the next hop in a four-way cuckoo route table of 4,096
entries with a 16-entry stash, and stores the packet in that port's buffer
until the egress crossbar reads it. It runs on `core_clk` at 1.5625 GHz
(640 ps) on ASAP7. The port partition (`ingress_port`) is hardened once and
placed eight times in a row under the top level (`ingress_cluster`), which
holds the route lookup and insertion, the AXI4-Lite slave and all 32 SRAMs.

![Routed top level: the eight partitions in the north row, the route SRAMs in the middle band and the packet SRAMs along the south edge](runs/ingress_cluster_route.png)

**The design is not signed off.** The partition signs off: its whole run
(`signoff_ingress_port_pass`, layout of `2bef0f0`) ends in SIGNOFF PASS. The
top level is routed at full size and its last whole sign-off
(`signoff_ingress_cluster_whole`, layout of `6ad086d`) passes placement,
DRC, LVS, routing, power, IR drop, electrical, equivalence, coverage and
mutants, but setup misses by 143 ps at SS on the egress port inputs, a few
hold checks miss by up to 16 ps, and sign-off finds clock-pin slew over its
limit. The next layout (`536ac90`, slack group alone) trades that setup miss
for hold misses of up to 67 ps on the same egress inputs. The top's gate-
level runs, which failed in the whole run, pass since the partition's
assertions wait for the first reset (`top_gatesim_armed`). Every open item
stands in `signoff/pending` with its figure.

RTL freeze is declared at commit `29780d4`. From there an RTL change needs a
reason from a report, a review or a failing test. Since the freeze, only the
partition's assertions have changed: they wait for the first reset, since
the top's gate-level runs from random starts failed on them before the reset
reached the partition (sign-off run `top_t7`).

## Targets and results

Figures at SS (0.63 V, 100 C) unless marked. "Sign-off" figures come from the
`signoff` command on the routed layout with extracted parasitics; "flow"
figures are the flow's own estimates. Commits and runs are named in
`runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | Partition (`ingress_port`) | Top (`ingress_cluster`) |
|---|---|---|---|
| Period, core_clk | 640 ps | met: setup +26.4 ps, hold +11.4 ps over both modes and corners (sign-off, `signoff_ingress_port_pass`) | layout of `6ad086d`: setup -143.0 ps at SS on 1,151 egress port inputs, hold -2.0 ps at FF in func and -15.8 ps at SS in shift (sign-off, `signoff_ingress_cluster_whole`); layout of `536ac90`: setup -41.4 ps at SS on 112 endpoints, hold -58.6 ps at FF in func and -67.1 ps at SS in shift on the egress inputs, recovery -24.6 ps on `cfg_rst_n` (sign-off slack group, `top_route_egress_budget`): missed |
| Flat timing across both levels | setup and hold met | | func setup -122.4 ps at SS, func hold -1.8 ps at FF, shift hold -78.0 ps at SS and -128.9 ps at FF (same run): missed |
| Cells | about 37,000 / 32,000 of its own | 33,681 synthesized, 45,910 placed and routed (`signoff_ingress_port_pass`) | 70,919 synthesized; 161,999 routed with the partitions and SRAMs, 29,510 of them hold buffers (`6ad086d`); 14,681 hold buffers at `536ac90` |
| `DESKEW_DEPTH` | 4 to 20 | 8 (placed count nearest 37,000) | |
| Line rate, 128-byte packets | 99.5% or more | 99.98% (bench `test=workload`) | same bench |
| core_clk insertion | 650 ps or less, skew 120 ps across both levels | 204 ps at SS, skew 77 ps (sign-off, `signoff_ingress_port_pass`) | 726.4 ps, skew 136.7 ps at SS across both levels (`make signoff-scripts` on the layouts routed at 6ad086d and 4854dd0): missed; 485.7 ps and 86.0 ps at FF |
| cfg_clk insertion | 765 ps or less | | 757.4 ps at SS (same run): met |
| rx_clk insertion / skew | 380 ps / 60 ps a port | 202 ps at SS, port skew 2.1 ps (sign-off, `signoff_ingress_port_pass`) | 221.2 ps / 3.2 ps at SS, every port (same run): met |
| Per-lane capture budget | 40 ps in a lane, 80 ps across a port | | lane 3 of ports 2 to 7 spreads 41.4 to 42.1 ps at SS (same run): missed; the report is `build/signoff_scripts/lane_budget.rpt` |
| SLVT share | 32% or less | 8.0% | 19.8% of the top's own cells, 11.6% over the cluster (same run) |
| Utilization | 68% / 62% | 68.0% (sign-off, `signoff_ingress_port_pass`) | 62.9% (floorplan check, `--final`) |
| Channels between partitions | 12 um or less | | 4.32 um |
| Static IR drop | 0.75% / 1.75% per rail | 0.46% on VDD and VSS (sign-off, `signoff_ingress_port_pass`) | 1.27% on VDD, 1.38% on VSS (sign-off, `signoff_ingress_cluster_whole`) |
| Routing | M1-M6 / M1-M7, no markers | 0 markers, DRC and LVS pass (sign-off) | 0 markers, DRC, LVS and routing pass (sign-off); 265 tracks of global-route overflow (flow) |
| Coverage | 90% lines and branches | 100% lines and branches (sign-off, `signoff_ingress_port_pass`) | 100% lines, 99.65% branches (sign-off coverage check) |
| Mutants | 26 of 30, 14 of 20 in control | caught 28 of 30, 18 of 20 (sign-off, `signoff_ingress_port_pass`) | caught 27 of 30, 19 of 20 (sign-off mutants check) |

The partition's die is 92.016 x 153.09 um (14,086.7 um2, run
`signoff_ingress_port_pass`). The top's die is 812.592 x 397.17 um
(322,737 um2, 2.05:1), with 4.32 um channels between the partitions.

## Using the repository

The test command is `make ci`. It runs the model's self-test, the bench and
its mutants through sign-off on both levels, the flow at full size on both
levels through detailed routing, the stage and floorplan checks on each
level's last layout, early sign-off on each placed layout, and the
equivalence check of each level's last netlist against the RTL.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | the twelve testbench runs in the simulator, about one minute |
| `make model` | the two Murphi models of route insertion (outside CI, about five minutes each) |
| `make formal` | the proof of the one-bit pointer step for every `DESKEW_DEPTH` from 4 to 20 (outside CI, about four minutes) |
| `make ingress_port.route`, `make ingress_cluster.final` | a flow stage of one level; a stage is redone only when the content of its inputs changes |
| `make ingress_port.scan`, `make ingress_port.xprop` | the scan shift and four-state simulations on a level's last netlist |
| `make signoff` | every level to GDS, the project's own checks, then the `signoff` command on the partition and the top |
| `make handoff` | the hand-off views of both levels under `build/handoff/` (GDS, LEF, Liberty at SS, TT and FF in both modes, netlist, SPEF at each corner, SDC of both modes), each read back once, about five minutes |
| `make signoff-lanes` | the per-lane capture budget at SS and FF from the flat timing of `make signoff-flat`, also copied to `runs/lane_budget.rpt` |

You need the installed tools: OpenROAD-flow-scripts with its ASAP7 platform,
OpenROAD, Yosys with SymbiYosys, Verilator, KLayout, Python 3, `rumur` for
`make model`, and the `signoff` command, which is the project's sign-off. The
synthesis, place-and-route, simulation and equivalence tools that the flow
runs, with their versions and the steps they run, are named in
`tools/README.rst`. Build results go under `build/`, which the Makefile links
to `/var/cache/igr/build` where that folder exists.

### Sign-off scripts

The scripts in `scripts/signoff/` cover the targets that the `signoff`
command does not measure. `make signoff` runs them after the command, and
`make signoff-scripts` runs them alone on the current final layouts. Each
script prints its progress, writes a report under `build/signoff_scripts/`,
and fails where its target is missed or where it cannot read its inputs.
You can point them at other layouts with `SIGNOFF_TOP_RESULTS` and
`SIGNOFF_PARTITION_RESULTS`, and tighten a limit on the command line (for
example `CLOCK_ARGS="--core-skew 100"`).

| Make target | Script | What it checks |
|---|---|---|
| `signoff-flat` | `flat_timing.py` | setup and hold of the top with the eight partition netlists and their SPEF, in func and shift at SS and FF |
| `signoff-clocks` | `clock_tree.py` | core_clk, cfg_clk and rx_clk insertion and skew across both levels, judged at SS |
| `signoff-lanes` | `lane_budget.py` | the per-lane capture budget of every port at SS and FF (a hand-over report) |
| `signoff-slvt` | `slvt_share.py` | the SLVT share of cells at each level and over the whole cluster |
| `signoff-utilization` | `utilization.py` | utilization of both levels and the channels between partitions, read as `scripts/check_floorplan.py` reads them |

A flat session takes about ten minutes and 8 GB. The clock and lane reports
read the functional sessions of `signoff-flat`, so run that first.
Neither SDC limits clock slew with `set_max_transition -clock_path`, so no
clock-pin slew script is needed.

## What is open

- Top egress inputs: setup at SS and hold at FF leave no window on the inputs
  into the pin-side skid buffers. With hold repair on flow estimates that
  clocked those registers up to 110 ps late, setup missed by 143 ps
  (`6ad086d`); with the inputs timed 100 ps late in the flow, hold misses by
  up to 67 ps (`536ac90`). The inputs pass up to three levels of muxing, and
  the 5% derates take about a tenth of a 680 ps tree from the window. The
  records `top_route_hold_on_global_route` and `top_route_egress_budget` give
  the figures and the two changes that would open the window.
- Top clock: core_clk insertion and skew across both levels miss the 650 ps
  cap and 120 ps skew (see the clock row above), and sign-off finds 86.2 ps of
  clock-pin slew at TT against 60 ps on 83 pins behind the port clock
  balance's delay cells on the layout of `6ad086d`; each cell now drives
  eight registers at most, and the slew has not been read again.
- Shift at the top: on the layout of `6ad086d`, hold missed by 15.8 ps at SS
  from core_clk registers into cfg_clk registers (`u_config.view_data` into
  `axi_rdata`), which take scan_clk about 32 ps later on average, and the
  flow repairs no shift-only hold. 2,101 partition lane pins that the partition's timing view, made
  in func mode, leaves without a clock in shift.
- The chain step from a partition's `scan_out` into the top's flops has no
  lockup latch; both sides are on core_clk, with hold repair on the step.
- The top's 32 chains are not balanced: they hold 3,929 to 4,876 flops, since
  the top's own flops go to the chain of the nearest partition. All 32 shift
  a pattern through on the final netlist (`make ingress_cluster.scan`), and
  the trace fails on the balance.
- Per-lane capture budget: lane 3 of ports 2 to 7 spread 41.4 to 42.1 ps at
  SS against 40 ps on the layouts of `6ad086d` and `4854dd0`, all of it the
  marker pin at the end of the lane. The start and marker pins now stand amid
  each lane's data bits (`2bef0f0`); the report has not been run again on a
  top built with that partition. Flat timing across both levels misses in
  both modes (see the table); its worst shift hold misses lie on the
  partitions' Gray pointer synchronizers, from the rx tree onto the core
  tree, which take scan_clk by different ways in shift; the partition alone
  passes them.
- Mutants that survive the bench: `event_counters` carry into byte 2 (65,536
  drops on one port, about ten times the longest run), `deskew_lane` flag of
  entry 1 at 100 ppm (depends on where markers fall, so catching it is
  chance), and `buffer_manager` release-active and `route_insert`
  path_count at the match mux, which look equivalent under legal use.
- The floorplan stage's input hash leaves out the top's footprint script and
  its die and core areas, so a change there needs `make clean` of that level.

## Documents

The specification is in `doc/` (start at `doc/index.rst`): the function and
its derived sizes in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, route insertion and its protocol models in
`doc/route_insertion.rst`, the floorplan and clocking in `doc/floorplan.rst`
and `doc/partition.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`. Runs that decided something are
recorded in `runs/`, with one table in `runs/runs.csv`.
