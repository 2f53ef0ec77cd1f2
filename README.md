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

![Routed top level: twelve tiles in four columns, the notch to the northeast, SRAMs in the south strip (the flow's route picture of top-route-22)](doc/images/ntd_top_route.png)

**Status: both levels signed off (release 1.0.1, commit 834157b).**
`make signoff`, run as one command in a clean clone of 834157b with an
empty build folder, builds both levels from RTL to GDS and their
hand-off views, gives `SIGNOFF PASS` at the tile (29 checks) and at the
top (31 checks, its figures within 2% of the record), and passes the
project's own checks (release-1.0.1-check). The record in
`runs/signoff.csv` comes from whole runs that pass (tile-record-1,
top-record-2). The releases are described in
[doc/release.rst](doc/release.rst). The RTL is frozen at commit 3b807b7;
later changes are listed in `doc/plan.rst`, section RTL freeze.

**Release 1.1 in preparation (main at bc039d1).** Clock gates on the
tile's holding registers and on each SRAM's clock, both from the power
record ([runs/power.rst](runs/power.rst), causes 1 and 2), take the
workload power at TT from 267.7 to 218.6 mW at the top and from 14.7 to
12.8 mW in a tile. The whole sign-off of each level passes on layouts
built from the committed scripts (tile-record-2, top-record-3), the
tile's also under the release bars (tile-release-3), and CI passes
(ci-1.1-1). Not yet done: `make signoff` in a clean clone, which
names the release, and so its `--release` bars. One own check misses
and stands in `signoff/pending`: flat skew between the tiles' result
registers and the column bases is 138.6 ps at SS against 120.

## Targets and results

Each figure names its run (`runs/README.rst`). Most come from
release-1.0.1-check, `make signoff` in a clean clone of 834157b, whose
layouts equal those of top-route-11 and of release 1.0. Flat and clock
figures come from its own checks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +20.0 ps; top +24.1 ps (both sign-off); flat +16.5 ps, port paths +27.9 ps | release-1.0.1-check |
| Hold at FF | 0 ps slack | tile +4.0 ps; top +7.2 ps (both sign-off); flat +7.3 ps | release-1.0.1-check |
| Tile-to-tile hops, flat | setup and hold met | setup +265.1 ps at SS, hold +59.6 ps at FF | release-1.0.1-check |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | release-1.0.1-check |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | release-1.0.1-check (bench) |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | release-1.0.1-check (bench) |
| Tile utilization | 66% | 66.8% placed | release-1.0.1-check |
| Strip utilization | 60% | 62.9% placed | release-1.0.1-check |
| Die area | tile 4,936.3 um2; top 120,868 um2 | 4,936.2 um2; 120,868 um2 | release-1.0.1-check |
| SLVT share | at most 25% of cells | tile 3.0%; top 6.6% | release-1.0.1-check |
| Hold buffers | under 7% of cell area | tile 4.06%; top 1.13% | release-1.0.1-check |
| Clock slew, flat | 100 ps (constraints) | 77.3 ps at SS, 70.8 ps at FF, worst at the west trunk buffer | release-1.0.1-check |
| Tile clock-pin match, flat | 20 ps | 15.9 ps at SS, 12.1 at TT, 10.6 at FF | release-1.0.1-check |
| Skew at the registers, flat | 120 ps | 111.8 ps at SS between register and SRAM clock pins that share a path (the timer's own count, uncertainty included); 159.1 ps if clock gates are counted too, which the target leaves out (`doc/plan.rst`, Clocking) | release-1.0.1-check |
| Insertion delay, flat | at most 640 ps | 451.2 ps at SS, 287.2 ps at FF | release-1.0.1-check |
| Scan chains | 16, balanced within 10% | 4,173 to 4,177 flip-flops, all 16 flushed | release-1.0.1-check |
| Static IR drop | 1% tile, 2% top | tile 0.47%; top 1.50% VDD and VSS (10.5 mV) | release-1.0.1-check |
| Power, workload at TT | (feeds the drop) | tile 14.7 mW; top 267.7 mW with twelve tiles | release-1.0.1-check |
| Cells | about 25,000 a tile | 21,682 a tile placed (LANES = 32); 58,414 at the top | flat-4; top-route-11 |
| DRC | no marker beyond a stock block's | tile 0 in 36 of 50 windows in each of four draws; top 0 in 250 of 1,247 windows in each of eight draws (seeds 1 to 8), 573 distinct windows of the 1,016 that hold layout by the project's own estimate | tile-release-2, drc seeds 2 to 4; release-1.0.1-check, top-drc-4..10 |

Figures of the release 1.1 candidate that moved (tile-record-2 and
top-record-3 are whole sign-off runs; flat-9 is the own checks of the CI
dry run ci-1.1-1 on its own clean build):

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power, workload at TT | top 241 mW (release 1.1) | tile 12.751 mW; top 218.57 mW with twelve tiles | tile-record-2, top-record-3 |
| Setup, functional mode, SS | 709 ps | tile +12.6 ps; top +23.7 ps (both sign-off); flat +6.8 ps, port paths +21.4 ps | tile-record-2, top-record-3, flat-9 |
| Hold at FF | 0 ps slack | tile +7.5 ps; top +15.8 ps (both sign-off); flat +8.2 ps | tile-record-2, top-record-3, flat-9 |
| Tile-to-tile hops, flat | setup and hold met | setup +239.2 ps at SS, hold +64.8 ps at FF | flat-9 |
| Skew at the registers, flat | 120 ps | 138.6 ps at SS, 108.2 at TT, 90.5 at FF, between a tile's result register and its column base (pending `ntd_top_skew`) | flat-9 |
| Insertion delay, flat | at most 640 ps | 481.3 ps at SS, 305.8 ps at FF | flat-9 |
| Clock slew, flat | 100 ps | 87.0 ps at SS | flat-9 |
| Tile clock-pin match, flat | 20 ps | 12.0 ps at SS | flat-9 |
| Static IR drop | 1% tile, 2% top | tile 0.43%; top 1.23% VDD and VSS (8.6 mV) | tile-record-2, top-record-3 |
| SLVT share | at most 25% of cells | tile 4.0%; top 5.9% | flat-9 (own checks) |
| Hold buffers | under 7% of cell area | tile 5.95%; top 3.61% | flat-9 (own checks) |
| Utilization, placed | tile 66%, strip 60% | 66.2%, 62.9% | ci-1.1-1 |
| Scan chains | 16, balanced within 10% | 4,179 to 4,180 flip-flops, all 16 flushed | ci-1.1-1 |

What stays open is listed under Open items in [doc/release.rst](doc/release.rst)
and in `signoff/pending`.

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
| `make signoff` | both levels to GDS and their hand-off views, the whole sign-off of each under the release bars (`SIGNOFF_FLAGS=` leaves them out), then the own checks |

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
