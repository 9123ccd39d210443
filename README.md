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

**The design is not signed off.** The partition passes every sign-off check
but gate-level simulation. The top level is routed at full size but misses
setup, hold, the clock insertion cap and skew, and still overflows in global
routing. Every open item stands in `signoff/pending` with its figure.

## Targets and results

Figures at SS (0.63 V, 100 C) unless marked. "Sign-off" figures come from the
`signoff` command on the routed layout with extracted parasitics; "flow"
figures are the flow's own estimates with global-route parasitics. Commits and
runs are named in `runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | Partition (`ingress_port`) | Top (`ingress_cluster`) |
|---|---|---|---|
| Period, core_clk | 640 ps | met: setup +20.5 ps, hold +10.8 ps over both modes and corners (sign-off) | missed: setup -148.8 ps, hold -12.3 ps (flow, `top_route_divider_lead`) |
| Cells | about 37,000 / 32,000 of its own | 34,010 synthesized, 37,289 placed at depth 8, 45,659 routed | 71,872 synthesized, 158,441 routed (31,389 hold buffers) |
| `DESKEW_DEPTH` | 4 to 20 | 8 (placed count nearest 37,000) | |
| Line rate, 128-byte packets | 99.5% or more | 99.98% (bench `test=workload`) | same bench |
| core_clk insertion | 650 ps or less, skew 120 ps across both levels | 189 ps at SS, skew 74 ps (sign-off) | 528 to 824 ps, spread 297 ps at SS; 537 ps latest and 183 ps spread at FF (flow): missed |
| cfg_clk insertion | 765 ps or less | | 581 to 746 ps (flow) |
| rx_clk insertion / skew | 380 ps / 60 ps a port | 197 ps at SS (sign-off) | |
| Per-lane capture budget | 40 ps in a lane, 80 ps across a port | not measured yet | |
| SLVT share | 32% or less | 7.7% (flow) | 14.7% at placement (flow) |
| Utilization | 68% / 62% | 67.6% (sign-off) | 62.7% (floorplan check, `--final`) |
| Channels between partitions | 12 um or less | | 4.32 um |
| Static IR drop | 0.75% / 1.75% per rail | 0.68% (sign-off) | not run |
| Routing | M1-M6 / M1-M7, no markers | 0 markers, DRC and LVS pass (sign-off) | 0 markers, 527 tracks of global-route overflow |
| Coverage | 90% lines and branches | 99.2% lines, 97.8% branches (sign-off) | not run at the top |
| Mutants | 26 of 30, 14 of 20 in control | caught 26 of 30, 18 of 20 (sign-off) | caught 25 of 30, 19 of 20: missed, survivors listed |

The partition's outline is 92.0 x 153.4 um (14,112 um2). The top's die is
812.6 x 397.2 um (322,750 um2, 2.05:1), with 4.32 um channels between the
partitions.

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

- Top timing: the route SRAM read path crosses about 210 um of the SRAM row
  in the SRAM's own cycle (-148.8 ps), and the egress ready inputs reach the
  skid buffers through too much logic. Both need RTL changes.
- Top clock: core_clk insertion (824 ps) and spread (297 ps) miss the 650 ps
  cap and 120 ps skew. The SRAM clock pins hang on far tree leaves.
- Top routing: 527 tracks of global-route overflow in the middle band.
- Delay FIFO overflow (design review F10): with back-to-back 66-byte
  packets and the lane traffic one word slot later, port 1's 24-word delay
  FIFO fills and packets leave with later packets' routes. Gate-level runs
  from random starts show it in `test=small_packets`; the room check at
  packet start must be redesigned.
- The top's mutant draw catches 25 of 30 (26 needed); the survivors are
  listed in `signoff/pending`.
- The partition's timing views have arcs for functional mode only, so the
  top's scan paths behind a partition's `scan_out` are untimed in shift and
  timed through rx_clk in func.
- The floorplan stage's input hash leaves out the top's footprint script and
  its die and core areas, so a change there needs `make clean` of that level.
- The top has not had a whole sign-off run: at 158,441 placed cells it is
  beyond what the command fits on this machine, and the hold buffers must
  come down first. Its timing, electrical and clock groups were run alone.
- The per-lane capture budget report and the flat timing across both levels
  are not written yet.

## Documents

The specification is in `doc/` (start at `doc/index.rst`): the function and
its derived sizes in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, route insertion and its protocol models in
`doc/route_insertion.rst`, the floorplan and clocking in `doc/floorplan.rst`
and `doc/partition.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`. Runs that decided something are
recorded in `runs/`, with one table in `runs/runs.csv`.
