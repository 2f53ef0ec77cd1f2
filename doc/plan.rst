Bandura-NTD plan
================

Bandura-NTD is the neural texture decoder of one shader core. For each
texel request it picks one fine and one coarse latent, adds eight
positional features and runs a 24-32-32-8 INT8 network, which returns
eight INT8 channels with the request's tag. The block runs at 1.41 GHz
(709 ps) in the ASAP7 kit, timed at SS (0.63 V, 100 C) with 5% OCV and
closed for hold at FF as well.

Twelve identical compute tiles (``ntd_tile``) run the network, one texel
a tile. They stand in four columns above a south strip, which holds the
ports, the latent buffer, the weight store, the wave control and the
result collector. The tile is hardened once and placed twelve times
under the top (``ntd_top``).

What is seen at the ports, the packet formats, the arithmetic, the
ordering rules, reset behaviour and the tile's ports and schedule are
given in the interface specification. This plan says how the design
meets it and how it is laid out. Every figure marked (est.) is a planning
estimate, and the note beside it says which run replaces it.

Data flow
---------

A texel request takes this path:

* The intake accepts it, decodes it and gives it a sequence number.
* The sampler hashes pixel x, y and frame and selects one fine and one
  coarse latent.
* The latent buffer reads both latents in one cycle.
* The feature unit forms the eight positional features and the 24-byte
  input vector.
* The vector waits in its weight set's queue until the wave control puts
  it into a wave and gives it a tile slot.
* The dispatch sends the vector up its column's texel bus to its tile.
* The weight store streams the set's rows and biases up all four columns
  together. Each tile runs the three layers on its own vector.
* The tile's result comes down its column's result bus into the
  collector, which sends results in request order.

Configuration packets (weight beats, bias and shift writes, latent loads)
enter through the same request port and are applied in request order, so
a texel sees exactly the configuration accepted before it.

Strip units
-----------

Intake
~~~~~~

``ntd_req_intake`` takes at most one request every three cycles and
decodes its kind.
Texel requests get an 8-bit sequence number that wraps, which fixes the
result order and the wave rule. A configuration packet or texel that an
ordering rule blocks stays at the head with ``req_ready`` low, and nothing
behind it passes. The intake tracks, for each weight set, the texels that
have not yet read their last weight row, and for the latent buffer, the
texels that have not yet read it and whether a load is armed and for which
grid. These counts and flags are all that the ordering rules need (see the
interface specification, section Ordering rules).

Configuration writes reach the weight store along the same path as the
preload hint of a texel accepted after them, so that texel never sees the
old value.

Sample selection
~~~~~~~~~~~~~~~~

``ntd_sample`` computes the hash and the per-axis selection of the
interface specification, section Sample selection, in two stages. The
first forms ``m``, the multiply by 37 (two adds of shifted terms) and
``h``. The second compares the fractions, clamps the indices and forms the
fine bank and address and the coarse address.

Latent buffer
~~~~~~~~~~~~~

``ntd_latent_buf`` holds the fine grid in four ``fakeram_256x64`` banks and
each coarse region in one more. The bank and address maps are those of the
interface specification, section Sample selection. Each texel reads one
fine bank and its region's coarse memory in the same cycle, and the read
data is registered beside the memories before the bank select.

Fill beats are written while a load is armed. A fine beat holds two
latents with x = 2k and 2k + 1, which fall in banks ``{y[0], 0}`` and
``{y[0], 1}`` at the same address, so both are written in one cycle. A
coarse beat holds two latents of one memory. The lower one is written at
once and the upper one is held in a register and written in the next
cycle, during which ``fill_ready`` is low.

Features
~~~~~~~~

``ntd_features`` forms the four u and four v features from the fine
fractions and assembles the 24-byte vector (fine channels, coarse
channels, features) in one stage.

Wave queue and control
~~~~~~~~~~~~~~~~~~~~~~

Vectors wait in two queues, one for each weight set, each of 12 entries
(vector, tag and sequence number). ``ntd_wave_ctrl`` forms a wave from the
oldest queued texel and up to 11 more texels of its set in request order,
passing over at most 12 texels of the other set. This is called the wave
rule. Because every wave holds the oldest waiting texel, the texel that
the collector must send next is either in a wave already or is the oldest
in the queues, which the next wave takes. The collector can therefore
always drain in request order.

A wave starts when the tiles are free and one of the collector's three
wave buffers is free for its results. Slots are given in request order,
slot 0 first, and map to tiles as follows.

====  ======  ===  ====  ======  ===  ====  ======  ===
Slot  Column  Row  Slot  Column  Row  Slot  Column  Row
====  ======  ===  ====  ======  ===  ====  ======  ===
0     c0      r0   4     c0      r1   8     c0      r2
1     c1      r0   5     c1      r1   9     c1      r2
2     c2      r0   6     c2      r1   10    c0      r3
3     c3      r0   7     c3      r1   11    c1      r3
====  ======  ===  ====  ======  ===  ====  ======  ===

The bottom row fills first, so a short wave uses the tiles nearest the
strip and returns soonest.

Weight store
~~~~~~~~~~~~

``ntd_weight_store`` holds each set's network in one ``fakeram7_64x256``,
with the row map of the interface specification, section Weight rows and
the network. Biases (72 signed 12-bit values) and shifts (three 5-bit
values) of both sets are flip-flops. For a wave it reads one row a cycle
in the tile schedule and sends it, with its layer, input index, first and
last flags and shift, to the four column bases together.

The weight memory has one write enable for all 256 bits. A weight beat is
therefore a read-modify-write: the row is read, the beat's 64-bit quarter
is merged into the registered read data, and the row is written back, two
memory accesses a beat. The intake holds the beat until every earlier
texel of that set has read its last row, so the memory is idle and each
beat takes effect alone.

Biases travel beside the rows on a sideband of four biases a cycle, so a
layer's 32 biases take 8 beats. Each layer's biases are sent during the
layer before it, after that layer's first row, and the next wave's layer 1
biases during layer 3. The timing rules are in the interface
specification, section Tile schedule. The next wave's set must be fixed
8 cycles before the tiles are free. If the wave control chooses it later,
the wave starts 8 cycles late. For an idle block the layer 1 biases load
as soon as the intake accepts the first texel, during the front end.

Dispatch and column bases
~~~~~~~~~~~~~~~~~~~~~~~~~

``ntd_dispatch`` puts each vector on its column's texel bus with
``tex_in_hops`` set to the tile row and ``tex_in_slot`` set to the wave
buffer (2 bits) and slot (4 bits). The next wave's vectors go out after
the current wave's layer 1 has passed their tiles and before the next
wave's first row.

Each column has a base in the strip, right under the column's tile pins.
It holds one register group for the row bus, the texel bus, the result
bus and the column reset, so every net into the bottom tile starts at a
register a few microns away.

Result collector
~~~~~~~~~~~~~~~~

``ntd_result`` has three wave buffers of 12 entries (36 in all). An entry
holds the eight channels, the tag and the sequence number, and is
addressed by the slot that the tile echoes. Each entry belongs to one
column, so each column's bus writes its own entries and four results can
land in one cycle. The collector sends the entry with the next sequence
number when it is filled, which keeps request order across waves of both
sets. The output register drives ``res_valid``, ``res_data`` and
``res_tag``.

Three buffers are needed for interleaved sets. A wave's last result
arrives about 110 cycles after its first row (est., far tile). With sets
alternating, wave A starts at S and wave B at S + 96, and A's results wait
behind B's until about S + 206. Wave C would start at S + 192, so it needs
a third buffer.

Reset and wrappers
~~~~~~~~~~~~~~~~~~

``ntd_reset`` synchronizes ``rst_n`` and drives the strip's reset and each
column base's ``rst_in_n`` (see Reset below). Memories, clock gates and
synchronizers sit behind the wrappers ``ntd_sram_256x64``,
``ntd_sram_64x256``, ``ntd_clock_gate``, ``ntd_memory_clock_gate`` and
``ntd_sync``.

