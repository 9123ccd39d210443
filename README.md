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

**Release 1.2 (`4fd7cdb`) passes the whole sign-off of both levels from a
clean checkout, and meets every target of the requirements but the scan
chains' balance.** `make signoff BUILD_CACHE=/nonexistent SIGNOFF_ARGS="-j 10
--record"` on a clean checkout of `4fd7cdb` with an empty `build/` (run
`clean_4fd7cdb`, 2 h 31 min, record `signoff_ingress_cluster_clock_thresholds`)
built both levels to GDS and ran every step: the partition ends in SIGNOFF
PASS with 26 checks and the top in SIGNOFF PASS with 28 checks, among them
DRC, LVS, slack, clocks, IR drop, gate-level simulation, mutants, equivalence
and the levels check of the partition, with setup met by 4.6 ps at SS and
hold by 0.9 ps (shift, FF). The lock check, which reads the specification's
files beside the checkout, is not applicable in a clean checkout elsewhere;
in the repository's own checkout both whole sign-offs pass with it (runs
`port_dae64cb`, 27 checks, and `top_dae64cb`, 29 checks). The project's own
scripts pass in the same run: flat timing, core_clk and cfg_clk insertion
and skew across both levels, the per-lane capture budget, SLVT share and
utilization; the equivalence of both levels and the hand-off views pass too.
The run ends `signoff: FAIL sim-checks` for one reason: the top's 32 scan
chains are not balanced, although every chain shifts a pattern through.

Release 1.2 has the layouts of release 1.1 (`d24fc7e`), rebuilt byte for
byte; since then the RTL's simulation checks arm after four low reset edges
(`dae64cb`, which mended the gate-level failure of run `clean_d24fc7e`), the
flow's own integration check times a routed layout on its extraction, and
the partition has views for shift mode (record
`top_route_check_extraction`). Release 1.0 (`f49de34`) passed the top's
whole sign-off but missed the clock caps. Each open item stands in
`signoff/pending` or the design review with its figure and cause, and the
release note (`doc/release.rst`) lists them. `signoff run --release` passes
on both levels in the checkout (runs `release_top`, SIGNOFF PASS with 30
checks, and `release_port`, 28 checks; the recorded figures compared among
them).

RTL freeze is declared at commit `29780d4`. Since then the RTL has changed
four times, each for a recorded cause: the simulation checks arm after four
low reset edges in a row (review row F16, `clean_d24fc7e`), the partition's assertions wait for
the first reset (gate-level runs, `top_t7`), every egress input meets a plain
flop at its pin with a two-cycle descriptor ready latency (review row F14,
`top_route_egress_budget`), and each partition's rx clock mux takes its test
clock from its own `core_clk` pin (review row F15, flat shift hold).

## Targets and results

Figures at SS (0.63 V, 100 C) unless marked. "Sign-off" figures come from the
`signoff` command on the routed layout with extracted parasitics; "flow"
figures are the flow's own estimates. Commits and runs are named in
`runs/runs.csv` and `runs/signoff.csv`. The run `clean_4fd7cdb` gave the
same figures as `clean_d24fc7e` at every row below.

| Target | Limit | Partition (`ingress_port`) | Top (`ingress_cluster`) |
|---|---|---|---|
| Period, core_clk | 640 ps | met: setup +35.0 ps, hold +11.3 ps over both modes and corners (sign-off, `clean_d24fc7e`) | met: setup +4.6 ps at SS; hold +1.1 ps in func and +0.9 ps in shift, at FF (sign-off, `clean_d24fc7e` and `top_dae64cb`) |
| Flat timing across both levels | setup and hold met | | met: func setup +1.4 / +128.4 ps, hold +26.6 / +3.3 ps; shift setup +275.0 / +419.8 ps, hold +26.3 / +3.7 ps at SS / FF (`make signoff-flat`, `clean_d24fc7e`) |
| Cells | about 37,000 / 32,000 of its own | 33,717 synthesized, 45,997 routed (`clean_d24fc7e`) | 70,426 synthesized; 161,286 placed with the partitions and SRAMs (sign-off, `clean_d24fc7e`) |
| `DESKEW_DEPTH` | 4 to 20 | 8 (placed count nearest 37,000) | |
| Line rate, 128-byte packets | 99.5% or more | 99.96% (bench `test=workload`, sign-off bench check) | same bench |
| core_clk insertion and skew | 650 ps, 120 ps across both levels | 229 ps of latency (sign-off, `clean_d24fc7e`) | 646.5 ps, skew 111.0 ps at SS, counting the 96 egress capture registers clocked early on purpose; 456.1 ps and 83.3 ps at FF (`make signoff-clocks`, `clean_d24fc7e`): met |
| cfg_clk insertion | 765 ps or less | | 693.9 ps at SS, 481.5 ps at FF (same run): met |
| rx_clk insertion / skew | 380 ps / 60 ps a port | | 214.9 ps, skew 2.7 ps at SS; 135.3 ps and 3.0 ps at FF (same run): met |
| Per-lane capture budget | 40 ps in a lane, 80 ps across a port | | worst lane 32.6 ps, worst port 32.6 ps at SS (`runs/lane_budget.rpt`, `clean_d24fc7e`): met |
| SLVT share | 32% or less | 8.7% | 21.0% of the top's own cells, 12.4% over the cluster (`make signoff-slvt`, `clean_d24fc7e`): met |
| Utilization | 68% / 62% | 67.9% (sign-off) | 62.9% (`make signoff-utilization`, `clean_d24fc7e`): met |
| Die area at RTL freeze | 14,100 / 322,800 um2 | 14,086.7 um2 (sign-off goals check) | 322,737 um2 |
| Channels between partitions | 12 um or less | | 4.32 um |
| Static IR drop | 0.75% / 1.75% per rail | 0.47% (sign-off) | 1.22% on VDD, 1.27% on VSS (sign-off, `clean_d24fc7e`): met |
| Routing | M1-M6 / M1-M7, no markers | 0 markers, DRC and LVS pass (sign-off) | 0 router markers; routing, DRC and LVS pass (sign-off, `clean_d24fc7e`): met |
| Coverage | 90% lines and branches | 100% lines and branches (sign-off) | 99.9% lines, 99.5% branches (sign-off, `clean_d24fc7e`): met |
| Mutants | 26 of 30, 14 of 20 in control | all caught (100% and 100%, sign-off) | 96.7% and 95.0% caught (sign-off, `clean_d24fc7e`): met |
| Scan chains | lengths within 1% | 4 chains | 32 chains of 3,931 to 4,810 flops, each shifting a pattern through (scan check of `make signoff`, `clean_d24fc7e`): not balanced |

