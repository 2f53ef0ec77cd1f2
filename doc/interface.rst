Bandura-NTD interface
=====================

Bandura-NTD decodes one neural-compressed texel for each texel request.
It has one clock (``clk``), one reset (``rst_n``) and four handshake ports.
Every handshake is valid/ready: a transfer happens at a rising edge of
``clk`` where both are high. A sender may not withdraw ``valid`` or change
the data while ``valid`` is high and ``ready`` is low. All figures in
cycles are ``clk`` cycles.

This document covers the top level ``ntd_top`` and the compute tile
``ntd_tile``, which is delivered as a hardened block of its own.

Top-level ports
---------------

========================  ====  =====  =============================================
Port                      Dir   Width  Use
========================  ====  =====  =============================================
``clk``                   in    1      the only clock, 1.41 GHz (709 ps)
``rst_n``                 in    1      reset, active low, asynchronous to ``clk``
``req_valid``             in    1      request handshake
``req_ready``             out   1      request handshake
``req_data``              in    96     texel request or configuration packet
``fill_valid``            in    1      fill handshake
``fill_ready``            out   1      fill handshake
``fill_data``             in    128    two latents
``res_valid``             out   1      result handshake
``res_ready``             in    1      result handshake
``res_data``              out   64     eight INT8 channels
``res_tag``               out   10     the tag of the texel request
``scan_en``               in    1      scan shift enable, 0 in functional use
``scan_in``               in    16     scan chain inputs
``scan_out``              out   16     scan chain outputs
========================  ====  =====  =============================================

``req_ready``, ``fill_ready``, ``res_valid``, ``res_data`` and ``res_tag``
are driven directly from registers.

Request packets
---------------

Bits ``[1:0]`` of ``req_data`` give the kind of packet. Bits that a kind
does not use are ignored.

==========  ======================
``[1:0]``   Kind
==========  ======================
0           texel request
1           weight beat
2           bias or shift write
3           latent load
==========  ======================

Texel request
~~~~~~~~~~~~~

=============  ========  =====================================================
Bits           Field     Meaning
=============  ========  =====================================================
``[1:0]``      kind      0
``[11:2]``     tag       returned with the result
``[12]``       set       weight set (network) 0 or 1
``[24:13]``    x         pixel x, unsigned
``[36:25]``    y         pixel y, unsigned
``[44:37]``    frame     frame number, unsigned
``[57:45]``    fu        fine latent u: 5 integer and 8 fraction bits
``[70:58]``    fv        fine latent v: 5 integer and 8 fraction bits
``[82:71]``    cu        coarse latent u: 4 integer and 8 fraction bits
``[94:83]``    cv        coarse latent v: 4 integer and 8 fraction bits
``[95]``       region    coarse region 0 or 1
=============  ========  =====================================================

Weight beat
~~~~~~~~~~~

=============  ========  =====================================================
Bits           Field     Meaning
=============  ========  =====================================================
``[1:0]``      kind      1
``[2]``        set       weight set
``[8:3]``      row       weight row, 0 to 63
``[10:9]``     quarter   which 64 bits of the 256-bit row
``[74:11]``    data      the eight weights of that quarter
=============  ========  =====================================================

A beat writes bits ``[64*quarter+63 : 64*quarter]`` of the row and leaves
the other 192 bits as they were.

Bias or shift write
~~~~~~~~~~~~~~~~~~~

=============  ========  =====================================================
Bits           Field     Meaning
=============  ========  =====================================================
``[1:0]``      kind      2
``[2]``        set       weight set
``[9:3]``      index     0 to 31: layer 1 bias of output ``index``;
                         32 to 63: layer 2 bias of output ``index-32``;
                         64 to 71: layer 3 bias of output ``index-64``;
                         72, 73, 74: right shift of layer 1, 2, 3;
                         75 to 127: no effect
``[21:10]``    value     bias: signed 12 bits; shift: ``value[4:0]``
=============  ========  =====================================================

Latent load
~~~~~~~~~~~

=============  ========  =====================================================
Bits           Field     Meaning
=============  ========  =====================================================
``[1:0]``      kind      3
``[3:2]``      grid      0: fine grid; 1: coarse region 0; 2: coarse region 1;
                         3: no effect (accepted, no beats expected)
=============  ========  =====================================================

Fill beats
----------

A latent is eight signed INT8 channels, channel ``c`` in bits
``[8c+7:8c]``. A fill beat carries two latents that are neighbours in x,
the one with the lower x in ``fill_data[63:0]``.

* Fine load: the 32 x 32 grid in raster order, y major, 512 beats. Beat
  ``b`` holds latents ``(x, y) = (2*(b%16), b/16)`` and ``(2*(b%16)+1, b/16)``.
  The buffer accepts one beat a cycle.