Each SRAM wrapper clocks its macro through a gate of its own, opened by
the macro's enable (release 1.1, from the power record's second cause).
The macros' Liberty charges the clock pin on every edge whatever
``ce_in``, and an edge with ``ce_in`` low changes no word. The read data
then holds in the cycles that the kit's model gives as unknown, and the
read registers beside each macro take it only in the cycle after an
enabled read. The gate is the kit's strongest (``ICGx8DC``), since it
drives the 25 fF clock pin in place of a leaf buffer.

Tile
----

The tile has ``LANES`` multiply-accumulate lanes (32 as built, 16 also
supported). It follows the schedule that arrives with the rows and needs
no program of its own.

* ``ntd_tile_io`` registers each northbound bus once (row, texel and
  reset) and drives it north. A texel vector with hop count zero is taken
  and not passed on. The southbound result register takes the tile's own
  result when it has one, or else the result from the north. The tile's
  internal reset comes from its registered reset.
* ``ntd_lane`` is an 8 x 8 signed multiplier with a product register,
  followed by a 24-bit accumulate in one cycle. On the first input of a
  layer the other operand is the lane's bias shifted left by 6, otherwise
  the accumulator. The row register in ``ntd_tile_io`` feeds the weights
  to all lanes. With 16 lanes each lane owns two accumulators.
* ``ntd_act_regs`` holds the texel's 24 input bytes, the 32 hidden bytes
  of the layer in progress, the shadow copy of the accumulators taken
  after a layer's last accumulate, and the register that broadcasts the
  selected input to every lane.
* ``ntd_requant`` rounds half up on the layer's shift, applies ReLU on the
  hidden layers and saturates to INT8, two outputs a cycle from the shadow
  copy. Output i of a hidden layer is ready for the row at offset 5 + i
  after the layer's last row. The eight outputs of layer 3 form the
  result.
* ``ntd_tile_ctrl`` decodes the row fields, tracks whether the tile holds
  a vector for the wave, latches the shift and drives the clock gates.

Clock gating covers the multipliers and accumulators in groups of eight
lanes. Lanes 8 to 31 are gated in layer 3, and every lane is gated when
the tile has no vector or no row is running. Four more gates serve
registers that hold for most of a wave (release 1.1, from the power
record's first cause): the lane biases, opened by a bias beat for any
lane, since they load the next layer's biases while their lane is gated;
the texel input bytes, opened when the tile takes its vector; the hidden
bytes, opened by a requantizer write, with the pair select kept as the
write enable; and the accumulator shadow, opened by a load and the 16
moves after it, which a 5-bit count tracks and a reset sets to 16 so that
the copy clears after reset. The texel and result hop registers load in
every cycle, because the tile testbench checks them in every cycle, and
they stay on the free clock.

The tile's registers, which set its area and its scan chains (est., the
first synthesis gives the count):

=========================  ==========================  ============
Unit                       Registers                   Flip-flops
=========================  ==========================  ============
``ntd_tile_io``            row, texel, reset, result   597
``ntd_lane`` x 32          product 16, accumulator     1,664
                           24, bias 12
``ntd_act_regs``           inputs, hidden, shadow,     1,224
                           broadcast
``ntd_requant``            two rounding stages,        about 130
                           result and slot
``ntd_tile_ctrl``          schedule, shift, slot,      about 60
                           gate enables
Total                                                  about 3,700
=========================  ==========================  ============

Schedule and throughput
-----------------------

A layer takes one row a cycle for each input, times ``32 / LANES`` for
layers with 32 outputs. The rows of one wave reach every tile in the same
schedule, one cycle later for each tile further north (see the interface
specification, section Tile schedule). With 32 lanes a wave occupies the
tiles for

  24 (layer 1) + 4 (gap) + 32 (layer 2) + 4 (gap) + 32 (layer 3) = 96
  cycles.

The gaps give the requantizer time to produce the first outputs of a
layer before the next layer reads them. Layer 3 has 8 outputs packed four
inputs a row, so it takes 32 cycles with lanes 0 to 7 busy. The next wave's
first row follows the last row of layer 3 at once. A full wave of 12
texels every 96 cycles gives one texel per 8 cycles, for one set or for
alternating sets.

With 16 lanes, rows of layers 1 and 2 are sent twice:

  48 + 4 + 64 + 4 + 32 = 152 cycles a wave, about 12.7 cycles a texel.

That size also adds 56 cycles to every texel's latency (176 cycles for a
lone texel, as the interface specification, section Results, gives for
16 lanes), so it misses the latency limit of the interface
specification, section Results. The tile keeps 32 lanes unless the first
synthesis shows that it cannot fit.

Latency budget
~~~~~~~~~~~~~~

A lone texel into an idle block, in cycles from the request transfer to
the result transfer with ``res_ready`` high (est.). The top bench's
latency run measures 120 cycles for slot 0, against 115 planned, because
the tile returns its result 9 cycles after its last row rather than 7:

=============================================  ======  ==========
Stage                                          Slot 0  Far tile
                                               c0 r0   c0 r3
=============================================  ======  ==========
Intake and decode                              2       2
Hash, sample selection, address                2       2
Latent memory read, bank select                2       2
Features and vector                            1       1
Dispatch to the tile                           2       5
Three layers, two gaps, last accumulate        97      97
Requantize (two a cycle), result register      5       5
Result bus to the strip                        2       5
Collector and output register                  2       2
Total                                          115     121
=============================================  ======  ==========

The far tile adds three hops up and three down and still leaves 7 cycles
under the limit. The row path from the weight store (memory read, trunk
and column base) is shorter than the texel path, so the first row can be
issued before the vector reaches its tile. The 8 layer 1 bias beats fit in
the 9 cycles of the front end.

Results on a column's bus
~~~~~~~~~~~~~~~~~~~~~~~~~

The tile in row n gets its rows n cycles after the bottom tile and its
result travels n hops further south, so its result reaches the strip 2n
cycles after the bottom tile's. Results of one column therefore arrive at
least two cycles apart, and a tile never has its own result and one from
the north in the same cycle.

Ordering and hazards
--------------------

The rules and their outcomes are in the interface specification, section
Ordering rules. Each is met at the intake, by holding the head:

* A weight, bias or shift write to set s waits until the per-set count of
  texels that have not read their last row is zero. Texels of the other
  set use the other memory and are not held.
* A latent load waits until no load is armed and every earlier texel has
  read the latent buffer. Once armed, a texel that reads the grid under
  load waits until the load's last beat is written. Texels of the other
  coarse region go on.
* A load of grid 3 is held like any other load, then accepted, and arms
  nothing.
* A wave starts only with a wave buffer reserved, so results wait while
  ``res_ready`` is low and texels are still accepted until the queues are
  full.

Memories
--------

========================  ======  ===============  =========================
Macro                     Number  Size (um)        Content
========================  ======  ===============  =========================
``fakeram_256x64``        4       16.72 x 42.0     fine grid banks 0 to 3
``fakeram_256x64``        2       16.72 x 42.0     coarse regions 0 and 1
``fakeram7_64x256``       2       33.25 x 46.8     weight sets 0 and 1
========================  ======  ===============  =========================

Both macros register their read data, which is valid the cycle after the
address, and have their pins on M4 on one vertical edge. The kit gives
them a typical view only, so their timing figures below are estimates.

Floorplan
---------

Sizes
~~~~~

The sizes below were planned from estimates. The first synthesis and
layout replaced them, as the table at the end of this section shows.

* Tile. An average cell of about 0.125 um2 is assumed (est., about 15%
  scan flip-flops at 0.36 um2 and logic cells near 0.084 um2). 25,000
  cells take about 3,125 um2, and 4,735 um2 at 66% utilization. At 2:1 the
  height is the square root of 4,735 / 2, about 48.6 um, which is exactly
  180 rows of 0.27 um. The width is 97.2 um, 1,800 sites and 2,025 M5
  tracks.
