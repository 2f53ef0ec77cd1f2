Runs
====

Each row is one run of the flow or the sign-off that decided something.
Slack is in ps, setup at SS and hold at FF, with 5% OCV and the
specification's uncertainty. Placement figures use estimated wires and an
ideal clock; routed figures use extracted parasitics. Area is cell area
without fill and taps. A row that covers both levels gives the tile's
figure before the top's.

=====================  =========  ============  ===========  ======  ==========  ========  =====  ==========  ===========================
Run                    Commit     Stage         WNS          TNS     Hold        Overflow  DRC    Area um2    Record
=====================  =========  ============  ===========  ======  ==========  ========  =====  ==========  ===========================
tile-synth-1           c60cba2    synthesis     -3           n/a     n/a         n/a       n/a    2,896       ``tile_multiplier.rst``
tile-place-1           c60cba2    placement     +44.9        0       +14.8       n/a       n/a    3,350       ``tile_multiplier.rst``
tile-place-2           8f3e82c    placement     +42.8        0       +12.0       n/a       n/a    3,169       ``tile_multiplier.rst``
tile-route-1           d335a45    route         +23.5        0       +5.5        0         0      3,305       ``ntd_tile_signoff_1.rst``
tile-signoff-1         ed150ae    sign-off      +29.1        0       +5.1        0         0      3,305       ``ntd_tile_signoff_1.rst``
top-place-1            88b3950    placement     -57          n/a     n/a         n/a       n/a    n/a         ``top_placement.rst``
top-place-2            88b3950    placement     +46.1        0       +0.7        n/a       n/a    9,100       ``top_placement.rst``
top-cts-1              60cbb8c    clock tree    +23.2        0       +4.1        n/a       n/a    9,184       ``top_placement.rst``
top-route-1            c4dacdd    route         +9.6         0       +4.2        0         1      10,610      ``top_route.rst``
top-route-2            06a5712    route         n/a          n/a     n/a         0         498    n/a         ``top_route_closure.rst``
top-route-3            f5b3d25    route         n/a          n/a     n/a         0         8      n/a         ``top_route_closure.rst``
top-route-4            6739c1b    route         +52.4        0       +5.0        0         0      9,334       ``top_route_closure.rst``
tile-signoff-2         33bc181    sign-off      +29.1        0       +5.1        0         0      3,305       ``ntd_tile_signoff_1.rst``
tile-signoff-3         caeb146    sign-off      +29.1        0       +5.1        0         0      3,305       ``ntd_tile_signoff_1.rst``
top-signoff-1          caeb146    sign-off      +46.4        0       +3.2        0         0      9,346       ``ntd_top_signoff_1.rst``
top-record-1           38067de    record        +46.4        0       +3.2        0         n/a    9,346       ``ntd_top_signoff_1.rst``
tile-route-2           a4d9b5f    route         +16.5        0       +7.1        0         0      3,401       ``ntd_tile_signoff_1.rst``
top-route-5            7603908    route         +22.7        0       +5.9        0         0      9,670       ``top_route_closure.rst``
top-ir-1               7603908    drop          n/a          n/a     n/a         n/a       n/a    n/a         ``top_ir_grid.rst``
top-route-6            3924b3f    route         n/a          n/a     n/a         0         1,640  n/a         ``top_route_closure.rst``
tile-signoff-4         4461400    sign-off      +20.0        0       +4.0        0         0      3,401       ``ntd_tile_signoff_1.rst``
top-route-7            4461400    ECO           +29.5        0       +5.9        0         0      9,670       ``top_route_closure.rst``
top-route-8            c69b159    ECO           +29.7        0       +5.9        0         0      9,662       ``top_route_closure.rst``
tile-drc-2..4          4461400    drc seeds     n/a          n/a     n/a         n/a       0      n/a         ``ntd_tile_signoff_1.rst``
tile-release-1         5d02a0e    release       +20.0        0       +4.0        0         0      3,401       ``ntd_tile_signoff_1.rst``
top-signoff-2          c69b159    sign-off      +40.4        0       +1.8        n/a       1      9,662       ``worst_paths.rst``
flat-3                 433bf78    flat          -7.7         -13.6   +4.0        n/a       n/a    n/a         ``worst_paths.rst``
top-route-9            8af6038+   route         n/a          n/a     n/a         0         43     n/a         ``top_route_closure.rst``
top-route-10           fea90be    ECO           +12.7        0       +7.3        0         0      9,661       ``top_route_closure.rst``
top-route-11           9c7dc8a    ECO           +19.6        0       +7.3        0         0      9,659       ``top_route_closure.rst``
flat-4                 9c7dc8a    flat          +16.5        0       +7.3        n/a       n/a    n/a         ``top_route_closure.rst``
top-drc-3              9c7dc8a    drc           n/a          n/a     n/a         n/a       0      n/a         ``top_route_closure.rst``
top-signoff-3          ec50169    sign-off      +24.1        0       +7.2        n/a       0      9,672       ``top_route_closure.rst``
tile-release-2         be4ace6    release       +20.0        0       +4.0        n/a       0      3,401       ``../doc/release.rst``
top-release-1          706944d    release       +24.1        0       +7.2        n/a       0      9,672       ``../doc/release.rst``
release-1.0-check      4cc198e    make signoff  +20.0/+24.1  0       +4.0/+7.2   n/a       0      n/a         ``release_check.rst``
tile-record-1          4cc198e    record        +20.0        0       +4.0        n/a       0      3,401       ``record_1_0_1.rst``
top-record-2           609dfb5    record        +24.1        0       +7.2        n/a       0      9,672       ``record_1_0_1.rst``
release-1.0.1-check    834157b    make signoff  +20.0/+24.1  0       +4.0/+7.2   n/a       0      n/a         ``release_check.rst``
power-split-1          941d691    power         n/a          n/a     n/a         n/a       n/a    n/a         ``power.rst``
tile-power-1           2a0d1a6    sign-off      +12.6        0       +7.5        n/a       0      3,439       ``power.rst``
top-route-12           2a0d1a6    route         n/a          n/a     n/a         n/a       26     n/a         ``power.rst``
top-drc-4..10          4cc198e    drc seeds     n/a          n/a     n/a         n/a       0      n/a         ``top_drc_draws.rst``
groups-bench-1         7115572    coverage      n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/plan.rst``
groups-mutants-1..2    7115572    mutants       n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/plan.rst``
tile-record-2          fb2f0b8    record        +12.6        0       +7.5        n/a       0      3,439       ``power.rst``
mutants-1.1            d2bcdeb    mutants       n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/plan.rst``
top-route-13           d2bcdeb    route         -119.2       n/a     -0.1        n/a       n/a    n/a         ``power.rst``
top-route-14           efc1e61    route         +40.4        0       +0.6        0         0      9,748       ``power.rst``
flat-5                 efc1e61    flat          +6.8         0       n/a         n/a       n/a    n/a         ``power.rst``
top-route-15           6c763bf    route         +9.0         0       +0.2        0         0      9,799       ``power.rst``
flat-6                 6c763bf    flat          n/a          n/a     n/a         n/a       n/a    n/a         ``power.rst``
top-route-16           fb2f0b8    route         -31.6        -89.6   +3.9        0         0      9,754       ``power.rst``
flat-7                 fb2f0b8    flat          -31.6        -89.6   +3.9        n/a       n/a    n/a         ``power.rst``
top-route-17           fb2f0b8    ECO           -56.0        -554.0  +8.7        0         n/a    n/a         ``power.rst``
top-route-18           fb2f0b8    ECO           -8.7         -8.7    +21.9       0         2      n/a         ``power.rst``
top-route-19           a3714d7    ECO           -12.2        -29.3   +12.3       0         2      n/a         ``power.rst``
top-route-20           a3714d7    final         +53.6        0       +0.7        0         0      9,778       ``power.rst``
flat-8                 a3714d7    flat          +6.8         0       +1.3        n/a       n/a    n/a         ``power.rst``
power-b-1              a3714d7    power         n/a          n/a     n/a         n/a       n/a    n/a         ``power.rst``
top-route-21           a3714d7    route         -14.4        -22.7   -8.7        0         n/a    n/a         ``power.rst``
top-signoff-4          f654d20    sign-off      n/a          n/a     -5.7        n/a       n/a    n/a         ``power.rst``
top-route-22           a820bd0    ECO           +12.6        0       +17.0       0         0      n/a         ``power.rst``
top-record-3           a820bd0    record        +23.7        0       +15.8       n/a       0      9,997       ``power.rst``
flat-9                 a820bd0    flat          +6.8         0       +8.2        n/a       n/a    n/a         ``power.rst``
ci-1.1-1               a820bd0    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``power.rst``
tile-release-3         bc039d1    release       +12.6        0       +7.5        n/a       0      3,439       ``../doc/release.rst``
mutants-1.1-2..3       b1ba6d8    mutants       n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/plan.rst``
release-1.1-check-1    876ba9d    make signoff  +12.6/+23.7  0       +7.5/+15.8  n/a       0      n/a         ``../doc/release.rst``
top-route-23           876ba9d    ECO           n/a          n/a     n/a         0         2      n/a         ``power.rst``
top-route-24           876ba9d    ECO           -36.0        -68.2   +12.9       0         0      9,785       ``power.rst``
flat-10                876ba9d    flat          -36.0        n/a     +9.9        n/a       n/a    n/a         ``power.rst``
top-route-25           876ba9d    ECO           -42.9        -123.7  +14.7       0         0      9,865       ``power.rst``
flat-11                876ba9d    flat          -43.0        n/a     +9.9        n/a       n/a    n/a         ``power.rst``
top-route-26           876ba9d    ECO           +9.4         0       +14.2       0         0      9,910       ``power.rst``
flat-12                876ba9d    flat          +9.4         0       +9.3        n/a       n/a    n/a         ``power.rst``
tile-record-3          876ba9d    sign-off      +15.3        0       +8.0        n/a       0      3,339       ``power.rst``
top-record-4           876ba9d    sign-off      +16.9        0       +13.8       n/a       0      9,922       ``power.rst``
top-route-27           876ba9d    ECO           +9.7         0       +14.2       0         0      n/a         ``power.rst``
ci-1.1-2               876ba9d    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``power.rst``
orient-check-1         5e5249f    ECO           n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
ci-1.1-3               5e5249f    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
timer-gap-1            834157b    timing        n/a          n/a     n/a         n/a       n/a    n/a         ``timer_gaps.rst``
tile-route-3           0aebcc0    final         +10.4        0       +8.1        0         0      3,339       ``../doc/plan.rst``
top-route-28           0aebcc0    final         +11.4        0       +10.5       0         0      9,753       ``corridor.rst``
flat-13                0aebcc0    flat          +9.5         0       +9.3        n/a       n/a    n/a         ``../doc/plan.rst``
eco-negative-1         0aebcc0    ECO           n/a          n/a     n/a         n/a       n/a    n/a         ``timer_gaps.rst``
tile-record-4          0aebcc0    record        +15.3        0       +8.0        n/a       0      3,339       ``../doc/release.rst``
top-record-5           0aebcc0    record        +6.7         0       +8.4        n/a       n/a    n/a         ``timer_gaps.rst``
timer-gap-2            0aebcc0    timing        n/a          n/a     n/a         n/a       n/a    n/a         ``timer_gaps.rst``
top-route-29           15f3fb8    final         +6.2         0       +8.5        0         0      9,767       ``corridor.rst``
flat-14                15f3fb8    flat          +8.3         0       +8.5        n/a       n/a    n/a         ``../doc/release.rst``
corridor-1             15f3fb8    layout        n/a          n/a     n/a         n/a       n/a    n/a         ``corridor.rst``
tile-record-5          15f3fb8    record        +15.3        0       +8.0        n/a       0      3,339       ``../doc/release.rst``
top-record-6           15f3fb8    record        +8.8         0       +8.4        n/a       0      9,780       ``../doc/release.rst``
ci-1.2-1               6d81c3e    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
paths-12, paths-13     15f3fb8    timing        n/a          n/a     n/a         n/a       n/a    n/a         ``worst_paths.rst``
release-1.2-check-1    62aa989    make signoff  +15.3/+8.8   0       +8.0/+8.4   n/a       0      n/a         ``../doc/release.rst``
spare-synth-1          eee9157    synthesis     n/a          n/a     n/a         n/a       n/a    2,686       ``spares_trial.rst``
spare-tile-1           eee9157    sign-off      +11.7        0       +7.7        n/a       0      3,375       ``spares_trial.rst``
tile-spare-1           ca6e2e5*   sign-off      n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/plan.rst``
tile-spare-2           ca6e2e5    sign-off      +17.7        0       +7.6        0         0      3,397       ``../doc/plan.rst``
top-spare-1            4818e5b*   route         +18.3        0       +5.2        0         n/a    9,775       ``../doc/plan.rst``
top-spare-2            4818e5b    route         +21.0        0       +10.4       0         n/a    9,817       ``../doc/plan.rst``
trial-a, trial-b       4818e5b*   placement     +60.6/+67.2  0       -0.5/-2.1   n/a       n/a    n/a         ``../doc/plan.rst``
top-spare-3            7cf1459    route         +7.1         0       +6.4        0         n/a    9,754       ``../doc/plan.rst``
tile-record-6          162b62a    record        +17.7        0       +7.6        0         0      3,397       ``../doc/release.rst``
top-record-7           0e7b23f    record        +11.4        0       +6.4        0         0      9,769       ``../doc/release.rst``
flat-15                0e7b23f    flat timing   +7.1         0       +6.4        n/a       n/a    n/a         ``../doc/release.rst``
eco-tile-7             4668c94*   ECO           +10.3        0       +7.0        n/a       0      n/a         ``eco_metal.rst``
eco-tile-signoff-7     4668c94*   sign-off      +17.7        0       +7.6        n/a       n/a    n/a         ``eco_metal.rst``
eco-top-6              4668c94*   ECO           +7.1         0       +6.4        n/a       0      n/a         ``eco_metal.rst``
eco-top-signoff-6      4668c94*   sign-off      +11.4        0       +6.4        n/a       n/a    n/a         ``eco_metal.rst``
ci-1.3-1               512eee2    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
tile-record-7          1dc718c    record        +17.7        0       +8.0        0         0      3,397       ``eco_metal.rst``
eco-tile-8             1dc718c    ECO           +10.4        0       +6.9        n/a       0      n/a         ``eco_metal.rst``
eco-top-7, -8          1dc718c    ECO           +35.1        0       +9.9        n/a       0      n/a         ``eco_metal.rst``
ci-1.3-3               eb45178    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
release-1.3-check-2    eb45178    make signoff  +17.7/+11.4  0       +7.6/+6.4   n/a       0      n/a         ``../doc/release.rst``
flat-16                0db0819    flat timing   +7.1         0       +6.4        n/a       n/a    n/a         ``../doc/integration.rst``
rtl-none-1             a9f6180*   sign-off rtl  n/a          n/a     n/a         n/a       n/a    n/a         ``README.rst``
rtl-narrow-1, -2       a9f6180*   sign-off rtl  n/a          n/a     n/a         n/a       n/a    n/a         ``README.rst``
ci-1.3.1-1             cae60ff    CI            n/a          n/a     n/a         n/a       n/a    n/a         ``../doc/release.rst``
release-1.3.1-check-1  cae60ff    make signoff  +17.7/+11.4  0       +7.6/+6.4   n/a       0      n/a         ``../doc/release.rst``
=====================  =========  ============  ===========  ======  ==========  ========  =====  ==========  ===========================