* Coarse load: one 16 x 16 region in raster order, 128 beats. Beat ``b``
  holds ``(2*(b%8), b/8)`` and ``(2*(b%8)+1, b/8)``. Both latents go into
  one single-port memory, so after each accepted beat ``fill_ready`` is
  low for one cycle. A coarse load with ``fill_valid`` held high takes 256
  cycles.

A load is armed when it is accepted, which needs every earlier load to be
finished. ``fill_ready`` is high only while a load is armed and its
last beat has not been accepted. It rises no later than the third rising
edge after the edge at which the load is accepted, so a beat that waits at
the port is taken at that edge at the latest. Fill beats offered with no load armed
wait. A second load waits at the port until the earlier load's last beat is
written, so fill beats always go to the only unfinished load.

Weight rows and the network
---------------------------

Each weight set is a 24-32-32-8 network in one 64 x 256-bit weight memory.
A row holds 32 signed INT8 weights, byte ``j`` in bits ``[8j+7:8j]``.

===========  =====================================================
Rows         Content
===========  =====================================================
0 to 23      layer 1, row ``i`` is input ``i``; byte ``j`` feeds output ``j``
24 to 55     layer 2, row ``24+i`` is input ``i``; byte ``j`` feeds output ``j``
56 to 63     layer 3, row ``56+k`` holds inputs ``4k`` to ``4k+3``;
             byte ``8m+j`` is the weight of input ``4k+m`` into output ``j``
===========  =====================================================

Each set also has 72 signed 12-bit biases and three 5-bit shifts.

Arithmetic of one layer with inputs ``a[i]``, weights ``w[i][j]``,
bias ``b[j]`` and shift ``s``:

* ``acc[j] = b[j] * 64 + sum over i of w[i][j] * a[i]``, exact (it fits in
  24 signed bits for every input).
* ``r[j] = floor((acc[j] + 2^(s-1)) / 2^s)`` for ``s`` from 1 to 23, and
  ``r[j] = acc[j]`` for ``s = 0``. This is round half up.
* For ``s`` from 24 to 31 the result is computed the same way with exact
  arithmetic, which gives ``r[j] = 0`` for every accumulator value.
* Layers 1 and 2: ``y[j] = min(r[j], 127)`` if ``r[j] > 0``, else 0 (ReLU,
  then saturation).
* Layer 3: ``y[j] = max(-128, min(127, r[j]))``.

The 24 inputs of layer 1 are the fine latent's channels 0 to 7 (inputs 0
to 7), the coarse latent's channels 0 to 7 (inputs 8 to 15) and the eight
positional features (inputs 16 to 23). The result channel ``c`` is
layer 3 output ``c``, in ``res_data[8c+7:8c]``.

Sample selection
----------------

The hash of a texel is eight bits, computed from x, y and frame:

