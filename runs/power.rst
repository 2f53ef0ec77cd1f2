Power on the workload
=====================

The block draws 267.73 mW at TT on the top's workload (top-record-2).
Each of the twelve tiles counts there with the 14.675 mW of its own
sign-off run (tile-record-1), so the tiles make 176.10 mW. The rest is
the strip's cells and the eight SRAMs. This record splits both figures
by kind of cell and by unit, sets the busiest registers and nets against
the tile schedule, and ranks the causes with the saving that each fix
points to. The sections up to Attempt 1 give the state before any
change, and the section Release 1.1 the state after the two fixes that
release 1.1 makes.

Runs and inputs
---------------

================  =========  ==========================================  ==============
Run               Commit     Workload                                    Power
================  =========  ==========================================  ==============
tile-record-1     4cc198e    tile bench ``test=back_to_back``, 10 waves  14.675 mW
                             in 1,028 cycles (729.2 ns)
top-record-2      609dfb5    top bench ``test=workload``, 472 texels     267.733 mW
                             in 7,256 cycles (5,144.9 ns)
power-split-1     n/a        the activity of the two runs above          n/a
================  =========  ==========================================  ==============

Both sign-off runs read the release 1.0.1 layouts with TT parasitics.
Their power checks report::

    ntd_top:  267.7 mW on the run test=workload, mode func, corner TT
              each ntd_tile counts with the 14.67 mW of its own run
              activity comes from a run without cell delays, so glitch power is left out
    ntd_tile: 14.67 mW on the run test=back_to_back, mode func, corner TT
              100 % (at least 95), of 82204 pins

The activity files give each pin two numbers. The first is the count of
transitions (rising and falling) per second over the run, and the second
the fraction of time high. The clock reads 2.82087e9, which is exactly 2
transitions a cycle at 709 ps. Toggle rates below are this first number
times 709 ps, so a free-running clock has 2.0 and a bit that changes
every cycle has 1.0. Clock rates are given as edges a cycle (half the
toggle rate). The sign-off's activity script applies every number to its
pin, so no activity is propagated by the timer.

The top's ``power_mw`` is the Liberty power of every instance
(74.634 mW) plus a fixed figure for each macro: 14.675 mW for each tile
and the stated 2.0 mW (``fakeram_256x64``) or 2.5 mW
(``fakeram7_64x256``) for each SRAM, 193.100 mW in all. The SRAMs'
Liberty has an internal power of 1.345 pJ on every clock transition, so
each SRAM also counts 3.79 mW of clock-pin power on top of its stated
figure. The SRAMs therefore count 48.5 mW, and the 74.6 mW left beside
the tiles and the stated SRAM figures holds 31.5 mW of SRAM Liberty power.

Run power-split-1 separates the clock-pin part of register and SRAM
internal power. It is a timer session (OpenROAD, one thread) with the
sign-off's own Liberty files, layout, TT parasitics, port loads and
activity, in which every pin of every register and SRAM other than its
clock pin is set to zero toggles with its duty kept. The internal power
left on each register is its clock-pin part, and the rest of the
register's power is counted as data (D, SI and SE pins and the QN
output). The session took 37 s for the tile and 2.5 minutes for the top
(1.8 GB). Every other figure comes from the sign-off's own
``power/instances.tsv``, the netlists and the TT parasitics, read with
scratch scripts outside the repository.

Split by kind of cell
---------------------

Tile, tile-record-1 (14.675 mW, 21,682 cells):

=====================================  ======  ========  =========  =======  =======  ======
Part                                   Cells   Internal  Switching  Leakage  Total    Share
=====================================  ======  ========  =========  =======  =======  ======
Clock tree buffers and inverters       174     1.167     1.926      0.001    3.094    21.1%
Clock gates (``ICGx1``)                8       0.011     0.012      0.000    0.022    0.2%
Register clock pins                    4,327   5.836     n/a        n/a      5.836    39.8%
Clock network                                                                8.952    61.0%
Registers, data part                   4,327   1.225     0.521      0.002    1.748    11.9%
Combinational logic                    13,029  1.072     1.484      0.005    2.562    17.5%
Repair buffers                         1,277   0.105     0.575      0.008    0.688    4.7%
Port buffers                           1,194   0.188     0.236      0.000    0.424    2.9%
Hold buffers                           1,673   0.238     0.063      0.000    0.301    2.1%
Total                                  21,682  9.842     4.817      0.016    14.675   100%
=====================================  ======  ========  =========  =======  =======  ======

Top, top-record-2 (267.733 mW, 58,699 strip cells):

=====================================  ======  ========  =========  =======  =======  ======
Part                                   Cells   Internal  Switching  Leakage  Total    Share
=====================================  ======  ========  =========  =======  =======  ======
Clock tree buffers and inverters       348     2.937     7.578      0.001    10.516   3.9%
Clock gates                            0       n/a       n/a        n/a      0        0%
Register clock pins                    14,893  24.108    n/a        n/a      24.108   9.0%
SRAM clock pins                        8       30.353    n/a        n/a      30.353   11.3%
Clock network                                                                64.977   24.3%
Registers, data part                   14,893  1.153     0.644      0.009    1.805    0.7%
Combinational logic                    31,089  0.364     1.066      0.012    1.442    0.5%
Repair buffers                         10,732  1.078     3.866      0.046    4.990    1.9%
Port buffers                           280     0.047     0.107      0.001    0.154    0.1%
Hold buffers                           1,357   0.068     0.027      0.000    0.096    0.0%
SRAMs, data pins and leakage           8       0.016     0.123      1.031    1.170    0.4%
SRAMs, stated power                    8       n/a       n/a        n/a      17.000   6.3%
Tiles, their own run                   12      n/a       n/a        n/a      176.100  65.8%
Total                                          60.122    13.411     1.100    267.733  100%
=====================================  ======  ========  =========  =======  =======  ======

