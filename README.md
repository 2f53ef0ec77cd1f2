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
PASS`, run tile-signoff-3). The top routes to GDS from the committed
scripts with no router violation (top-route-4), and its whole sign-off
(top-signoff-1) passes 28 checks, timing, LVS, DRC, gate-level
simulation and mutants among them. It misses the static IR drop limit
(2.33% on VDD and 2.11% on VSS against 2%, worst at the tiles of column
c0), which stands in `signoff/pending`, and its record check failed
because the top had no recorded figures yet; those were then recorded.
The project's own checks (scan shift through all 16 chains, four-state
reset runs, flat timing, clock figures, straight crossings, utilization,
SLVT share and hold-buffer area) all pass on that layout. The RTL is
frozen at commit 3b807b7, with one later change to an assertion (see
`doc/plan.rst`, section RTL freeze, with the block outline derived from
the required utilizations).

## Targets and results

Each figure names its run (`runs/README.rst`). Flat figures come from
`make own-checks` on the layout of top-route-4 (commit 6739c1b), which
top-signoff-1 signed.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, functional mode, SS | 709 ps | tile +29.1 ps; top +46.4 ps (both sign-off); flat +23.5 ps | tile-signoff-3; top-signoff-1; top-route-4 |
| Hold at FF | 0 ps slack | tile +5.1 ps; top +3.2 ps (both sign-off); flat +6.1 ps | tile-signoff-3; top-signoff-1; top-route-4 |
| Tile-to-tile hops, flat | setup and hold met | setup +267.9 ps at SS, hold +63.0 ps at FF | top-route-4 |
| Straight crossings | every hop one straight M5 wire | 4,776 of 4,776 | top-route-4 |
| Texel interval, sustained | at most 8 cycles | 8 (one set and alternating sets) | top bench |
| Texel latency, lone texel, idle block | at most 128 cycles | 120 | top bench |
| Tile utilization | 66% | 65.8% placed, 68.8% routed | tile-signoff-3 |
| Strip utilization | 60% | 62.1% placed, 64.0% routed | top-route-4 |
| SLVT share | at most 25% of cells | tile 2.9%; top 4.9% | tile-signoff-3; top-route-4 |
| Hold buffers | under 7% of cell area | tile 3.5%; top 1.6% | tile-signoff-3; top-route-4 |
| Tile clock-pin match, flat | 20 ps | 14.0 ps at SS, 10.4 at TT, 8.7 at FF | top-route-4 |
| Skew at the registers, flat | 120 ps | 50.3 ps at SS (late arrivals, every register of both levels); 102.1 ps from the earliest early to the latest late arrival; the timer's own skew report reads 133.0 ps, counting the 5% derates and clock-gate latches as targets | top-route-4 |
| Insertion delay, flat | at most 640 ps | 434.7 ps at SS, 271.4 ps at FF | top-route-4 |
| Scan chains | 16, balanced within 10% | 4,173 to 4,177 flip-flops, all 16 flushed | top-route-4 |
| Static IR drop | 1% tile, 2% top | tile 0.42%; top 2.33% VDD, 2.11% VSS (missed) | tile-signoff-3; top-signoff-1 |
| Power, workload at TT | (feeds the drop) | tile 14.1 mW; top 259.6 mW with twelve tiles | tile-signoff-3; top-signoff-1 |
| Cells | about 25,000 a tile | 20,730 a tile routed (LANES = 32); 55,712 at the top routed | tile-signoff-3; top-route-4 |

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