* Channels. 8 um between tiles, between the strip and the bottom row,
  under the notch and along the north edge.
* Core width. Four columns and three channels: 4 x 97.2 + 3 x 8 =
  412.8 um.
* Strip. The SRAMs take 6 x 16.72 x 42 + 2 x 33.25 x 46.8 = 7,325 um2.
  The strip's 30,000 cells (est.) are register-heavy (queues, collector,
  biases of both sets, column bases) and take about 8,000 um2 (est.),
  13,300 um2 at 60%. The height is (13,300 + 7,325) / 412.8, about 50 um,
  and the keep-outs on the SRAM pin sides bring it to about 52 um. The
  weight SRAM (46.8 um) sets the least height, so a smaller cell area
  lowers the strip's utilization rather than its height.
* Core height. Strip, channel, four tile rows with three channels, and the
  north channel: 52 + 8 + 4 x 48.6 + 3 x 8 + 8 = 286.4 um.
* Notch. The east half of the core above the channel over row r1:
  412.8 / 2 = 206.4 um wide, and 286.4 - (52 + 8 + 2 x 48.6 + 8 + 8) =
  113.2 um high. Half of the channel between c1 and c2, 4 um, stays beside
  c1 r2 and c1 r3.
* Block area. 412.8 x 286.4 - 206.4 x 113.2, about 94,900 um2.

The first synthesis of each level gave these counts, and the layout sizes
follow from them:

=============================  ===============  ===============  =======================
Figure                         Planned          Measured         Run
=============================  ===============  ===============  =======================
Tile cells, synthesized        25,000 (est.)    17,346           tile-signoff-1
Tile flip-flops                3,700 (est.)     4,327            tile-signoff-1
Tile logic cells               21,300 (est.)    13,011           tile-signoff-1
Tile cells, routed             n/a              20,730           tile-signoff-1
Tile die                       97.2 x 48.6 um   99.36 x 49.68    tile-signoff-1
Strip cells, synthesized       30,000 (est.)    45,882           top-place-2
Strip flip-flops               n/a              14,893           top-place-2
Strip height                   52 um            47.52 um         top-place-2
Die                            412.8 x 286.4    421.52 x 286.74  top-place-2
Notch                          206.4 x 113.2    210.76 x 115.56  top-place-2
=============================  ===============  ===============  =======================

``LANES`` stays at 32, the largest size allowed, which gives the cell
count nearest the planned 25,000 a tile. The tile came out smaller than
planned because the multiplier keeps its product in carry-save form and
the lanes share one recoded input. The strip came out larger, mostly in
flip-flops: the two texel queues (about 5,000), the result collector, the
column bases and the biases of both sets. The tile die is the smallest 2:1
die that holds the netlist at 66%. The strip height is set by the weight
SRAM (46.8 um plus two rows), which leaves the strip at 58% utilization.
The channels are 8.016 um across (M5 tracks) and 8.1 um up (row pairs).

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The frozen RTL gives the block outline below. Cell areas are those of
the placed netlists, scan flip-flops in and taps counted (runs tile-route-1
and top-route-4), and the channels are 8 um rounded up to the grid.

* Tile. 3,176 um2 of cells at 66% need 4,812 um2. At 2:1 on the row
  grid that is 184 rows, 49.68 um high and 99.36 um wide, so the tile die
  is 4,936 um2 and its core, inside the tap and rail margin, 4,830 um2
  (65.8% placed).
* Channels. 8.016 um across (M5 tracks) and 8.1 um up (row pairs).
* Width. 4 x 99.36 + 3 x 8.016 = 421.49 um, on the site grid 421.524 um.
* Strip. 7,727 um2 of cells at 60% and 7,326 um2 of SRAMs need
  20,204 um2, which over the full width is 47.9 um. The weight SRAM and
  two rows need 47.34 um, so the strip is 47.52 um (176 rows) and stands
  at 60.8% placed.
* Height. 47.52 + 8.1 + 4 x 49.68 + 3 x 8.1 + 8.1 = 286.74 um.
* Notch. 210.762 x 115.560 um, east of the c1 column and above the
  channel over row r1.
* Area. The die box is 421.524 x 286.740 um = 120,868 um2, less the notch
  (24,356 um2), so the block outline is 96,512 um2. The core is the die,
  since the top has no margin inside its outline. The rows on the die's
  south and north edges are left out, because half of their rails would
  lie outside the die, and the grid's straps are cut at its edge. The
  SRAMs stand on the south edge below the first row. The twelve tiles take
  59,235 um2 and the SRAMs 7,326 um2, which leaves 29,952 um2 for the
  strip's cells and the channels.

Layout
~~~~~~

::

    +-----------+-----------+
    |   c0 r3   |   c1 r3   |
    +-----------+-----------+
    |   c0 r2   |   c1 r2   |   notch: texture L1, filter
    +-----------+-----------+- req, fill pins on M7 +
    |   c0 r1   |   c1 r1   |   c2 r1   |   c3 r1   |
    +-----------+-----------+-----------+-----------+
    |   c0 r0   |   c1 r0   |   c2 r0   |   c3 r0   |
    +-----------+-----------+-----------+-----------+
    | weight SRAMs, |   collector,  | latent SRAMs, |
    |  row register |     reset     |     intake    |
    +-----------------------------------------------+
      res_*, clk, rst_n and scan pins on the south edge

* All twelve tiles are placed R0. Tiles in a column share x, so each
  tile-to-tile net crosses its channel as one straight M5 wire with no
  buffer.
* The weight SRAMs sit together with the row register between them. They
  were first placed at the middle of the strip, where the west SRAM stood
  across the traffic between the collector and the east half. They now
  sit at the west end of the strip, and the row trunk runs east to the
  column bases.
* Set 1 closes M1 to M4 up to 0.7 um under the channel below tile c0 r0,
  so every M2 and M4 wire that passes it runs in that 8.8 um. The rows
  over set 1 are cut, and the channel there carries wires only. With
  cells there, the router took a repaired net 143 um round an 18 um box
  (``runs/corridor.rst``).
* The latent SRAMs sit in the east half under the short columns, in pairs
  with their pin edges facing the logic between them. The intake, sampler
  and features sit there too, close to the request and fill wires.
* The dispatch spreads along the strip under the column bases. The
  collector and the reset logic sit in the west half near their south edge
  pins.
* SRAMs are placed R0 or MY only, with a keep-out on the pin side. Logic
  gaps between SRAMs are at least 18 um.
* Request and fill wires come down from the notch edge on M7 over the short
  columns, with port buffers in the channel under the notch and repeaters
  in the channel between rows r0 and r1.
* The stock tap command leaves rows under 14 um beside macros without
  taps, which covers the 8 um channels and narrow gaps beside SRAMs. Taps
  there are placed by script, and the top's clock and repeater buffers sit
  mainly where channels cross.
* Routing layers are M1 to M6 in the tile and M1 to M7 at the top. M8 and
  M9 carry power only.

ECO stage
^^^^^^^^^

Each level goes through an ECO stage between routing and the final stage.
It repairs what routing left on the extracted wires: setup, slew and load
at SS, and hold at FF. Every router session loads one corner, because with
both loaded the timer mixes their clock latencies. The routed database is
timed at FF, repaired at SS, at FF and at SS again, and the result is timed
at both corners. The top repairs twice at SS after hold, for nets that
leave their first route over the slew limit. Both mode constraints are read in each session, and a
repair starts when either mode misses. As at routing, ``scan_en`` is left
free while repairing (at the top it is held at 0 for setup).

* Only new and resized cells are legalized. All others are locked and go
  back to where they stood.
* Each net whose pins changed or moved loses its wires and is routed
  again, incrementally. The top's tile hops are held as special wires
  meanwhile and must come back as single straight M5 wires.
* At the top, the first repair at SS also removes buffer trees whose
  root input has no net and which reach no register, gate or port.
  Placement's setup repair left 356 such cells in top-route-7. A tree
  that reaches any other load stops the stage.
