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

Release 1.0. Both levels are signed off on the RTL frozen at commit
935e404, with layouts built from commit 788a3dd: the partition's sign-off
run 9 and the top's run 21 gave SIGNOFF PASS, the release runs of both
levels (`signoff run --release`) passed with nothing open, and every own
check passed. `signoff/pending` is empty. The run records in `runs/` hold
the report lines, and `runs/signoff.csv` the recorded figures.
`make signoff` on a clean clone of the release commit, 3695c02, rebuilt
both levels to GDS with DEFs equal byte for byte to those of runs 9 and
21, gave SIGNOFF PASS at both levels and passed every own check in
44 minutes. The run record "Release 1.0" gives that rebuild, the further
DRC draws and the hand-off.

The table gives the specification's targets against the measured figures
and the run that gave each.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888 ps at SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +44.8 ps, hold +9.4 ps | sign-off, partition run 9 |
| core clock, top | as above, fabric 2.0 ns | setup +65.0 ps, hold +6.9 ps | sign-off, top run 21 |
| core clock, flat through the hierarchy | as above, on sign-off's parasitics at SS, TT and FF | setup +55.6 ps at SS, hold +3.5 ps at FF | `make flat-timing`, runs 9 and 21 |
| skew, core domain | at most 100 ps through the hierarchy | 53.6 ps at SS, 44.6 ps at TT, 40.7 ps at FF | `make flat-skew`, runs 9 and 21 |
| skew shares at SS (specification's budget) | memories 30, partition 25, partition pins 20, top registers 20 ps | 10.8, 17.2, 15.9, 11.9 ps | `make flat-skew`, runs 9 and 21 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles, worst of 11 runs | bench, every run |
| partition instances | about 25,000 planned | 29,529 synthesized, 36,577 placed | sign-off `size`, `placement`, run 9 |
| top instances | about 14,000 planned | 10,635 synthesized, 19,966 placed | sign-off `size`, `placement`, run 21 |
| die area | at most 17,587 um2 (partition), 92,256 um2 (top), the outlines at RTL freeze | 17,587 um2, 92,256 um2 | sign-off `goals`, runs 9 and 21 |
| partition start utilization | 52% of placeable rows | 51.76% | `make targets` |
| strip | 6:1, partitions in a row | 744 x 124 um (6.00:1) | `make targets` |
| channels between partitions | at most 12 um | 4.33 um | `make targets` |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power only | M6, M7; M8 and M9 power only | `make targets`, sign-off `routing` |
| SLVT share | at most 35% of instances | 3.57% over the hierarchy (3.23% partition, 6.09% top logic cells) | `make targets` |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power, every partition and the top | 2.441% (VDD, at `u_port0`), 2.221% (VSS, at `u_port1`) | `make ir-total`, runs 9 and 21 |
| static IR drop, partition share | 0.4% at the virus power | 0.146% (VDD), 0.125% (VSS) | sign-off `ir`, run 9 |
| static IR drop, top share | 2.1% at the virus power | 1.887% (VDD), 1.726% (VSS) | sign-off `ir`, run 21 |
| DRC, LVS | no error beyond a stock block's | 0 router violations, DRC and LVS pass at both levels, DRC on five draws of windows | sign-off `drc`, `lvs`, runs 9 and 21 and the seeds of the release record |
| coverage | at least 90% of lines and branches | 100% lines, 99.5% branches (top), 99.1% (partition) | sign-off `coverage`, runs 9 and 21 |
| mutants | at least 85% caught, 70% in control logic | 96.7% at each level, 90% in control logic | sign-off `mutants`, runs 9 and 21 |

Power and IR figures rest on the specification's memory power and on
typical-only memory views, so they are estimates, as are all timing
figures of paths through the memories.

What this release closed, since the layouts of the first sign-off:

- Every SRAM is held off while `scan_en` is high, at both levels, and the
  scan shift simulation fails on a macro enabled in shift.
- A `KEY` write under way when a fabric reset falls is dropped instead of
  storing stale bus data, and the bench sweeps that reset.
- The top's tree is built to the partitions' insertion delay, and every
  share of the skew budget is met at SS, TT and FF.
- Flat timing reads sign-off's parasitics at SS, TT and FF in both modes.
- The IR drop of both levels together is checked against the
  requirement's 3% at 1.2 times the virus power, and the top's M8 mesh
  was widened where the drop peaks.
- The hand-off views include typical Liberty of both levels and an SDC of
  each mode that reads without the sign-off command's helper.

Open items, none of them a miss of a limit:

- The top's analysis draws each partition's power at one node, between
  two bump columns of the rail, which the integration notes discuss; the
  VDD figure at `u_port0` is the worst and partly this modelling.
- Hold at the top's endpoints is 3.5 ps at FF in flat timing, 3.4 ps less
  than the top alone.
- A fabric reset inside the setup window of the edge that ends a `KEY` or
  `INSTALL` write may reach the slave one edge late, which zero-delay
  simulation can't show (verification section, "Not checked").
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- The sign-off DRC deck checks a fifth of each die's windows per draw; five
  draws ran at each level.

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
| `make signoff` | both levels from a clean checkout to GDS, the sign-off command on each, then the own checks |
| `make signoff-checks` | the own checks alone: clock check, netlist simulations, flat timing and skew, layout targets, IR maps, IR drop of both levels against the requirement |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, netlist, parasitics and an SDC of each mode, written by the timer with every reference resolved, of both levels in `build/handoff`, with a `SHA256SUMS` list; the integration notes describe them |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`), the partition's flow through global
placement with its floorplan and scan check, the equivalence of that
netlist with the RTL, and the early constraint check of each level.
