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

**Status: not signed off.** The tile passes the whole sign-off (`SIGNOFF
PASS`). The top was routed to GDS at full size once, with its second
detailed route run by hand; a clean rebuild of its routing stage does not
yet close, so `make ci` takes the top to placement and `make layout` stops
at the top's route. The top's whole sign-off has not been run; only its
bench, coverage, mutant, early and timing checks have. Flat timing across both levels and the project's own scan, clock
and four-state checks are not written yet. Open items stand in
`signoff/pending`.

## Targets and results

Each figure names its run (`runs/README.rst`) and the commit it comes from.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +29.1 ps (sign-off); top +22.9 ps (sign-off timing groups) | tile-signoff-1 ed150ae; top-route-1 c4dacdd |
| Hold at FF | 0 ps slack | tile +5.1 ps; top +3.2 ps | tile-signoff-1; top-route-1 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | top bench, 3b807b7 |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | top bench, 3b807b7 |
| Tile utilization | 66% | 66.0% placed, 68.8% routed | tile-signoff-1 |
| Strip utilization | 60% | 58.3% placed | top-place-2 88b3950 |
| SLVT share | at most 25% of cells | tile 2.9%; top 12.5% | tile-signoff-1; top-route-1 |
| Hold buffers | under 7% of cell area | tile 3.5%; top 0.8% | tile-signoff-1; top-route-1 |
| Tile clock-pin match | 20 ps | 8.9 ps at SS, 7.9 ps at FF | top-route-1 (flow's timing) |
| Skew, insertion (flat) | 120 ps, 640 ps | about 96 ps and 417 ps at SS, from the tile's timing view, not flat | top-route-1 |
| Static IR drop | 1% tile, 2% top | tile 0.42%; top not run | tile-signoff-1 |
| Tile power | (feeds the top's drop) | 14.1 mW at TT on the workload | tile-signoff-1 |
| Cells | about 25,000 a tile | 20,730 a tile routed (LANES = 32); 45,882 synthesized in the strip | tile-signoff-1; top-place-2 |

## Using it

The flow, the benches and the checks run from `make`:

| Command | What it does |
|---|---|
| `make ci` | every landing check; the test command that CI runs |
| `make bench` | both testbenches under the sign-off bench check |
| `make flow` | the tile from RTL to GDS and its abstract, then the top to placement |
| `make layout` | both levels to GDS and their abstracts (the top's route does not yet close) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |
| `make early` | sign-off's early checks on each placed level |
| `make floorplan-check` | the placed levels against the floorplan and scan targets |
| `make gate` | the placed-design gate: constraints, placement, supplies, slack |
| `make equivalence` | each level's last netlist proved equal to its RTL |

`build/` holds every generated file and is never committed.

## Tools

The project needs the installed sign-off command `signoff`, whose
`SIGNOFF PASS` is the only sign-off, and Verilator for the testbenches.
Synthesis, place and route and equivalence run on the tools listed in
[tools/README.rst](tools/README.rst), which holds every script that names
them. The kit is ASAP7 from the installed flow platform.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the design, its floorplan and clocking.
- [doc/interface.rst](doc/interface.rst): ports, packets, ordering rules and reset, to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review's failing cases and their fixes.
- [doc/integration.rst](doc/integration.rst): notes for the shader-core integrator.
- [runs/](runs/README.rst): the run table and records.
