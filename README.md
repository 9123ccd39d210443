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

**Release 1.5 (`67ca0ab`) lays the top out again through its timing ECO,
and the core_clk port skew that release 1.4 missed is now met at every
corner: 23.6, 26.1 and 31.1 ps at SS, TT and FF against 32 ps (run
`top_s12a`). Both levels are signed off: the whole sign-off of each ends in
SIGNOFF PASS (runs `port_s12a` and `top_s12a`, at `8e73f2a`, whose bench
counts the drops of packets sent while `credit_init` is 1 exactly and runs
the partition's sign-off with the same phases as the top's). The scan chains
stay unbalanced.** The partition's whole run (`signoff run -j 12 --record`,
run `port_s12a`) passes 27 checks: setup +23.7 ps and hold +12.0 ps, IR
drop 0.55%, coverage 100%, mutants 30 of 30 and 20 of 20. The top's whole
run (`signoff run -j 12 --record`, run `top_s12a`) passes 29 checks:
slack at every corner and mode (setup +4.56 ps at SS; hold +0.67 ps at FF in
func and +0.98 ps at FF in shift), clocks, electrical, LVS, routing, DRC, IR
drop (1.01% on VDD, 1.17% on VSS), power (425.6 mW on the workload at TT),
gate-level simulation, mutants, RTL, equivalence, levels and goals. Flat
timing across both levels, the clocks, lanes, SLVT share and utilization
scripts (run `scripts_s11b`), the equivalence of the top's final netlist and
the hand-off views pass on the same layouts.

Release 1.3 repairs four faults of release 1.2 in the RTL (a `PORT_LID` write
in flight at `rst_n` that survived the reset, deskew FIFO overflows with the
lane and core clocks 200 ppm apart at the largest tolerated skew, packets with
a nonzero LVer that were forwarded, and the skid buffers' missing handshake
checks) and two in the constraints (AXI4-Lite budgets now count from
`cfg_clk_out` at its pin, and the deskew crossing bound has its true reason),
and lays out both levels again. The release note (`doc/release.rst`) lists
the commits, and each open item stands in `signoff/pending` or the design
review with its figure and cause. Release 1.2 (`4fd7cdb`) passed the whole
sign-off of both levels.

RTL freeze is declared at commit `29780d4`. Since then the RTL has changed
for recorded causes: the repairs of release 1.3 (`e11c4f2`, `1dd37c0`,
`bda2a4b`, `a14aee5`), the settings reset taken into cfg_clk ahead of the
slave (`d75289a`, `46b18e3`, record `top_route_axi_reset_repair`), and before
that the simulation checks arm after four
low reset edges in a row (review row F16, `clean_d24fc7e`), the partition's assertions wait for
the first reset (gate-level runs, `top_t7`), every egress input meets a plain
flop at its pin with a two-cycle descriptor ready latency (review row F14,
`top_route_egress_budget`), and each partition's rx clock mux takes its test
clock from its own `core_clk` pin (review row F15, flat shift hold).

## Targets and results

