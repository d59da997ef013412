# Grebe-AUTH

Grebe-AUTH checks the GCM tag and the 128-frame anti-replay window of
FC-SP-2 ESP frames for four ports of a 64GFC director ASIC. One block,
`grebe_auth`, holds four hardened port partitions (`auth_port`) and a
shared top with an AHB-Lite register slave, a subkey install engine and
four statistics banks. It is built in ASAP7 with 28 SRAMs, as two
products from one RTL and one pair of netlists: the strip, 744 x 124 um,
in two speed grades on the same layouts (1.125 GHz, 888 ps, and 1.25 GHz,
800 ps), and the narrow-slot derivative, 924 x 103 um, at 1.125 GHz.

<img src="doc/img/auth_port_final.png" alt="auth_port, routed" width="360">

*The strip's partition `auth_port` after routing (158.9 x 110.7 um): the
six SRAM columns along the north edge, the GHASH lanes in the channels
between them, ingress and egress logic below. The derivative's partition
(198.1 x 89.1 um) is in `doc/img/auth_port_narrow_final.png`.*

## Status

### Mended RTL after release 1.5

The current layouts carry the RTL of commit 44bf470, which mends two
faults of release 1.5's RTL in both products (design review, cases A-1
and A-2). The collector now reads a frame's powers only once its second
block (beat 1) is in its buffer, so a frame held between beat 0 and beat 1
across an install is no longer hashed with the revoked subkey and judged
against the cleared window. The slave holds install busy two fabric
cycles, so `STATUS` bit 2 is set also when the busy and core-reset
synchronizers resolve a cycle apart. The install run of the top-level
bench holds two frames on each port across an install (it failed with 64
misses on release 1.5's RTL), and the unit bench `make unit-ahb-status`
drives the two synchronizers up to a cycle apart (it failed at a skew of
one cycle on release 1.5's slave). Throughput and verdict latency are
unchanged (72.07 Gb/s a port at 888 ps, at most 27 cycles).

Both products were laid out again from synthesis. Two flow changes came
out of the first pass, in which all three tops missed setup (run record
"Mended RTL after release 1.5"):

- The strip partition holds its `scan_en` paths to 430 ps after the tree
  (the derivative keeps 480 ps), because with 480 ps its view's `scan_en`
  arc grew to 273 ps and the strip top missed its route to `u_port3` by
  25.7 ps.
- Both tops repair setup once more on the routed, extracted wires, to
  15 ps. The derivative top's core reset path into its far band stage had
  missed by 32.2 ps after global route's setup repair was taken back for
  the hold slack that it cost.

`signoff run --record` gave SIGNOFF PASS in all eight configurations on
these layouts (DEF MD5 strip partition 3df30bb1..., strip top 692b792d...,
derivative partition 2acd60e0..., derivative top b87cc7d9...):

    SIGNOFF PASS auth_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auth_port_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS grebe_auth: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_auth_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS grebe_auth_eco_1250: 30 passed; not applicable: antenna, rebuilt, faults, record

`make signoff` on a clean clone of ddb4fd9, with `build/` and `HOME`
empty, rebuilt all four DEFs equal to these in 6,086 s and gave SIGNOFF
PASS again in all six configurations, each `record` check passing. It
ended with exit 2 from the one own-check miss in `signoff/pending`, the
derivative partition's spares; the slave's unit bench and every other own
check of both products passed:

    SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The commits after ddb4fd9 change the pending list and documents alone.

The change stage's two configurations ran on the new strip top with the
stage's one-gate test change (`eco/retie_check.tcl`). The tree holds no
change or patch that these layouts no longer need: `eco/change.tcl`
changes nothing and `ECO_PATCHES` lists none.

#### Strip, both grades

| target | specification | 1.125 GHz grade (888 ps) | 1.25 GHz grade (800 ps) | run |
|---|---|---|---|---|
| power of one copy in the traffic window | not above release 1.4's | 165.14 mW (165.22) | 182.83 mW (183.18) | sign-off `power` |
| power of a partition in the window | not above release 1.4's | 34.520 mW (34.57) | 38.229 mW (38.35) | sign-off `power` |
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +99.6 ps, hold +5.98 ps | setup +11.6 ps, hold +5.98 ps | sign-off `slack` |
| core clock, top | as above, fabric 2.0 ns | setup +29.0 ps, hold +8.31 ps | setup +21.9 ps, hold +8.31 ps | sign-off `slack` |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +106.7 ps at SS, hold +6.0 ps at FF | setup +18.7 ps at SS, hold +6.0 ps at FF | `make flat-timing` |
| skew, core domain | at most 100 ps | 56.5 ps at SS, 42.7 at TT, 34.6 at FF | the same layouts | `make flat-skew` |
| skew shares | memories 30, partition 25, partition pins 20, top registers 20 ps | at SS 21.6, 22.4, 11.4 and 1.1 ps; TT and FF within every share | the same layouts | `make flat-skew` |
| memory share in the partition | at most 30 ps ahead of the earliest register | 22.6 ps at SS (`u_power[1]`), 7.6 ps at FF | the same layout | `make clock-check-auth_port` |
| cell leakage at SS | lower than release 1.4's at each level | partition 0.192 mW (0.273), top 0.575 mW (0.593) | the same layouts | `make power-units` |
| hold buffers | release 1.5's aims | partition 1,298 (at most 1,606), top 410 (at most 972) | the same layouts | `make hold-classes` |
| SLVT share | at most 35% of the instances over the hierarchy | 3.81% | the same layouts | `make targets` |
| spare cells | 1% to 2%, fixed, whole groups | 1.64% (partition, 32 groups), 1.94% (top, 19 groups) | the same | `make targets` |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power | 1.888% (VDD), 1.735% (VSS) | 2.093%, 1.922% | `make ir-total` |
| DRC, LVS | no error beyond a stock block's | pass at both levels | the same layouts | sign-off `drc`, `lvs` |

#### Narrow-slot derivative, 1.125 GHz

| target | specification | result | run |
|---|---|---|---|
| power of one copy in the traffic window | not above release 1.4's | **167.74 mW** (167.71, open), partition 35.002 mW (34.98) | sign-off `power` |
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +31.0 ps, hold +9.91 ps | sign-off `slack` |
| core clock, top | as above, fabric 2.0 ns | setup +12.2 ps, hold +10.58 ps | sign-off `slack` |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +11.6 ps at SS, hold +9.9 ps at FF | `make flat-timing PRODUCT=narrow` |
| skew, core domain | at most 100 ps | 71.9 ps at SS, 52.2 at TT, 38.7 at FF | `make flat-skew PRODUCT=narrow` |
| skew shares | as the strip's | top registers 16.5, 13.2 and 12.3 ps at SS, TT and FF; every share met | the same |
| memory share in the partition | at most 30 ps | 25.6 ps at SS (`u_seqcnt`) | `make clock-check-auth_port_narrow` |
| cell leakage at SS | lower than release 1.4's at each level | partition 0.166 mW (0.233), top 0.749 mW (0.814) | `make power-units PRODUCT=narrow` |
| hold buffers | release 1.5's aims | partition 1,021 (at most 1,392), top 540 (at most 1,364) | `make hold-classes PRODUCT=narrow` |
| spare cells | 1% to 2%, fixed, whole groups | partition **2.01%** (39 groups, open), top 1.43% (18 groups) | `make targets PRODUCT=narrow` (the top by `make targets-grebe_auth PRODUCT=narrow`, since the partition's miss stops the first) |
| SLVT share | at most 35% of the instances over the hierarchy | 4.02% | the same |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power | 1.601% (VDD), 2.632% (VSS) | `make ir-total PRODUCT=narrow` |
| DRC, LVS | no error beyond a stock block's | pass at both levels | sign-off `drc`, `lvs` |

Two items are open, each in `signoff/pending` with its figure. The
derivative partition's 702 spares are 2.01% of its components, on the
grid of release 1.4 (a dense grid of 14 x 14 um, tried in release 1.5,
gave 1.65%). The derivative's power in the traffic window is 167.74 mW,
0.03 mW over release 1.4's, against release 1.5's aim of no more. The
other open items of release 1.5 are closed on these layouts: the strip
partition's memory share, the derivative top's skew share and both tops'
leakage. Release 1.4 remains the last release that meets every target.

### Release 1.5

Release 1.5 removes hold buffers from both products and keeps the
function, the RTL of commit 13948a5, the synthesized netlists, the
memories, outlines, pins, limits, budgets and corners of release 1.4
(specification, "Hold-buffer recovery"). The release commit is 73d3aec.
Its partitions and derivative top are the layouts of commit 210dffa; the
strip top is rebuilt with the clock leaf balance of commit 00f0b83, and
commit 3717dcd corrected the flat check. Commits after 73d3aec change
documents and run records only.

Every configuration gave SIGNOFF PASS on its layouts, in whole runs
with `--record`, in `make signoff` on a clean clone and in `signoff run
--release`, and every level held at most half of release 1.4's hold
buffers. Four targets were left open: the strip partition's memory share
of the skew budget (0.1 ps over), the derivative top's share, the tops'
cell leakage at SS (a little above release 1.4's) and the derivative
partition's spares (2.02%).

| level | hold buffers, release 1.4 | aim | release 1.5 | cells, 1.4 and 1.5 | cell area (um2), 1.4 and 1.5 |
|---|---|---|---|---|---|
| strip partition | 3,213 | at most 1,606 | 1,390 | 36,910 and 34,913 | 5,334.1 and 5,191.7 |
| strip top | 1,944 | at most 972 | 606 (147 of them from the route stage's check) | 20,230 and 19,075 | 2,714.8 and 2,629.4 |
| derivative partition | 2,785 | at most 1,392 | 891 | 36,567 and 34,726 | 5,326.8 and 5,196.7 |
| derivative top | 2,729 | at most 1,364 | 343 | 26,001 and 23,742 | 3,208.9 and 3,048.8 |

The counts come from `make hold-classes` on the final layouts. The
scan-chain hop class, which held most of them, fell from 1,760 to 85
(strip partition), 1,642 to 120 (strip top), 1,997 to 88 (derivative
partition) and 1,815 to 122 (derivative top). Each level's repair margin
comes from the baseline's measurement of the flow against sign-off and of
the flat loss (run record "Hold-buffer baseline"): 4.5 ps strip
partition, 5.5 ps strip top, 7 ps derivative partition, 4 ps derivative
top, in place of 11 and 10 ps.

How it was reached:

- The scan chains of every level are stitched a second time, by clock
  leaf, after the clock tree and before global routing
  (`flow/common/scan_restitch.tcl`): whole leaves in bands along the scan
  ports' edge, each chain out and back, the leaves of one parent side by
  side, and each chain's port buffers moved to its new ends. No chain
  holds a lockup latch. Chain count, lengths, ports and clocks are
  release 1.4's; the order is new (integration notes, "Scan").
- The scan_out walk stops at shared nets, the partitions' `scan_en` net
  is kept out of the repairs and its tree is held to 480 ps in the flow,
  the Vt recovery keeps memory pin drivers and output cones, memory pins
  over 227 ps of slew are driven from a buffer, the tops' short ingress
  wires stay out of the hold repair on estimated wires, and the memory
  clock aim may reach the top of its lead range.
- The strip top balances its clock leaves after routing, as the
  derivative top does (commit 00f0b83): the 16 leaves that stand more
  than 30 ps ahead of its latest register at SS take one delay buffer,
  timed on the open extraction that gives sign-off's parasitics. Its
  earliest registers had stood 21.5 ps before the partitions' window at
  SS (share 20 ps), and its route stage's check, which now reads the same
  extraction, adds 147 hold buffers instead of 325.
- `make hold-classes` counts `route_holdN` beside `holdN`.
- The flat check counts the port budgets from the reference register's
  mean clock arrival, as the budgets are written, instead of the derated
  arrival that the timer adds for a `-reference_pin` (commit 3717dcd; run
  record "Hold-buffer recovery sign-off", section "Flat check's
  reference arrival").

Sign-off, `make signoff` on a clean clone of 73d3aec with `build/` empty
and an empty `HOME` (1 h 40 min on a loaded machine, exit 2 from the own
checks' misses listed below), all four DEFs equal to the signed-off
layouts (run record "Release 1.5"):

    SIGNOFF PASS auth_port: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_narrow: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_auth: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_1250: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_narrow: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`signoff run --release` in the working tree, each configuration in its
own `--out`:

    SIGNOFF PASS auth_port: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_1250: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS auth_port_narrow: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS grebe_auth: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_1250: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS grebe_auth_narrow: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The change stage's two configurations gave SIGNOFF PASS with `--record`
on the new strip top and the stage's one-gate test change (30 passed
each). Five DRC draws of each of the four levels (the record and
release runs' draw and seeds 2 to 5) passed, with no marker outside the
rules that stock blocks break too. `make handoff` in the clean clone wrote the views of
both products from these layouts, 52 files and `SHA256SUMS`.

Its results, the four targets that it left open and the trials on them
are in the run record "Release 1.5" and the specification's "Results of
release 1.5". Its layouts are superseded by those of the mended RTL above.

### Release 1.4

Release 1.4 adds the narrow-slot derivative for a second director ASIC,
whose slot is at most 105 um tall and 960 um long. No 6:1 strip fits it,
so the derivative has outlines, floorplans, power grids, clock trees and
top test pins of its own, while it keeps the function, the RTL of commit
13948a5, the synthesized netlists, the memories, the four lanes, the
clocks, the port budgets and every limit of the requirements but the
outline (specification, "Narrow-slot derivative"). The strip is release
1.3's and rebuilds unchanged. Both products are built by the flows of the
release commit, 0bac8c2, the derivative by the strip's own scripts
with a settings file of its own (`narrow.mk`) for each level.

All six configurations (`auth_port`, `auth_port_1250`, `grebe_auth`,
`grebe_auth_1250`, `auth_port_narrow`, `grebe_auth_narrow`) gave SIGNOFF
PASS in whole sign-off runs recorded in `runs/signoff.csv` of the
release commit, and every own check passed on the derivative's layouts.
`signoff/pending` was empty at the release.
`make signoff` on a clean clone of the release commit rebuilt both
products with all four DEFs equal byte for byte to their records and gave
SIGNOFF PASS in all six configurations and every own check of both
products, in 1 h 48 min on a loaded machine. `signoff run --release`
passed in all six configurations, the five DRC draws of each derivative
level passed, and `make handoff` wrote the views of both products (run
record "Release 1.4"). Releases 1.3, 1.2, 1.1 and 1.0 still rebuild from
their commits, d2bfc5d, 5db823d, 76fa2f2 and 3695c02, with every DEF
equal to its record. Commits after 0bac8c2 change only documents, run
records, the tools' guide and CI's list of checks.

Power is sign-off's figure at TT, counted in the traffic phase of the
bench's workload run, where all four ports stream minimum frames while
the install engine and the statistics banks work (specification, "Power
recovery").

#### Narrow-slot derivative, 1.125 GHz

| target | specification | result | run |
|---|---|---|---|
| outline | at most 105 um tall and 960 um long | 924 x 103 um, 18 bump columns | sign-off `goals`, `grebe_auth_narrow` |
| partition start utilization | 52% of placeable rows | 51.96% (198.072 x 89.1 um) | `make targets PRODUCT=narrow` |
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +57.3 ps, hold +7.0 ps | sign-off, `auth_port_narrow` |
| core clock, top | as above, fabric 2.0 ns | setup +40.7 ps, hold +10.0 ps | sign-off, `grebe_auth_narrow` |
| `scan_en` route to the partitions | 888 ps less the partition's memory latency (666.8 ps bound) | +79.5 ps to `u_port3` | sign-off, `grebe_auth_narrow` |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +41.2 ps at SS, hold +8.9 ps at FF | `make flat-timing PRODUCT=narrow` |
| skew, core domain | at most 100 ps | 64.2 ps at SS, 44.4 at TT, 42.0 at FF | `make flat-skew PRODUCT=narrow` |
| skew shares at SS, TT, FF | top registers outside the partitions' window 20 ps, and the other shares | 6.7, 12.6, 14.2 ps; every share met | the same |
| static IR drop, requirement | at most 3% per rail at 1.2 times the virus power | 1.520% (VDD), 2.556% (VSS) | `make ir-total PRODUCT=narrow` |
| static IR drop, partition share | 0.4% | 0.301% (VDD), 0.187% (VSS) | sign-off `ir`, `auth_port_narrow` |
| static IR drop, top share | 2.1% | 0.97% (VDD), 1.94% (VSS) | sign-off `ir`, `grebe_auth_narrow` |
| power in the virus window | | 167.71 mW a copy (strip 165.22 mW), partition 34.98 mW (34.57 mW) | sign-off `power` |
| SLVT share | at most 35% over the hierarchy | 4.98% | `make targets PRODUCT=narrow` |
| spare cells | 1% to 2%, fixed, whole groups | 1.92% (partition), 1.24% (top) | `make targets PRODUCT=narrow` |
| hold buffers | | 2,785 (partition), 2,729 (top, 423 of them from the clock leaf balance) | `make hold-classes PRODUCT=narrow` |
| DRC, LVS | no error beyond a stock block's | pass at both levels, 0 router violations | sign-off `drc`, `lvs` |

The derivative draws 2.5 mW (1.5%) more than the strip: each partition's
wires are 13% longer, since every wire between its centre channel and a
lane crosses two macro backs on M6, and the top's band is 840 um long
instead of 655 um, with more hold buffers.

#### Strip, both grades

The strip's layouts are those of release 1.3. The table gives release
1.3's sign-off figures, which the layouts of release 1.4 repeat byte for
byte, and the own checks of release 1.4.

| target | specification | 1.125 GHz grade (888 ps) | 1.25 GHz grade (800 ps) | run |
|---|---|---|---|---|
| power of one copy in the virus window | at least 20% below release 1.2's layouts in the same window | 165.22 mW, against 226.49 mW (-27.1%) | 183.18 mW, against 251.24 mW (-27.1%) | sign-off `power`, runs 25 and 24 |
| power of a partition in the window | | 34.57 mW, against 49.86 mW | 38.35 mW, against 55.33 mW | sign-off `power`, runs 13 and 12 |
| core clock, partition | SS, 5% OCV, 27 ps uncertainty; hold at FF | setup +109.0 ps, hold +7.5 ps | setup +21.0 ps, hold +7.5 ps | sign-off, partition run 13 |
| core clock, top | as above, fabric 2.0 ns | setup +25.8 ps, hold +7.0 ps | setup +25.8 ps, hold +7.0 ps | sign-off, top run 25 |
| `scan_en`, resets, crossings | 888 ps bound in both grades | `scan_en` route to the partitions +25.8 ps | the same | sign-off, run 25 |
| memory clock gates | enable setup at SS | +251.1 ps or more | +163.1 ps or more | sign-off, run 13 |
| core clock, flat through the hierarchy | on sign-off's parasitics at SS, TT and FF | setup +58.4 ps at SS, hold +6.9 ps at FF | setup +23.5 ps at SS, hold +6.9 ps at FF | `make flat-timing` in the clean-clone run, runs 13 and 25 |
| skew, core domain | at most 100 ps through the hierarchy | 41.0 ps at SS, 41.9 at TT, 38.1 at FF | the same layout | `make flat-skew`, runs 13 and 25 |
| skew shares at SS | memories 30, partition 25, partition pins 20, top registers 20 ps | 5.2, 16.3, 11.8, 7.7 ps (TT and FF within their shares too) | the same layout | `make flat-skew`, runs 13 and 25 |
| hash rate per port | at least 51.2 Gb/s | 72.07 Gb/s | 80 Gb/s | bench `test=workload` |
| verdict latency | at most 28 cycles | 27 cycles (24.0 ns), worst of all runs | 27 cycles (21.6 ns; limit 22.4 ns) | bench, every run |
| SLVT share | at most 35% of the instances over the hierarchy | 5.47% | the same layout | `make targets` |
| spare cells | 1% to 2% of the placed instances, fixed | 1.41% (partition, 29 groups), 1.78% (top, 19 groups), every group fixed and whole | the same | `make targets` |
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
figures of paths through the memories.

What changed since release 1.3:

- The derivative: `flow/auth_port/narrow.mk` and `flow/grebe_auth/narrow.mk`
  set its outlines, macro columns, channel split, pins, grid pitches and
  placement densities, and the strip's scripts read each such setting
  with a value in `config.mk` that reproduces the strip. The partition's
  memories stand on its south edge with no rows under them, in pairs
  `u_power[0]` and `u_power[1]`, `u_window` and `u_seqcnt`, `u_power[2]`
  and `u_power[3]`. The top has a 22 um logic column at its west edge,
  and `core_clk`, `scan_en` and `test_mode` enter at the centre of its
  north edge, with a `scan_en` feed both ways. After routing, the top
  delays its earliest clock leaves, timed on an extraction that gives
  sign-off's parasitics, so that its registers stay within their share of
  the skew budget.
- `PRODUCT=narrow` points every own check, `make signoff` and `make
  handoff` at the derivative. `make signoff` builds and signs off both
  products side by side, six configurations in all.
- The own layout targets hold the derivative to its slot (height and
  length), and both products to their pin plans and spare groups. The
  strip keeps its 6:1 check.
- The flat timing check counts the top's port budgets from the top's own
  reference register, as sign-off does. The mean over every register of
  the hierarchy had taken in the partitions' earlier registers, so the
  strip's flat hold at FF read +2.0 ps where the same path keeps +19.0 ps
  (run record "Flat hold at FF on release 1.3"). It now reads +6.9 ps.
- CI also runs the derivative's partition through global placement with
  its floorplan check, its early check, and the lock and design checks of
  both derivative configurations.

Open items, none of them a miss of a limit:

- The derivative's VSS drop leaves 0.444 points of the 3% to the chip at
  1.2 times (the strip 1.253), because each partition's centre stands
  near a VDD bump column and midway between two VSS columns. A die about
  25 um longer with the partitions moved east would balance the rails;
  it was not tried.
- The derivative top's own registers still spread 33 to 38 ps, against
  about 20 ps in the partitions; its FF share keeps 5.8 ps of room. One
  delay buffer size serves every delayed leaf.
- The derivative top's early check was not in CI in release 1.4. It
  now runs there on the views of the derivative partition's CI placement.
- The hold margin of 11 ps kept a flat loss of 5.7 ps from the flat
  check's old reference register, and four fifths of the strip
  partition's hold buffers sat on scan-chain hops and at ports. Release
  1.5 orders the chains by clock leaf and derives the margins again (see
  "Release 1.5" above).
- The partition clock pins are chosen on the placement estimate after the
  tree, and sign-off's extraction moves each pin by up to about 10 ps.
- The top's IR analysis draws each partition's power at one node.
- The late reset edge is modelled in the bench as a one-edge delay of the
  synchronizer's first retiming flop; a flop that stays metastable past
  one edge, and a late edge of the core reset, are not simulated.
- Three mutants survive at each level, each equivalent by argument from
  the RTL or changing only an order that the specification leaves open;
  the verification section gives each with its reason.
- The sign-off DRC deck checks a fifth of each die's windows per draw, and
  its reports do not name the windows.
- The derivative offers neither the 1.25 GHz grade nor the engineering
  change stage's configurations.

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
| `make bench` | the thirteen testbench runs in Verilator (`BENCH_PERIOD_NS=0.8` for the 1.25 GHz grade) |
| `make model` | the Murphi models of the replay protocol |
| `make synth`, `make equiv` | synthesis of both levels and their equivalence with the RTL |
| `make final-auth_port`, `make final-grebe_auth` | each level of the strip to GDS, the top on the partition's views |
| `make final-auth_port_narrow`, `make final-grebe_auth_narrow` | the same for the narrow-slot derivative, in `build/auth_port_narrow` and `build/grebe_auth_narrow` (every `*-auth_port` and `*-grebe_auth` flow target has a `_narrow` twin) |
| `make eco-grebe_auth`, `make eco-check` | an engineering change on the routed top, to GDS in `build/grebe_auth_eco`; the stage's own check on a scratch copy |
| `make signoff` | the slave's `STATUS` unit bench, then both products from a clean checkout to GDS side by side, the sign-off command in all six configurations, then the own checks of each product (the strip's at both grades); `SIGNOFF_RUN_FLAGS=--record` writes `runs/signoff.csv` from the same pass |
| `make signoff-checks` | the own checks alone: clock check, netlist simulations, layout targets, hold buffers, gated flops, and at each grade flat timing and skew, IR maps, the IR drop of both levels against the requirement and power by unit (`GRADE=1125` or `1250` runs one grade's, `PRODUCT=narrow` the derivative's) |
| `make power-units`, `make hold-classes`, `make gated-flops` | power of a sign-off run by unit and kind with each memory's enable duty and the leakage at SS, the hold buffers by endpoint class, and the flops behind a clock gate (`POWER_LEVEL=auth_port` or `grebe_auth`, `GRADE=1125` or `1250`) |
| `make unit-sram-gate` | the unit bench of the gated memory wrappers (`unit-sram-gate-bad` shows it failing on a subset enable) |
| `make unit-ahb-status` | the unit bench of the slave's `STATUS` flags, with the install busy and core reset synchronizers resolving up to a cycle apart (`unit-ahb-status-bad` shows it failing on three broken copies of the slave) |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, clock latency files, netlist, parasitics and an SDC of each mode and grade, written by the timer with every reference resolved, of both levels of both products in `build/handoff`, with a `SHA256SUMS` list; the integration notes describe them |

## Test

    make test

This is what CI runs: the slave's `STATUS` unit bench and its three
broken copies, the lock, design, bench, coverage and mutant checks of the
top, the lock, design and bench checks of the partition (tested
where it stands, as `dut.u_port0`) and of both levels at the 1.25 GHz
grade, the lock and design checks of the derivative's two configurations
(their bench is the strip's at 888 ps), the partition's flow through
global placement with its spare cells and its floorplan and scan check,
the equivalence of that netlist with the RTL, the derivative's partition
through global placement with its floorplan check, and the early
constraint check of each level at both grades and of the derivative's
partition. Since commit bfa647e CI also runs the derivative top's early
check on the views of the derivative partition's CI placement, where it
passed with 4 items. The whole of CI last ran on a clean clone of commit
d9585e8 with only PATH in the environment, and passed in 1,711 s, on a
machine that was also running `make signoff` on another clean clone. The
commits after it change the README alone.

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