Runs top-route-23 to 27, flat-10 to 12, tile-record-3, top-record-4 and
ci-1.1-2 are trial builds of 876ba9d with the changes that ``power.rst``
names for each (section Skew, third attempt); those changes are not on
main, and the records that tile-record-3 and top-record-4 wrote stayed in
the trial checkout, not in ``signoff.csv``.

Runs tile-route-3 to tile-record-5 belong to release 1.2. top-record-5
was stopped after its timing, electrical and parasitics checks had
passed, once timer-gap-2 had found that the flow's extraction lacked the
via resistances; its layout, top-route-28, was rebuilt as top-route-29.
tile-record-4 passed, but its record in ``signoff.csv`` was lost in the
checkout before it was committed, and tile-record-5 wrote it again from
the same tile with the same figures. eco-negative-1 is the own check
``eco-check-negative``: the tile's ECO on a tile with a setup miss that
no repair may touch, which stopped after its two further rounds and
named the endpoint (-1.8 ps).

spare-synth-1 and spare-tile-1 are a trial of release 1.3's spare cells
on eee9157 with changes that are not in the repository
(``spares_trial.rst``).

Runs tile-spare-1 to top-record-7 belong to release 1.3, whose spare
cells they brought in (plan, Spare cells). A commit with an asterisk is
the one that the run's scripts became; the run itself was made from the
working tree before it. tile-spare-1 was a whole tile sign-off on a tile
whose groups the legalizer had swept together and whose tie nets bore
their tie cells' names, which the sign-off's netlist reader refused, so
its rtl, structure, crossings, equiv, power and ir checks could not run
and its parasitics check failed. top-spare-1 had a line of groups in the
channel over the strip and top-spare-2 a line in the strip's top rows;
trial-a and trial-b placed other lines into folders of their own (no
top line; four lines 10 um apart, which was kept), and both missed the
placed gate's hold at an SRAM input, which the hold repair at the end of
placement in 7cf1459 mends. The top-spare figures are the flow's own.
The eco runs are the metal-only trial changes on the layouts of
tile-record-6 and top-record-7 (``eco_metal.rst``, which lists the
earlier eco runs); their ECO rows give the router's timing of the
changed layout read from its DEF, and their sign-off rows sign-off's
slack, electrical and frozen checks alone.