The internal, switching and leakage columns equal the report's
``internal_power_mw``, ``switching_power_mw`` and ``leakage_power_mw``
(9.842, 4.817, 0.016 for the tile and 60.122, 13.411, 1.100 for the
top). The totals add to ``power_mw``: 8.952 + 1.748 + 2.562 + 0.688 +
0.424 + 0.301 = 14.675 mW, and 64.977 + 1.805 + 1.442 + 4.990 + 0.154 +
0.096 + 1.170 + 17.000 + 176.100 = 267.734 mW against 267.733 (rounding).
The report's own groups hold the same cells: ``clock_power_mw`` is the
tree (3.116 and 10.516, gates included), ``sequential_power_mw`` the
registers with their clock pins (7.584 and 25.913) and
``macro_power_mw`` the 224.622 mW of tiles and SRAMs at the top.

Cells are counted without taps and fill, and the logic counts include
the tie cells (284 at the top). The top's 58,699 is
the placed count of the final layout, against 58,414 counted in
top-route-11. Hold buffers are the ``hold*`` cells, repair buffers the
``rebuffer*`` and ``load_slew*`` cells, and port buffers the ``input*``
and ``output*`` cells. The ``remap*`` cells (347 at the top) count as
logic.

Leakage by threshold voltage, at TT:

============  =============  ============  =============  ============
Threshold     Tile cells     Tile (mW)     Strip cells    Strip (mW)
============  =============  ============  =============  ============
RVT           18,419         0.0025        50,032         0.0070
LVT           2,602          0.0028        4,764          0.0090
SLVT          661            0.0111        3,903          0.0531
SRAMs         n/a            n/a           8              1.0312
Total         21,682         0.0164        58,707         1.1003
============  =============  ============  =============  ============

SLVT cells are 3.0% of the tile's cells and 6.6% of the strip's, and they
give 68% and 77% of the cells' leakage. Leakage is 0.1% of the tile and, without the
SRAMs, 0.2% of the strip.

The clock-pin part is 83% of the registers' internal power in the tile
(5.836 of 7.060 mW) and 95% at the top (24.108 of 25.261 mW). Every strip
register is on the free-running clock, because the strip has no clock
gate, and 10,604 of its 14,893 flip-flops change their output less than
once in a hundred cycles. In the tile only the lanes' product, operand
and accumulator registers (1,920 flip-flops) are gated.

Split by unit
-------------

Units come from the instance names, which keep the RTL hierarchy. A cell
without a hierarchical name (logic ``_N_``, repair, hold and port
buffers) goes to the unit of the registers, SRAM or tile pins and ports
that its outputs reach through logic and buffers. If that is more than
one unit, it goes to the unit of the registers that drive it, and else it
stays unattributed. Three cones that reach two units were settled by
rule: the lane's accumulate adder (accumulator and shadow) counts with
the accumulators, the requantizer's last stage (hidden bytes and result
register) with the requantizer, and the gate enables with control. A
buffer whose cone starts at a request or fill port, ends at a result
port or starts at a tile's ``res_out`` pins counts as a repeater of that
wire. Clock buffers count with the unit of their sink registers when
there is one, and otherwise as a clock tree row.

=====================================================  ===============================================
Name prefix                                            Unit
=====================================================  ===============================================
``g_lane[j].u_lane.product_*``, ``top_negative``       tile lanes, multipliers
``g_lane[j].u_lane.g_accumulator[g].accumulator``      tile lanes, accumulators
``g_lane[j].u_lane.g_accumulator[g].bias``             tile lanes, bias registers
``g_lane[j].u_lane.weight_q``, ``first_q``             tile operand registers
``u_act.shadow``, ``hidden``, ``input_byte``           tile activation registers
``u_act.activation``                                   tile broadcast register
``u_io.row_out_*``, ``u_io.row_*`` copies              tile row hop register
``u_io.tex_out_*``, ``u_io.tex_take``                  tile texel hop register
``u_io.res_out_*``                                     tile result register
``u_requant``                                          tile requantizer
``u_ctrl``, ``g_*_gate``, ``u_io.rst_out_n``           tile control
cones ending at SI or SE pins                          scan path (both levels)
``u_intake``, ``u_sample``                             intake, sample selection
``u_latent_buf`` with its six SRAMs                    latent buffer
``u_weight_store`` with its two SRAMs                  weight store
``u_baseN.tile_row_*``                                 row trunk to the columns
``u_dispatch``, ``u_baseN.tile_tex_*``                 dispatch
``u_result``, ``u_baseN.res_*``                        result collector
``u_wave_ctrl``                                        wave queues and control
``u_reset``, ``u_baseN.tile_rst_n``                    reset
``clock_root``, ``clock_trunk_*``, ``clock_spine_*``   clock trunk, tree to the tile pins
``clock_strip_*``, ``clkbuf_*``, ``clock_memory_*``    strip clock tree
``u_tile_cN_rN_*`` (``TIELO``)                         tie cells
=====================================================  ===============================================

