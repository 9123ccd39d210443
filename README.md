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

**Both levels sign off.** The partition's whole run on the layout built at
`c07b33a` ends in SIGNOFF PASS (record `signoff_ingress_port_shift_clock`,
run again on each GDS that a rebuild wrote, `build/signoff/port_s5` and
`build/signoff/port_s6`). The
top's whole run on the layout routed at `1798738` and finished by the timing
ECO of `f49de34` (run `top_s6b`, record `signoff_ingress_cluster_eco_setup`)
ends in SIGNOFF PASS with 29 checks, among them DRC, LVS, slack, clocks, IR
drop, mutants, equivalence, gate-level simulation and the levels check of
the partition. Setup is met by 5.0 ps at SS and hold by 3.0 ps (shift, FF).

The release is not signed off as a whole, since the project's own scripts
still miss three targets: core_clk insertion and skew and cfg_clk insertion
across both levels, and the balance of the top's scan chains. Flat timing
across both levels passes in both modes at SS and FF. Each stands in
`signoff/pending` with its figure and cause, and the release note
(`doc/release.rst`) lists them. `signoff run --release` was not run.

RTL freeze is declared at commit `29780d4`. Since then the RTL has changed
three times, each for a recorded cause: the partition's assertions wait for
the first reset (gate-level runs, `top_t7`), every egress input meets a plain
flop at its pin with a two-cycle descriptor ready latency (review row F14,
`top_route_egress_budget`), and each partition's rx clock mux takes its test
clock from its own `core_clk` pin (review row F15, flat shift hold).

## Targets and results

Figures at SS (0.63 V, 100 C) unless marked. "Sign-off" figures come from the
`signoff` command on the routed layout with extracted parasitics; "flow"
figures are the flow's own estimates. Commits and runs are named in
`runs/runs.csv` and `runs/signoff.csv`.

| Target | Limit | Partition (`ingress_port`) | Top (`ingress_cluster`) |
|---|---|---|---|
| Period, core_clk | 640 ps | met: setup +35.0 ps, hold +11.3 ps over both modes and corners (sign-off, `signoff_ingress_port_shift_clock`, `c07b33a`) | met: setup +5.0 ps at SS; hold +5.5 ps in func and +3.0 ps in shift, at FF (sign-off, `top_s6b`, `f49de34`) |
| Flat timing across both levels | setup and hold met | | met: func setup +1.8 / +129.2 ps, hold +27.1 / +6.4 ps; shift setup +275.0 / +419.7 ps, hold +34.0 / +7.5 ps at SS / FF, the top's port budgets counted from the registers that the top's own session picks (`make signoff-flat`, layouts of `f49de34` and `c07b33a`, record `signoff_scripts_flat_reference`) |
| Cells | about 37,000 / 32,000 of its own | 33,717 synthesized, 45,997 routed (`signoff_ingress_port_shift_clock`) | 70,426 synthesized; 161,449 placed with the partitions and SRAMs, 28,625 of them named as hold buffers (sign-off and DEF, `top_s6b`, `f49de34`) |
| `DESKEW_DEPTH` | 4 to 20 | 8 (placed count nearest 37,000) | |
| Line rate, 128-byte packets | 99.5% or more | 99.96% (bench `test=workload`, sign-off bench check) | same bench |
| core_clk insertion and skew | 650 ps, 120 ps across both levels | 229 ps of latency (sign-off, `signoff_ingress_port_shift_clock`) | 670.4 ps, skew 131.5 ps at SS (91.2 ps without the 96 egress capture registers clocked early on purpose); 464.5 ps and 90.1 ps at FF (`make signoff-clocks`, same layouts): missed |
| cfg_clk insertion | 765 ps or less | | 793.0 ps at SS, 514.7 ps at FF (same run): missed |
| rx_clk insertion / skew | 380 ps / 60 ps a port | | 214.9 ps, skew 2.7 ps at SS; 135.3 ps and 3.0 ps at FF (same run): met |
| Per-lane capture budget | 40 ps in a lane, 80 ps across a port | | worst lane 32.6 ps, worst port 32.6 ps at SS (`runs/lane_budget.rpt`, `f49de34`): met |
| SLVT share | 32% or less | 8.7% | 21.0% of the top's own cells, 12.4% over the cluster (`make signoff-slvt`, same layouts): met |
| Utilization | 68% / 62% | 67.9% (sign-off) | 62.9% (`make signoff-utilization`, `f49de34`): met |
| Die area at RTL freeze | 14,100 / 322,800 um2 | 14,086.7 um2 (sign-off goals check) | 322,737 um2 |
| Channels between partitions | 12 um or less | | 4.32 um |
| Static IR drop | 0.75% / 1.75% per rail | 0.47% (sign-off) | 1.22% on VDD, 1.27% on VSS (sign-off, `top_s6b`): met |
| Routing | M1-M6 / M1-M7, no markers | 0 markers, DRC and LVS pass (sign-off) | 0 router markers; routing, DRC and LVS pass (sign-off, `top_s6b`): met |
| Coverage | 90% lines and branches | 100% lines and branches (sign-off) | 99.9% lines, 99.5% branches (sign-off, `top_s6b`): met |
| Mutants | 26 of 30, 14 of 20 in control | all caught (100% and 100%, sign-off) | 96.7% and 95.0% caught (sign-off, `top_s6b`): met |
| Scan chains | lengths within 1% | 4 chains | 32 chains of 3,931 to 4,810 flops, each shifting a pattern through (`make ingress_cluster.scan`, `f49de34`): not balanced |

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

- Clocks across both levels: core_clk insertion 670.4 ps against 650 ps and
  skew 131.5 ps against 120 ps, and cfg_clk 793.0 ps against 765 ps, at SS.
  The 96 egress capture registers are clocked 50 to 90 ps ahead of the mean
  on purpose (sign-off lists them as registers clocked apart for pin timing;
  they pass) and set the skew; without them it is 91.2 ps.
- Scan: the top's 32 chains hold 3,931 to 4,810 flops, since the top's own
  flops join the chain of the nearest partition; all shift a pattern through.
  Chains in equal bands (612 or 613 top flops each) changed the placement,
  after which the tree builder's registers spread by over 100 ps after
  routing (record `top_route_capture_offset`).
- Flow estimates: the flow's own timing on global-route parasitics reads func
  setup -43.6 ps at SS after the ECO, where the ECO's extraction reads
  -2.0 ps and sign-off +5.0 ps; 2,101 partition lane pins are unclocked in
  shift, since the partition's timing views are written in func mode and
  sign-off takes one view a corner.
- One mutant that no bench run catches, the event counters' carry into byte
  2, needs 65,536 drops on one counter; the design review (row M1) gives the
  numbers. Two others are equivalent under legal use (rows M2 and M3).
- `make signoff` from a clean checkout with an empty `build/` was not run;
  the layouts were built stage by stage from the committed files.
- A clone of the repository found the partition's synthesis inputs changed
  although its files matched those that its stage hashes were written from,
  and rebuilt it; the new GDS needed a partition run of its own before the
  top's levels check passed again (record
  `signoff_ingress_cluster_eco_setup`). The cause was not found.

## Documents

The specification is in `doc/` (start at `doc/index.rst`): the function and
its derived sizes in `doc/specification.rst`, ports and registers in
`doc/interface.rst`, route insertion and its protocol models in
`doc/route_insertion.rst`, the floorplan and clocking in `doc/floorplan.rst`
and `doc/partition.rst`, integration notes in `doc/integration.rst`, and the
design review in `doc/design_review.rst`. Runs that decided something are
recorded in `runs/`, with one table in `runs/runs.csv`.