The partition's die is 92.016 x 153.09 um (14,086.7 um2, run
`signoff_ingress_port_shift_clock`). The top's die is 812.592 x 397.17 um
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
| `make ingress_port.route`, `make ingress_cluster.final` | a flow stage of one level; a stage is redone only when the content of its inputs changes; the top's `eco` stage, between `route` and `final`, is its timing ECO on its own extraction |
| `make ingress_port.scan`, `make ingress_port.xprop` | the scan shift and four-state simulations on a level's last netlist |
| `make signoff` | every level to GDS, the simulation and equivalence checks, the `signoff` command on the partition and the top, the project's own scripts and the hand-off views; each failure is named at the end. `make signoff BUILD_CACHE=/nonexistent SIGNOFF_ARGS="-j 10 --record"` builds in an empty `build/` of the checkout and records the sign-off figures (about 3 hours 15 minutes) |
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
| `signoff-flat` | `flat_timing.py` | setup and hold of the top with the eight partition netlists and their SPEF, in func and shift at SS and FF, with the top's port budgets counted from the registers that a session of the top alone picks |
| `signoff-clocks` | `clock_tree.py` | core_clk, cfg_clk and rx_clk insertion and skew across both levels, judged at SS |
| `signoff-lanes` | `lane_budget.py` | the per-lane capture budget of every port at SS and FF (a hand-over report) |
| `signoff-slvt` | `slvt_share.py` | the SLVT share of cells at each level and over the whole cluster |
| `signoff-utilization` | `utilization.py` | utilization of both levels and the channels between partitions, read as `scripts/check_floorplan.py` reads them |

A flat session takes about ten minutes and 8 GB. The clock and lane reports
read the functional sessions of `signoff-flat`, so run that first.
Neither SDC limits clock slew with `set_max_transition -clock_path`, so no
clock-pin slew script is needed.

## What is open

- Scan: the top's 32 chains hold 3,931 to 4,810 flops, since the top's own
  flops join the chain of the nearest partition; all shift a pattern through.
  Three stitches in equal bands (612 or 613 top flops a chain) were tried,
  after global placement, ahead of the tree and once the tree was built, and
  each broke the timing that the current layout meets (record
  `top_route_clock_thresholds`).
- Flow estimate: the flow's own integration check (`make ci-checks`), which
  times a routed layout on its extraction since `3a7edd9`, reads func setup
  -12.5 ps at SS on the top (it read -43.6 ps on the global-route estimate),
  on an egress input whose budget the check's session counts from a derated
  mean arrival; sign-off's slack check of the same layout passes with
  +4.6 ps. In shift, 5 endpoints stay unclocked (unused AXI address bits and
  the forwarded `cfg_clk_out`); the partition's lane pins are timed on its
  shift views since `4fd7cdb` (record `top_route_check_extraction`).
- Global routing of the top ends with 188 tracks of overflow on 185 gcell
  edges (M2, M4 and M6, at most 107% of what detailed routing can fill), which
  detailed routing clears with no marker. The route stage's congestion report
  of `d24fc7e` puts all but 2 tracks on horizontal edges, 141 tracks in the route SRAM
  band between x 300 and 550 um and 109 within 3 um of a route SRAM's pin
  edge. Three attempts are recorded in the row `flow_ingress_cluster_overflow`
  of `signoff/pending`.
- Thin margins: core_clk insertion keeps 3.5 ps to its cap, and sign-off's
  hold keeps about 1 ps at FF at the egress capture registers (func) and on
  the AXI inputs (shift). The capture branches run on RVT under an SLVT tree,
  which one 5% derate covers only as the requirements state it (design review
  row V4).
- One mutant that no bench run catches, the event counters' carry into byte
  2, needs 65,536 drops on one counter; the design review (row M1) gives the
  numbers. Two others are equivalent under legal use (rows M2 and M3).

## Documents

The specification is in `doc/` (start at `doc/index.rst`): the function and
its derived sizes in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, route insertion and its protocol models in
`doc/route_insertion.rst`, the floorplan and clocking in `doc/floorplan.rst`
and `doc/partition.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`. Runs that decided something are
recorded in `runs/`, with one table in `runs/runs.csv`.