``ntd_features`` has no register of its own, so its logic counts with the
wave queues whose entries it feeds.

Tile, tile-record-1. Columns give the register clock pins, the rest of
the registers, the logic and buffers, and the clock buffers that serve
that unit alone, all in mW:

=============================================  ======  ======  =========  ========  ======  ======  ======  ======
Unit                                           Cells   Flops   Clock pin  Reg data  Logic   Tree    Total   Share
=============================================  ======  ======  =========  ========  ======  ======  ======  ======
Lanes, multipliers                             4,762   864     0.893      0.575     1.568   0.066   3.103   21.1%
Lanes, accumulators                            6,098   768     0.752      0.222     0.825   0.550   2.349   16.0%
Lanes, bias registers                          945     384     0.609      0.013     0.073   0       0.695   4.7%
Operand registers                              515     288     0.297      0.280     0.110   0.092   0.779   5.3%
Activation registers, shadow                   2,299   768     1.260      0.285     0.159   0       1.704   11.6%
Activation registers, hidden                   795     256     0.408      0.007     0.019   0       0.434   3.0%
Activation registers, texel inputs             618     192     0.301      0.003     0.003   0       0.307   2.1%
Broadcast register                             379     48      0.077      0.034     0.065   0       0.177   1.2%
Row hop register and north drivers             1,855   340     0.537      0.256     0.887   0       1.681   11.5%
Texel hop register and north drivers           1,074   202     0.344      0.005     0.018   0       0.367   2.5%
Result register                                410     71      0.121      0.002     0.005   0       0.128   0.9%
Requantizer                                    453     60      0.096      0.041     0.090   0       0.226   1.5%
Control                                        194     86      0.141      0.024     0.005   0       0.170   1.2%
Scan path                                      1,162   0       0          0         0.149   0       0.149   1.0%
Clock tree, shared by units (with the gates)   123     0       0          0         0       2.408   2.408   16.4%
Unattributed                                   0       0       0          0         0       0       0       0%
Total                                          21,682  4,327   5.836      1.748     3.976   3.116   14.675  100%
=============================================  ======  ======  =========  ========  ======  ======  ======  ======

Top, top-record-2:

=============================================  ======  ======  =========  ========  ======  ======  ==========  =======  ======
Unit                                           Cells   Flops   Clock pin  Reg data  Logic   Tree    SRAMs       Total    Share
=============================================  ======  ======  =========  ========  ======  ======  ==========  =======  ======
Tiles (12 x 14.675)                            n/a     n/a     n/a        n/a       n/a     n/a     n/a         176.100  65.8%
Latent buffer                                  2,947   628     1.001      0.074     0.343   0.209   35.555      37.182   13.9%
Weight store                                   10,758  2,785   4.545      0.476     1.008   0.804   12.967      19.800   7.4%
Wave queues and control                        16,561  5,125   8.344      0.026     0.342   0.623   0           9.334    3.5%
Result collector                               11,592  3,639   5.913      0.037     0.104   1.027   0           7.081    2.6%
Row trunk to the columns                       5,166   1,296   2.043      0.913     3.603   0       0           6.559    2.4%
Dispatch                                       6,224   1,031   1.648      0.104     0.349   0       0           2.102    0.8%
Intake                                         671     247     0.390      0.115     0.125   0.048   0           0.677    0.3%
Sample selection                               381     134     0.210      0.060     0.048   0       0           0.318    0.1%
Repeaters, fill wires                          486     0       0          0         0.412   0       0           0.412    0.2%
Repeaters, request wires                       394     0       0          0         0.263   0       0           0.263    0.1%
Repeaters, result wires                        703     0       0          0         0.043   0       0           0.043    0.0%
Strip clock tree, shared by units              245     0       0          0         0       7.415   0           7.415    2.8%
Clock trunk to tiles and strip                 9       0       0          0         0       0.202   0           0.202    0.1%
Clock tree to the tile pins                    7       0       0          0         0       0.190   0           0.190    0.1%
Scan path                                      2,200   0       0          0         0.042   0       0           0.042    0.0%
Reset                                          49      8       0.014      0.000     0.000   0       0           0.014    0.0%
Tie cells                                      284     0       0          0         0.000   0       0           0.000    0.0%
Unattributed                                   22      0       0          0         0.000   0       0           0.000    0.0%
Total                                          58,699  14,893  24.108     1.805     6.682   10.516  48.522      267.733  100%
=============================================  ======  ======  =========  ========  ======  ======  ==========  =======  ======

The SRAM column holds their clock pins (22.764 and 7.588 mW), their
other Liberty power and their stated figures. The 22 unattributed cells
reach several units and draw under 1 uW. No cell was found whose output
reaches no load. The clock tree to the tile pins and the trunk that it
shares with the strip draw 0.39 mW, against 10.12 mW for the strip's own
tree. Within the row trunk, the
buffers that carry the weights draw 2.670 mW and those that carry the
biases 0.611 mW, on 26.1 pF of repair-buffer wire.

Toggle rates against the schedule
---------------------------------

