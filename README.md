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

![Routed top level: twelve tiles in four columns, the notch to the northeast, SRAMs in the south strip (the flow's route picture of top-route-29)](doc/images/ntd_top_route.png)

**Status: both levels signed off (release 1.2, commit 62aa989).**
`make signoff`, run as one command in a clean clone of 62aa989 with an
empty build folder, builds both levels from RTL to GDS and their
hand-off views, gives `SIGNOFF PASS` under the release bars at the tile
and at the top, and passes the project's own checks (release-1.2-check-1).
Release 1.2 brings the flat skew at the registers back within 120 ps at
every corner (89.4 ps at SS, from 138.6 ps) by taking the tile's clock
gates as the kit's `ICGx4` in SLVT at its tree stage, cuts the rows in
the channel over weight SRAM set 1 so that it carries wires only, ends
both levels' ECO with a verification against the constraints' limits,
and times the top's ECO on the same extraction as sign-off. The
workload power at TT falls to 207.78 mW at the top and 11.893 mW in a
tile. The record in `runs/signoff.csv` comes from whole runs that pass
(tile-record-5, top-record-6). The releases are described in
[doc/release.rst](doc/release.rst). The RTL is frozen at commit 3b807b7;
later changes are listed in `doc/plan.rst`, section RTL freeze.
Nothing stands in `signoff/pending`.

## Targets and results

Each figure names its run (`runs/README.rst`). Sign-off figures come
from tile-record-5 and top-record-6, and flat, clock, scan and cell
figures from the own checks on the same layouts (flat-14); the clean
clone's `make signoff` (release-1.2-check-1) gave the same. The figures of
earlier releases are in [doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +15.3 ps; top +8.8 ps (both sign-off); flat +8.3 ps, a port path | tile-record-5, top-record-6, flat-14 |
| Hold at FF | 0 ps slack | tile +8.0 ps; top +8.4 ps (both sign-off); flat +8.5 ps | tile-record-5, top-record-6, flat-14 |
| Tile-to-tile hops, flat | setup and hold met | setup +265.1 ps at SS, hold +63.8 ps at FF | flat-14 |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | own checks on 15f3fb8 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | top-record-6 (bench) |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | top-record-6 (bench) |
| Tile utilization | 66% | 66.2% placed | own checks on 15f3fb8 |
| Strip utilization | 60% | 64.6% placed (rows over weight SRAM set 1 cut) | own checks on 15f3fb8 |
| Die area | tile 4,936.3 um2; top 120,868 um2 | 4,936.2 um2; 120,868 um2 | tile-record-5, top-record-6 |
| SLVT share | at most 25% of cells | tile 2.4%; top 6.5% | own checks on 15f3fb8 |
| Hold buffers | under 7% of cell area | tile 3.31%; top 2.17% | own checks on 15f3fb8 |
| Clock slew, flat | 100 ps (constraints) | 84.6 ps at SS | flat-14 |
| Tile clock-pin match, flat | 20 ps | 12.8 ps at SS, 10.3 at TT, 9.0 at FF | flat-14 |
| Skew at the registers, flat | 120 ps | 89.4 ps at SS, 70.1 at TT, 59.7 at FF (pairs; late spread 50.5 ps at SS) | flat-14 |
| Insertion delay, flat | at most 640 ps | 436.5 ps at SS, 279.7 ps at FF | flat-14 |
| Scan chains | 16, balanced within 10% | 4,179 to 4,180 flip-flops, all 16 flushed | own checks on 15f3fb8 |
| Static IR drop | 1% tile, 2% top | tile 0.37% VDD, 0.40% VSS; top 1.27% VDD, 1.23% VSS (8.9 mV) | tile-record-5, top-record-6 |
| Power, workload at TT | no higher than release 1.1 (218.57 mW top) | tile 11.893 mW; top 207.78 mW with twelve tiles | tile-record-5, top-record-6 |
| Cells | about 25,000 a tile | 21,031 a tile in the layout (LANES = 32); 59,476 at the top | tile-record-5, top-record-6 |
| DRC | no marker beyond a stock block's | 0 judged markers, tile in 36 of 50 windows, top in 250 of 1,247 | tile-record-5, top-record-6 |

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