ci-1.3-1, a dry run of the CI at 512eee2, failed at the placed tile's
gate: the spare cells' 624 supply pins were open at placement. The
layouts rebuilt with the spares joined at the floorplan (78e031a,
1dc718c) gave tile-record-7 (passed) and the runs eco-tile-8, eco-top-7
and eco-top-8 (``eco_metal.rst``, Release layouts), but their top placed
the strip at 65.01%, over its band, so eb45178 returned to the layouts of
tile-record-6 and top-record-7 and lists the open supply pins as pending.
top-record-8, a CI dry run ci-1.3-2 and the release check at 512eee2
were stopped on the way, and ``signoff.csv`` holds tile-record-6 and
top-record-7 again.

flat-16 is ``make own-checks`` on layouts rebuilt by ``make layout`` at
0db0819, whose flow scripts are those of eb45178, from an empty build
folder; the final DEFs equal those of tile-record-6 and top-record-7
(sha256 d5129273411b and 9d905784971d), every own check passed and
every negative twin failed as it must. Its figures equal flat-15's, and
it adds the TT clock figures, the port reference arrivals and the view
checks that the integration notes give.

rtl-none-1 and rtl-narrow-1 and -2 are sign-off's RTL check alone
(``--only rtl``) of the top on the layouts of flat-16. rtl-none-1 ran a
copy of the configuration, in the build folder, with no ``[[retimed]]``
entry: 228 of 14,972 registers' next states differed, the 36 bits of the
collector's ``done`` and 192 that read it through ``deliver``
(``current_buffer``, ``current_select``, ``current_valid``,
``location_valid``, ``out_sequence``, ``out_valid``, ``remaining``,
``skid_data``, ``skid_tag``, ``skid_valid``). rtl-narrow-1 and -2 ran
with the entry narrowed to ``u_result.done`` (rtl-narrow-2 with the
reason text as committed) and passed, 14,977 of 14,977 next states
proved and none left to random runs.

``signoff.csv`` holds the figures of the last recorded sign-off of each
level, which sign-off's ``record`` check compares against.
