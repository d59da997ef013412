# Grebe-AUTH

Grebe-AUTH checks the GCM tag and the 128-frame anti-replay window of
FC-SP-2 ESP frames for four ports of a 64GFC director ASIC. One block,
`grebe_auth`, holds four hardened port partitions (`auth_port`) and a
shared top with an AHB-Lite register slave, a subkey install engine and
four statistics banks. It is built in ASAP7 with 28 SRAMs, in two speed
grades on the same layouts: a 1.125 GHz core clock (888 ps) and a
1.25 GHz core clock (800 ps).

<img src="doc/img/auth_port_final.png" alt="auth_port, routed" width="360">

*The partition `auth_port` after routing (158.9 x 110.7 um): the six SRAM
columns along the north edge, the GHASH lanes in the channels between
them, ingress and egress logic below.*

## Status

Release 1.3. It lowers the block's power at the virus workload by 27% at
both grades, on the same outline, pins, partitions, memories and four
lanes, with the same limits and testbench. Each partition memory's clock
now runs only in cycles with an access. The RTL is that of commit 13948a5,
and the layouts are partition run 13 and top run 25, built by the flows
of the release commit, d2bfc5d. All four configurations gave SIGNOFF PASS
in whole sign-off runs recorded in `runs/signoff.csv`, and every own check
passed at both grades. `signoff/pending` is empty.
`make signoff` on a clean clone of the release commit rebuilt both levels
with DEFs equal byte for byte to runs 13 and 25 and gave SIGNOFF PASS in
all four configurations and every own check at both grades, in 2 h 10 min
on a loaded machine.
`signoff run --release` passed in all four configurations, and the five
DRC draws of each level passed (run record "Release 1.3"). Releases 1.2,
1.1 and 1.0 still rebuild from their commits, 5db823d, 76fa2f2 and
3695c02, with every DEF equal to its record. Commits after d2bfc5d change only
documents, run records and pictures.

