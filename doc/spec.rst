..
   ---------------------------------------------------------------------------
   spec.rst    Roraima-VPU block specification
   ---------------------------------------------------------------------------

=====================================
Roraima-VPU vector unit specification
=====================================

1 Design
========

Roraima-VPU is the normalization, rotary-embedding and softmax vector unit of
an LLM decode accelerator. One unit serves one LPDDR5X-8000 x16 channel, which
delivers 16 bytes per 1.0 ns cycle, so the unit takes and gives eight BF16
elements per cycle. It is hardened as one flat ASAP7 block, ``roraima_vpu``,
with eight lanes and nine single-port SRAM macros.

The unit is driven by 64-bit descriptors. Streamed operations move their
elements through the 128-bit data ports at one group of eight elements per
cycle. Scalar operations run in the background on the scalar unit.
SOFTMAX_FINAL reports on the 32-bit scalar port, and ROPE_ADVANCE gives no
record. The ports, descriptor fields, records and registers are given in the
interface specification (Roraima-VPU interface, sections 2 to 6).

1.1 Operations
--------------

The unit runs the following operations.

============== ======== =================================================================
Opcode         Kind     Function
============== ======== =================================================================
RMSNORM        streamed ``y = x * scale * gain`` over one row, 8 to 4,096 elements
LOAD_GAIN      streamed writes the gain vector from data in, 8 to 4,096 elements
ROPE           streamed rotates one query or key head, even length 2 to 128
SOFTMAX        streamed ``2^(s - M)`` over 1 to 4,096 scores of one split of one head
ROPE_ADVANCE   scalar   advances the recurrence of 64 frequencies and fills one table slot
SOFTMAX_FINAL  scalar   combines 1 to 16 splits of one head into shifts and a reciprocal
============== ======== =================================================================

A descriptor whose opcode, length or fields are outside these ranges is a bad
descriptor. It is taken from the queue with no data beats, adds one to the bad
descriptor count, sets the BAD_DESC flag and produces no output.

1.2 Lanes and units
-------------------

The datapath is built from the units below. Lane ``i`` handles element ``i`` of
each group.

=================== ================================================================
Unit                Function
=================== ================================================================
vpu_in_stage        registered-ready skid buffer on data in, beat routing
vpu_desc_queue      four-entry descriptor queue and decoder
vpu_sequencer       dispatch, row queue, ring pointers, memory arbitration
vpu_lane (x8)       squarer, two BF16 multipliers, BF16 adder, base-2 exponential
vpu_reduce_tree     group maximum of eight keys, alignment and sum
vpu_accumulator     running maximum loop and 32-bit sum loop
vpu_softmax_state   statistics interlock and write-back
vpu_scalar_unit     one pipelined 33 x 33 multiplier for rsqrt, reciprocal, recurrence
vpu_out_stage       data out selection and skid buffer
vpu_scalar_out      scalar out ordering and skid buffer
vpu_ahb_slave       AHB-Lite slave, fabric domain
vpu_cdc_bridge      four-phase request and acknowledge crossing
vpu_csr             control and status registers, AHB-Lite access to the memories
=================== ================================================================

2 Number formats
================

2.1 BF16
--------

BF16 has a sign bit, an 8-bit biased exponent ``e`` and 7 fraction bits. The
unit reads and writes BF16 with the following rules.

- An exponent field of 0 is a zero, whatever the fraction. Subnormals are not
  supported, and a zero keeps its sign only where stated.
- An exponent field of 255 is read as an ordinary exponent, with the value
  ``1.f * 2^128``. The unit never writes it.
- The significand of a nonzero value is ``m = 128 + f`` (8 bits), and the value
  is ``(-1)^s * m * 2^(e - 134)``.
- Every BF16 result is rounded to nearest, ties to even (RNE), from the exact
  result of its operation. A rounding carry raises the exponent by one.
