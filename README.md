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

![Routed top level: twelve tiles in four columns, the notch to the northeast, SRAMs in the south strip (the flow's route picture of top-spare-3)](doc/images/ntd_top_route.png)

**Status: both levels signed off (release 1.3.1, commit cae60ff).**
`make signoff`, run as one command in a clean clone of cae60ff with an
empty build folder, builds both levels from RTL to GDS and their
hand-off views, gives `SIGNOFF PASS` under the release bars at the tile
and at the top, and passes the project's own checks
(release-1.3.1-check-1). Release 1.3.1 keeps release 1.3's layouts,
brings the result collector's registers into sign-off's
register-by-register RTL check, and settles silent points of the
interface specification and the integration notes.
Release 1.3 gives both levels spare cells for late fixes in the metal
layers: 24 groups of 13 cells in each tile and 67 in the strip, 4,615 in
the block, placed by each level's floorplan step (doc/plan.rst, Spare
cells). `make eco-metal` maps a small netlist change onto the nearest
free spares, routes only the changed nets, and checks the base layers,
the proof against the patched RTL and the timing; it was tried on one
change at each level (runs/eco_metal.rst, doc/integration.rst). The
record in `runs/signoff.csv` comes from whole runs that pass
(tile-record-6, top-record-7). The releases are described in
[doc/release.rst](doc/release.rst). The RTL is frozen at commit 3b807b7;
later changes are listed in `doc/plan.rst`, section RTL freeze.
`signoff/pending` holds one project row, `ntd_tile_flow_supply`: the
spare cells' supply pins are open in the placed tile and join at routing.

## Targets and results

Each figure names its run (`runs/README.rst`). Sign-off figures come
from tile-record-6 and top-record-7, and flat, clock, scan and cell
figures from the own checks on the same layouts (flat-15); the clean
clones' `make signoff` of releases 1.3 and 1.3.1 (release-1.3-check-2,
release-1.3.1-check-1) gave the same. The figures of
earlier releases are in [doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +17.7 ps; top +11.4 ps (both sign-off); flat +7.1 ps, a port path | tile-record-6, top-record-7, flat-15 |
| Hold at FF | 0 ps slack | tile +7.6 ps; top +6.4 ps (both sign-off); flat +6.4 ps | tile-record-6, top-record-7, flat-15 |
| Tile-to-tile hops, flat | setup and hold met | setup +274.5 ps at SS, hold +67.4 ps at FF | flat-15 |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | flat-15 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | top-record-7 (bench) |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | top-record-7 (bench) |
| Tile utilization | 66% | 66.2% placed without spares, 67.1% with them | flat-15 |
| Strip utilization | 60% | 64.5% placed without spares, 65.4% with them (rows over weight SRAM set 1 cut) | flat-15 |
| Die area | tile 4,936.3 um2; top 120,868 um2 | 4,936.2 um2; 120,868 um2 | tile-record-6, top-record-7 |
| SLVT share | at most 25% of cells | tile 2.5%; top 7.2% | flat-15 |
| Hold buffers | under 7% of cell area | tile 3.76%; top 1.60% | flat-15 |
| Clock slew, flat | 100 ps (constraints) | 83.4 ps at SS | flat-15 |
| Tile clock-pin match, flat | 20 ps | 12.0 ps at SS, 9.8 at TT, 8.9 at FF | flat-15 |
| Skew at the registers, flat | 120 ps | 85.8 ps at SS, 61.0 at TT, 52.0 at FF (pairs; late spread 45.0 ps at SS) | flat-15 |
| Insertion delay, flat | at most 640 ps | 426.8 ps at SS, 277.1 ps at FF | flat-15 |
| Spare cells | about 1 to 2% of cell area | tile 24 groups, 312 cells, 1.2%; strip 67 groups, 871 cells, 1.2% | tile-record-6, top-record-7 |
| Scan chains | 16, balanced within 10% | 4,224 to 4,225 flip-flops, all 16 flushed | flat-15 |
| Static IR drop | 1% tile, 2% top | tile 0.43% VDD, 0.42% VSS; top 1.17% VDD, 1.17% VSS (8.2 mV) | tile-record-6, top-record-7 |
| Power, workload at TT | no higher than release 1.2 (207.78 mW top) by more than the spares' own power and clock load (2.28 mW) | tile 12.130 mW; top 210.37 mW with twelve tiles, 0.31 mW over that allowance | tile-record-6, top-record-7 |
| Cells | about 25,000 a tile | 21,501 a tile in the layout (LANES = 32, 312 spares); 60,431 at the top (871 spares) | tile-record-6, top-record-7 |
| DRC | no marker beyond a stock block's | 0 judged markers, tile in 36 of 50 windows, top in 250 of 1,247 | tile-record-6, top-record-7 |

What stays open is listed under Open items in [doc/release.rst](doc/release.rst).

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
| `make eco-metal LEVEL=tile` | a metal-only change on the spare cells of the released tile (or `top`), with its base-layer comparison, proof and timing (`doc/integration.rst`) |
| `make signoff` | both levels to GDS and their hand-off views, the whole sign-off of each under the release bars (`SIGNOFF_FLAGS=` leaves them out), then the own checks |

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose
`SIGNOFF PASS` is the only sign-off, Verilator for the testbenches,
KLayout for the GDS merge and OpenROAD for the top's extraction and the
layout pictures.
Synthesis, place and route and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which holds every script that names
them. The kit is ASAP7 from the installed flow platform.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the design, its floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, packets, ordering rules and reset, to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and their fixes.
- [doc/integration.rst](doc/integration.rst): notes for the shader-core integrator.
- [runs/](runs/README.rst): the run table and records.