Registers by group, with the clock edges a cycle at their pins, the mean
output toggles a bit a cycle, what the schedule needs and their power.
In the tile a wave takes 96 cycles (interface specification, Tile
schedule), and the bench runs 10 of them back to back. At the top the
workload takes 472 texels in 7,256 cycles, with rows on the column buses
in 57% of the cycles and a vector on a texel bus in 2.2%.

Tile, tile-record-1:

================================  =====  ======  ======  ================================  =====  =========
Register                          Bits   Clock   Output  Needed                            mW     Clock pin
================================  =====  ======  ======  ================================  =====  =========
``u_act.shadow``                  768    1.000   0.144   load 3, shift 36 of 96 cycles     1.545  1.260
lane ``accumulator``              768    0.622   0.107   gated to the rows                 0.974  0.752
lane ``product_sum``              480    0.642   0.256   gated to the rows                 0.876  0.489
``u_io.row_out_weights``          256    1.000   0.320   rows, 88 of 96 cycles             0.623  0.398
lane ``bias``                     384    1.000   0.011   3 beats of 96 cycles a lane       0.622  0.609
lane ``weight_q``                 256    0.642   0.321   gated to the rows                 0.530  0.257
``u_act.hidden``                  256    1.000   0.010   each pair 2 or 3 times a wave     0.415  0.408
``u_io.tex_out_data``             192    1.000   0.010   1 to 4 vectors a wave             0.332  0.327
``u_act.input_byte``              192    1.000   0.005   1 vector a wave                   0.304  0.301
``u_act.activation``              48     1.000   0.233   57 to 89 of 96 cycles             0.112  0.077
``u_io.res_out_data``             64     1.000   0.010   1 to 4 results a wave             0.111  0.109
``u_ctrl.bias_data``              48     1.000   0.126   24 beats of 96 cycles             0.101  0.079
``u_io.row_out_bias``             48     1.000   0.126   24 beats of 96 cycles             0.095  0.079
================================  =====  ======  ======  ================================  =====  =========

Top, top-record-2:

=============================================  =====  ======  ======  ==============================  =====  =========
Register                                       Bits   Clock   Output  Needed                          mW     Clock pin
=============================================  =====  ======  ======  ==============================  =====  =========
``u_wave_ctrl`` queue ``entry``                5,040  1.000   0.001   one entry per texel             8.208  8.188
``u_result.data``                              2,304  1.000   0.001   one entry per result            3.719  3.713
``u_weight_store.bias``                        1,728  1.000   0.000   configuration writes only       2.839  2.838
``u_weight_store.read_data``                   512    1.000   0.113   memory reads, 45% and 18%       0.958  0.811
``u_weight_store.row_weights``                 256    1.000   0.211   rows, 57% of cycles             0.625  0.430
``u_baseN.tile_row_weights`` (each)            256    1.000   0.211   rows, 57% of cycles             0.57   0.40
``u_result.location_table``                    384    1.000   0.000   one entry per dispatch          0.621  0.621
``u_latent_buf.read_data``                     384    1.000   0.011   one read per texel              0.614  0.603
``u_result.tag``                               360    1.000   0.001   one entry per result            0.585  0.584
``u_dispatch.tex_data``                        192    1.000   0.032   one vector per texel            0.345  0.335
``u_baseN.tile_tex_data`` (each)               192    1.000   0.032   one vector per texel            0.32   0.30
``u_latent_buf.fill_data_q``                   128    1.000   0.062   fill beats, 12% of cycles       0.231  0.206
``u_weight_store.row_bias`` and bases          240    1.000   0.331   bias beats, 12% of cycles       0.64   0.38
=============================================  =====  ======  ======  ==============================  =====  =========

The RTL gives the reason for each:

* ``u_act.shadow`` (768 flip-flops, 1.545 mW a tile, 18.5 mW in twelve
  tiles). The shadow moves down two entries in every cycle that it is
  not loaded, so its clock never stops. It is loaded at the last
  accumulate of each layer, three times a wave, and the requantizer reads
  two entries a cycle for 16 cycles (layers 1 and 2) and 4 cycles
  (layer 3). In 57 of the 96 cycles it shifts zeros.
* Lane ``bias`` (384, 0.622 mW a tile). The registers sit on the ungated
  clock with a hold multiplexer. A bias beat writes four lanes, so each
  register loads 3 times a wave and holds for 93 cycles.
* ``u_act.hidden`` and ``u_act.input_byte`` (448, 0.72 mW a tile). Hold
  multiplexers on the free clock. A hidden pair is written once per
  layer, the input bytes once per wave on ``tex_take``.
* ``u_io.tex_out_data`` and ``u_io.res_out_data`` (256 with slots, 0.44 mW
  a tile). The hop registers load in every cycle. A column carries at
  most four vectors and four results a wave. The bench holds the buses
  still between transfers, so the loss is the clock pins alone.
* ``u_ctrl.bias_data`` and ``u_io.row_out_bias`` load in every cycle,
  while a beat is on the bus in 24 cycles of 96.
* ``u_act.activation``. Every copy loads in every cycle, also in layer 3
  where lanes 8 to 31 are gated and never read it. Their partial product
  trees keep switching on a broadcast that no register takes. The lanes
  0 to 7 draw 47.3 uW a lane in logic and lanes 8 to 31 draw 34.9 uW,
  against 30.3 uW if their logic followed their 57 working cycles.
