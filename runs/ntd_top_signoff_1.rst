Top sign-off
============

The top's whole sign-off (``top-signoff-1``, at caeb146) ran on the
layout of ``top-route-4``, with the tile as a hardened block from
``tile-signoff-3``. Two earlier whole runs were stopped once they had
shown faults, and each fault was fixed before the next run:

* LVS found the tile not drawn as in its own GDS. The GDS merge had copied
  the tile's shapes but only 202 of its 273,665 instances. The tile's GDS
  is now read into the top's layout, and the stream fails unless the
  merged tile matches its GDS cell for cell.
* LVS then found 1,113 n-wells without a tap in the band under the tiles,
  where fill had left the placement keep-outs under the grid's straps
  empty. The final stage now removes those keep-outs and fills the rows.
* The crossings check failed on the shift-mode entry for ``rst_n``, since
  no crossing is searched in scan shift. The entry was dropped.
* Gate-level simulation failed at time 0 in every run: from a random
  start the tile's result collision assertion saw reset low before any
  reset had acted. The assertion now waits for a first reset (RTL change
  ecaffda, netlists unchanged).
* The register-by-register RTL check found 228 registers of the result
  collector whose next states differ from the RTL. The equivalence checker
  proves the final netlist equal to the RTL with registers not paired one
  to one, and the collector is listed under ``[[retimed]]``.

Lines from the run's report::

    PASS  lvs          7 of 7 items passed, 579 s
    PASS  slack        36 of 36 items passed, 728 s
            note: paths that touch fakeram7_64x256, fakeram_256x64 are estimates: the timing views are typical only
    PASS  rtl          6 of 6 items passed, 1120 s
    PASS  power        3 of 3 items passed, 1423 s
            note: each ntd_tile counts with the 14.08 mW of its own run
    OPEN  ir           0 of 2 items passed, 1626 s
            fail drop/VDD: 2.3266 % (at most 2), 16.3 mV at u_tile_c0_r3 (49.68, 251.727)
            fail drop/VSS: 2.1104 % (at most 2), 14.8 mV at u_tile_c0_r1 (49.68, 138.483)
    PASS  gatesim      20 of 20 items passed, 1780 s
    PASS  mutants      2 of 2 items passed, 3398 s
    PASS  drc          3 of 3 items passed, 3934 s
            note: the deck ran on 250 of the die's 1247 windows; --seed draws others
            note: 142219 markers lie in 17 rules that stock blocks break too, and are not judged
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for ntd_top: run once with --record, and commit it
    figures: bench_texel_interval_cycles=8 bench_latency_cycles=120 synth_cells=46145 die_area_um2=1.2087e+05 core_area_um2=1.1745e+05 cell_area_um2=9346.1 wire_length_um=7.3464e+05 power_mw=259.57 period_ns=0.709 setup_slack_ns=0.046396 hold_slack_ns=0.003192 timed_endpoints=75508 exceptions=4 excepted_endpoints=52 max_delays_ns=0.709
    SIGNOFF FAIL ntd_top (not signed off): 28 passed; failed: record; open: ir; not applicable: frozen, antenna, rebuilt, faults

The verdict is FAIL only on the record check, since ``runs/signoff.csv``
had no row for the top yet. The figures were then written with a run of
the checks that give them and ``--record`` (``top-record-1``). The
static drop is the one miss of the design, and it stands in the pending
list, so the top is not signed off. The
worst drops sit at the tile centres of column c0 (15.1 to 16.3 mV on VDD)
and the least at column c3 (11.6 to 12.8 mV), with the twenty M9 straps
of each rail as sources. Each tile draws its 14.1 mW through its M6 pins
and the top's M7 straps (0.544 um at a 21.6 um pitch). The drop has not
yet been split by layer, and the grid has not been changed.