Figures at SS (0.63 V, 100 C) unless marked. "Sign-off" figures come from the
`signoff` command on the routed layout with extracted parasitics; "flow"
figures are the flow's own estimates. Commits and runs are named in
`runs/runs.csv` and `runs/signoff.csv`; the layouts are those of `67ca0ab` (the partition's as laid out at `c836399`, unchanged since), judged by sign-off at `8e73f2a`.

| Target | Limit | Partition (`ingress_port`) | Top (`ingress_cluster`) |
|---|---|---|---|
| Period, core_clk | 640 ps | met: setup +23.7 ps, hold +12.0 ps over both modes and corners (sign-off, `port_s12a`) | met: setup +4.56 ps at SS; hold +0.67 ps at FF in func, +0.98 ps at FF in shift (sign-off, `top_s12a`) |
| Flat timing across both levels | setup and hold met | | met: func setup +7.0 / +125.6 ps, hold +11.9 / +2.4 ps; shift setup +275.0 / +418.1 ps, hold +15.9 / +1.2 ps at SS / FF (`make signoff-flat`, `scripts_s11b`) |
| Cells | about 37,000 / 32,000 of its own | 33,879 synthesized, 47,092 placed (sign-off, `port_s12a`) | 165,830 own cells placed with the partitions' 47,092 each (`make signoff-slvt`, `scripts_s11b`) |
| `DESKEW_DEPTH` | 4 to 20 | 8 (placed count nearest 37,000 in the record "Port partition, cells against deskew depth") | |
| Line rate, 128-byte packets | line rate: every packet offered is delivered; figure 99.9% or more, the measuring window's edges aside | every packet delivered, figure 99.96% (bench run `workload`, which fails on any packet lost; sign-off bench check) | same bench |
| core_clk insertion and skew | 650 ps, 120 ps across both levels | 238.6 ps of latency (sign-off, `port_s12a`) | insertion 643.5 ps, skew 110.4 ps at SS, counting the 96 egress capture registers clocked early on purpose: met (`make signoff-clocks`, `scripts_s11b`); sign-off's port skew at the top's port registers: 23.6 ps at SS, 26.1 ps at TT and 31.1 ps at FF against 32 ps: met (`top_s12a`) |
| cfg_clk insertion | 765 ps or less | | 605.7 ps at SS (`make signoff-clocks`, `scripts_s11b`): met |
| rx_clk insertion / skew | 380 ps / 60 ps a port | | 226.6 ps, skew 2.4 ps at SS (same run): met |
| Per-lane capture budget | 40 ps in a lane, 80 ps across a port | | every lane 26.7 ps or less and every port 27.4 ps or less at SS: met (`runs/lane_budget.rpt`, `scripts_s11b`) |
| SLVT share | 32% or less | 8.6% | 20.2% of the top's own cells, 12.2% over the cluster (`make signoff-slvt`, `scripts_s11b`): met |
| Utilization | 68% / 62%, within 2 points | 68.3% (`make signoff-utilization`, `scripts_s11b`) | 63.0% (same run): met |
| Die area at RTL freeze | 14,100 / 322,800 um2 | 14,086.7 um2 (sign-off goals check) | 322,737 um2 (812.592 x 397.17 um) |
| Channels between partitions | 12 um or less | | 4.32 um |
| Static IR drop | 0.75% / 1.75% per rail | 0.52% on VDD, 0.55% on VSS (sign-off, `port_s12a`) | 1.01% on VDD, 1.17% on VSS (sign-off, `top_s12a`): met |
| Routing | M1-M6 / M1-M7, no markers | 0 markers, DRC and LVS pass (sign-off, `port_s12a`) | routing, DRC and LVS pass (sign-off, `top_s12a`): met |
| Coverage | 90% lines and branches | 100% lines and branches (sign-off, `port_s12a`) | 99.9% of lines, 99.5% of branches (sign-off, `top_s12a`) |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30 and 20 of 20 caught (sign-off, `port_s12a`) | 29 of 30 and 19 of 20 caught (sign-off, `top_s12a`) |
| Scan chains | lengths within 1% | 4 chains | 32 chains of 3,998 to 4,874 flops, each shifting a pattern through (`make ingress_cluster.scan`, `scripts_s11b`): not balanced |

The partition's die is 92.016 x 153.09 um (14,086.7 um2, run `port_s12a`). The top's die is 812.592 x 397.17 um
(322,737 um2, 2.05:1), with 4.32 um channels between the partitions.

## Using the repository

The test command is `make ci`. It runs the model's self-test, the bench, its
coverage and its mutants through sign-off on both levels, the flow at full size on both
levels through detailed routing, the stage and floorplan checks on each
level's last layout, early sign-off on each placed layout, and the
equivalence check of each level's last netlist against the RTL.

| Command | What it does |
|---|---|
| `make ci` | the test command above |
| `make bench` | the twelve testbench runs in the simulator, about two minutes; `DESKEW_DEPTH=N bash tb/run_bench.sh` builds and runs them at another deskew depth |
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

- Scan: the top's 32 chains hold 3,998 to 4,874 flops, since the top's own flops
  join the chain of the nearest partition; all shift a pattern through.
  Three stitches in equal bands were tried in earlier layouts and each broke
  timing (record `top_route_clock_thresholds`).
- Global routing of the top ends with 214 tracks of overflow on 207 gcell
  edges, which detailed routing clears with no marker (row
  `flow_ingress_cluster_overflow`).
- The flow's own integration check reads func setup -0.8 ps at an egress
  output port on its own extraction of the routed top, where sign-off
  reads every setup met (row `flow_ingress_cluster_setup`), and shift hold
  +0.1 ps.
- The flow's own integration check lists 12 unconstrained endpoints in func
  and 5 in shift, each named in `signoff/pending` (`cfg_clk_out`, the AXI
  address bits 1:0 and the cfg_clk scan inputs behind the top's lockup
  latches).
- Margins: port skew at FF keeps 0.9 ps to its limit, and the timing ECO
  reaches it through a scale fitted to one layout's sign-off arrivals
  (record `top_route_port_skew_fast_corner`). The egress capture registers
  keep the thinnest setup and hold margins of the top, and their branches
  run on RVT under an SLVT tree (design review row V4).
- One mutant that no bench run catches, the event counters' carry into byte
  2, needs 65,536 drops on one counter; the design review (row M1) gives the
  numbers. Two others are equivalent under legal use (rows M2 and M3).
- The bench's known gaps are listed in the release note.

## Documents

The specification is in `doc/` (start at `doc/index.rst`): the function and
its derived sizes in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, route insertion and its protocol models in
`doc/route_insertion.rst`, the floorplan and clocking in `doc/floorplan.rst`
and `doc/partition.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`. Runs that decided something are
recorded in `runs/`, with one table in `runs/runs.csv`.