* The strip has no clock gate. The wave queue entries, the collector's
  entries, the location table and the biases of both sets are written
  once per texel or per configuration write and otherwise hold on a hold
  multiplexer, so their 9,846 flip-flops draw 16.0 mW of clock pins for
  almost no data. The texel bus registers of the dispatch and the column
  bases, and the result bus registers, load every cycle for a bus that
  carries data in 2.2% of them.
* The eight SRAMs take the free clock. The enable ``ce_in`` is high in
  5.0 to 5.3% of the cycles for the fine banks, 6.9% and 10.2% for the
  coarse regions, and 45.0% and 17.6% for the two weight sets, but the
  Liberty charges the clock pin on every edge (3.794 mW each).
* The bias sideband of the row bus. ``beat_bias`` and the beat index are
  selected from the phase counters whether or not a beat is valid, so
  ``row_bias`` toggles 0.331 a bit a cycle and ``row_bias_index[0]``
  0.987, on the trunk and in every column base, while a beat is valid in
  11.7% of the cycles. The weight store's phase counters (``phase_a[0]`` and its
  copies) toggle in every cycle of the run.
* The tile's clock gates are not always on. On the bench the operand gate
  of lanes 0 to 7 is enabled in 87.6% of the cycles and the gates of
  lanes 8 to 31 in 56.4%, which is the schedule (89 and 57 of 96 cycles,
  with 68 cycles of the run outside the waves).

The nets with the most switching power in the tile are the broadcast
fan-out buffers into the lanes (``rebuffer431`` and similar, 0.40
toggles a cycle, 25 to 33 fF). The highest toggle rate there is
``u_io.row_input[0]`` and its copies (0.856), which the schedule needs.
At the top the most switching power sits on the row trunk: the
``row_bias_index[0]`` inverters (0.987 toggles a cycle on 10 to 23 fF) and
the weight and bias repeaters (0.26 to 0.40 on 27 to 36 fF).

Strip against tile per cell
---------------------------

The strip's cells draw 43.111 mW (74.634 mW of Liberty power less the
SRAMs' 31.523), 0.734 uW a cell over 58,699 cells. The tile draws
0.677 uW a cell over 21,682. The strip is thus 8% above the tile a
cell, and the factor of about two comes from counting the SRAMs' clock
pins with the strip's cells.

By kind of cell:

====================  ==========  =======  =======  ===========  ========  =======
Kind                  Tile cells  Tile mW  uW each  Strip cells  Strip mW  uW each
====================  ==========  =======  =======  ===========  ========  =======
Registers             4,327       7.584    1.753    14,893       25.913    1.740
Clock tree and gates  182         3.116    0.720    348          10.516    0.706
Logic                 13,029      2.562    0.197    31,089       1.442     0.046
Repair buffers        1,277       0.688    0.539    10,732       4.990     0.465
Port buffers          1,194       0.424    0.355    280          0.154     0.550
Hold buffers          1,673       0.301    0.180    1,357        0.096     0.071
Total                 21,682      14.675   0.677    58,699       43.111    0.734
====================  ==========  =======  =======  ===========  ========  =======

The clock tree and gates are given per register. Registers are 25.4% of
the strip's cells and 20.0% of the tile's. With their clock they take
84.5% of the strip's power and 72.9% of the tile's. A strip register
draws as much as a tile register, because its clock never stops, while
it changes its output 0.039 times a cycle against 0.138 in the tile.

By activity and wire load, from the TT parasitics and the pin loads of
Liberty, with the switching power 0.5 C V\ :sup:`2` f at 0.7 V:

=====================  ==========  ========  ========  ============  ============
Driver                 Level       Wire pF   Pin pF    Toggles       Wire, pins
                                                       a cycle       (mW)
=====================  ==========  ========  ========  ============  ============
Clock cells            tile        0.89      2.50      1.587         0.50, 1.44
Clock cells            strip       2.73      8.04      2.000         1.88, 5.56
Logic                  tile        7.02      19.28     0.149         0.44, 1.05
Logic                  strip       24.64     26.39     0.031         0.64, 0.26
Registers              tile        2.48      8.27      0.138         0.13, 0.39
Registers              strip       16.40     30.13     0.039         0.34, 0.31
Repair buffers         tile        4.73      11.56     0.141         0.25, 0.32
Repair buffers         strip       83.14     54.56     0.088         2.99, 0.83
All nets               tile        17.09     42.89     n/a           1.42, 3.27
All nets               strip       131.0     120.7     n/a           6.03, 7.00
=====================  ==========  ========  ========  ============  ============

The strip has 2.2 fF of wire a net against 0.75 fF in the tile, and
repair buffers drive 63% of it (the row trunk, the column buses and the
request and fill wires). Its logic toggles five times less often than
the tile's. The wire therefore costs the strip 6.0 mW of switching, but
its idle logic offsets that. What makes a strip cell slightly dearer
than a tile cell is the free-running clock on a larger share of
registers, and not the longer wire.

Causes and fixes
----------------

Savings are estimates at the top, at TT on the same workloads. A tile
saving counts twelve times, because the top counts each tile with its
own run, and it is reached only when the tile's bench run gives the lower
figure. The lower figure of each clock gating item is the clock pins
alone, and the upper one adds the leaf clock buffers that serve those
registers, which stop too when the gate sits above them.