* A session with nothing to repair changes nothing. When no session
  repairs, ``5_eco.odb`` is a copy of ``5_route.odb``.
* ``reports/5_eco.txt`` lists the cells added and resized, the nets routed
  again, and the slack and limit violations before and after.

The stage was run on copies of the routed databases (run eco-h). The last
two rows are made-up faults on tile copies: a hold margin of 10 ps, and
every SLVT cell (596) swapped for its RVT twin.

==================  ==============================  ==============================  =========================
Copy                Before                          After                           Changes
==================  ==============================  ==============================  =========================
Tile                setup +23.5, hold +5.7          unchanged                       none
Top                 setup +27.8, hold +5.5,         setup +26.9, hold +5.1,         209 cells added,
                    151 slew violations             12 slew violations              196 resized
Tile, hold margin   hold +5.7                       hold +14.1, setup +22.9         829 added, 114 resized
Tile, SLVT to RVT   setup -150.7, 16 slew           setup +6.9, hold +4.1, no slew  1 added, 514 resized
                    violations                      violation
==================  ==============================  ==============================  =========================

Setup and slew are read at SS and hold at FF, in ps, in functional mode.
Shift mode gave the same hold figures. Some weaknesses are known:

* The repair times its new nets without wire, so after extraction they
  come out worse than it expected. The stage therefore aims 5 ps past the
  setup bar. At the top it repairs only nets over their slew and load
  limits, at the limits. With a 10% margin it also took on the nets near
  their limits, and on top-route-10 its new wires through the strip's
  crowded top edge left 11 nets over and setup at +12.7 ps. On
  top-route-11 it removed 288 dead buffer cells, added one buffer and left
  no net over its limit (setup +19.6 ps at SS, hold +7.3 ps at FF,
  ``top_route_closure.rst``). The tile's stage keeps a 5% margin and
  has found nothing to repair on the tile.
* The router also changes nets that it was not asked to route. At the
  top 5,865 untouched nets of 64,384 gained pin patches or were routed
  anew, and in the tile copies about 20. The figures above are timed
  after that.
* Hold repair at FF does not see setup at SS. The second SS session
  repairs what hold cells took, but a hold miss that this session causes
  is only reported.
* Violations left after the last session are reported and do not stop
  the flow.

Tile pins
~~~~~~~~~

Tile pins are on M5. Northbound inputs and ``res_out_*`` are on the south
edge, and their outputs and ``res_in_*`` on the north edge at the same x.
``clk`` is at the middle of the south edge, with the scan pins beside it.

==============  ===========  ===========
Bus             North edge   South edge
==============  ===========  ===========
Row             324          324
Texel           201          201
Result          71           71
Reset           1            1
Clock, scan     0            10
Total           597          607
==============  ===========  ===========

The edge is 97.2 um, 2,025 M5 tracks at 48 nm, so the pins use under a
third of the tracks. That leaves room to skip the M5 strap tracks and to
place each weight byte over the lanes that use it.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a late logic fix can be made in
the metal layers alone while the base layers stay as taped out. Spares
stand in groups. Each group is the same set of the kit's cells in RVT,
the flavor with the least leakage, at the drives that small fixes most
often need:

===============  =====  ==========  =======================================
Cell             Count  Area, um2   Use in a fix
===============  =====  ==========  =======================================
``NAND2x1``      2      0.175       any two-input function, with the INVs
``NOR2x1``       2      0.175       as above
``INVx2``        2      0.117       polarity, a multiplexer's select
``BUFx2``        1      0.073       a repeater on a rerouted net
``AO22x1``       1      0.131       a 2:1 multiplexer, with one INV
``OA22x2``       1      0.146       gating and qualifying terms
``XOR2x1``       1      0.175       parity and compare bits
``SDFHx1``       2      0.729       a register or a pipeline stage
``TIELOx1``      1      0.044       holds the group's inputs low
Group            13     1.764
===============  =====  ==========  =======================================

The kit has no two-input multiplexer cell, so a mux is the AO22 with one
INV. Every logic input of a group and the D pins of its flip-flops are
tied low by the group's own tie cell, never left floating. The spare
flip-flops take the clock and join the scan chains, so the tree, the
clock check and the scan flush treat them as any other register, and a
fix rewires only D and QN. They add 48 clock sinks to a tile's 4,332 and
134 to the strip's 14,893, 12 to each of a tile's four chains and 8 or 9
to each strip segment.

A tile carries 24 groups, 42.3 um2 or 1.2% of its 3,397 um2 of cells, on
a grid of six columns and four rows, 16.4 um by 12.3 um apart, so that
no lane, activation or hop register stands more than 11.6 um from a
group's centre. The strip carries 67 groups, 118.2 um2 or 1.2% of its
9,754 um2 of cells. Four lines cross the strip 10 um apart, at 6, 16, 26
and 36 um, and each free span between the SRAMs and their keep-outs gets
one group per 14 um of its length, 64 groups in all. Three more stand in
the channel over weight SRAM set 0, where the strip has no rows. The
rest of the channel over the strip and the strip's top rows are left to
the tiles' south pins, the row clocks and the repair buffers of the
paths into the tiles. With a line of groups in the channel, the clock of
tile c2 r0 detoured 66 um through the strip and the tile clock pins
spread to 20.4 ps, and a line in the top rows drew 95 um2 more of repair
buffers and put the placed strip over its band.

=========================  =========  ==============================
Unit                       Registers  Farthest from a group's centre
=========================  =========  ==============================
Tile lanes                 2,304      11.5 um
Tile activations           1,269      11.6 um
Tile ports and hops        614        11.1 um
Collector                  3,355      9.5 um
Weight store               2,785      15.5 um
Column bases 0 and 1       597 each   20.3 um
Dispatch                   227        21.1 um
Column bases 2 and 3       597 each   31.1 um
Wave control               5,125      30.6 um
Intake                     247        20.0 um (219), 134.9 um (28)
=========================  =========  ==============================

The figures are those of the placed levels (spare_reach.py on tile-spare-2
and top-spare-3). The intake's other 28 registers carry requests down the
channel between columns c1 and c2 from the notch, so a fix there needs a
long wire from the strip. About 1.5% of the cell area is the usual
allowance for a few fixes of a few gates each, and both levels stay a
little under it to keep the strip within its band.

The groups are not in the RTL. The floorplan step creates them after the
die is sized, so the die stays as planned, on sites clear of the taps,
and fixes them. The logic cells and the ties are kept from repair, so
placement flows round them and no repair moves or resizes them. The
flip-flops stay open to the scan stitching, which rewires their SI, and
to the tree builder, which stops on an untouchable sink. The cells are
named ``spare_<group>_<kind>`` and the tie nets ``spare_<group>_low``.
They join VDD and VSS at routing, so the placed tile's gate counts their
supply pins open, which the pending row ``ntd_tile_flow_supply`` lists.
Joined at the floorplan, they moved one repair inverter in the routed
tile, and the top rebuilt on that tile placed the strip at 65.01%, over
its band.
Equivalence compares the final netlist with the RTL in functional mode,
with ``scan_en`` low: the spare logic drives nothing and the spare
flip-flops feed only the next scan input, so no spare reaches a compared
point, and both the sign-off's check and the flow's own proof pass with
the spares in place. The scan flush, the gate-level simulation, the
sign-off's placed cell count and power count them, while its size check
counts the synthesized netlist, which has none. Utilization is reported with
and without them, and the 55 to 65% band of the strip and the 61 to 71%
band of the tile are judged without them. A tile's spares take
0.082 mW at TT, nearly all of it the flip-flops' clock pins (leakage
0.04 uW), and their tree load another 0.089 mW (tile-spare-2).

Clocking
--------

``clk`` is the only clock. In scan shift it runs at up to 100 MHz with
``scan_en`` high.