Power is sign-off's figure at TT, counted in the traffic phase of the
bench's workload run, where all four ports stream minimum frames while
the install engine and the statistics banks work (specification, "Power
recovery"). Release 1.2's layouts, measured again in that window, are the
baseline.

| target | specification | 1.125 GHz grade (888 ps) | 1.25 GHz grade (800 ps) | run |
|---|---|---|---|---|
| power of one copy in the virus window | at least 20% below release 1.2's layouts in the same window | 165.22 mW, against 226.49 mW (-27.1%) | 183.18 mW, against 251.24 mW (-27.1%) | sign-off `power`, runs 25 and 24 |
| power of a partition in the window | | 34.57 mW, against 49.86 mW | 38.35 mW, against 55.33 mW | sign-off `power`, runs 13 and 12 |
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +109.0 ps, hold +7.5 ps | setup +21.0 ps, hold +7.5 ps | sign-off, partition run 13 |
| core clock, top | as above, fabric 2.0 ns | setup +25.8 ps, hold +7.0 ps | setup +25.8 ps, hold +7.0 ps | sign-off, top run 25 |
| worst top path on `core_clk` | as above | +116.4 ps | +28.4 ps | sign-off, run 25 |
| `scan_en`, resets, crossings | 888 ps bound in both grades | `scan_en` route to the partitions +25.8 ps | the same | sign-off, run 25 |
| memory clock gates | enable setup at SS | +251.1 ps or more | +163.1 ps or more | sign-off, run 13 |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +58.4 ps at SS, hold +2.0 ps at FF | setup +18.3 ps at SS, hold +2.0 ps at FF | `make flat-timing`, runs 13 and 25 |
| skew, core domain | at most 100 ps through the hierarchy | 41.0 ps at SS, 41.9 at TT, 38.1 at FF | the same layout | `make flat-skew`, runs 13 and 25 |
| skew shares at SS (specification's budget) | memories 30, partition 25, partition pins 20, top registers 20 ps | 5.2, 16.3, 11.8, 7.7 ps (TT and FF within their shares too) | the same layout | `make flat-skew`, runs 13 and 25 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | 80 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles (24.0 ns), worst of all runs | 27 cycles (21.6 ns; limit 22.4 ns) | bench, every run |
| SLVT share | at most 35% of the instances over the hierarchy | 5.47% | the same layout | `make targets` |
| partition instances | about 25,000 planned | 29,790 synthesized, of which 522 spares placed | the same | sign-off `size`, run 13 |
| top instances | about 14,000 planned | 10,714 synthesized, 361 spares placed | the same | sign-off `size`, run 25 |
| spare cells | 1% to 2% of the placed instances, fixed | 1.41% (partition, 29 groups), 1.78% (top, 19 groups), every group fixed and whole | the same | run record "Power recovery" |
| die area | the outlines at RTL freeze | 17,587 um2, 92,256 um2 | the same | sign-off `goals` |
| partition start utilization | 52% of placeable rows | 52.14% | the same | `make targets` |
| strip, channels, layers | 6:1; at most 12 um; M6 and M7, M8 and M9 power only | 744 x 124 um (6.00:1); 4.33 um; as specified | the same | `make targets`, sign-off `routing` |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power | 1.874% (VDD, `u_port0`), 1.747% (VSS, `u_port1`) | 2.080% (VDD), 1.937% (VSS) | `make ir-total`, runs 13 and 25 |
| static IR drop, partition share | 0.4% at the virus power | 0.217% (VDD), 0.230% (VSS) | 0.241%, 0.254% | sign-off `ir`, run 13 |
| static IR drop, top share | 2.1% at the virus power | 1.345% (VDD), 1.358% (VSS) | 1.492%, 1.505% | sign-off `ir`, run 25 |
| DRC, LVS | no error beyond a stock block's | pass at both levels, 0 router violations | the same layouts | sign-off `drc`, `lvs`, runs 13 and 25 |
| coverage, mutants | 90% lines and branches; 85% mutants, 70% in control | 100% lines, 99.5% branches (top); 96.7% mutants at each level | the same bench | sign-off `coverage`, `mutants` |

Power and IR figures rest on the specification's memory power and on
typical-only memory views, so they are estimates, as are all timing
figures of paths through the memories. The saving is the memories' clock
energy at their measured enable duty.

What changed since release 1.2:

- Sign-off counts power in the traffic window of the workload run in
  every configuration, so power and IR drop read the virus and not the
  idle installs and drain around it.
- Each partition memory's clock passes through a clock gate in its
  wrapper, enabled by the macro's own access enable and never by
  `scan_en`. The statistics banks at the top keep a free clock, since the
  virus accesses them on every cycle. The flow makes each memory gate an
  ICGx5 SLVT cell, fixed beside its macro's clock pin, and sets the memory
  clock arrival by slack at the gate's output.
- The partition's hold is repaired to 11 ps, the measured correlation
  between the flow and sign-off plus what flat timing loses at the top,
  instead of a fixed 14 ps: 3,213 hold buffers against 3,725.
- The partition flow moves cells whose paths keep slack to a higher
  threshold voltage, keeping 16 ps of setup at 800 ps on the flow's
  estimate.
- `signoff/grebe_auth_eco_1250.toml` lets an engineering change be signed
  off at the 1.25 GHz grade as well.
- New reports: `make power-units` (power by unit and kind, each memory's
  enable duty, leakage at SS by threshold class), `make hold-classes`
  (hold buffers by endpoint class) and `make gated-flops` (flops behind a
  clock gate: 66.5% in the partition, 82.0% at the top).

Closed since release 1.2:

- Synthesis keeps the 1.125 GHz constraints for the one netlist of both
  grades. A trial synthesis at 800 ps gave 180 more cells, 369 more SLVT
  cells and 25 uW more leakage at SS a partition, while the flow closes
  800 ps from the 888 ps netlist at both levels (specification, "One
  layout for both grades").
- The flat tool's top-alone figure that differed from sign-off's by 57 ps
  at `rx2_ready` on a trial layout was traced: the two timers take an
  output budget's reference register at its early and at its late
  arrival (run record "Flat timing against sign-off at an output port").
- Leakage at 100 C is stated per threshold class from the SS views: 0.27
  mW of cells and 0.77 mW of memories a partition (run record "Power
  recovery").

Release 1.2 has one miss, found by the window: at 800 ps the top's VDD
drop in the traffic phase is 2.139%, over its 2.1% share (1.805% over the
whole run). Release 1.3 brings it to 1.492%.

Open items, none of them a miss of a limit:

- Flat hold at FF is +2.0 ps, at an endpoint of the top (+7.1 ps on the
  top alone); release 1.2 read +5.3 ps. That path was not traced.
- Four fifths of the partition's hold buffers still sit on scan-chain hops
  and at ports, and the memory inputs take 513 (287 in release 1.2). An
  order of the chains by clock leaf and a memory lead that keeps the
  inputs' hold were not tried. The top's flow is unchanged.
- A Vt recovery that also took the cells on a failing path's nets back
  (partition run 14) lowered the SLVT share from 4.8% to 2.7%, but slowed
  the partition's `scan_en` tree, and the top built on it missed its
  `scan_en` route by 28 ps. It was taken back; a recovery that leaves the
  `scan_en` tree and the ports alone was not tried.
- The partition clock pins are chosen on the placement estimate after the
  tree, and sign-off's extraction moves each pin by up to about 10 ps.
- The top's analysis draws each partition's power at one node, between two
  bump columns of the rail; the VDD figure at `u_port0` is the worst and
  partly this modelling.
- The late reset edge is modelled in the bench as a one-edge delay of the
  synchronizer's first retiming flop; a flop that stays metastable past
  one edge, and a late edge of the core reset, are not simulated.
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- The sign-off DRC deck checks a fifth of each die's windows per draw, and
  its reports do not name the windows.

## Departures from the requirements

- The requirements ask that a back-to-back minimum frame's replay check
  merge its predecessor's unverified update with the SRAM read. The design
  meets the same outcome by ordering instead of a merge. Every frame's
  replay check is made at its commit, against the committed state that the
  commit reads, and commits run one at a time in frame order, each granted
  no earlier than four cycles after the previous one, when that write has
  landed. The header read only gives an early class. A merge was left out
  because the commit must re-check every frame against committed state
  anyway (so that a forged frame far ahead can't make a genuine one "too
  old"), and a merged view would then only predict, with no output
  depending on it. The Murphi pipeline model (`make model`) checks the
  order cycle by cycle, and the bench runs `test=frames` (back-to-back
  minimum frames of one association and their replays) and `test=replay`
  show it. The specification's partition section ("The early class")
  gives the timing.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench, unit benches under `tb/unit/`, and the netlist simulations under `tb/netlist/` |
| `model/` | Python reference model of GHASH, the tag check and the replay window |
| `murphi/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode, and the partition's derived port budgets |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts of each level, and the own checks under `flow/check/` |
| `signoff/` | sign-off configuration of each level and the pending list |
| `doc/` | specification (`plan.rst`), interface, integration notes, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `eco/` | the engineering change stage: patches to apply (none now), the change script, the spare lookup and reroute, and its make rules |
| `tests/cases/` | inputs the project wrote for its tests, bad inputs included |
| `tools/` | the tool-specific make include, synthesis scripts, versions and log excerpts |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Verilator, Yosys, KLayout, tcl, rumur
(for `make model`) and the synthesis, layout, simulation and equivalence
tools named in `tools/README.rst`, which also says which tool runs each
step. Only SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs, see below |
| `make bench` | the twelve testbench runs in Verilator (`BENCH_PERIOD_NS=0.8` for the 1.25 GHz grade) |
| `make model` | the Murphi models of the replay protocol |
| `make synth`, `make equiv` | synthesis of both levels and their equivalence with the RTL |
| `make final-auth_port`, `make final-grebe_auth` | each level to GDS, the top on the partition's views |
| `make eco-grebe_auth`, `make eco-check` | an engineering change on the routed top, to GDS in `build/grebe_auth_eco`; the stage's own check on a scratch copy |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command in all four configurations, then the own checks at both grades |
| `make signoff-checks` | the own checks alone: clock check, netlist simulations, layout targets, and at each grade flat timing and skew, IR maps and the IR drop of both levels against the requirement (`GRADE=1125` or `1250` runs one grade's) |
| `make power-units`, `make hold-classes`, `make gated-flops` | power of a sign-off run by unit and kind with each memory's enable duty and the leakage at SS, the hold buffers by endpoint class, and the flops behind a clock gate (`POWER_LEVEL=auth_port` or `grebe_auth`, `GRADE=1125` or `1250`) |
| `make unit-sram-gate` | the unit bench of the gated memory wrappers (`unit-sram-gate-bad` shows it failing on a subset enable) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, clock latency files, netlist, parasitics and an SDC of each mode and grade, written by the timer with every reference resolved, of both levels in `build/handoff`, with a `SHA256SUMS` list; the integration notes describe them |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`) and of both levels at the 1.25 GHz
grade, the partition's flow through global placement with its spare cells
and its floorplan and scan check, the equivalence of that netlist with the
RTL, and the early constraint check of each level at both grades. On a
clean clone of commit 9d5cd2d with an empty HOME it took 1,173 s, on a
machine that was also running the release's sign-off.

## Engineering changes

A functional fix found after the base layers are frozen is drawn on the
routed top in metal alone, on the spare cells. The base in
`build/grebe_auth` is never written. Release 1.3 has no change:
`eco/change.tcl` changes nothing and `ECO_PATCHES` in `eco/eco.mk` lists
no patch.

To make a change, write the RTL and bench fixes as patches against the
release commit, put them in `eco/` and list them in `ECO_PATCHES`.
`make eco-sources` applies them to a copy in `build/eco/src`, and
`make eco-bench` runs the bench list there. Then edit `eco/change.tcl`:
find the logic by query (`find_one`, `driver_of`, `loads_of`,
`centre_of`), take the nearest free spare of a master with `take_spare`
(for example `take_spare AND2x2_* $location`) and wire it with `attach`.

`make eco-grebe_auth` brings the base up to date and runs the change in
`build/grebe_auth_eco`. It reroutes only the nets that the change touched
and writes the final report, GDS and timing; `results/eco_nets.txt` lists
those nets. `make equiv-grebe_auth_eco-layout` proves the routed netlist
equal to the patched RTL. `signoff run signoff/grebe_auth_eco.toml` judges
the result against the base with the metal-only goals of its `[frozen]`
table at the 1.125 GHz limits, and `signoff/grebe_auth_eco_1250.toml`
judges it at the 1.25 GHz limits. Set `TOP_LEVEL=grebe_auth_eco` to run
the own checks and the hand-off on the changed top. `make eco-check`
proves the stage itself on a scratch copy of the base: with a one-gate
test change it passed the frozen check in both configurations with 0
cells added, removed, resized or moved and 2 nets rerouted (on the
release 1.3 base).
