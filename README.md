# Bandura-NTD

Bandura-NTD is the neural texture decoder of one shader core. For each
texel request it selects one fine and one coarse latent, adds eight
positional features and runs a 24-32-32-8 INT8 network, and it returns
eight INT8 channels with the request's tag, in request order. Twelve
identical compute tiles (`ntd_tile`, 32 multiply-accumulate lanes each)
stand in four columns over a south strip with the ports, six latent SRAMs,
two weight SRAMs, the wave control and the result collector (`ntd_top`).
The block is built in ASAP7 at 1.41 GHz (709 ps), timed at SS with 5% OCV
and closed for hold at FF.

![Routed top level: twelve tiles in four columns, the notch to the northeast, SRAMs in the south strip](doc/images/ntd_top_route.png)

**Status: not signed off.** The tile passes its whole sign-off
(`SIGNOFF PASS`, tile-signoff-4 at 4461400) and the release bars
(tile-release-1). The top is rebuilt from the
committed scripts through routing, the ECO stage and GDS (top-route-8),
and its whole sign-off (top-signoff-2, layout at c69b159) passes 28
checks, the static drop, timing at SS and FF in both modes, LVS, gate-level
simulation, mutants and the die area goal among them. It fails on one
DRC marker (`V0.M1.AUX.3`, a router patch on an M1 pin in the strip),
which stands in `signoff/pending` with its cause. Flat timing misses by
7.7 ps on the `res_ready` input, whose port budget flat timing counts
from a later reference than the top does; that also stands in
`signoff/pending`. The other own checks pass. The RTL is frozen at
commit 3b807b7, with one later change to an assertion (see
`doc/plan.rst`, section RTL freeze).

## Targets and results

Each figure names its run (`runs/README.rst`). Flat and clock figures
come from `make own-checks` on the layout of top-route-8 (flat-3), the
layout that top-signoff-2 read.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +20.0 ps; top +40.4 ps (both sign-off); flat -7.7 ps on `res_ready` (pending), register paths +50.3 ps | tile-signoff-4; top-signoff-2; flat-3 |
| Hold at FF | 0 ps slack | tile +4.0 ps; top +1.8 ps (both sign-off); flat +4.0 ps | tile-signoff-4; top-signoff-2; flat-3 |
| Tile-to-tile hops, flat | setup and hold met | setup +263.1 ps at SS, hold +57.5 ps at FF | flat-3 |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | top-route-8 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | top bench |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | top bench |
| Tile utilization | 66% | 66.8% placed, 70.8% routed | tile-signoff-4 |
| Strip utilization | 60% | 63.7% placed | top-route-8 |
| Die area | tile 4,936.3 um2; top 120,868 um2 | 4,936.2 um2; 120,867.8 um2 | tile-signoff-4; top-signoff-2 |
| SLVT share | at most 25% of cells | tile 3.0%; top 6.7% | tile-signoff-4; top-route-8 |
| Hold buffers | under 7% of cell area | tile 4.06%; top 1.31% | tile-signoff-4; top-route-8 |
| Clock slew, flat | 100 ps (constraints) | 75.4 ps at SS, 66.5 ps at FF, worst at a tile's root buffer | flat-3 |
| Tile clock-pin match, flat | 20 ps | 15.1 ps at SS, 11.9 at TT, 10.5 at FF | flat-3 |
| Skew at the registers, flat | 120 ps | 111.8 ps at SS between register and SRAM clock pins that share a path (the timer's own count, uncertainty included); 138.1 ps if clock gates are counted too, which the target leaves out (`doc/plan.rst`, Clocking) | flat-3 |
| Insertion delay, flat | at most 640 ps | 444.0 ps at SS, 282.2 ps at FF | flat-3 |
| Scan chains | 16, balanced within 10% | 4,173 to 4,177 flip-flops, all 16 flushed | top-route-8 |
| Static IR drop | 1% tile, 2% top | tile 0.47%; top 1.42% (9.9 mV) | tile-signoff-4; top-signoff-2 |
| Power, workload at TT | (feeds the drop) | tile 14.7 mW; top 268.1 mW with twelve tiles | tile-signoff-4; top-signoff-2 |
| Cells | about 25,000 a tile | 21,682 a tile placed (LANES = 32); 59,056 at the top | tile-signoff-4; top-signoff-2 |
| DRC | no marker beyond a stock block's | tile 0 in 36 of 50 windows in each of four draws; top 1 in 250 of 1,247 windows (pending) | tile-signoff-4, drc seeds 2 to 4; top-signoff-2 |

## Using it

The flow, the benches and the checks run from `make`:

| Command | What it does |
|---|---|
| `make ci` | every landing check; the test command that CI runs |
| `make bench` | both testbenches under the sign-off bench check |
| `make coverage` | line and branch coverage of both testbenches |
| `make flow` | both levels from RTL through detailed routing to GDS |
| `make layout` | both levels to GDS and their abstracts |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make early` | sign-off's early checks on each placed level |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make gate` | the placed-design gate: constraints, placement, supplies, slack |
| `make equivalence` | each level's last netlist proved equal to its RTL |
| `make own-checks` | the project's own checks on the routed levels, each with a failing twin |
| `make signoff` | both levels to GDS, the whole sign-off of each, then the own checks |

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose
`SIGNOFF PASS` is the only sign-off, Verilator for the testbenches and
KLayout for the GDS merge.
Synthesis, place and route and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which holds every script that names
them. The kit is ASAP7 from the installed flow platform.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the design, its floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, packets, ordering rules and reset, to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and their fixes.
- [doc/integration.rst](doc/integration.rst): notes for the shader-core integrator.
- [runs/](runs/README.rst): the run table and records.