==  ===============================================  ===============================================  ====================
#   Cause                                            Fix                                              Saving at top (est.)
==  ===============================================  ===============================================  ====================
1   tile registers that hold on the free clock:      clock gates on ``shadow_load`` or the            32.1 to 43.5 mW
    shadow (0.75 to 1.02 mW a tile), lane biases     requantizer run, on each bias beat group, on
    (0.59 to 0.81), hidden and input bytes (0.69     each hidden pair and ``tex_take``, on the
    to 0.94), texel and result hop registers (0.44   valid of the texel, result and bias buses
    to 0.59), bias copies, requantizer stage and
    broadcast copies (0.20 to 0.27)
2   SRAM clocks run in every cycle                   a clock gate on each SRAM's ``ce_in``            26.6 to 26.7 mW
3   strip registers with no clock gate: queue        clock gates per queue entry, per collector       20.3 to 27.5 mW
    entries (8.2 to 11.1), collector entries and     entry and per bias set, and on the bus valids
    location table (4.9 to 6.6), biases (2.9 to      and memory read enables
    3.8), texel, result and row bus registers
    (3.1 to 4.2), read and fill registers (1.3
    to 1.8)
4   broadcast copies of lanes 8 to 31 load in        hold the copy of each block of eight lanes       2.7 mW
    layer 3, so idle lanes keep switching            with its operand gate enable
5   bias sideband and its index toggle while no      hold ``beat_bias`` and ``beat_index`` unless a   0.5 mW in the strip
    beat is valid                                    beat is valid
6   clock tree of large LVT leaf buffers             fewer and smaller leaf buffers once the gates    not estimated, at
    (``BUFx12f``, 165 a tile, 280 in the strip)      of items 1 to 3 are in                           most 17.0 mW
7   repair and hold buffers                          remove or downsize where slack allows            not estimated, at
                                                                                                      most 17.0 mW
8   SLVT and LVT cells off the critical paths        RVT where slack allows                           under 0.3 mW
9   dead cells                                       none found                                       0
==  ===============================================  ===============================================  ====================

Item 2 rests on the kit's SRAM Liberty, which charges 1.345 pJ on every
clock transition whatever the enable. Its saving is 3.794 mW times the
share of cycles with ``ce_in`` low, summed over the eight SRAMs, plus
their share of the ``clock_memory_*`` buffers. Item 4 counts the logic of
lanes 8 to 31 above their share of working cycles (24 times 4.6 uW) and
three quarters of the broadcast fan-out buffers' 0.418 mW for the 32 of
89 working cycles that are layer 3, 0.22 mW a tile. Item 5 takes the
trunk's bias cells (0.611 mW) and the bias registers' data part
(0.26 mW) down to the beat rate, about a third of the present toggles.
Item 6 is bounded by the tree's internal power (1.167 mW a tile and
2.937 mW in the strip), since its wires and pins stay, and item 7 by the
repair and hold buffers' whole power (0.989 mW a tile and 5.086 mW in
the strip).

Each new gate may close only in cycles in which its registers keep their
value today, which the equivalence checker can show. A gate on an SRAM
clock must also leave ``rd_out`` as the memory leaves it with ``ce_in``
low, which has not been checked in the kit's model.

Attempt 1: gates on the tile's holding registers
------------------------------------------------

The first cause was tried in a trial build (a clone of 941d691 with the
change, later committed as 2a0d1a6; runs tile-power-1 and top-route-12). Four clock gates were
added in the tile, each in the wrapper that the lane gates use: the lane
biases (enabled by a bias beat), the texel input bytes (by the tile
taking its vector), the hidden bytes (by a requantizer write) and the
accumulator shadow (by a load and the 16 moves after it, which leave the
copy all zeros). The enable multiplexers of these registers went, and
the synthesized tile fell from 17,486 to 16,982 cells.

The tile's whole sign-off in that build passed every check but rebuilt
and record, which compare with the committed views and figures:

==========================  ===============  ===============
Tile figure                 tile-record-1    tile-power-1
==========================  ===============  ===============
Power, workload at TT       14.675 mW        12.751 mW
Sequential                  7.584 mW         5.957 mW
Clock network               3.116 mW         2.670 mW
Combinational               3.975 mW         4.124 mW
Shadow registers            1.545 mW         0.966 mW
Lane bias registers         0.622 mW         0.121 mW
Hidden bytes                0.415 mW         0.152 mW
Setup slack at SS           +20.0 ps         +12.6 ps
Hold slack at FF            +4.0 ps          +7.5 ps
Hold buffers, routed tile   4.06%            5.95% (flow report)
Cell area                   3,400.9 um2      3,438.5 um2
==========================  ===============  ===============

The saving, 1.924 mW a tile, would take the top to about 244.6 mW
(est., twelve tiles at the new figure and the strip unchanged). The
mutant check passed both bars with the new gates.

The top did not close with the new tile. Its detailed route left 26
violations after three calls (metal spacing on M2, M4 and M6 and cut
spacing on V3, in the last iteration that the log showed), where the
release layout routes with none. The route script stops when a call no
longer gains, so ``make layout`` failed at the top's route, and CI would
fail at its flow stage. A CI dry run at 2a0d1a6 (``.ci/run`` in a clean clone,
empty ``HOME``) ended the same way, ``ci: flow failed``, after lock,
bench, coverage and mutants had passed. The change was therefore
reverted (9ec130f). The router's last report places all 26 in one spot
of about 15 x 14 um at the strip's north edge (x 295 to 310 um, y 42 to
56 um): 20 shorts (14 on M2, 4 on M6, 2 on M4) and six end-of-line
faults on M2 and M6, where the router found more nets than tracks.