* ``m = x[7:0] ^ {y[3:0], y[7:4]} ^ frame ^ {x[11:8], y[11:8]}``
* ``p = ((m ^ 8'h5A) * 37) mod 256``
* ``h = p ^ (p >> 4)``

The u axis compares with ``hu = h`` and the v axis with
``hv = {h[3:0], h[7:4]}``. For each level and axis, with integer part
``i`` and fraction ``f`` of the coordinate, the selected index is ``i+1``
when ``hu`` (or ``hv``) is below ``f``, else ``i``. The index then clamps
to the grid's last index (31 fine, 15 coarse). Both levels use the same
hash. The fine latent ``(x, y)`` lies in bank ``{y[0], x[0]}`` at address
``{y[4:1], x[4:1]}``. The coarse latent lies in its region's memory at
address ``{y[3:0], x[3:0]}``.

Positional features
-------------------

From the fine fractions ``fu[7:0]`` and ``fv[7:0]``, for ``k`` = 0 to 3,
``p = (f << k) mod 256`` and the feature is ``p`` if ``p < 128``, else
``255 - p``, a triangle wave from 0 to 127. Inputs 16 to 19 are the u
features for ``k`` = 0 to 3, and inputs 20 to 23 the v features.

Results
-------

Every texel request gives exactly one result, and results leave in the
order of their requests, each with its request's tag. ``res_valid`` stays
high with the same data until the transfer. A lone texel issued into an
idle block returns within 128 cycles when ``res_ready`` is high. Texels
that arrive together wait for their wave to form and start, so the first
of twelve texels of one set sent back to back into an idle block takes
longer, at most 164 cycles. These figures are for ``LANES`` = 32; with
16 lanes they are 176 and 220 cycles. An idle block has returned every
earlier result. Other arrival patterns are not bounded: a texel waits
while its wave forms, and one that misses a wave waits for the next.

Ordering rules
--------------

Requests are taken in order, and each takes effect before any later one.
When a rule below holds a request, it stays at the port with ``req_ready``
low, and no later request passes it. ``req_ready`` can stay low until
``req_valid`` is seen, so a sender must raise ``req_valid`` without
waiting for ``req_ready``. Requests are taken at most one every three
cycles, and a request that no rule holds is taken by the third edge at
which it is offered.

=====================================  ==============================================================
Case                                   Outcome
=====================================  ==============================================================
Results of texels in different waves   Leave in request order, whatever order the tiles finish in.
or tiles
Weight beat, bias or shift write to    Held until every earlier texel of set ``s`` has read its last
set ``s``                              weight row. It is seen by every later texel of set ``s`` and by
                                       no earlier one. Texels of the other set are not held.
Texel of set ``s`` between two         Sees exactly the quarters written before it; each beat is one
quarter beats of one row               read-modify-write of the row.
Two writes to one weight, bias or      The later one wins.
shift
Latent load while an earlier load is   Held until the earlier load's last beat is written, so fill
armed                                  beats always belong to the oldest unfinished load, then taken
                                       within 8 cycles of that beat's transfer.
Latent load of grid ``g``              Held until every earlier texel has read the latent buffer.
                                       Seen by every later texel that reads ``g``, by no earlier one.
                                       With no load armed, it is taken within 8 cycles of reaching
                                       the port.
Texel reading a grid under load        Held until the load's last beat is written. The fine grid is
                                       read by every texel, coarse region ``r`` by texels with
                                       ``region = r``. Texels of the other coarse region go on.
Fill beat with no load armed           Not accepted (``fill_ready`` low) until a load is armed.
Latent load with grid 3                Held like any other load, then accepted; arms nothing.
``res_ready`` low                      Results wait. Texels are still accepted until internal queues
                                       are full; no result is dropped or reordered.
Shift 24 to 31                         The layer's outputs are 0 (layer 3) or 0 after ReLU (layers
                                       1 and 2), as given by the arithmetic above.
Texel before any load or write         The result is computed from whatever the memories and
                                       registers hold; undefined after power-up.
=====================================  ==============================================================

Throughput
----------

Texels of one weight set, offered back to back, are accepted and returned
at one texel per 8 cycles in steady state with ``res_ready`` high. Texels
alternating between the two sets run at the same rate. These rates are
for ``LANES`` = 32; with 16 lanes a wave of twelve texels takes 152
cycles. A wave of up to 12 texels of one set runs
on the twelve tiles together; it holds the oldest waiting texel and skips
at most 12 texels of the other set.

Reset
-----

``rst_n`` is asynchronous. Its minimum low time is 4 cycles. It is
synchronized by three flip-flops and applied by a fourth, so the logic is
reset from the fourth rising edge after ``rst_n`` is first sampled low.

==================================  ===========================================================
Case                                Outcome
==================================  ===========================================================
Handshakes while reset takes        ``req_ready``, ``fill_ready`` and ``res_valid`` are low in
effect                              every cycle whose closing edge applies reset, and in every
                                    cycle while reset is applied. No transfer completes at the
                                    edge where reset takes effect.
Requests, fill beats and results    Accepted before that edge, they are discarded: queued and
in flight                           running texels, undelivered results and armed loads are
                                    lost. A request held at the port is not taken; it is taken
                                    after reset if still offered.
Memories, biases and shifts         Not cleared. A write or fill beat accepted at or after the
                                    edge that first samples ``rst_n`` low may be lost; earlier
                                    ones are kept. A weight row under read-modify-write at that
                                    edge may be corrupted. After a reset with no traffic in
                                    flight the contents are kept.
After reset                         ``req_ready`` rises in the cycle after the logic leaves
                                    reset, at the earliest the fifth cycle after ``rst_n`` is
                                    first sampled high. A request in the first cycle that
                                    ``req_ready`` is high is taken normally. ``fill_ready``
                                    stays low until a latent load is armed.
==================================  ===========================================================

Scan
----

In scan shift ``scan_en`` is 1 and ``clk`` runs at up to 100 MHz. Each of
the 16 chains runs from ``scan_in[k]`` to ``scan_out[k]``. The scan
flip-flops have an inverting output, so a chain of odd length returns its
pattern inverted. ``scan_en``
must be 0 in functional use.

The SRAM enable, write and address registers of the weight store and
the latent buffer are on the chains, so scan shift writes arbitrary rows
into every SRAM and changes the biases and shifts. Scan shift also
leaves every control register at the shifted pattern. After scan,
``rst_n`` must be held low for its minimum time, and the network and the
latents loaded again, before texels are sent.

Tile ports
----------

``ntd_tile`` has one parameter, ``LANES`` (16 or 32, default 32). A tile
passes each northbound bus through one register and drives it out at the
north edge, and takes the texel whose hop count is zero. The result bus
runs south through one register, into which the tile merges its own
result. Inputs ``*_in_*`` of the northbound buses are on the south edge,
their outputs on the north edge at the same x. ``res_in_*`` is on the
north edge and ``res_out_*`` on the south edge.

A single cycle of ``rst_in_n`` low resets the tile as fully as a longer
one.

========================  ====  =====  =============================================
Port                      Dir   Width  Use
========================  ====  =====  =============================================
``clk``                   in    1      clock
``rst_in_n``              in    1      reset from the south, active low, synchronous
``rst_out_n``             out   1      reset registered once, to the north
``row_in_valid``          in    1      a row is on the bus
``row_in_layer``          in    2      layer 1, 2 or 3
``row_in_first``          in    1      first input of the layer: load the bias
``row_in_last``           in    1      last input of the layer
``row_in_input``          in    5      index of the input that the row multiplies
``row_in_group``          in    1      output group, for ``LANES`` = 16 (else 0)
``row_in_weights``        in    256    32 signed INT8 weights
``row_in_shift``          in    5      right shift of the row's layer
``row_in_bias_valid``     in    1      a bias beat is on the bus
``row_in_bias_index``     in    3      the beat holds biases ``4*index`` to ``4*index+3``
``row_in_bias``           in    48     four signed 12-bit biases, output ``4*index+k`` in
                                       bits ``[12k+11:12k]``
``row_out_*``             out   324    the same fields, registered once
``tex_in_valid``          in    1      a texel vector is on the bus
``tex_in_hops``           in    2      tiles to pass before the addressed one
``tex_in_slot``           in    6      result slot, returned with the result
``tex_in_data``           in    192    24 INT8 inputs, input ``i`` in ``[8i+7:8i]``
``tex_out_*``             out   201    registered once; valid only if ``hops`` was not
                                       0, with ``hops`` decreased by one
``res_in_valid``          in    1      a result from the north
``res_in_slot``           in    6      its slot
``res_in_data``           in    64     its eight channels
``res_out_*``             out   71     the tile's own result, or else ``res_in_*``,
                                       registered once
``scan_en``               in    1      scan shift enable
``scan_in``               in    4      scan chain inputs
``scan_out``              out   4      scan chain outputs
========================  ====  =====  =============================================

Tile schedule
~~~~~~~~~~~~~

The strip drives the rows of one wave in a fixed schedule, the same at
every tile but later by one cycle for each tile further north. Offsets
below are cycles from the wave's first row at the tile's input register.

==========  =========================================================
Offset      Row
==========  =========================================================
0 to 23     layer 1, input 0 to 23, row 0 to 23 (``first`` at 0,
            ``last`` at 23)
24 to 27    no row
28 to 59    layer 2, input 0 to 31, row 24 to 55
60 to 63    no row
64 to 95    layer 3, input 0 to 31; the row of input ``i`` is
            ``56 + i/4``, and lane ``j`` takes byte ``8*(i%4)+j``
96          the next wave's first row
==========  =========================================================

With ``LANES`` = 16, every row of layers 1 and 2 is sent twice, with
``row_in_group`` 0 then 1, and lane ``j`` serves output ``16*group+j``;
layer 1 takes 48 cycles, layer 2 64, and the offsets move to match.

* A layer runs from its row with ``first`` to its row with ``last``. Any
  other row of the layer may be left out, and its cycle left empty. The
  tile then takes that input's weights as zero. The rows that are sent
  keep their offsets.
* A bias beat sets the bias register of the lanes that it names. The
  register is read at the first input of the lane's next layer. The strip
  sends a layer's biases only after the first row of the layer before it,
  and the next wave's layer 1 biases only during layer 3 (offset 72 or
  later).
* A tile's layer ``L`` output ``i`` is available as layer ``L+1`` input
  ``i`` for a row that reaches the tile at offset ``5+i`` after the last
  row of layer ``L``.
* A texel vector is taken into the tile's input registers when
  ``tex_in_valid`` is high and ``tex_in_hops`` is 0. The strip sends the
  next wave's vector after the current wave's layer 1 has passed the tile
  and before the next wave's first row. A tile that received a vector
  since its last layer-1 first row runs the next wave on it and returns
  one result with the vector's slot. A tile that received none returns no
  result.
* Results of one column's tiles reach the strip at least two cycles apart,
  so a tile never has its own result and one from the north in the same
  cycle.