- After rounding, a result exponent of 255 or more saturates to the largest
  finite magnitude (``0x7F7F`` with the result's sign), and an exponent of 0 or
  less flushes to zero with the result's sign.

The two BF16 operations of the lanes are defined as follows.

- ``mul(a, b)``: if either input is zero the result is a zero whose sign is the
  exclusive OR of the signs. Otherwise the exact product is rounded.
- ``add(a, b)``: if ``a`` is zero the result is ``b`` unchanged, and if ``b``
  is zero it is ``a``. Otherwise the exact sum is rounded, and an exact sum of
  zero gives ``+0``.
- ``neg(a)`` inverts the sign bit.

2.2 Scores and the base-2 exponential
-------------------------------------

Scores arrive as BF16 in log2 units. A score ``s`` is first converted to the
signed fixed-point value ``S`` with 16 fraction bits (32 bits, Q15.16):

- a zero score gives ``S = 0``;
- otherwise ``S = floor(s * 2^16)``, rounding toward minus infinity;
- a score with ``|s| >= 32768`` saturates ``S`` to ``2^31 - 1`` or ``-2^31``.

The integer part of the score is ``I = S >> 16`` (arithmetic shift), a signed
16-bit value. The running maximum ``M`` of a split is a signed 16-bit integer.
For group ``k`` of a split, ``g_k`` is the largest ``I`` over its valid
elements, and ``M_k = g_k`` for the first group of a new split, else
``M_k = max(M_(k-1), g_k)``. A group with no valid element cannot occur, since
only the last group of a descriptor is masked.

Each valid element is then packed against ``M_k``:

1. ``t = S - M_k * 2^16``, formed exactly (33 bits, at most ``2^16 - 1``),
   ``n = t >> 16`` (at most 0) and ``f = t & 0xFFFF``.
2. ``i = f >> 11`` and ``w = f & 0x7FF``.
   ``p = T[i] + (((T[i+1] - T[i]) * w) >> 11)``, with the table
   ``T[j] = round(2^15 * 2^(j/32))`` for ``j = 0 .. 32`` (``T[0] = 32768``,
   ``T[32] = 65536``; ``round`` is to nearest with ties away from zero).
3. The 16-bit value ``p`` (``32768 <= p <= 65536``) is rounded RNE to an
   8-bit significand ``m = RNE(p / 2^8)``. If ``m`` reaches 256 it becomes 128
   and ``n`` rises by one.
4. The biased exponent is ``e = 127 + n``. If ``e <= 0`` the output is
   ``0x0000``, else it is ``{0, e, m[6:0]}``.

The output ``v`` is therefore at most 2.0, and masked elements give ``0x0000``.

2.3 Fixed-point sums
--------------------

Both streamed reductions use one 32-bit unsigned accumulator ``A`` under a
signed 16-bit running maximum ``Ms``. Each group delivers a group sum ``G``
(24 bits, unsigned) with its own maximum ``g``. Shifts are logical right shifts
that truncate, and a shift of 32 or more gives zero.

- The first group of a row or of a new split sets ``A = G`` and ``Ms = g``.
- If ``g > Ms``: ``A = (A >> (g - Ms)) + G`` and ``Ms = g``.
- Otherwise: ``A = A + (G >> (Ms - g))``.
- A sum of ``2^32`` or more saturates ``A`` to ``2^32 - 1`` and sets the
  DENOM_SAT flag.

For RMSNORM the key of a nonzero element ``x`` is ``d = 2e`` (2 to 510) and its
square significand is ``q = m * m`` (16 bits). A zero element has the key
``-32768`` and contributes nothing. The group maximum ``g`` is the largest key
of the group. Each nonzero element contributes ``(q << 4) >> (g - d)``, with
shifts of 20 or more giving zero, and ``G`` is the sum of the eight
contributions. The value of the row's sum of squares is
``A * 2^(Ms - 272)``. With 4,096 elements, each contribution is below
``2^20``, so ``A`` cannot overflow.

For SOFTMAX each valid output ``v`` contributes ``floor(v * 2^16)`` (at most
``2^17``), and ``G`` is the sum over the group with ``g = M_k``. Since
``M_k >= Ms``, only the accumulator is shifted, and ``A`` is the softmax
denominator in units of ``2^-16`` under the maximum ``Ms``. Each term is at
most 2.0, so an entry holds at least 32,767 scores without saturation, which
covers eight splits of 4,096 scores. A host that sends more scores to one entry
must read the DENOM_SAT flag.

2.4 Scalar arithmetic
---------------------

The scalar unit works on unsigned 32-bit significands with integer exponents
and on Q1.30 and Q1.31 fixed point. Each product is formed exactly in 66 bits
and then shifted right, truncating. ``clz`` counts leading zeros.

**Inverse square root (RMSNORM).** Inputs are the row's ``A`` and ``Ms``, the
descriptor's inverse length ``L`` (``round(2^32 / n)`` from the host) and the
EPSILON register ``eps`` (BF16, sign ignored).

1. Mean. If ``A = 0`` or ``L = 0`` the mean is zero. Otherwise
   ``P = A * L`` (64 bits), ``z = clz64(P)``, mantissa ``(P << z) >> 32`` and
   exponent ``Ms - 272 - z``.
2. Epsilon. A zero ``eps`` is zero, else mantissa ``m << 24`` and exponent
   ``e - 158``.
3. Sum ``v``. If one operand is zero ``v`` is the other. Otherwise the operand
   with the smaller exponent is shifted right by the difference (32 or more
   gives zero), the mantissas are added, and a carry out shifts the sum right
   by one and raises the exponent by one. A value is ``mantissa * 2^exponent``.
4. If ``v`` is zero the scale is ``0x7F7F``.
5. Range reduction. With mantissa ``V`` and exponent ``x``, let ``E = x + 31``.
   If ``E`` is even, ``U = V >> 1``, else ``U = V``; ``k = floor(E / 2)``.
   ``U`` is Q2.30 in [1, 4).
6. Seed. ``y = SEED[U >> 26] << 16`` (Q1.31), with
   ``SEED[j] = round(2^15 / sqrt((j + 0.5) / 16))`` for ``j = 16 .. 63``.
7. Two Newton steps, each:
   ``a = (y * y) >> 31``, ``b = (U * a) >> 31``,
   ``c = 3 * 2^30 - b`` (0 if negative), ``y = (y * c) >> 31``.
8. Result. ``z = clz32(y)``, ``r = RNE((y << z) / 2^24)``; if ``r = 256``,
   ``r = 128`` and ``z = z - 1``. The biased exponent is ``127 - z - k``,
   saturated or flushed as in section 2.1, and the scale is
   ``{0, exponent, r[6:0]}``.

The chain takes seven multiplier issues and 34 cycles. Over every ``U`` in
[1, 4) the value ``b`` stays below ``3 * 2^30``, so the clamp of step 7 is
never taken, and every product fits in 64 bits.

**Reciprocal (SOFTMAX_FINAL).** Inputs are ``Ms_j`` and ``A_j`` of entries
``base`` to ``base + count - 1``.

1. ``Mg = max(Ms_j)``, ``h_j = Mg - Ms_j``.
2. ``T = sum(A_j >> h_j)`` in 36 bits (a shift of 36 or more gives zero).
3. If ``T = 0`` the reciprocal is ``0x7F7F``. Otherwise let ``q`` be the index
   of the highest set bit of ``T``. ``X = T >> (q - 31)`` if ``q >= 31``, else
   ``X = T << (31 - q)`` (Q1.31 in [1, 2)).
4. Seed ``r = RSEED[X >> 26] << 16``, with
   ``RSEED[j] = round(2^15 / ((j + 0.5) / 32))`` for ``j = 32 .. 63``.
5. Two Newton steps, each: ``e = (X * r) >> 31``, ``f = 2^32 - e``,
   ``r = (r * f) >> 31``.
6. Result as step 8 above, with the biased exponent ``127 + 16 - q - z``.

The reciprocal is that of the combined denominator ``T * 2^-16`` under ``Mg``.
It takes four multiplier issues.

**Recurrence (ROPE_ADVANCE).** For each frequency ``j`` (0 to 63) the state
``(c, s)`` and the step ``(dc, ds)`` are signed Q1.30. The new state is

- ``c' = (c * dc - s * ds) >> 30`` and ``s' = (s * dc + c * ds) >> 30``,

with the sums exact, an arithmetic (floor) shift, and the result kept to 32
bits in two's complement. Four multiplier issues serve each frequency, 256 in
all. Each new value is converted to BF16 for the table: zero gives ``0x0000``,
otherwise the magnitude is rounded RNE to 8 significant bits, and the sign is
kept.

3 Operation detail
==================

3.1 RMSNORM
-----------

Pass 1 takes the row's ``n / 8`` beats from data in, squares each element, and
reduces the row into ``A`` and ``Ms`` (section 2.3), while each beat is written
to the row store. The scalar unit then forms the row's BF16 scale (section 2.4).
Pass 2 reads the row back beat by beat, with gain word ``b`` for beat ``b``,
and writes ``y_i = mul(mul(x_i, scale), gain_i)`` to data out.

The first output beat of a row leaves about 51 cycles after its last input
beat. The row queue holds up to sixteen rows between their last input beat and
the end of their pass 2, and four of them can wait for their scale at once.
The scalar unit interleaves the chains of those four rows on its pipelined
multiplier, at seven issues a row, so the scale latency holds back no row of
128 elements or more. A row that directly follows another can still lose one
input cycle, when one of its writes meets a pass 2 read of an earlier row in
the same row store macro (section 5). While data out takes every beat, a row
of ``n >= 128`` elements therefore takes its ``n / 8`` beats in at most
``n / 8 + 1`` cycles. Rows of fewer than 128 elements run at about ``8n / 68``
elements per cycle, because four chains of about 34 cycles each are then in
flight and the single multiplier sets the rate.

3.2 LOAD_GAIN
-------------

LOAD_GAIN writes beat ``b`` to gain word ``b``. It starts only after every
earlier RMSNORM has read its last gain word, and every RMSNORM after it reads
the new gains.

3.3 ROPE
--------

A ROPE head of ``n`` elements takes ``ceil(n / 8)`` beats and gives as many.
Pair ``p`` holds elements ``2p`` and ``2p + 1`` and uses frequency ``p`` of the
descriptor's table slot, whose BF16 cosine ``c`` and sine ``s`` are in table
word ``16 * slot + p / 4``. The outputs are

- ``y_2p = add(mul(x_2p, c), neg(mul(x_2p+1, s)))``,
- ``y_2p+1 = add(mul(x_2p, s), mul(x_2p+1, c))``.

Elements past the length in the last beat give ``0x0000``.

The slot in use is copied into sixteen 128-bit slot registers as heads read
the table, and later heads on the same slot read the registers. The registers
hold only the words that a head has read, and other words come from the table.
The copy is dropped when a ROPE_ADVANCE on the slot starts or an AHB-Lite write
reaches a word of the slot. A head whose words are all held in the slot
registers takes a beat in every cycle, whatever AHB-Lite does. The table port is then free for ROPE_ADVANCE, so heads keep eight
elements per cycle across slot changes when the host issues each slot's
advance one batch of heads ahead.

3.4 SOFTMAX
-----------

A SOFTMAX descriptor carries ``n`` scores of one split of one head and a
statistics entry (0 to 255). With NEW_SPLIT set, the first group sets the
running maximum and the sum. Otherwise the entry's maximum and sum are read from
the statistics store and the first group continues them. Each beat gives one
beat of ``v`` values on data out (section 2.2). When group ``k`` raises the
running maximum above the one that the previous group left (or, for the first
group of a continued split, above the stored one), a RESCALE record with ``k``
and the rise goes to scalar out, and data beat ``k`` is not offered on data out
until that record has been accepted. After the last group an END record gives
the group count and the final maximum, and the entry's ``Ms`` and ``A`` are
written back. The write-back can follow the END record, and a read of the
entry returns the new values once STATUS.BUSY is 0.

3.5 ROPE_ADVANCE
----------------

ROPE_ADVANCE reads the state and step of each of the 64 frequencies from the
recurrence store, writes the new state back and writes the BF16 cosine and sine
of the new state to the descriptor's table slot, one table word for each four
frequencies. It takes 256 multiplier issues and 332 cycles with the
multiplier otherwise idle, and about 2,500 cycles under a full load of
inverse square roots (scalar unit bench). It has the lowest priority on the multiplier, and
writes the table only in cycles in which no ROPE reads it.

3.6 SOFTMAX_FINAL
-----------------

SOFTMAX_FINAL reads ``count`` entries from ``base``, computes the global maximum,
the aligned sum and its reciprocal (section 2.4), and writes one SHIFT record
for each split (``h_j``, in entry order) and then one RECIP record to scalar
out. It takes about ``2 * count + 30`` cycles with the multiplier otherwise
idle (63 cycles for 16 entries in the scalar unit bench).

4 Ordering
==========

Descriptors are taken in order from a four-entry queue. The rules below decide
when each starts, and they are the only places where the order of work differs
from the descriptor order.

- Data out beats are in descriptor order, and so are scalar out records.
- Up to three streamed descriptors of one kind are admitted at a time, the
  one that takes beats and two after it, so a run of one kind has no bubble.
  A SOFTMAX that continues a split after another SOFTMAX costs one idle
  cycle, in which its statistics are loaded into the accumulator.
- A descriptor whose kind differs from the streamed descriptor before it
  starts only when the lanes, the tree and the accumulator are empty.
- LOAD_GAIN, ROPE and SOFTMAX start only after every earlier RMSNORM has
  finished pass 2.
- A ROPE on a slot waits until every earlier ROPE_ADVANCE on that slot has
  written its last table word. A ROPE_ADVANCE on a slot waits until every
  earlier ROPE on that slot has read its last table word. Only one
  ROPE_ADVANCE runs at a time, and a second one waits at the head of the
  queue.
- A SOFTMAX on an entry waits until every earlier SOFTMAX on that entry has
  written its statistics back (about ten cycles after its last beat).
- SOFTMAX_FINAL starts only after every earlier SOFTMAX has written its
  statistics back. Later SOFTMAX descriptors wait until it has written its
  RECIP record, so it uses exactly the splits queued before it.
- A bad descriptor is removed at the head of the queue in one cycle.

5 Memories
==========

Nine single-port macros are used, each behind a wrapper that registers its read
data in a flop bank beside the macro. Read data is therefore available two
cycles after the access.

================== ================= ============ =================================================
Instance           Macro             Size (um)    Contents
================== ================= ============ =================================================
u_rowbuf0 .. 3     fakeram_256x128   16.72 x 84   row store: ring of 1,024 words, word ``w`` in
                                                  macro ``w mod 4`` at address ``w / 4``
u_gain0, u_gain1   fakeram_256x128   16.72 x 84   gain word ``b`` in macro ``b mod 2`` at ``b / 2``
u_rope_table       fakeram_256x128   16.72 x 84   slot ``t``, word ``u``: address ``16t + u``
u_rope_state       fakeram7_128x64   16.72 x 21.6 frequency ``j``: state at ``2j``, step at ``2j + 1``
u_softmax_stats    fakeram_256x64    16.72 x 42   one word per statistics entry
================== ================= ============ =================================================

The access rules are as follows.

- Row store. Pass 1 writes ring word ``w`` only after pass 2 has read the word
  that it replaces, so ``in_ready`` falls when the ring is full, whatever data
  out does. When the writer and the reader address one macro in the same
  cycle, the read goes first and the write waits in a one-word register, and
  ``in_ready`` falls for a cycle if that register is still full.
- Gain store. LOAD_GAIN follows section 3.2. From the acceptance of an
  RMSNORM or LOAD_GAIN descriptor until the RMSNORM's pass 2 has read its last
  gain word, or the LOAD_GAIN has written its last word, an AHB-Lite write to
  the gain store is refused. It ends with an ERROR response, has no effect,
  sets the GAIN_REFUSED flag and never waits. Gain writes are taken again
  while the last beats of the RMSNORM may still wait on data out.
- Cos/sin table and recurrence store. As section 4.
- Statistics store. As section 4.
- AHB-Lite access. An access to a memory takes its port ahead of the
  operations, which wait one cycle. A 32-bit write into a wider word is a read,
  merge and write, and the arbiter holds the macro from the read to the write.
  The statistics store is the exception, because a SOFTMAX finish cannot wait.
  An access to it waits while a SOFTMAX write-back is requested or a SOFTMAX
  finishes within the next four cycles, and no SOFTMAX is admitted while it
  waits. The wait is at most 26 cycles, whatever the pauses of data in. A
  SOFTMAX whose last beat is taken in cycle ``t`` holds the access in cycles
  ``t + 6`` to ``t + 9``, while its finish is due, and in the cycle of its
  write-back, which is ``t + 10`` or later. Write-backs go one per cycle in
  finish order, and the one statistics read that a continued split can have
  outstanding may go between them. When the access asks in cycle ``h``, at
  most three admitted SOFTMAX still have beats to take, and at most 13 hold a
  statistics entry of the interlock (from admission to write-back). The
  ``n`` others, whose last beat came before ``h``, hold the access for
  ``max(10, n)`` cycles at most, plus one for the read. Each of the ``k``
  later ones (``k`` at most 3) adds at most five cycles, the five in which it
  holds the access, since a cycle in which nothing holds it ends the wait.
  With ``n + k`` at most 13, the wait is at most ``max(10, 13 - k) + 1 + 5k``
  cycles, which is largest at ``k = 3``: 11 + 15 = 26. The bound is read
  from the RTL, and no testbench here checks it.
  The outcome of an access to a word that an operation also uses is given in
  the Roraima-VPU interface, section 6.

6 Clocks, resets and scan
=========================

6.1 Clocks
----------

``core_clk`` (1.0 GHz) clocks everything except the AHB-Lite front end.
``fabric_clk`` (400 MHz, asynchronous to ``core_clk``) clocks ``vpu_ahb_slave``
and the fabric half of ``vpu_cdc_bridge``. The only crossings are the bridge's
request and acknowledge (two-flop synchronizers), the address, write data,
read data and response that they qualify, and each domain's reset status.

The block is timed for ``core_clk`` up to 1.0 GHz and ``fabric_clk`` up to
400 MHz. The two clocks need no phase relation, but ``fabric_clk`` must run at
3/8 of ``core_clk`` or more (375 MHz against 1.0 GHz), because each level of
the core status lasts eight core cycles (section 6.3) and must outlast three
fabric cycles for the fabric half to see it. The bridge's cycle counts in this
specification and in the interface hold at 1.0 GHz and 400 MHz.

Each lane has its own clock gate (``ICGx1``), enabled while the lane has work
in any of its stages, with its test enable driven by ``scan_en``. Each of the
sixteen slot registers has a clock gate of its own as well, enabled when its
word is loaded.

6.2 Resets
----------

Flip-flops use synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Datapath registers are not reset, and every output is
qualified by a reset control bit.

- ``core_rst_n`` is asynchronous. It is synchronized into the core domain by
  two flip-flops, so the core enters and leaves reset two ``core_clk`` edges
  after the pin changes.
- ``ahb_hresetn`` is the AHB-Lite HRESETn, synchronous to ``fabric_clk``. The
  slave is out of reset in the first cycle in which HRESETn is high, so it
  accepts a transfer in that cycle.
- Each reset must be held low for at least three ``fabric_clk`` cycles
  (7.5 ns).
- At power-up both resets must be held low together for at least 64
  ``fabric_clk`` cycles (160 ns). The bridge then leaves any power-up state,
  and the first transfer after HRESETn rises completes normally.

What a reset of one domain alone does is given below.

- Core domain in reset: ``in_ready``, ``desc_ready``, ``out_valid`` and
  ``scal_valid`` are low from the third ``core_clk`` edge after ``core_rst_n``
  falls, where the synchronized reset acts. Every queued descriptor, beat and
  record is lost, and so is a descriptor or data in beat taken at that edge.
  AHB-Lite transfers complete with an ERROR response and no effect.
  Registers and memories keep no guaranteed value apart from the reset values
  of the registers.
- Fabric domain in reset: the slave drives ``ahb_hreadyout`` high and
  ``ahb_hresp`` low. The core domain keeps running its operations.
- Either domain in reset: both halves of the bridge are held in reset. Each
  half leaves reset only once it samples the far handshake line low, and the
  fabric half never raises a request while the synchronized acknowledge is
  high. A core-side access that is under way when the fabric domain is reset
  finishes in the core domain, and its response is dropped.
- A transfer cut by a reset ends with ERROR where the slave is still out of
  reset. A write cut this way may already have been performed.
- An access in the first few fabric cycles after the core domain leaves reset
  may still end with ERROR and no effect, because the fabric half sees the
  core's reset status through a synchronizer. Accesses from 8 fabric cycles
  after the core reset ends complete normally.

6.3 Bridge handshake
--------------------

The bridge carries one access at a time with a four-phase handshake. The
fabric half raises ``request`` only while the synchronized ``acknowledge`` and
the core's reset status are low. Address, write flag and write data are held
in the fabric half until the acknowledge returns, and the core half loads them
when the synchronized request rises. The core half drives ``acknowledge``
together with the read data and the response bit, which change only as the
acknowledge rises.

Each half reports its own reset on a status line (``fabric_status``,
``core_status``) that crosses through a two-flop synchronizer. A reset episode
runs as follows.

- The half whose domain is reset raises its line, keeps it high until it has
  seen the far line high and its own reset has ended, then waits for the far
  line to fall.
- The other half answers by raising its own line, and keeps it high until the
  far line falls. The fabric half answers only a core line that comes with
  the acknowledge (see below), so it never answers an answer.
- A reset that arrives while a half waits for the far line to fall starts a new
  episode after that, or once the far line has stayed high for 32 of the
  half's cycles (see below).
- A half leaves its episode only when the far handshake line is low.
- Every level of ``core_status`` lasts at least 8 core cycles, so the fabric
  half sees every change (section 6.1).
- The core half holds ``acknowledge`` high while its own domain is in reset,
  and low while it answers a fabric reset. The fabric half takes the core as
  in reset only when its status and the acknowledge are both high for two
  fabric cycles, and then ends every transfer with ERROR at once.
- A fabric reset during a core-side access lets the access finish, and the
  core half leaves its episode only once the register block is idle.

Each status line is set from its half's phase in every cycle, so a power-up
state in which the two disagree lasts one cycle. Power-up can still leave a
half in its own episode, waiting for the far line to rise, while the far half
waits for that line to fall. A half in its own episode that has not seen the
far line high, and sees it low for 32 of its own cycles, therefore takes the
episode as answered, whether or not its own reset is still asserted. A far
half that can answer does so within four fabric cycles.

Power-up can also leave a half under its own reset waiting for the far line
to fall, while the far half, held in its reset, keeps that line high. The
fabric half also waits there for the acknowledge, which a core half in reset
holds high. A half that waits so under its own reset and sees the far line
(fabric half: the far line or the acknowledge) high for 32 of its own cycles
starts its own episode and takes the far line as seen. Both counts end well
within the joint power-up reset of section 6.2, so the bridge leaves every
power-up state whatever the order in which the resets are then released.

A fabric clock that stops or starts during an episode can still leave both
halves answering each other, so a core half that answers and sees the fabric
line high for 32 core cycles takes the episode as its own and leaves it.
A count starts an episode only while the half's own reset is asserted, so
only a domain reset starts one.

6.4 Scan
--------

Every flip-flop is a scan flop (``SDFHx1``), swapped in and stitched after
placement. There are 16 chains between ``scan_in[i]`` and ``scan_out[i]``:
chains 0 to 14 in the core domain and chain 15 in the fabric domain, so no chain
crosses clocks. ``SDFHx1`` has only an inverted output, so the chains invert.
In shift mode ``scan_en`` is high and both clocks run at 100 MHz.

The chains are stitched by location after global placement, and each is
reordered after the clock tree so that it takes its flops one clock leaf
after another. A link between two flops of one leaf sees no clock skew and
needs no hold buffer.

7 Pipeline
==========

Every path is registered for 1.0 ns at SS, 0.63 V, 100 C with 5% OCV and 30 ps
setup uncertainty. With LVT scan flops (about 70 ps clock-to-output and 25 ps
setup) and no shared clock path, a stage has about 790 ps of logic.

============================ ====== ==============================================
Path                         Stages Notes
============================ ====== ==============================================
data in skid buffer          1      registered ready
score conversion             1      ``S`` and ``I`` per lane
tree maximum                 1      eight keys
running maximum loop         1      ``M <= max(M, g)``, one cycle, no multicycle
base-2 exponential           3      table, interpolation, pack
squarer                      1
tree align and add           2
sum loop                     1      shift by saturated difference and add
BF16 multiplier              2
BF16 adder                   3      align, add, normalize and round
SRAM read                    2      macro, then the flop bank beside it
scale and gain registers     1      per lane, so no net fans out to all lanes
============================ ====== ==============================================

The accumulator has two one-cycle loops and no multicycle path. The maximum
loop is ``M <= max(M, g)``. The sum loop keeps its own delayed copy ``Ms``,
computes ``g - Ms`` and ``Ms - g`` in parallel, shifts ``A`` and ``G`` each by
its saturated difference, selects by sign and adds.

8 Floorplan
===========

8.1 Size
--------

The block is planned at about 96,000 standard cells after synthesis and
99,000 after scan, repair and the clock tree, with eight lanes. The first
estimate of about 50,000 cells was made before trial synthesis. The lanes
take most of the cells, and the design allows 4 to 8 of them, but every lane
carries two bytes per cycle, so four lanes would halve the rate to four
elements per cycle. Eight lanes are therefore kept, under the sign-off
ceiling of 100,000 cells.

.. unit table begin

The following table gives the standard cells, flip-flops and cell area of each
unit instance for the RTL of commit c39f44f. It is written by ``make units``
from a synthesis that keeps the top's unit instances and flattens everything
below them, with the Liberty and the mapping of the flat synthesis. No
optimization crosses the kept boundaries, and ABC maps each unit with the
synthesis driver and load at its ports, so the total differs from the 97,544
cells of the flat synthesis of the same RTL by +6,798 cells. The SRAM macros
are left out of the counts and areas.

====================== ================= ===== ======= ====== ========== ======
Instance               Module            Count Cells   Flops  Area (um2) Share
====================== ================= ===== ======= ====== ========== ======
u_lane[0:7]            vpu_lane          8     39,066  3,784  4,704      37.4%
u_scalar_unit          vpu_scalar_unit   1     17,864  2,152  2,226      17.1%
u_sequencer            vpu_sequencer     1     10,369  1,441  1,182      9.9%
u_out_stage            vpu_out_stage     1     7,003   1,312  865        6.7%
u_rope_slot            vpu_rope_slot     1     5,683   2,068  950        5.4%
u_softmax_state        vpu_softmax_state 1     5,040   883    621        4.8%
u_reduce_tree          vpu_reduce_tree   1     4,637   199    518        4.4%
u_scalar_out           vpu_scalar_out    1     3,028   558    383        2.9%
u_host                 vpu_host          1     2,320   388    284        2.2%
u_accumulator          vpu_accumulator   1     1,929   115    223        1.8%
u_desc_queue           vpu_desc_queue    1     1,657   288    200        1.6%
u_in_stage             vpu_in_stage      1     1,336   270    176        1.3%
u_gain0                vpu_sram_256x128  1     544     129    71         0.5%
u_gain1                vpu_sram_256x128  1     544     129    71         0.5%
u_rope_table           vpu_sram_256x128  1     544     129    71         0.5%
u_rowbuf0              vpu_sram_256x128  1     544     129    71         0.5%
u_rowbuf1              vpu_sram_256x128  1     544     129    71         0.5%
u_rowbuf2              vpu_sram_256x128  1     544     129    71         0.5%
u_rowbuf3              vpu_sram_256x128  1     544     129    71         0.5%
u_rope_state           vpu_sram_128x64   1     273     65     36         0.3%
u_softmax_stats        vpu_sram_256x64   1     273     65     36         0.3%
(top level)            roraima_vpu       1     44      0      3          0.0%
u_lane_clock_gate[0:7] vpu_clock_gate    8     8       0      2          0.0%
u_core_reset_sync      vpu_sync          1     4       2      1          0.0%
Total                                          104,342 14,493 12,906     100.0%
====================== ================= ===== ======= ====== ========== ======

.. unit table end

8.2 Outline and placement
-------------------------

The block is sized from the routed area of the frozen design at 53%
utilization and an aspect ratio of 1.4:1. In the routed block of the
previous netlist, scan, repair, hold buffers, port buffers and the clock
tree grew the synthesized cell area by 21.3% (13,837.0 um2 after the ECO
over 11,406.6 um2 synthesized). The synthesized cells now take 11,336.4 um2,
which grows to 13,751 um2. With 245 um2 of taps and 10,895 um2 of macros
this gives 24,891 um2 and a core of 46,964 um2 at 0.53. The core is
256.4 x 183.3 um, snapped to the site and row grid, and a margin of 2.16 um
on each side gives a die of 260.8 x 187.5 um (48,891 um2).

- The nine macros stand in one row along the north edge, R0, pins to the west,
  each with a channel of about 7 um on its west side. West to east: the four
  row store macros, the two gain macros, the cos/sin table, then the statistics
  store stacked over the recurrence store.
- The logic band below follows the data flow from west to east: data in on
  the west edge, data out and scalar out on the east, descriptors and AHB-Lite
  on the south.
- Signals route on M2 to M7. One third of the M7 tracks is left to the top
  level in vertical bands at an even pitch. M8 and M9 carry power, and the M9
  straps are the block's power pins.
