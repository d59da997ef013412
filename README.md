# Grebe-AUTH

Grebe-AUTH checks the GCM tag and the 128-frame anti-replay window of
FC-SP-2 ESP frames for four ports of a 64GFC director ASIC. One block,
`grebe_auth`, holds four hardened port partitions (`auth_port`) and a
shared top with an AHB-Lite register slave, a subkey install engine and
four statistics banks. It is built in ASAP7 for a 1.125 GHz core clock,
with 28 SRAMs.

![auth_port after placement](doc/img/auth_port_place.png)

This design is not signed off. The table gives the targets of the
specification against what has been measured so far, with the run that
gave each figure.

| target | specification | measured | run |
|---|---|---|---|
| core clock | 888 ps at SS, 5% OCV | see runs/ | |
| port hash rate | at least 51.2 Gb/s | | |
| verdict latency | at most 28 cycles | | |
| partition instances | about 25,000 | | |
| top instances | about 14,000 | | |
| static IR drop | 2.5% at the virus power (0.4% partition, 2.1% top) | | |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `port/` the partition, `top/` the top |
| `tb/` | the self-checking top-level testbench, and unit benches under `tb/unit/` |
| `model/` | Python reference model of GHASH, the tag check and the replay window |
| `murphi/` | Murphi models of the replay protocol (`make model`, outside CI) |
| `constraints/` | SDC of each level, by mode |
| `flow/` | floorplan, power grid, scan and placement scripts of each level |
| `signoff/` | sign-off configuration of each level and the pending list |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | the tool-specific make include, synthesis scripts and versions |

## Tools

The project needs the installed `signoff` command, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, Yosys and the tools named in
`tools/README.rst`. Only SIGNOFF PASS from `signoff` counts as signed off.

## Test

    make test

This is what CI runs: the lock, design and bench checks of both levels,
the partition's flow through global placement with the floorplan and scan
check, the equivalence of that netlist with the RTL, and the early
constraint check of each level.
