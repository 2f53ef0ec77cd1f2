Bandura-NTD design review
=========================

Before design work began, the plan was read against the requirements in
review rounds that worked concrete cases through it and kept only faults
that a failing case could show. Rows R1 to R9 come from the first round,
and rows S1 to S3 from a second round on the revised plan. Each of their
fixes is now part of the plan or the interface specification.

Row F1 is a layout change that the top's routing forced later, the move of
the weight SRAMs to the west end of the strip. Rows F2 to F7 come from a
round on that change alone, worked on the routed top of run top-route-4
and on the static drop map of its sign-off. Their fixes are open unless
the row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Sets alternate texel by texel at one per 8 cycles. Wave A starts at
       S and wave B at S + 96, and A's results wait in request order behind
       B's, which finish more than 96 cycles after B starts. A collector of
       two waves is still full when wave C should start at S + 192, so the
       rate falls to 9.2 to 9.7 cycles a texel, and the pattern A1, B1 to
       B13, A2 deadlocks.
     - High
     - Every wave holds the oldest queued texel and passes over at most 12
       texels of the other set. The collector holds three waves (36
       entries).
     - Top bench, alternate run (interval measured, and the pattern A1, B1
       to B13, A2 ends in order)
   * - R2
     - The weight SRAM has one write enable for all 256 bits. A direct
       quarter write destroys the other 192 bits, and holding the row until
       its fourth quarter lets a texel between quarters read a row older
       than the beats before it.
     - Medium
     - Each beat is a read-modify-write of its row, two memory accesses a
       beat. It is safe because the ordering rule leaves that set's memory
       idle.
     - Top bench, reload run (a texel between quarters of one row, a
       single-quarter update)
   * - R3
     - In back-to-back waves the next wave's layer 1 biases load during
       layer 3, when lanes 8 to 31 are gated. Those lanes keep their
       layer 2 biases, so with layer 2 bias 8 at +100 and layer 1 bias 8 at
       -100, lane 8 starts at +6,400 instead of -6,400.
     - Medium
     - Only the multipliers and accumulators are gated. The bias registers
       run on the ungated clock.
     - Tile bench, back-to-back waves with different biases and an idle
       start, and the top bench's workload run
   * - R4
     - One bias a cycle cannot load layer 2's 32 biases in the 27 cycles
       after layer 1 starts, so each texel stalls 5 cycles (8.4 cycles a
       texel). Two a cycle still delays an idle start by 8 cycles, and a
       wave whose set is chosen after layer 3 began has no time for its
       layer 1 biases.
     - Medium
     - The sideband carries four biases a cycle (8 cycles a layer). The
       next wave's set is fixed 8 cycles before the tiles are free, a later
       choice starts 8 cycles late, and an idle start loads its biases
       during the front end.
     - Top bench, workload, latency and alternate runs. Open for the late
       choice: no run aims a texel of the other set at the 8 cycles before
       the tiles are free, and the random runs reach it only by chance,
       unmeasured.
   * - R5
     - The tile cannot finish in 100 cycles. The 88 layer cycles, two gaps,
       the last accumulate, eight serial requantizes and the result register
       give 104 to 106. A lone texel on the far tile (c0 r3) adds three hops
       each way, 123 to 125 cycles against 128, and 131 with a slow bias
       preload.
     - Medium
     - The latency budget is recomputed for slot 0 and the far tile, slot 0
       is a bottom tile, the requantizer makes two outputs a cycle and the
       sideband carries four biases.
     - Top bench, latency run (``FIGURE latency_cycles`` for lone texels,
       worst slot of a full wave reported)
   * - R6
     - A coarse beat holds latents (0, 0) and (1, 0), which lie in one
       single-port memory that takes one 64-bit write a cycle. At one beat
       a cycle, 128 latents of each load are lost.
     - Medium
     - The upper latent is held in a register and written in the next
       cycle, and ``fill_ready`` is low every other cycle of a coarse load
       (256 cycles). The interface specification states the rate.
     - Top bench, latents run (``fill_valid`` held high, then texels
       reading every coarse address)
   * - R7
     - ``req_valid`` and the registered ``req_ready`` are high in the cycle
       whose closing edge applies reset. The texture unit retires the
       request, the intake resets instead of taking it, and its tag never
       returns. A fill beat or a result is lost the same way.
     - Medium
     - ``req_ready``, ``fill_ready`` and ``res_valid`` are low in every
       cycle whose closing edge applies reset. Transfers accepted before
       that edge are discarded, as the interface specification states.
     - Top bench, reset run (``rst_n`` falling during each handshake, and
       an access in the first cycle after reset)
   * - R8
     - The vertical 8 um channels leave rows of about 4 um after halos, and
       the stock tap command places no taps in rows under 14 um beside
       macros, which breaks the 30 um tap distance. Gaps between SRAMs under
       about 18 um fail the same way.
     - Low
     - Taps are placed by script in short rows, clock and repeater buffers
       sit mainly where channels cross, and logic gaps between SRAMs are at
       least 18 um.
     - Early sign-off tap check on the placed top, and the floorplan check
   * - R9
     - The 5-bit shift allows 24 to 31, where the rounding add overflows
       24 bits (an accumulator of 0 at shift 24 gives -1).
     - Low
     - The interface specification defines the result for every shift with
       exact arithmetic, which gives 0 for 24 to 31.
     - Top bench, shifts run (0, 23 and 31), and the model's directed cases
   * - S1
     - The top's IR-drop check listed current only for the SRAMs, so the
       twelve tiles would draw nothing and the top's grid would pass
       unloaded.
     - Medium
     - No change to the design. Sign-off counts each hardened block
       instance at the power of its own sign-off run by default, so the
       tiles' currents are applied at their supply pins. The plan records
       the tile's power (14.1 mW from its sign-off run).
     - Top IR-drop check of top-signoff-1, which counted each tile at
       14.08 mW. It failed at 2.33% on VDD and 2.11% on VSS, which stand
       in the pending list.
   * - S2
     - A synchronizer with an asynchronous clear lets reset assertion reach
       the synchronous logic and the handshake pins at any time within a
       period, so a ready can fall just before an edge and a transfer can
       complete on one side only.
     - Medium
     - ``rst_n`` passes as data through three flip-flops without
       asynchronous clear, and a fourth applies reset. The readies and
       ``res_valid`` are cleared from the third stage. The minimum reset
       grew by one cycle.
     - Top bench, reset run (``rst_n`` falling at a random point from 30%
       to 80% of a period, during each handshake)
   * - S3
     - A second latent load accepted while the first still awaits its beats
       takes beats meant for the first.
     - Medium
     - The intake holds any latent load until the previous load's last
       latent is written.
     - Top bench, latents run (a second load sent right after the first)
   * - F1
     - Layout change after the review. With the weight SRAM pair at the
       middle of the strip, the west SRAM filled the strip's height and
       stood across every east-west wire, so global routing kept 10,300
       gcell edges over capacity.
     - High
     - The pair moved to the west end of the strip with the row register
       between them, and the row trunk runs east to the column bases
       (about 330 um to the middle of the c3 base). The plan's floorplan
       section says so. On the routed top of top-route-4 every path meets
       setup at SS, the row trunk's included (worst slack +52.4 ps in the
       flow's timing and +23.5 ps flat across both levels). Rows F2 to F7
       review the move.
     - Top route runs (top-route-4 has no overflow and meets setup), flat
       timing on top-route-4, and the floorplan check (SRAM orientation
       and keep-outs)
   * - F2
     - The row trunk now runs from the gap between the weight SRAMs (33.25
       to 53.3 um) to the c3 base, which spans 322.1 to 421.5 um, so a row
       bit travels about 270 to 390 um. The plan's budget of about 300 ps
       was worked for the middle position. On top-route-4 the worst trunk
       path, ``row_weights[175]`` into ``u_base3``, takes 521.3 ps from its
       clock pin to the capturing data pin at SS (119.2 ps clock to output
       and five buffer stages, one of 160.8 ps). After pessimism removal
       the base's clock comes 40.9 ps earlier than the weight store's. The
       path meets setup by 78.3 ps, about 11% of the period.
     - Low
     - No change to the design. Every column base takes the row in the same
       cycle, so the schedule and the row-to-texel order do not depend on
       the distance, and no pipeline register is needed. The plan's budget
       row must give the west-end trunk. The trunk nets have not been held
       to the 200 ps data slew limit that the constraints set after
       top-route-4.
     - Row trunk section of the final timing report of top-route-4. The
       plan's budget row now gives the west-end trunk. The ECO stage of
       top-route-7 left no net over the 200 ps data limit at SS, and the
       electrical check of top-signoff-2 judges it.
   * - F3
     - The SRAM views are typical only. The constraints derate the SRAMs'
       cell delays by 10% but not their timing checks, so the 50 ps setup
       and hold of every SRAM input are used as typical values at SS and
       FF. Hold into the weight SRAMs is the closest SRAM check. At FF on
       top-route-4 address bit 4 of set 1 holds by 15.5 ps (behind two
       hold buffers) and write data bit 177 of set 0 by 15.8 ps. With ideal
       clocks at placement the address and write data pins of set 1 were
       3.0 ps short, as the pending list records.
     - Low
     - A check derate of 10% on the memories in the constraints (commit
       3924b3f) added 294 hold buffers beside the latent SRAMs, and the
       top's route then ended with 1,640 violations (top-route-6). It was
       taken back. The margin is measured instead: with the derate added
       in a timing session on top-route-7, the closest SRAM hold is +9.9 ps
       at FF (``u_latent_buf.u_fine0`` write data bit 9, +14.9 ps without
       it) and the closest SRAM setup +82.8 ps at SS.
     - Open as an estimate. The SRAM figures rest on the typical check,
       and the derated figures come from that one session, not from
       sign-off.
   * - F4
     - In the static drop map of top-route-4 (worst 2.33% at tile c0 r3,
       as in top-signoff-1), the strip's worst point is at (89.0, 33.8) um,
       2.4 um east of the back edge of the set 1 SRAM, with 11.5 mV on VDD
       and 10.9 mV on VSS. The rest of the strip's west 80 um stays at 6.5
       to 8.1 mV, and the latent SRAMs' area reaches 10.8 mV. The 1,728
       bias flip-flops of both sets stand east of the weight SRAMs (80% of
       them between 85.8 and 113.8 um), are clocked in every cycle and draw
       2.8 mW at TT. The 10 um square around the worst point holds 79 of
       them, 52 hold buffers, a buffer of the strip's clock tree and two
       leaf buffers.
     - Low
     - None needed at that figure, which stays inside the top's 2% share
       (14 mV) by 2.5 mV. The top's grid has since gained M7 strap pairs
       (commit 7603908), which no recorded run has measured in the strip.
       Note that the sign-off's instance power lists each SRAM at 3.9 to
       4.0 mW, above the 2.0 and 2.5 mW of the plan's load table. Which
       figure the drop map used was not determined.
     - Closed by top-ir-1 on the new grid: the strip's worst point is now
       8.3 mV on VDD (at ``u_latent_buf.u_fine3``) and 8.1 mV on VSS,
       below the tiles' 9.9 mV, and the block reads 1.41% and 1.42%.
   * - F5
     - The scan chains run through the weight store, and its memory
       enable, write and address registers are scan flip-flops that reach
       the SRAM pins with no ``scan_en`` term in the wrapper. The latent
       buffer's wrapper has none either. During scan shift those registers take
       the shifted data, so every SRAM is written at arbitrary rows, and
       the biases and shifts, which are flip-flops in the chains, are
       overwritten too. The interface specification's Scan section does
       not say that configuration and latents are lost after shift, while
       its Reset section says that contents survive a quiet reset.
     - Low
     - The interface specification must state that weights, biases, shifts
       and latents are undefined after scan shift and must be loaded again.
       No change to the design.
     - Closed. The interface specification's Scan section says that scan
       shift overwrites the SRAMs, biases and shifts, and that the network
       and latents must be loaded again. The scan flush shows the chains
       themselves.
   * - F6
     - The weight SRAMs fill the strip's height (46.8 of 47.52 um), so every
       wire from the row register's gap going east crosses the set 1 SRAM
       on M6 or climbs into the channel above it, where the c0 base's
       registers meet the about 600 south pins of tile c0 r0. The scan pins
       stayed under c0 (centred at 49.7 um, inside the gap), so the 16
       ``scan_in`` and 16 ``scan_out`` nets leave the same gap. The 498
       router violations of top-route-2 sat partly at x 60 to 90 um, y 47
       to 55 um, right over the set 1 SRAM, and the router's estimate for
       top-route-3 peaked at 147% near (83.2, 54.7) um.
     - Low
     - Closed for top-route-4 by the two fixes of the top route closure
       record (noise cures off, keep-outs under the grid's straps), which
       route with no violation. The router's estimate there still had
       4.5% of the die over capacity, at most 122%, and the record does
       not say where.
     - Top-route-4 (no router violation) and the detailed route of the top
       in CI. Open for the estimate's peak location on the next routed
       top.
   * - F7
     - The plan's layout sketch still draws the weight SRAMs in the middle
       of the strip with the collector and reset to their west. The text
       under it and the macro script put the pair at the west end under c0
       (set 0 MY at 0 um, set 1 R0 at 53.3 um), and the result and reset
       pins leave under the c0 to c1 channel, east of the pair.
     - Low
     - The plan's sketch must show the west-end pair.
     - Closed. The sketch in the plan's Layout section shows it.

Checked and sound
-----------------

The first two rounds also worked these cases and found no fault. Their
timing figures were estimates, which the timing runs replace.

* The 24-bit accumulator cannot overflow. The largest magnitude is
  655,360 (a bias of -2,048 shifted left 6, plus 32 products of 128 by
  128), well below 2^23.
* Results on one column's bus arrive at least two cycles apart and never
  collide with a tile's own result.
* The column reset travels north ahead of the rows and texels that follow
  it.
* Request and fill wires cross two tile heights in about 220 ps of their
  425 ps.
* The SRAM read takes about 240 ps with the derate of a typical-only view.
* The row trunk takes about 300 ps over 206 um. This held for the middle
  position only, and row F2 gives the west-end figure.
* Tile-hop hold closes at FF with 20 ps of clock-pin mismatch.
* The lane multiply and accumulate close in one cycle each at SS.
* The eight SRAMs fit the strip with the planned logic gaps.

The round on F1 found these sound on top-route-4:

* The weight SRAM read gives 239.8 ps from clock to output at SS with the
  derate, and the read register beside each SRAM meets setup by 355.1 ps.
  Setup into the SRAM pins is met by 89.6 ps.
* The buffer beside each weight SRAM's clock pin puts the pins at 347.1 to
  401.8 ps (set 0) and 349.7 to 405.1 ps (set 1) at SS, inside the strip
  registers' 332.6 to 415.1 ps. On the closest hold path into set 1 the
  clock difference left after pessimism removal is about 4 ps. The flat
  clock check counts these pins among the registers.