The tile builds its own tree from its clock pin. At the top, ``clk``
enters at the middle of the south edge. A balanced trunk feeds two spines,
one in the channel between c0 and c1 and one between c2 and c3, each
about 105 um from the entry. Each spine feeds its two columns' tile clock
pins through the channels under the tile rows, 52.6 um to each side. The
strip's flip-flops and SRAMs get a conventional tree balanced to the
tiles' internal insertion. Each SRAM's gate stands beside the macro's
clock pin and takes the net that feeds the register leaf buffer nearest
to that pin, so the SRAM is clocked one cell below the same net as the
registers around it.

* Tile clock pins are matched within 20 ps at every corner, because hold
  on each tile hop rests on that match.
* Skew is at most 120 ps and insertion delay at the registers at most
  640 ps, both measured flat.
* Every pin of the tree, from ``clk`` through buffers, inverters and clock
  gates to the clock pins of registers, SRAMs and tiles, stays within the
  clock-path slew limit of the constraints, both levels flat.

Skew is counted between the clock pins of registers and SRAMs, at either
level, that share a data path. The late arrival at the launching pin is
taken against the early arrival at the capturing pin, the common part of
their tree is credited, and the clock uncertainty is left out. The spread
of late arrivals, and of early ones, over the same pins is also held to
120 ps.

The clock pin of a clock gate is left out of the count. A gate sits ahead
of the registers of its branch, so its clock arrives early by design. Its
own check is the gating check on the enable path, which is timed against
that early clock and covered by the slack check. Counted as a capturing
register, the gate would only add the depth of its branch to the skew.

Each of the tile's clock gates stands at the head of a branch, so its
delay, and the levels that the tree builder adds below a weak driver,
count in the insertion of every register behind it, and the builder then
delays the tile's free branches to match. The RTL instantiates each gate
as the kit's ``ICGx1`` in RVT. The tree stage takes a gate that feeds more
registers than one leaf cluster of the tree (20) as ``ICGx4`` in SLVT,
the strongest single-output gate of the kit, and keeps it untouched from
there on. All twelve of the tile's gates feed 192 to 768 registers, so
all twelve are swapped. A gate with 20 registers or fewer would stay as
the RTL gives it. The swap took the tile's insertion at SS from 197.0 to
246.5 ps (tile-record-2) to 138.0 to 181.5 ps behind its clock pin
(tile-route-3), and the flat skew from 138.6 to 89.4 ps (flat-14).

Reset
-----

``rst_n`` enters as data through three flip-flops of ``ntd_sync`` with no
asynchronous clear, and a fourth flip-flop applies the strip's synchronous
reset. No register in the block has an asynchronous clear or set. The
third stage also clears the ``req_ready``, ``fill_ready`` and
``res_valid`` registers, one edge before the fourth flip-flop applies
reset. They are therefore low in every cycle whose closing edge applies
reset, and they stay low while reset is applied. A transfer at an
earlier edge is taken, and discarded with all else in flight when reset
applies.

Each column base registers the strip's reset once into ``rst_in_n`` of its
bottom tile, and each tile registers it once more for itself and the tile
above. The column reset thus travels north one tile per cycle, behind the
strip's. Rows and texels take the same register chain, so nothing that
the strip sends after reset overtakes it, and every tile leaves reset
before any row or texel reaches it. The column bases' result registers
and the collector are reset with the strip.

The minimum low time of ``rst_n`` is 4 cycles. It follows from three
facts:

* ``rst_n`` is asynchronous, so the rising edge next to each of its
  transitions may fall in the first stage's setup and hold window. Two
  rising edges inside the low time guarantee one clean sample, and a low
  time of L cycles gives at least L - 1. The applied reset then lasts
  at least L - 1 cycles in the strip and in every tile.
* Every register with a reset clears in one applied cycle. The
  handshake output registers are cleared from the edge before the first
  applied one through the last applied one, so they need no more.
* The result bus runs south against the reset. The bottom tile's logic is
  reset two cycles after the strip's (the column base register, then the
  tile's own), so a result that it sent just before its reset reaches the
  column base two cycles after the strip's reset began. The strip's
  result registers must still be in reset then, which takes three applied
  cycles. Between tiles the step is one cycle, and two would do.

Three applied cycles need three clean samples, hence 4 cycles of low
time.

Scan
----

Scan flip-flops are ``SDFH`` cells, which have only an inverted output,
so chains may invert. The tile has four chains. The top stitches 16
chains, each of three tile chains and one strip segment. The top RTL
states which tile chains form each top chain, and the layout stitches the
strip segments by location.

* The tiles hold about 44,000 flip-flops (12 x 3,700) and the strip about
  14,000 (est.), so a chain holds about 3,600 (est., the stitched netlist
  gives the figure).
* Every clock gate has its test enable on ``scan_en``, so gated lanes
  shift too.
* In functional use ``scan_en`` is 0, and the timing of each mode holds
  it at its value by case analysis.

Power grid
----------

The tile has M1 and M2 rails under the cell rows and M5 and M6 straps,
with its supply pins on M6. The top has its own rails and straps in the
strip, and M8 and M9 straps over the whole block, with via stacks down to
the tiles' M6 pins and to the strip's grid.

The static drop of 3% a rail is shared between the levels, because their
drops add. The tile takes 1% and the top 2%. The top's drop check counts
each SRAM at its listed power and each tile at the power of the tile's
own sign-off run, applied at the tile's supply pins.

===================  ======  ===========  ========================
Load                 Number  Each (mW)    Source
===================  ======  ===========  ========================
``fakeram_256x64``   6       2.0          listed in the limits
``fakeram7_64x256``  2       2.5          listed in the limits
``ntd_tile``         12      12.8         tile-record-2
===================  ======  ===========  ========================

The tile's figure is its workload power at TT from its own sign-off run,
which also read a drop of 0.43% inside the tile (0.47% before release
1.1). Twelve tiles draw about 153 mW (176 mW before release 1.1), nine
times the SRAMs' 17 mW, so the top's drop is set by the tiles. The first top sign-off (top-signoff-1) read 2.33% on VDD and
2.11% on VSS, over the top's share of 2%, at the tile centres of column
c0. The top's M7 straps now run in eight pairs per tile pitch (13.422 um)
with one pair astride each tile's middle (``runs/top_ir_grid.rst``).
The top's sign-off then read 1.42% (top-signoff-2), and on the final
layout 1.50% on each rail (10.5 mV) for 267.8 mW, worst at a clock
buffer in the east of the strip (top-signoff-3). With the clock gates of
release 1.1 the tile draws 12.8 mW and the top 218.6 mW, and the top's
drop is 1.23% on each rail (8.6 mV), worst at the tiles of column c0
(top-record-3); the tile's own drop is 0.43% (tile-record-2).

Timing budgets
--------------

All at SS, within 709 ps less the setup uncertainty.

==================  ===========  ==============================================
Path                Budget       Plan
==================  ===========  ==============================================
Lane multiply       one cycle    row register and broadcast input register to
                                 product register
Lane accumulate     one cycle    24-bit add with the bias-load select
Request and fill    425 ps       709 less the 284 ps input delay (60%), two
                                 tile heights on M7 to the first register,
                                 about 220 ps (est.)
Results             354 ps       709 less the 355 ps output delay, output
                                 register at the pin
SRAM read           one cycle    218 ps clock to output, 240 ps with the 10%
                                 derate of a typical-only view (est.), register
                                 beside the memory
Row trunk           one cycle    from the weight SRAMs at the west end, 270
                                 to 390 um to the column bases, 521 ps to
                                 ``u_base3`` in top-route-4, every base taking
                                 the row in the same cycle
Tile hop            one cycle    register, pin, 8 um of M5, pin, register
==================  ===========  ==============================================

``req_ready`` and ``fill_ready`` leave through the same 425 ps window as
the request inputs, and ``res_ready`` enters through the 354 ps of the
result port.

