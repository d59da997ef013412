# Grebe-AUTH

Grebe-AUTH checks the GCM tag and the 128-frame anti-replay window of
FC-SP-2 ESP frames for four ports of a 64GFC director ASIC. One block,
`grebe_auth`, holds four hardened port partitions (`auth_port`) and a
shared top with an AHB-Lite register slave, a subkey install engine and
four statistics banks. It is built in ASAP7 for a 1.125 GHz core clock,
with 28 SRAMs.

<img src="doc/img/auth_port_final.png" alt="auth_port, routed" width="360">

*The partition `auth_port` after routing (158.9 x 110.7 um): the six SRAM
columns along the north edge, the GHASH lanes in the channels between
them, ingress and egress logic below.*

## Status

Release 1.1. It adds spare cells to both levels and fixes one defect at
the fabric reset by an engineering change (ECO) on the routed top. The
RTL in `rtl/` stays at the freeze of commit 935e404; the change is the RTL
patch `eco/rtl.patch` of commit efa4a82, with its bench patch
`eco/tb.patch` (commit 406f31f), which the Makefile applies to a copy of
the sources. The base layouts are partition run 10 and top run 22, both
with spare cells, and the release's top is run 23, the change drawn on
run 22 in metal alone on two spare cells. Partition run 10 and top run
23 gave SIGNOFF PASS in whole sign-off runs recorded in
`runs/signoff.csv`, as did top run 22 as the base, and every own check
passed on them. `signoff/pending` is empty. The figures below come from
those runs, whose layouts the flow of commit 322bfd8 builds; the run records
"auth_port sign-off runs", "grebe_auth sign-off runs", "grebe_auth
engineering change of release 1.1" and "Release 1.1" in `runs/` hold the
report lines, the rebuild from a clean clone and the release runs.
`signoff run --release` passed at both levels. `make signoff` on a clean
clone of the release commit, 76fa2f2, rebuilt the base of both levels
with DEFs equal byte for byte to runs 10 and 22, applied the change with
the DEF of run 23, gave SIGNOFF PASS for the partition and the changed
top and passed every own check, in 61 minutes. Release 1.0 still
rebuilds from its commit, 3695c02.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888 ps at SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +33.6 ps, hold +9.5 ps | sign-off, partition run 10 |
| core clock, top | as above, fabric 2.0 ns | setup +44.2 ps, hold +8.4 ps | sign-off, top run 23 (run 22 the same) |
| core clock, flat through the hierarchy | as above, on sign-off's parasitics at SS, TT and FF | setup +49.7 ps at SS, hold +3.4 ps at FF | `make flat-timing`, runs 10 and 23 |
| skew, core domain | at most 100 ps through the hierarchy | 52.3 ps at SS, 35.4 ps at TT, 35.1 ps at FF | `make flat-skew`, runs 10 and 23 |
| skew shares at SS (specification's budget) | memories 30, partition 25, partition pins 20, top registers 20 ps | 9.5, 15.1, 20.8, 3.3 ps | `make flat-skew`, runs 10 and 23 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles, worst of all runs | bench, every run |
| partition instances | about 25,000 planned | 29,529 synthesized, 37,079 placed, of which 540 spares | sign-off `size`, `placement`, run 10 |
| top instances | about 14,000 planned | 10,714 synthesized (patched RTL), 20,380 placed, of which 361 spares | sign-off `size`, `placement`, run 23 |
| spare cells | 1% to 2% of the placed instances | 1.46% (partition), 1.77% (top) | specification, floorplan sections |
| engineering change | metal only: no cell added, removed, resized or moved | 0, 0, 0, 0; 7 nets rerouted | sign-off `frozen` and `goals`, run 23 against run 22 |
| die area | at most 17,587 um2 (partition), 92,256 um2 (top), the outlines at RTL freeze | 17,587 um2, 92,256 um2 | sign-off `goals`, runs 10 and 23 |
| partition start utilization | 52% of placeable rows | 51.76% | `make targets` |
| strip | 6:1, partitions in a row | 744 x 124 um (6.00:1) | `make targets` |
| channels between partitions | at most 12 um | 4.33 um | `make targets` |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power only | M6, M7; M8 and M9 power only | `make targets`, sign-off `routing` |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power, every partition and the top | 2.494% (VDD, at `u_port0`), 2.340% (VSS, at `u_port1`) | `make ir-total`, runs 10 and 23 |
| static IR drop, partition share | 0.4% at the virus power | 0.189% (VDD), 0.221% (VSS) | sign-off `ir`, run 10 |
| static IR drop, top share | 2.1% at the virus power | 1.889% (VDD), 1.729% (VSS) | sign-off `ir`, run 23 |
| DRC, LVS | no error beyond a stock block's | 0 router violations, DRC and LVS pass at both levels | sign-off `drc`, `lvs`, runs 10 and 23 |
| coverage | at least 90% of lines and branches | 100% lines, 99.5% branches (top), 99.1% (partition) | sign-off `coverage`, runs 10 and 23 |
| mutants | at least 85% caught, 70% in control logic | 96.7% at each level, 90% in control logic | sign-off `mutants`, runs 10 and 23 |

Power and IR figures rest on the specification's memory power and on
typical-only memory views, so they are estimates, as are all timing
figures of paths through the memories.

What changed since release 1.0:

- Both levels carry spare cells: groups of tied-off inverters, buffers,
  NAND, NOR, AND, OR, AOI, OAI, AO22, XOR and flops, on a regular grid
  and denser over the control logic, added after global placement.
- A fabric reset that falls in the setup window of the edge ending a
  `KEY` or `INSTALL` data phase, which the synchronizer may take one edge
  late, no longer stores the junk word or starts an install with it. The
  bench shows the defect on the base RTL (12 misses in each late-edge run)
  and passes on the patched one. The price is the fabric cycle after the
  data phase, whose writes the base always took and which may now be
  dropped; the interface gives each outcome.
- The change is drawn on the routed top by `make eco-grebe_auth` and has
  its own sign-off configuration, `signoff/grebe_auth_eco.toml`, with run
  22 as the frozen start.
- The top's flow times the partitions' inputs again on the routed wires
  and buffers one that falls below 10 ps of hold.
- The top's clock latency file lists the partitions' clock pins on a line
  of their own.

Open items, none of them a miss of a limit:

- The partitions' clock pins spread 20.8 ps at SS, 0.8 ps over their
  20 ps share of the skew budget, because `u_port1`'s pin lies 12.3 to
  20.8 ps after the other three; the total skew, 52.3 ps, is within 100 ps.
- The top's bound on `scan_en`'s route counts an earliest memory clock
  latency of 249 ps, while partition run 10 gives 282.7 ps, so the top's
  check alone is 33.7 ps looser than intended (its slack, 44.2 ps, would
  be 10.5 ps); flat timing meets the whole path's 888 ps by 70.8 ps at SS.
- The top's analysis draws each partition's power at one node, between
  two bump columns of the rail, which the integration notes discuss; the
  VDD figure at `u_port0` is the worst and partly this modelling.
- Hold at the top's endpoints is 3.4 ps at FF in flat timing, 5.0 ps less
  than the top alone.
- The late reset edge is modelled in the bench as a one-edge delay of the
  synchronizer's first retiming flop; a flop that stays metastable past
  one edge, and a late edge of the core reset, are not simulated.
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- The sign-off DRC deck checks a fifth of each die's windows per draw, and
  its reports do not name the windows; release 1.1 ran one draw per
  sign-off run.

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
| `eco/` | the engineering change of release 1.1: RTL and bench patches, the layout script and its make rules |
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
| `make bench` | the eleven testbench runs in Verilator |
| `make model` | the Murphi models of the replay protocol |
| `make synth`, `make equiv` | synthesis of both levels and their equivalence with the RTL |
| `make final-auth_port`, `make final-grebe_auth` | each level to GDS, the top on the partition's views |
| `make eco-grebe_auth` | the engineering change on the routed base top, to GDS in `build/grebe_auth_eco` |
| `make eco-bench`, `make eco-bench-base` | the patched bench on the patched sources (all pass), and on the base RTL (the late-edge runs must fail) |
| `make signoff` | both levels from a clean checkout to GDS, the change on the top, the sign-off command on the partition and the changed top, then the own checks |
| `make signoff-checks` | the own checks alone: clock check, netlist simulations, flat timing and skew, layout targets, IR maps, IR drop of both levels against the requirement |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and an SDC of each mode, written by the timer with every reference resolved, of both levels in `build/handoff`, with a `SHA256SUMS` list; the integration notes describe them |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the base top and of the changed top (on the patched copy of the
sources, with the late-edge run), the lock, design and bench checks of the
partition (tested where it stands, as `dut.u_port0`), the partition's flow
through global placement with its spare cells and its floorplan and scan
check, the equivalence of that netlist with the RTL, and the early
constraint check of each level and of the changed top.
