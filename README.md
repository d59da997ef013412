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

The design is signed off. `make signoff` on a clean clone of commit
eeb0ea4 rebuilt both levels to GDS, gave SIGNOFF PASS at both levels
(the partition's run 8 and the top's run 20, RTL frozen at commit
9c36e47) and passed every own check: flat timing and skew through the
hierarchy, the scan shift and four-state netlist simulations, the layout
targets and the partition's clock check. It took 53 minutes and wrote the
same DEFs, byte for byte, as the runs of record. After the bench gained
checks for eight surviving mutants, both levels passed a whole run again
on commit 6caa6c0 with the same layouts (96.7% of mutants caught at each
level).

The table gives the specification's targets against the measured figures
and the run that gave each. The run records are in `runs/`, and
`signoff/pending` is empty.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888 ps at SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +51.7 ps, hold +9.0 ps | sign-off, partition run 8 |
| core clock, top | as above, fabric 2.0 ns | setup +39.2 ps, hold +8.8 ps | sign-off, top run 20 |
| core clock, flat through the hierarchy | as above | setup +20.6 ps at SS, hold +5.6 ps at FF | `make flat-timing`, top run 20 |
| skew, core domain | at most 100 ps through the hierarchy | 83.6 ps at SS, 31.1 ps at FF | `make flat-skew`, top run 20 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles, worst of 11 runs | bench, every run |
| partition instances | about 25,000 planned | 29,677 synthesized, 37,069 placed | sign-off `size`, `placement` |
| top instances | about 14,000 planned | 10,384 synthesized, 20,140 placed | sign-off `size`, `placement` |
| partition start utilization | 52% of placeable rows | 51.98% | `make targets` |
| strip | 6:1, partitions in a row | 744 x 124 um (6.00:1) | `make targets` |
| channels between partitions | at most 12 um | 4.33 um | `make targets` |
| layers | M1 to M6 partition, M1 to M7 top, M8 and M9 power only | M6, M7; M8 and M9 power only | `make targets`, sign-off `routing` |
| SLVT share | at most 35% of instances | 2.64% over the hierarchy (2.06% partition, 6.88% top logic cells) | `make targets` |
| static IR drop, partition | 0.4% (share of 2.5% at the virus power) | 0.178% (VSS), 0.152% (VDD) | sign-off `ir`, partition run 8 |
| static IR drop, top | 2.1% | 1.983% (VDD), 1.742% (VSS) | sign-off `ir`, top run 20 |
| DRC, LVS | no error beyond a stock block's | 0 router violations, DRC and LVS pass at both levels | sign-off `drc`, `lvs` |
| coverage | at least 90% of lines and branches | 100% lines, 99.5% branches | sign-off `coverage` on commit 6caa6c0, in CI |

Power and IR figures rest on the specification's memory power and on
typical-only memory views, so they are estimates, as are all timing
figures of paths through the memories. The sign-off DRC deck ran on a
fifth of each die's windows, as the command chooses.

Open items, none of them a miss of a limit:

- The top's registers spread 37.7 ps outside the partitions' clock window
  at SS against their 20 ps share of the skew budget, and the partitions'
  clock pins 23.8 ps against 20 ps. The total is within the limit.
- The top's IR drop leaves 0.12 points of its 2.1% share.
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- A KEY write taken in the first two fabric cycles of a fabric reset still
  stores the stale bus data (found by reading the RTL, written in the
  specification).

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
| `doc/` | specification (`plan.rst`), interface, design review |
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
| `make signoff-checks` | the own checks alone: clock check, netlist simulations, flat timing and skew, layout targets, IR maps |
| `make handoff` | GDS, LEF, Liberty, netlist, parasitics and constraints of both levels in `build/handoff` |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`), the partition's flow through global
placement with its floorplan and scan check, the equivalence of that
netlist with the RTL, and the early constraint check of each level.