The tile hop has little wire, so its hold rests on the clock. At FF the
launching register's clock to output plus the wire, less the capturing
register's hold, must exceed the 20 ps clock-pin match plus the 8 ps hold
uncertainty. In flat timing the 5% derates act on the tile's internal
tree, which the two tiles do not share, so that tree is kept short. Any
hold buffer goes inside the tile behind its input pin, never in the
channel. The tile's port delays are derived from this budget in its
constraints.

Verification
------------

The interface specification and a bit-exact SystemVerilog reference model
come first. The model covers the hash, the selection with clamping, the
features and the network arithmetic, and tracks configuration and latent
state in acceptance order. Directed cases check the model against values
worked by hand from the specification.

The top testbench is self-checking. It was written from the specification
and the interface specification, and it checks every result's tag and
data in order. Its runs:

================  ==============================================================
Run               Checks
================  ==============================================================
workload          sustained texels of one set with a random network and
                  latents, prints ``FIGURE texel_interval_cycles`` and gives
                  the activity for power
latency           lone texels into an idle block, prints
                  ``FIGURE latency_cycles``, and four bursts of twelve texels
                  of one set into an idle block, whose first result must
                  come within 164 cycles
reload            a network loaded into the other set while texels run, texels
                  between quarter beats of one row, a single-quarter update,
                  bias and shift writes between texels
latents           a fine load, coarse loads of both regions with ``fill_valid``
                  held high, a second load right after the first, fill beats
                  with no load armed
alternate         strictly alternating sets (interval measured), and the
                  pattern A1, B1 to B13, A2
backpressure      long and random stretches of ``res_ready`` low
reset             ``rst_n`` falling between 30% and 80% of a period after the
                  edge during each handshake, mid-traffic resets, minimum
                  length, an access in the first ready cycle, contents kept
                  after an idle reset
shifts            shifts 0, 23 and 31, saturation both ways, ReLU, bias extremes
random            a random mix of every packet kind with random handshake timing
================  ==============================================================

Every run also checks that a latent load with none armed waits at most 8
cycles at the port.

The tile has its own testbench, which plays the strip's part. Its runs
cover back-to-back waves whose layers have different biases, an idle
start, a wave in which the tile gets no vector, result traffic from the
north, the pass-through of every bus, shift and saturation extremes,
reset in mid-wave, and rows offered through a reset and in its release
cycle (``reset_rows``). The ``shifts`` run ends with 32 waves whose biases
centre every accumulator, at shifts 0 and 1, so that an error in any bit of
any lane changes the result. From the fifth of them on, rows are left out
of each layer. The ``reset`` run ends with sixteen resets of one cycle,
swept across the layer-3 read-out and the result.

Mutants run in CI once both benches pass, and coverage from RTL freeze
on.
A surviving mutant is answered with a better test. CI also runs the early
sign-off checks of each level and the flow at full size through detailed
routing.

Reset cases
~~~~~~~~~~~

The block has one reset input, so every reset below acts alone and no case
has two resets together. The column and tile resets are derived from
``rst_n``, and only the tile testbench drives a tile's reset on its own.
The table gives the run that drives each reset case of the requirements.
Sign-off's gate-level check repeats every testbench run on the synthesized
and final netlists from three random starts and from all ones. In
top-signoff-1 it passed for the ten top runs of that time, before ``reset_min``
and ``reset_sweep`` were added.

=========================  ======================  ==================================================  ============================================
Case                       Run                     What the run does                                   Open
=========================  ======================  ==================================================  ============================================
Mid-traffic, request port  top ``reset``           ``rst_n`` falls in a request transfer after 20 of   none
                                                   60 queued texels were taken, in a cycle whose
                                                   request waits while ``res_ready`` is held low, and
                                                   in a transfer among 256 weight quarter beats,
                                                   biases and shifts with texels between them. Every
                                                   later result is checked against the model.
Mid-traffic, fill port     top ``reset``           ``rst_n`` falls in a beat transfer 100 beats into   none
                                                   a fine load, and in a cycle whose beat waits
                                                   during a coarse load with eight texels queued
                                                   behind it. Whatever the model marks as lost is
                                                   loaded again before texels run.
Mid-traffic, result port   top ``reset``           ``rst_n`` falls in a result transfer with 40        none
                                                   texels sent, and in a cycle whose result waits
                                                   while ``res_ready`` is held low. One more reset,
                                                   at a random point of random traffic (20% request
                                                   and fill gaps, ``res_ready`` high in 70% of
                                                   cycles), meets all three ports at once.
Mid-traffic, tile          tile ``reset``          Resets of 4 and 20 cycles cut waves at offsets 40,  none
                                                   80 and 50, one falls two cycles after a wave's
                                                   last row so that its result is lost, and 16 resets
                                                   of one cycle follow.
First cycle, request port  top ``reset``,          After every reset but the opening one of these      The opening reset of each run is not checked
                           ``reset_min``,          runs, a request is queued while reset acts and      for a waiting request.
                           ``reset_sweep``         must be taken in the first cycle with
                                                   ``req_ready`` high. In every run the testbench
                                                   fails ``req_ready`` still low five edges after
                                                   ``rst_n`` is first sampled high, unless ``rst_n``
                                                   has fallen again.
First cycle, fill, result  top ``reset``,          Where a reset left a latent grid unknown, the       none
                           ``reset_min``,          first request after it reloads that grid with its
                           ``reset_sweep``         beats already waiting. Every accepted load must
                                                   raise ``fill_ready`` by the third edge after its
                                                   acceptance (interface specification, Latent load).
                                                   Otherwise the first request is a texel with
                                                   ``res_ready`` held high, and a lone one must give
                                                   its result within 128 cycles (120 measured at seed
                                                   1).
First cycle, tile          tile ``reset_rows``     Rows go on through three resets of 4 cycles and     none
                                                   into each release cycle, and after the third the
                                                   next wave's first row comes in the release cycle.
                                                   No row of a wave whose vector was dropped may give
                                                   a result.
Minimum from random start  top ``reset_min``,      ``reset_min`` starts with ``rst_n`` high and opens  Under the simulator ``reset_min`` starts
                           ``reset-x``             with a reset of 3.83 periods that only three edges  from zeros. Random starts come only from
                           (``ntd_top_rtl``,       sample low, the worst case of the minimum length    sign-off's gate-level check, which passed
                           ``ntd_top_netlist``),   (see Reset). It then cuts a fine load, waiting      both new runs in top-release-1.
                           tile ``reset_min``      results, weight writes with texels between them
                                                   and random traffic on all three ports, each with
                                                   the same short reset, and checks every later
                                                   result. ``reset-x`` holds ``rst_n`` low for 4
                                                   cycles from an all-unknown start and checks that
                                                   the handshake outputs are known and low while
                                                   reset acts. The tile ``reset_min`` run does the
                                                   same with one-cycle resets.
Each cycle of a transfer   top ``reset_sweep``,    ``reset_sweep`` sets up a transfer for a known      Each run has one seed. The sweep covers one
                           top ``reset``           edge and moves the edge that applies reset across   coarse beat, not both latents of every beat
                                                   it: offsets 0 to 4 for a texel request, 0 to 5 for  position.
                                                   a weight beat's read-modify-write, 0 to 4 for a
                                                   coarse beat and 0 to 3 for a waiting result. At
                                                   offsets 0 and 1 the handshake is already closed,
                                                   so the transfer waits through the reset instead.
                                                   Contents lost are reloaded and 12 texels are
                                                   checked at the end. The ``reset`` run lets
                                                   ``rst_n`` fall once in each handshake state.
=========================  ======================  ==================================================  ============================================

All twelve top runs pass the bench check under the simulator. Each new
check was seen to fail once with a testbench fault switched on by a plusarg
that no listed run sets (``+fault=ready_early``, ``fill_early``,
``lone_short``, ``no_waiting``).

Groups testbench
~~~~~~~~~~~~~~~~

