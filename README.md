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

**This design is not signed off.** The partition is routed to GDS and
passes the sign-off groups that were run on it. The top is routed on its
744 x 124 um strip and meets setup, but misses functional hold on
`scan_en`. The table gives the specification's targets
against what has been measured, with the run that gave each figure. The
run records are in `runs/`. The figures come from commit 05bb785 and the
commits named in the records.

| target | specification | measured | run |
|---|---|---|---|
| core clock, partition | 888 ps at SS, 5% OCV, 27 ps uncertainty | setup +25.8 ps, hold +7.3 ps | sign-off `slack` on the routed partition (runs/auth_port-reshape.rst) |
| core clock, top | as above, fabric 2.0 ns | setup +27.5 ps; hold -274.5 ps on scan_en to SE pins, every other hold path met | sign-off `slack` on the routed top, run 12 (runs/grebe_auth-place-reshaped.rst) |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles, worst of 11 runs | bench, every run |
| partition instances | about 25,000 planned | 29,683 synthesized, 37,172 placed | synthesis; sign-off `placement` |
| top instances | about 14,000 planned | 10,392 synthesized | synthesis |
| partition start utilization | 52% of placeable rows | 51.98% | runs/auth_port-reshape.rst |
| strip | 6:1, under the third bump row | 744 x 124 um | top floorplan |
| channels between partitions | at most 12 um | 4.32 um | top floorplan |
| SLVT share | at most 35% of instances | 2.3% partition, 3.5% top netlist | final partition database; top synthesis |
| skew, core domain | at most 100 ps through the hierarchy | partition 25.4 ps (sign-off `clocks`); about 83 ps through the hierarchy from the partition views, no flat script yet | runs/auth_port-reshape.rst, runs/grebe_auth-place-reshaped.rst |
| static IR drop, partition | 0.4% (share of 2.5% at the virus power) | 0.149% | sign-off `ir` on the routed partition |
| static IR drop, top | 2.1% | 1.47% VDD, 1.42% VSS at 150 mW, estimate | top IR analysis, run 12 (runs/grebe_auth-place-reshaped.rst) |
| DRC, LVS | no error beyond a stock block's | partition: 0 router markers, DRC and LVS pass; top: 0 router violations, decks not run | sign-off `drc`, `lvs` on the partition; top run 12 |

What is open is listed in `signoff/pending`, with its figure.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench, and unit benches under `tb/unit/` |
| `model/` | Python reference model of GHASH, the tag check and the replay window |
| `murphi/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode, and the partition's derived port budgets |
| `flow/` | floorplan, power grid, scan, clock tree, routing scripts of each level, and the floorplan check |
| `signoff/` | sign-off configuration of each level and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make include, synthesis scripts, versions and log excerpts |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys, rumur (for `make model`) and the
synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, which also says which tool runs each step. Only
SIGNOFF PASS from `signoff` counts as signed off.

## Use

| command | what it does |
|---|---|
| `make test` | what CI runs, see below |
| `make bench` | the eleven testbench runs in Verilator |
| `make model` | the Murphi models of the replay protocol |
| `make synth`, `make equiv` | synthesis of both levels and their equivalence with the RTL |
| `make place-auth_port`, `make final-auth_port` | the partition to placement, or to GDS |
| `make place-grebe_auth` | the top to placement on the partition's views |
| `make signoff` | both levels from a clean checkout, then the sign-off command on each |

## Test

    make test

This is what CI runs: the lock, design, bench, coverage and mutant checks
of the top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`), the partition's flow through global
placement with its floorplan and scan check, the equivalence of that
netlist with the RTL, and the early constraint check of each level.
