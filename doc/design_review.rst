Bandura-NTD design review
=========================

Before design work began, the plan was reviewed by engineers who had no
part in it and who had only the requirements and the plan. They worked
concrete cases through it and reported only faults they could show. Rows
R1 to R9 come from that review, and rows S1 to S3 from a second review of
the revised plan. Row F1 is a change that the top's routing forced later.
Each fix below is now part of the plan or the interface specification.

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
     - Top bench, workload, latency and alternate runs (the last with a
       texel of the other set arriving just before the tiles are free)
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
     - Top IR-drop check in the full sign-off run (not yet run)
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
     - Top bench, reset run (``rst_n`` falling at any time within a period,
       during each handshake)
   * - S3
     - A second latent load accepted while the first still awaits its beats
       takes beats meant for the first.
     - Medium
     - The intake holds any latent load until the previous load's last
       latent is written.
     - Top bench, latents run (a second load sent right after the first)
   * - F1
     - Layout change after the review: with the weight SRAM pair at the
       middle of the strip, the west SRAM filled the strip's height and
       stood across every east-west wire, so global routing kept 10,300
       gcell edges over capacity.
     - High
     - The pair moved to the west end of the strip with the row register
       between them, and the row trunk runs east to the column bases
       (about 330 um to the c3 base, one cycle, met at SS). The plan's
       floorplan section says so. This change has not had a review of its
       own. On the routed top of run top-route-4 every path meets setup at
       SS, the row trunk's included (worst slack +52.4 ps in the flow's
       timing and +23.5 ps flat across both levels).
     - Top route runs (no overflow, setup met), flat timing, and the
       floorplan check

Checked and sound
-----------------

The reviewers also worked these cases and found no fault. The timing
figures are their estimates, which the timing runs replace.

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
* The row trunk takes about 300 ps over 206 um.
* Tile-hop hold closes at FF with 20 ps of clock-pin mismatch.
* The lane multiply and accumulate close in one cycle each at SS.
* The eight SRAMs fit the strip with the planned logic gaps.