A second testbench of the top, ``ntd_top_groups_tb``
(``tb/ntd_top_groups_tb.sv``), tests the bounds for texels that arrive
together. It runs twice (``+seed=1`` and ``+seed=2``, which also swaps
the order of the sets). The coverage and mutant checks run it, while the
sign-off's testbench check runs the design's own testbench alone. A
random network is loaded into both sets and random latents into all
three grids. The testbench then sends 1 to 12 texels of one set back to
back into an idle block with ``res_ready`` high, for each set, and ends
with pairs whose second texel, of the same set or of the other one, is
taken 4 cycles after the first. An idle block here has returned every
earlier result and has had 150 quiet cycles since. Every result must
come back exactly once, in request order, with its request's tag and the
model's data. The first result of a lone texel must come within 128
cycles of its request, and that of every larger group and every pair
within 164 cycles, a bound of the testbench's own, since the interface
specification bounds no group or pair but twelve texels sent back to
back. The run prints the first and last result
latency of each group and ``FIGURE group_first_result_max_cycles``, the
worst first result over groups of 2 to 12.

In run groups-bench-1 (the coverage check with this testbench added,
before it was listed) the first result took 120 cycles for a lone texel
and 124 for two texels, 4 more for each further texel, up to 164 for
twelve, in both sets and at both seeds. A pair took 124 or 125 cycles.
Each check was seen to fail once with a testbench fault switched on by a
plusarg that no listed run sets (``+fault=lone_short``, ``group_short``,
``pair_short``, ``pair_late``, ``wrong_data``, ``wrong_tag``,
``swapped``, ``phantom``, ``forgotten``, ``repeated``, ``unarmed``,
``edge_short``).

The bound for twelve texels has no margin. A scratch variant of the
testbench, not listed, in which the second of twelve texels of one set is
taken 4 cycles after the first and the rest follow back to back, gives a
first result of 165 cycles on the unchanged RTL. The interface
specification bounds only a lone texel and twelve texels sent strictly
back to back, and leaves other arrival patterns unbounded, so no check
was added for this case.

Mutant survivors
~~~~~~~~~~~~~~~~

The mutant check of both levels was run at seeds 1, 2 and 3 before and
after the testbench changes above. Every draw passes both bars before and
after:

=============  ==================  ==================  ==================  ==================
Level, seed    All, before         All, after          Control, before     Control, after
=============  ==================  ==================  ==================  ==================
tile, 1        28 of 30            29 of 30            20 of 20            20 of 20
tile, 2        28 of 30            30 of 30            18 of 20            19 of 20
tile, 3        28 of 30            30 of 30            18 of 20            18 of 20
top, 1         30 of 30            30 of 30            16 of 20            17 of 20
top, 2         28 of 30            28 of 30            19 of 20            19 of 20
top, 3         28 of 30            28 of 30            16 of 20            16 of 20
=============  ==================  ==================  ==================  ==================

The runs are ``signoff run signoff/ntd_<level>.toml --only mutants --seed N
-j 4``, with output in ``build/mutants_h`` (before) and
``build/mutants_h/after``. The testbench check (``--only
lock,design,bench``) passes at both levels with the changes in place, and
the top's runs take 9.7 s together.

These survivors are now caught. Each was simulated again under the
changed testbenches, and the sign-off run after the change confirms it.

=====================================================  =====================================
Mutant                                                 Caught by
=====================================================  =====================================
tile 1 #30: bit 0 of shadow entry 29 stuck at 1        ``shifts``, centred networks
tile 2 #8: requantizer ``stage_valid`` set by reset    ``reset``, one-cycle resets
tile 2 #9: a carry of lane 13's product tree lost      ``shifts``, centred networks
tile 2 #99: accumulate enable without ``sum_work``     ``shifts``, rows left out
tile 3 #10: bit 1 of lane 10's accumulator inverted    ``shifts``, centred networks
tile 3 #15: bit 0 of lane 16's product inverted        ``shifts``, centred networks
top 1 #96: intake load hold test inverted              load wait bound, ``random +seed=1``
=====================================================  =====================================

Survivors of the earlier draw were run again under the new testbenches
from that draw's netlists. The accumulate clock gate test enable stuck at
1 (tile) and bit 23 of lane 16's accumulate operand (tile) are caught by
``shifts`` because of the rows left out. The bias set select toggling
between preloads (top) is caught by ``latency``, since its first texel of a
burst misses 164 cycles. The others of that draw still survive, for the
reasons below.

The survivors that remain are listed here with the reason that no run
catches them. The testbench may not look inside the design, and the
mutated design is flattened, so a clock gate's enable cannot be checked
against its unit's idle state there. A proof that each of the tile's
survivors equals the RTL was tried with the equivalence checker, from
reset with registers free (``tools/mutants/prove.sh``). The unchanged RTL
passes against the synthesized tile, and a caught mutant fails. Each
power-only mutant, however, was found to differ at the ports (tile 3 #107
at frame 966). The search is free to break the tile schedule, and the traces have
not been read, so none is proved equal and none is shown to differ within
the interface.

=====================================================  ==================================================
Mutant                                                 Why no run catches it
=====================================================  ==================================================
tile 1 #26: ``operand_layer3`` stuck at 0              power only: lanes 8 and up are clocked through
                                                       layer 3, which never reads them
tile 2 #93: ``!operand_layer3`` stuck at 1             power only: operand registers of lanes 8 and up
                                                       load in layer 3 and are reloaded before use
tile 3 #107: lanes 16-23 operand enable stuck at 1     power only: the operand registers load every
                                                       cycle, and each value used is loaded by its row
tile 3 #97: ``row_group`` left out of ``wave_start``   ``row_in_group`` is 0 with 32 lanes; the proof
                                                       with it held at 0 had no answer within 900 s
tile (earlier): ``row_valid`` copy not reset           the row it lets through meets ``pending`` and
                                                       ``active`` already cleared
tile (earlier): ``!sum_layer3`` stuck at 1             power only, as tile 1 #26
top 1 #101, 2 #104: ``done`` set by column results     column 0 results of a wave reach the collector
                                                       before delivery comes to the slot, so the data is
                                                       always written in time
top 1 #102: c3 r0 ``tex_out_valid`` stuck at 1         c3 r1 takes stray vectors, but its result carries
                                                       a slot of column 0 and the collector ignores it;
                                                       the tile testbench checks ``tex_out_valid`` in
                                                       every cycle
top 1 #103: c1 r2 ``!sum_layer3`` stuck at 1           power only
top 2 #4: c0 r1 forwards a taken vector with hops 3    no tile above c0 r1 is three hops away
top 2 #11: dispatch ``assign_valid`` set by reset      the stray entry of the order table is overwritten
                                                       when that texel number is dispatched, before any
                                                       result can use it
top 3 #24: ``location_valid`` not cleared on delivery  the stale entry is rewritten at dispatch before
                                                       delivery reaches that number again
top 3 #26: ``location_valid`` clear two entries off    the cleared entry would be in use only with 63
                                                       texels outstanding; queues and wave buffers hold
                                                       at most 60 after the intake (est.)
top 3 #90: wave queue read pointer wraps to 2          only the head key of the next texel is wrong,
                                                       which may change the set of the next wave but not
                                                       any result or its order
top 3 #91: c1 r1 works on a first row without vector   power only: one multiply, overwritten by the
                                                       next wave's first row
top 3 #101: c0 r0 ``pending`` stuck at 1               slot 0 is in every wave, so c0 r0 always has a
                                                       vector
top 3 #108: preload hint never set while idle          no bound of the interface specification: when the
                                                       first preload of a wave from an idle block ends
                                                       before the wave forms (2 texels taken 4 cycles
                                                       apart, or 3 to 6 back to back), the stuck set is
                                                       loaded next and the wave starts up to 14 cycles
                                                       late, its first result at most 141 cycles; lone
                                                       texels (120), twelve back to back (164) and the
                                                       intervals are unchanged
top (earlier): preload hint loading while idle         the hint is read only after the idle cycle that
                                                       loads it
