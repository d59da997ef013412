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

Release 1.2. It adds the 1.25 GHz grade. One layout of each level is
signed off at both grades: the sign-off configurations `auth_port` and
`grebe_auth` hold the 1.125 GHz limits, `auth_port_1250` and
`grebe_auth_1250` the 1.25 GHz limits. The release 1.1 engineering change
is folded into `rtl/` (commit 156a9a6), which is the RTL of both grades; no
RTL change was needed for speed. The base layouts are partition run 12 and
top run 24, built by the flows of the release commit, 5db823d. All four configurations
gave SIGNOFF PASS in whole sign-off runs recorded in `runs/signoff.csv`,
and every own check passed at both grades. `signoff/pending` is empty.
`make signoff` on a clean clone of the release commit rebuilt both levels
with DEFs equal byte for byte to runs 12 and 24 and gave SIGNOFF PASS in
all four configurations and every own check at both grades, in 2 hours
on a loaded machine (run record "Release 1.2"). `signoff run --release`
passed in all four configurations, and the five DRC draws of each level
passed. Releases 1.1 and 1.0 still rebuild from their commits, 76fa2f2
and 3695c02. Commits after 5db823d change only documents, run records and
pictures.

| target | specification | 1.125 GHz grade (888 ps) | 1.25 GHz grade (800 ps) | run |
|---|---|---|---|---|
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +116.9 ps, hold +11.0 ps | setup +28.9 ps, hold +11.0 ps | sign-off, partition run 12 |
| core clock, top | as above, fabric 2.0 ns | setup +19.3 ps, hold +7.5 ps | setup +19.3 ps, hold +7.5 ps | sign-off, top run 24 |
| worst top path on `core_clk` | as above | +127.4 ps | +39.4 ps | sign-off, run 24 |
| `scan_en`, resets, crossings | 888 ps bound in both grades | `scan_en` route to the partitions +19.3 ps | the same | sign-off, run 24 |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +40.6 ps at SS, hold +5.3 ps at FF | setup +25.6 ps at SS, hold +5.3 ps at FF | `make flat-timing`, runs 12 and 24 |
| skew, core domain | at most 100 ps through the hierarchy | 53.3 ps at SS, 43.1 at TT, 42.2 at FF | the same layout | `make flat-skew`, runs 12 and 24 |
| skew shares at SS (specification's budget) | memories 30, partition 25, partition pins 20, top registers 20 ps | 9.5, 13.0, 14.3, 15.7 ps (TT and FF within their shares too) | the same layout | `make flat-skew`, runs 12 and 24 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | 80 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles (24.0 ns), worst of all runs | 27 cycles (21.6 ns; limit 22.4 ns) | bench, every run |
| SLVT share | at most 35% of the instances over the hierarchy | 5.38% (5.76% of logic cells) | the same layout | `make targets` |
| partition instances | about 25,000 planned | 29,529 synthesized, of which 540 spares placed | the same | sign-off `size`, run 12 |
| top instances | about 14,000 planned | 10,714 synthesized, 342 spares placed | the same | sign-off `size`, run 24 |
| spare cells | 1% to 2% of the placed instances, fixed | 1.46% (partition), 1.64% (top), every group fixed and whole | the same | floorplan sections |
| die area | the outlines at RTL freeze | 17,587 um2, 92,256 um2 | the same | sign-off `goals` |
| partition start utilization | 52% of placeable rows | 51.76% | the same | `make targets` |
| strip, channels, layers | 6:1; at most 12 um; M6 and M7, M8 and M9 power only | 744 x 124 um (6.00:1); 4.33 um; as specified | the same | `make targets`, sign-off `routing` |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power | 2.140% (VDD, `u_port0`), 2.019% (VSS, `u_port1`) | 2.365% (VDD), 2.232% (VSS) | `make ir-total`, runs 12 and 24 |
| static IR drop, partition share | 0.4% at the virus power | 0.150% (VDD), 0.188% (VSS) | 0.166%, 0.208% | sign-off `ir`, run 12 |
| static IR drop, top share | 2.1% at the virus power | 1.634% (VDD), 1.495% (VSS) | 1.805%, 1.652% | sign-off `ir`, run 24 |
| macro power at the virus rate | 2.5 / 1.6 mW; 2.78 / 1.78 mW at 1.25 GHz | top 194.9 mW, partition 42.2 mW | top 215.4 mW, partition 46.6 mW | sign-off `power` |
| DRC, LVS | no error beyond a stock block's | pass at both levels, 0 router violations | the same layouts | sign-off `drc`, `lvs`, runs 12 and 24 |
| coverage, mutants | 90% lines and branches; 85% mutants, 70% in control | 100% lines, 99.5% branches (top); 96.7% mutants at each level | the same bench | sign-off `coverage`, `mutants` |

Power and IR figures rest on the specification's memory power and on
typical-only memory views, so they are estimates, as are all timing
figures of paths through the memories.

What changed since release 1.1:

- The 1.25 GHz grade: its limits, constraints (`constraints/*_1250.*`)
  and sign-off configurations. The partition's ports on the south and
  north edges were given budgets again at 800 ps: 435 ps in and 494 ps out
  (specification, constraints section).
- Both flows close at 800 ps. No RTL change and no new synthesis was
  needed; the repair's Vt choice and sizing closed the GHASH carry loop,
  the lane's digit step and the replay commit, which keep their stages.
- Each partition memory's clock arrival follows the slack of its own
  paths, within the 30 ps share, in place of a fixed lead. A fault that
  had kept every memory on its leaf (the spare flops' tied clock pins
  read as the earliest register) is fixed.
- The top's M8 grid is 0.48 um straps 0.08 um apart (86% of the layer),
  which takes the top's VDD drop from 1.889% to 1.634% at 888 ps power.
- The four partition clock pins are fed by chains chosen together, which
  brings them within 14.3 ps at SS (20.8 ps in release 1.1).
- The partitions' `scan_en` pins are fed by a fixed buffer chain over the
  partitions, and the top's bound on that route reads the partition's
  memory clock latency from its clock latency file.
- Spare cells are placed as fixed cells, so every group stays whole.
- Flat skew fails on any share of the skew budget over its figure.
- The hand-off holds the constraints of both grades and reads each one
  back against the one warning that its level and mode expect, word for
  word.
- The engineering change stage stays for the next change, with no change
  pending (see "Engineering changes").

Open items, none of them a miss of a limit:

- The partition clock pins are chosen on the placement estimate after the
  tree, and sign-off's extraction moves each pin by up to about 10 ps; a
  fixed aim (12 ps at SS, 4 ps at FF) allows for the mean of that move.
- The top's analysis draws each partition's power at one node, between two
  bump columns of the rail, which the integration notes discuss; the VDD
  figure at `u_port0` is the worst and partly this modelling.
- Two partition memories (`u_power[1]`, `u_power[2]`) stay on their
  register leaves, 5 to 7 ps after the earliest register, because every
  tap that would move them slowed other sinks; their inputs keep 96 ps of
  setup and 13 ps of hold or more.
- The late reset edge is modelled in the bench as a one-edge delay of the
  synchronizer's first retiming flop; a flop that stays metastable past
  one edge, and a late edge of the core reset, are not simulated.
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- The sign-off DRC deck checks a fifth of each die's windows per draw, and
  its reports do not name the windows.
- Synthesis still reads the 1.125 GHz constraints; the layout flows close
  on the 1.25 GHz ones.
- The extra SLVT leakage is inside sign-off's power figure, which reads the
  TT corner; leakage at 100 C was not analysed.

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
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, clock latency files, netlist, parasitics and an SDC of each mode and grade, written by the timer with every reference resolved, of both levels in `build/handoff`, with a `SHA256SUMS` list; the integration notes describe them |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`) and of both levels at the 1.25 GHz
grade, the partition's flow through global placement with its spare cells
and its floorplan and scan check, the equivalence of that netlist with the
RTL, and the early constraint check of each level at both grades. On a
clean clone of commit 5f64417 with an empty HOME it took 831 s.

## Engineering changes

A functional fix found after the base layers are frozen is drawn on the
routed top in metal alone, on the spare cells. The base in
`build/grebe_auth` is never written. Release 1.2 has no change:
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
table; that configuration holds the 1.125 GHz limits, so a change also
needs a copy of it with the 1.25 GHz limits before the grade can be
signed off on it. Set `TOP_LEVEL=grebe_auth_eco` to run the own checks and
the hand-off on the changed top. `make eco-check` proves the stage itself
on a scratch copy of the base: with a one-gate test change it passed the
frozen check with 0 cells added, removed, resized or moved and 2 nets
rerouted (on the release 1.1 base).
