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

**Status: both levels signed off (release 1.1, commit 876ba9d).**
`make signoff`, run as one command in a clean clone of 876ba9d with an
empty build folder, builds both levels from RTL to GDS and their
hand-off views, gives `SIGNOFF PASS` under the release bars at the tile
(29 checks) and at the top (31 checks, its figures within 2% of the
record), and passes the project's own checks (release-1.1-check-1).
Release 1.1 takes the workload power at TT from 267.7 to 218.6 mW at
the top and from 14.7 to 12.8 mW in a tile, with clock gates on the
tile's holding registers and on each SRAM's clock, both from the power
record ([runs/power.rst](runs/power.rst), causes 1 and 2). The record
in `runs/signoff.csv` comes from whole runs that pass (tile-record-2,
top-record-3). The releases are described in
[doc/release.rst](doc/release.rst). The RTL is frozen at commit 3b807b7;
later changes are listed in `doc/plan.rst`, section RTL freeze. After
876ba9d, main changes the documents and the ECO scripts (5e5249f), with
which both levels' layouts come out the same (orient-check-1).

One own check misses and stands in `signoff/pending`: flat skew between
the tiles' result registers and the column bases is 138.6 ps at SS
against 120. Three attempts are recorded in `runs/power.rst`; the third,
a stronger clock gate cell in the tile's layout, met it in trial builds
(96.3 ps) but failed one data slew in the top's whole sign-off, and is
not in the release.

## Targets and results

Each figure names its run (`runs/README.rst`). Most come from
release-1.1-check-1, `make signoff` in a clean clone of 876ba9d, whose
sign-off figures equal those of tile-record-2 and top-record-3; flat, clock,
scan and cell figures come from its own checks. The figures of release
1.0.1 are in [doc/release.rst](doc/release.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +12.6 ps; top +23.7 ps (both sign-off); flat +6.8 ps, port paths +21.4 ps | release-1.1-check-1 |
| Hold at FF | 0 ps slack | tile +7.5 ps; top +15.8 ps (both sign-off); flat +8.2 ps | release-1.1-check-1 |
| Tile-to-tile hops, flat | setup and hold met | setup +239.2 ps at SS, hold +64.8 ps at FF | release-1.1-check-1 |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | release-1.1-check-1 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | release-1.1-check-1 (bench) |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | release-1.1-check-1 (bench) |
| Tile utilization | 66% | 66.2% placed | release-1.1-check-1 |
| Strip utilization | 60% | 62.9% placed | release-1.1-check-1 |
| Die area | tile 4,936.3 um2; top 120,868 um2 | 4,936.2 um2; 120,868 um2 | release-1.1-check-1 |
| SLVT share | at most 25% of cells | tile 4.0%; top 5.9% | release-1.1-check-1 |
| Hold buffers | under 7% of cell area | tile 5.95%; top 3.61% | release-1.1-check-1 |
| Clock slew, flat | 100 ps (constraints) | 87.0 ps at SS | release-1.1-check-1 |
| Tile clock-pin match, flat | 20 ps | 12.0 ps at SS, 10.0 at TT, 9.3 at FF | release-1.1-check-1 |
| Skew at the registers, flat | 120 ps | 138.6 ps at SS, 108.2 at TT, 90.5 at FF, between a tile's result register and its column base (pending `ntd_top_skew`) | release-1.1-check-1 |
| Insertion delay, flat | at most 640 ps | 481.3 ps at SS, 305.8 ps at FF | release-1.1-check-1 |
| Scan chains | 16, balanced within 10% | 4,179 to 4,180 flip-flops, all 16 flushed | release-1.1-check-1 |
| Static IR drop | 1% tile, 2% top | tile 0.43% VDD, 0.38% VSS; top 1.23% on each rail (8.6 mV) | release-1.1-check-1 |
| Power, workload at TT | top 241 mW (release 1.1) | tile 12.751 mW; top 218.57 mW with twelve tiles | release-1.1-check-1 |
| Cells | about 25,000 a tile | 22,096 a tile in the layout (LANES = 32); 61,841 at the top | release-1.1-check-1 |
| DRC | no marker beyond a stock block's | 0 judged markers, tile in 36 of 50 windows, top in 250 of 1,247 | release-1.1-check-1 |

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