The tile's LEF pins are unchanged, so the hot spot comes from the top's
placement, which moves with the tile's new timing views. Its cells and
nets were not yet read. The next attempt needs the top's route to close with the gated
tile, and adds the SRAM clock gates (cause 2), which this record
estimates at 26.6 mW.

Release 1.1: gates on the tile's holding registers and on the SRAM clocks
-------------------------------------------------------------------------

Release 1.1 makes the fixes of causes 1 and 2, each at its cause:

* The tile's four gates of attempt 1, unchanged (6d29952, the RTL of
  2a0d1a6).
* A clock gate in each SRAM wrapper, opened by the macro's enable
  (d2bcdeb). With ``ce_in`` low an edge changes no word, and the read
  registers beside each macro take the read data only in the cycle after
  an enabled read, so the gate changes no result. Each gate stands beside
  its macro's clock pin, in place of the leaf buffer that the flow gave
  each SRAM, and takes the net that feeds the nearest register leaf
  buffer (efc1e61). The first build used the tile's gate cell
  (``ICGx1``), which drove the 25 fF clock pin with 386 ps of slew and
  clocked the SRAMs 93 ps after their registers; global routing then
  missed setup by 119 ps (top-route-13). The kit's strongest gate
  (``ICGx8DC``) clocks them with the registers around them.

The gated tile's views moved the top's placement, and three flow changes
followed from what the routed runs showed, none of them a power fix:

* The top routes with the gated tile. The hot spot of attempt 1
  (top-route-12) did not come back in any of the eight routed or partly
  routed runs top-route-14 to top-route-21; the route script is unchanged.
* Constant nets. Placement's repair had buffered one tie to the 71
  constant result inputs of tile c0 r3, so that the flat timing read
  that tile's port parasitics several times into one net and could not
  judge (flat-5). Each constant pin now gets a tie of its own after that
  repair (a3714d7).
* ECO margins. Sign-off read hold at an input port 7 ps worse than the
  router's timer, and one slew 2% over the limit (top-signoff-4). The
  ECO now repairs hold to 10 ps and data slews to 5% under the limit
  (c8d8aa2). The top then has 4,693 hold buffers, against 1,357 at
  release 1.0.1.