top (earlier): c2 r1 result valid into c2 r0 at 1      an idle bus carries slot 0, which belongs to
                                                       column 0, so column 2 ignores it
top (earlier): accumulate clock gate enable at 1       power only
top (earlier): weight memory enable during reset       the extra read is overwritten before any use
top (earlier): a tile's ``active`` set by reset        the first row after a tile reset is always a
                                                       wave's first row, which clears it; the tile run
                                                       ``reset_rows`` catches the tile's own version
=====================================================  ==================================================

Survivor top 3 #108 was run at the ports (run probe-108, a port-level
probe bench in a scratch build, not committed) on the unchanged RTL and on
the sign-off mutant netlist of seed 3, from zeros and from ones, because the
stuck register (``hint_pending_set``) has no reset and keeps its start
value. Lone texels take 120 cycles and twelve texels back to back 164 in
both, and every run of the top testbench passes with the same interval
figures. Bursts of 3 to 6 texels whose set differs from the stuck value
start 10, 6, 2 and 1 cycles late (first results 138, 138, 138 and 141
cycles against 128, 132, 136 and 140), and two texels taken 4 cycles
apart return their first result in 138 cycles against 124 or 125. No
result is wrong or out of order. The interface specification bounds
texels that arrive together only by the 164 cycles of a burst of twelve,
so no testbench case fails on the mutant, and no equivalence proof can
pass, since its results leave later. ``ntd_top_groups_tb`` now tests the
bound for these cases (groups of 2 to 12 texels of one set and pairs
taken 4 cycles apart, against 164 cycles). The mutant still passes it in
the mutant check at seed 3 (groups-mutants-1: all 28 of 30, control 16
of 20, survivors 24, 26, 90, 91, 101 and 108), with its first results at
141 cycles at most. The default draw with the new testbench
(groups-mutants-2) gives all 27 of 30 and control 18 of 20, as before.

The clock gates of release 1.1 change both levels' RTL, so the default
draw changed too (run mutants-1.1, ``make mutants`` on the release 1.1
RTL). It passes both bars: the tile has all 30 of 30 and control 18 of
20, the top all 27 of 30 and control 16 of 20. Its survivors, each
against the reason above or a new one:

=====================================================  ==================================================
Mutant (release 1.1 default draw)                      Why no run catches it
=====================================================  ==================================================
tile #91: ``row_valid`` copy not reset                 as tile (earlier)
tile #101: ``!sum_layer3`` stuck at 1                  power only, as tile 1 #26
top #3: c2 r1 result valid into c2 r0 at 1             as top (earlier), result valid at 1
top #6: c1 r0 accumulate clock gate enable at 1        power only
top #31: weight memory enable of set 1 during reset    as top (earlier); with the SRAM gate the memory
                                                       also takes clock edges in reset, and the read
                                                       is overwritten before any use
top #93: c1 r0 shadow move count never falls           power only: the count stays at the 16 that reset
                                                       sets, so the shadow gate stays open and the
                                                       shadow shifts in every cycle, as it did on the
                                                       free clock before release 1.1
top #96: c1 r2 shadow gate enable stuck at 1           power only, as top #93
top #98: c0 r0 ``active`` set by reset                 as top (earlier), a tile's ``active``
top #104: preload hint taken while idle                as top (earlier), preload hint loading while idle
=====================================================  ==================================================

The draws at seeds 2 and 3 on the release 1.1 RTL (runs mutants-1.1-2
and mutants-1.1-3, ``signoff run signoff/ntd_<level>.toml --only mutants
--seed N``) pass both bars: tile 29 and 30 of 30, control 19 and 15 of
20; top 28 and 27 of 30, control 18 and 16 of 20. Their survivors that
the release 1.1 gates bring are all power only, since each leaves a gate
open where it would close and the gated registers then load what they
held: tile 2 #20 (the act registers' reset stuck on, which holds the
shadow count at 16), tile 3 #97, #101 and #104 (the shadow count never
reaches 0), top 2 #12 (a shadow gate's test enable stuck at 1), top 2
#110 and top 3 #15 (a shadow gate's enable stuck at 1). The others
repeat sites listed above: tile 2 #93 and tile 3 #108 (operand enables),
tile 3 #98 (``row_group``), top 2 #11 (dispatch ``assign_valid`` set by
reset), top 2 #104 (``done`` set by column results), top 3 #25 and #27
(``location_valid`` clear), top 3 #90 (wave queue read pointer), #91
(work on a first row without vector), #101 (c0 r0 ``pending``) and #109
(preload hint never set while idle). No port-level check can tell a
power-only mutant from the design, and none of these was proved equal.

Sign-off
~~~~~~~~

The tile is signed off alone and then the top, with each tile as a
hardened block. Both levels run the sign-off command's whole set of
checks. The project's own checks cover what the command does not
measure. Each runs in ``make own-checks`` and ``make signoff``, and each
has a twin that must fail on a bad input:

======================  ==========================================================  ==========================
Check                   What passes                                                 Pending key while it misses
======================  ==========================================================  ==========================
``scan_flush``          a pattern through all 16 chains of the routed top, tiles    ``ntd_top_scan_flush``
                        in place as gates, each chain at its listed length
``reset-x``             no valid or ready unknown after the minimum reset, on       ``ntd_tile_reset_x``,
                        RTL and final netlist of both levels, in four states        ``ntd_top_reset_x``
``flat-timing``         setup and hold over all paths, the hops and the             ``ntd_flat_timing``
                        strip-to-tile paths, both levels flat, SS and FF, both
                        modes
``clock-check``         tile clock-pin spread 20 ps, skew 120 ps, insertion         ``ntd_top_clock_spread``,
                        640 ps, clock slew within the constraints' clock-path       ``ntd_top_skew``,
                        limit at every pin of the tree, flat, at SS, TT and FF,     ``ntd_top_insertion``,
                        both modes                                                  ``ntd_top_clock_slew``
``crossing-check``      every tile-to-tile net one straight M5 wire with no cell    ``ntd_top_crossing``
``utilization-check``   tile 61 to 71% and strip 55 to 65% of placed cells          ``ntd_tile_utilization``,
                                                                                    ``ntd_top_utilization``
``cells-check``         SLVT at most 25% of cells, hold buffers under 7% of cell    ``ntd_*_slvt``,
                        area, each level                                            ``ntd_*_hold_buffers``
``liberty-check``       each level's hand-off Liberty within 5 ps of flat port      none
                        timing, SS and FF
``lef-check``           each LEF's outline, pins, layers, obstructions and the      ``ntd_tile_lef``,
                        top's open notch against the final layout                   ``ntd_top_lef``
``pin-order-check``     the tile's pin order file against its LEF                   none
======================  ==========================================================  ==========================

The floorplan check of utilization, keep-outs, pin sides, macro
orientation, chains and routing layers runs in CI on the placed levels.
The constraints hold clock nets to 100 ps and data nets to 200 ps, and
``clock-check`` reads the slew at every clock pin of both levels. Until a level passes, each miss stands in
the pending list with its figure.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 3b807b7, the last change under ``rtl/``
before the first whole sign-off of the top. Coverage (90% of lines and
branches at both levels) runs in CI from the freeze on. Any later RTL
change must name, in its commit, the report, review or failing test that
calls for it. One has since been made: ecaffda arms the tile's result
collision assertion only after a first reset, because the top's
gate-level simulation from random starts failed on it at time 0. Both
levels' netlists stayed byte-identical.

Release 1.1 changes the RTL twice, each for its cause in the power
record (``runs/power.rst``, Causes and fixes): 6d29952 gates the tile's
lane biases, texel input bytes, hidden bytes and accumulator shadow
(cause 1), and d2bcdeb gates each SRAM's clock with its enable (cause
2). The locked testbenches, both levels' equivalence proofs (sign-off's
equivalence and RTL checks), the coverage bar and both mutant bars pass
with them (tile-record-2, top-record-3, mutants-1.1).