* Skew between the tiles and the column bases. The tile's gates clock
  its registers about 30 ps later behind its clock pin (tile insertion
  197 to 247 ps at SS in the flow's report, against 170 to 215). Flat,
  a tile's result register is then clocked 138 ps after the column base
  register that it feeds (flat-8, against 120). Holding the strip's tree
  or the column bases' registers back met the bar, but cost the routed
  top its setup (top-route-15 to 19 and 21). The miss stands in the
  pending list (``ntd_top_skew``), with flat setup and hold met.

Runs of this section:

================  =========  ==============================================================
Run               Commit     What it showed
================  =========  ==============================================================
tile-record-2     fb2f0b8    the gated tile's whole sign-off, SIGNOFF PASS, 12.751 mW
mutants-1.1       d2bcdeb    both levels' mutant check on the release 1.1 RTL, both bars met
top-route-13      d2bcdeb    SRAM gates of ``ICGx1``: global route -119.2 ps, stopped
top-route-14      efc1e61    ``ICGx8DC`` gates: routed clean, setup +40.4 ps; flat-5 skew
                             134.0 ps, SPEF read with 60 messages
top-route-20      a3714d7    ties mended after repair: no slew miss after routing, setup
                             +53.6 ps and hold +0.7 ps (flow); flat-8 setup and hold met,
                             skew 138.4 ps
power-b-1         a3714d7    ``--only power`` on top-route-20 without the tile figure:
                             strip and SRAM Liberty power 48.33 mW and stated SRAM 17.0 mW
top-signoff-4     f654d20    the top's sign-off on top-route-20, stopped after hold at FF
                             (-5.7 ps at an input port) and one slew (203.3 ps) failed
top-route-22      a820bd0    top-route-20 with the ECO's margins: setup +12.6 ps, hold
                             +17.0 ps (flow), the same layout as a clean rebuild
top-record-3      a820bd0    the top's whole sign-off on top-route-22, recorded
================  =========  ==============================================================

The runs top-route-15 to 19 and 21 are listed in ``runs/README.rst``.

Power after
~~~~~~~~~~~

The top draws 218.57 mW at TT on the same workload (top-record-3),
against 267.73 mW in top-record-2: 49.16 mW, or 18.4%, less, and
22.4 mW under the 241 mW target of release 1.1. The tiles count 153.01 mW
(twelve times the 12.751 mW of tile-record-2), the strip's cells and
the SRAMs' Liberty power 48.56 mW, and the SRAMs' stated power 17.0 mW.
The saving splits into 23.09 mW from the tile's gates, counted twelve
times, and 26.59 mW from the SRAM gates, against the 23.1 mW that
attempt 1 gave and the 26.6 mW estimated for cause 2 under Causes and
fixes. The strip's own cells moved by +0.51 mW, most of it 3,336 more
hold buffers (0.30 mW) that the ECO's hold margin added.

Tile, tile-record-2 (12.751 mW, 22,096 placed cells), by kind of cell.
The register figures hold their clock pins, which this split does not
separate, and the clock-pin split of power-split-1 was not run again:

=====================================  ======  ========  =========  =======  =======  ==============
Part                                   Cells   Internal  Switching  Leakage  Total    Before
=====================================  ======  ========  =========  =======  =======  ==============
Registers with their clock pins        4,332   5.440     0.514      0.003    5.957    7.584
Clock tree buffers and inverters       210     1.118     1.523      0.001    2.642    3.094
Clock gates (``ICGx1``)                12      0.014     0.013      0.000    0.028    0.022
Combinational logic                    12,448  1.077     1.525      0.006    2.608    2.562
Repair buffers                         1,392   0.109     0.569      0.011    0.689    0.688
Port buffers                           1,194   0.188     0.217      0.000    0.405    0.424
Hold buffers                           2,508   0.331     0.090      0.000    0.421    0.301
Total                                  22,096  8.277     4.452      0.022    12.751   14.675
=====================================  ======  ========  =========  =======  =======  ==============

By register group, against tile-record-1 (mW):

=================================  =====  ==========  ==========
Registers                          Bits   Before      After
=================================  =====  ==========  ==========
``u_act.shadow``                   768    1.545       0.966
lane ``bias``                      384    0.622       0.121
``u_act.hidden``                   256    0.415       0.152
``u_act.input_byte``               192    0.304       0.006
lane ``accumulator``               768    0.974       0.979
lane ``product_sum``               480    0.876       0.878
``u_io.row_out_weights``           256    0.623       0.625
``u_io.tex_out_data``              192    0.332       0.331
=================================  =====  ==========  ==========

The four gated groups fell by 1.641 mW and the clock tree by 0.452 mW,
since the gates stop the leaf buffers below them. The hold buffers rose
from 1,673 to 2,508 cells (0.301 to 0.421 mW, 4.06% to 5.95% of cell
area): the gated registers are clocked later, behind their gate, than
the ungated registers that feed them.

Top, top-record-3 (218.57 mW), by kind of cell, against top-record-2
(mW). The register rows hold their clock pins here too:

=====================================  ======  ========  =========  =======  =======  ==========
Part                                   Cells   Internal  Switching  Leakage  Total    Before
=====================================  ======  ========  =========  =======  =======  ==========
Registers with their clock pins        14,893  25.467    0.639      0.012    26.118   25.913
Clock tree buffers and inverters       346     2.941     7.602      0.001    10.545   10.516
Clock gates (``ICGx8DC``, SRAMs)       8       0.013     0.018      0.000    0.031    0
SRAMs, Liberty (clock pins and data)   8       3.822     0.083      1.031    4.937    31.523
Combinational logic                    30,669  0.374     1.028      0.012    1.414    1.442
Repair buffers                         10,674  1.071     3.891      0.040    5.003    4.990
Port buffers                           273     0.038     0.084      0.000    0.122    0.154
Hold buffers                           4,693   0.259     0.133      0.001    0.393    0.096
SRAMs, stated power                    8       n/a       n/a        n/a      17.000   17.000
Tiles, their own run                   12      n/a       n/a        n/a      153.008  176.100
Total                                                                        218.571  267.733
=====================================  ======  ========  =========  =======  =======  ==========

The SRAMs' Liberty power by macro is 0.32 to 0.52 mW for the six
latent macros and 1.91 and 0.81 mW for the two weight sets, against
3.79 mW each before, which follows the share of cycles with ``ce_in``
high (5 to 10% and 45% and 18%). The clock tree to the strip's
registers is unchanged, since every strip register is still on the
free clock (cause 3).

Not done, and why
~~~~~~~~~~~~~~~~~

The two fixes meet the target, and none of the other causes was tried
in release 1.1: gates on the strip's holding registers (cause 3, 20 to
28 mW est.), held broadcast copies in layer 3 (cause 4), the bias
sideband (cause 5), the clock tree's leaf buffers (cause 6), repair and
hold buffers (cause 7) and threshold swaps (cause 8). Cause 3 is the
largest left; it changes the strip's RTL in many units, and its gated
registers would again move the strip's clock arrivals against the
tiles, which limits the skew between them (see above).

Not measured
------------

* The tiles' power on the top's workload was not computed. The top
  counts each tile with the bench run ``back_to_back``, in which every
  wave has a vector and rows run 88 of every 96 cycles, while the top's
  workload has rows in 57% of the cycles.
* Glitch power is not counted, because the activity comes from a
  simulation without cell delays.
* The savings above attempt 1 are not measured, and attempt 1 was
  measured at the tile only. The leaf buffer shares assume that each new
  gate sits above the leaf buffers of its registers.
* The clock-pin split assumes that the timer's per-pin internal power is
  additive, as the timer computes it. It was not compared with a
  transistor-level figure.
* Slack per repair, hold or SLVT cell was not read, so items 6 to 8 give
  bounds and not estimates.
* Cells that a cone shares between units were placed by the rules above,
  and the shared clock tree rows were not spread over the units.
* Whether the row weights change on cycles without a valid row was not
  separated. ``row_weights`` loads from the registered read data, which
  changes only on memory reads.
