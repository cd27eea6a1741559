Staysail-CHAN specification
===========================

Staysail-CHAN is one channelizer block of a satellite gateway receiver. It takes one
complex sample stream of 531.25 Msample/s on its west edge, splits it into up to
eight carriers with an overlap-save filter bank of 1,024 points and 50% overlap,
corrects each carrier's symbol timing, and hands two complex samples per
clk_div4 cycle to the carrier equalizers on its east edge. It is one flat level,
top module ``chan``, in ASAP7 at 1.0625 GHz, with 18 SRAM macros.

The register map, the port behaviour and the reset behaviour are in the interface
specification (doc/interface.rst). This document defines what the block computes,
bit for bit, and how it is built.

Data flow
---------

One block is 512 new samples. It takes 1,024 clk_core cycles, and every stage
below runs at exactly that rate when the carriers fill all 1,024 slots, so no
stage stalls.

.. list-table::
   :header-rows: 1

   * - Stage
     - Module
     - Clock
     - Rate
   * - Input stage, overlap buffer write
     - ``chan_input``
     - clk_div2
     - 1 sample per cycle
   * - Overlap buffer read
     - ``chan_input``
     - clk_core
     - 1 sample per cycle, 1,024 per block
   * - Forward FFT, 1,024 points, radix-2² SDF
     - ``chan_fft``
     - clk_core
     - 1 bin per cycle
   * - Spectrum ping-pong, bit-reversed to natural order
     - ``chan_spectrum``
     - clk_core
     - 1 bin per cycle
   * - Slot weighting, phase ramp, CORDIC rotator
     - ``chan_weight``, ``chan_phase_ramp``, ``chan_cordic``
     - clk_core
     - 1 slot per cycle
   * - Subband IFFT, 16 to ``IFFT_MAX_POINTS`` points
     - ``chan_ifft``
     - clk_core
     - 1 bin per cycle
   * - Output reorder, keeps half of each output block
     - ``chan_reorder``
     - clk_core write, clk_div4 read
     - 2 samples per clk_div4 cycle
   * - Gardner detector and loop filter, 8 carriers
     - ``chan_timing``
     - clk_div4
     - 1 beat per cycle
   * - Output packer
     - ``chan_packer``
     - clk_div4
     - 1 beat per cycle
   * - Register port
     - ``chan_regs``
     - clk_cfg and clk_core
     - one access per handshake
   * - Divider, clock muxes, reset synchronizers
     - ``chan_clocks``
     - clk_core
     -

The weighting pass of block b starts 2,078 clk_core cycles after the clk_div2
edge that registers the block's last west sample (sample 512b + 1,023),
whatever gaps came before it: 8 cycles until its first sample enters the FFT,
1,023 more for the rest, 1,045 through the FFT and 2 to the spectrum's last
word. ``PASS_COUNT`` counts the pass two cycles later.

Number formats
--------------

Every complex sample is 16-bit two's complement I and Q. Where a sample is
packed into a word, I takes the low 16 bits and Q the high 16 bits
(``{q, i}``). Shifts written ``>>>`` are arithmetic and round toward minus
infinity. ``sat16(v)`` clamps v to [−32,768, 32,767]. ``wrapN(v)`` keeps the low
N bits of v as a signed number.

Blocks and half-blocks
----------------------

The west samples are counted from the end of the datapath reset. Samples 512h to
512h+511 form half-block h. Block b is the 1,024 samples of half-blocks b and b+1,
in arrival order, so the first block after reset is block 0 and needs 1,024
samples. Block b's parity is b mod 2.

A sample that arrives with ``west_block`` high must be the first sample of a
half-block. If it is not, or if the first sample of a half-block arrives with
``west_block`` low, the sticky status bit ``ALIGN_ERROR`` is set. The sample
is used all the same, and the count is never changed by ``west_block``; only a
datapath reset realigns it.

Forward FFT
-----------

Block b's samples x[0..1023] are transformed by a 1,024-point decimation-in-
frequency FFT built from five radix-2² stage pairs. A pair works on frames of L
points (L = 1,024, 256, 64, 16, 4 for pairs 1 to 5) and each frame is handled
alone:

1. First stage (butterfly I). For p in 0 to L/2−1, with a = y[p] and
   b = y[p+L/2]: y[p] = (a+b) >>> 1 and y[p+L/2] = (a−b) >>> 1, per component,
   computed with 17 bits.
2. Second stage (butterfly II). In each half h of the frame (h = 0, 1), for p in
   0 to L/4−1, with a = y[hL/2+p] and b = y[hL/2+p+L/4]: in half 1, b is first
   multiplied by −j, that is (b_i, b_q) becomes (b_q, −b_i), computed with 17 bits.
   Then y[hL/2+p] = (a+b) >>> 1 and y[hL/2+p+L/4] = (a−b) >>> 1.
3. Twiddle (pairs 1 to 4 only). The frame's quarter t (t = 0..3) at offset p is
   multiplied by W⁻(L, p·r(t)), where r(0)=0, r(1)=2, r(2)=1, r(3)=3, with the
   product rule below.

The next pair then works on frames of L/4, which are the quarters of this pair's
frames. After pair 5 the output position j holds bin k = bitrev10(j), so the FFT
delivers bins in bit-reversed order, one per clk_core cycle. Each stage divides
by two, so a full-scale tone of amplitude A leaves a bin of magnitude about A.

Twiddles are 16-bit with 1.0 as 16,384::

   W⁻(L, e) = ( round(16384·cos(2πe/L)), −round(16384·sin(2πe/L)) )
   W⁺(L, e) = ( round(16384·cos(2πe/L)),  round(16384·sin(2πe/L)) )

where round() rounds half away from zero (no argument in use lies on a half). The
product of a sample x and a twiddle w is::

   re = sat16((x_i·w_i − x_q·w_q + 8192) >>> 14)
   im = sat16((x_i·w_q + x_q·w_i + 8192) >>> 14)

with w = (w_i, w_q) as the cos and sin parts above. The RTL's tables are
generated by scripts/gen_twiddles.py into rtl/chan_twiddle_rom.sv, which holds one
octant and builds the rest by symmetry.

Spectrum banks
--------------

Bin k of block b is written to bank (b mod 2), word k mod 256, lane k div 256
(lane q at bits 32q+31 down to 32q). The four bins of one word leave the FFT in
four consecutive cycles (positions 4w to 4w+3 give word bitrev8(w)), so they are
gathered and written as one word.

Carriers and slots
------------------

A weighting pass runs over slots 0 to 1,023 of one block, one slot per cycle,
and starts once the block's spectrum is complete. At the start of each pass the
eight carrier descriptors are copied into shadow registers, and the pass counter
(``PASS_COUNT``) increments; a descriptor written later applies from the next
pass.

Descriptor c gives an enable, a size N_c = 2^(4+size) (16 to ``IFFT_MAX_POINTS``),
a centre bin k_c and a start slot S_c (a multiple of 16). Slot s belongs to
carrier c when c is enabled and S_c ≤ s < S_c + N_c. If several enabled carriers
claim a slot, the lowest-numbered one takes it. Enabled ranges must not overlap:
where they do, the other carrier's output for that pass is not defined, since its
block is then incomplete. A carrier whose range passes slot 1,023, or whose size
exceeds ``IFFT_MAX_POINTS``, is treated as disabled. A slot
that no carrier takes is idle and produces no sample. Carriers keep their slots
when a neighbour is resized or disabled, so software can move one carrier without
touching the others.

For slot s of carrier c, m = s − S_c and the bin offset is o = m for m < N_c/2,
else m − N_c, so that DC comes first. The spectrum is read at bin
(k_c + o) mod 1,024.

Weighting
---------

The weight table holds one 16-bit entry per slot, four to a 64-bit word: bits
[12:0] are the weight (unsigned, 4,096 = 1.0) and bits [15:13] the carrier
number. If the entry's carrier number differs from the carrier that owns the
slot, the slot's weight is taken as 0 and the 16-bit counter ``MISMATCH``
increments (it saturates). Idle slots are not counted.

The weighted sample is v = (bin·w) >>> 12 per component, 17 bits.

The rotator's gain K = 1.64676 is not corrected anywhere else, so weights
are stored divided by K: a unit passband weight is 2,487. With full-scale bins,
weights above 4,974 can overflow the rotator's 18-bit range, which wraps.

Phase ramp
----------

One 24-bit phase accumulator (2^24 = one turn) serves the carriers in turn. Its
value at a carrier's slot with offset o is::

   phase(o) = o·(slope_c − 2^22) + h   (mod 2^24)

where slope_c is the carrier's slope for this block (Timing loop), h is 2^23 on
odd blocks when k_c is odd and 0 otherwise. The term −2^22 is a fixed quarter
turn per bin, which delays the subband output by N_c/4 samples: the filters are
zero-phase and about N_c/2 samples long, so without it the kept half would
contain wrapped (circular) output. The h term removes the (−1)^(k_c·b) rotation
that the 512-sample hop leaves on an odd centre bin.

In hardware the accumulator steps by (slope_c − 2^22) each slot and loads
h + o·(slope_c − 2^22) at the start of every group of 16 slots (and at m = 8 of a
16-point carrier), so a load at m = 0 and m = N_c/2 is among them. The load value
is computed two stages ahead, so the loop itself is only the 24-bit add and the
load mux. The slope does not change within a carrier's range, because the loop's
latency budget keeps it ready before the carrier's first slot. At 512 points the
budget holds only under a rule on moves, and the weighting pass gives the ramp
the slope that it took at the carrier's first slot (see Moves at 512 points).

Rotator
-------

The rotator multiplies v by e^(j·2π·phase/2^24) with a CORDIC of 16 iterations
on 18-bit data:

1. Quadrant: q = ((phase + 2^21) >> 22) mod 4, and z = wrap24(phase − q·2^22),
   which lies in [−2^21, 2^21). (x, y) = (v_i, v_q) rotated by q quarter turns:
   q=1 gives (−y, x), q=2 (−x, −y), q=3 (y, −x).
2. For i = 0 to 15: if z ≥ 0, x' = x − (y >>> i), y' = y + (x >>> i),
   z' = z − A_i; otherwise x' = x + (y >>> i), y' = y − (x >>> i), z' = z + A_i.
   x and y are wrap18, z is wrap24.
3. Output (sat16(x), sat16(y)).

A_i = round(atan(2^−i)·2^24/(2π)): 2097152, 1238021, 654136, 332050, 166669,
83416, 41718, 20860, 10430, 5215, 2608, 1304, 652, 326, 163, 81.

Subband IFFT
------------

Each carrier's N_c rotated samples X[0..N_c−1], in slot order, go through an
N_c-point inverse FFT with no scaling. It is built as the forward FFT, with these
changes:

- Sums and differences are saturated, not halved: y = sat16(a+b), sat16(a−b).
- Butterfly II multiplies by +j: (b_i, b_q) becomes (−b_q, b_i), before
  saturation of the sum.
- Twiddles are W⁺.
- When log2(N_c) is odd, the first stage is a single radix-2 stage on the whole
  frame (L = N_c): y[p] = sat16(a+b), y[p+N_c/2] = (sat16(a−b))·W⁺(N_c, p) for p in
  0 to N_c/2−1, and radix-2² pairs follow on frames of N_c/2, N_c/8, ... down to 4.
  When log2(N_c) is even, radix-2² pairs run from L = N_c down to 4.

The output in position j is sample n = bitrev(j) over log2(N_c) bits. The
block keeps the last half in natural order, n = N_c/2 to N_c−1, which are the odd
positions j. Every carrier leaves the IFFT a fixed latency after it enters, and
a stage whose frame is larger than the carrier passes it through its delay line
with the butterfly and twiddle idle.

East port
---------

Carrier c's kept samples n = N_c/2 to N_c−1 of block b go out in natural order,
two per beat: beat i carries sample N_c/2+2i in lane 0 (``east_i0``, ``east_q0``)
and sample N_c/2+2i+1 in lane 1 (``east_i1``, ``east_q1``), so a carrier normally
gives N_c/4 beats per block, i = 0 to N_c/4−1. The first block that uses the slope
of a loop update that wrapped, normally block b+2 for a wrap in block b, gives one
beat more or one fewer (see Window adjustment below):
beats i = −1 to N_c/4−1 or i = 1 to N_c/4−1. ``east_tag`` is the carrier number,
both ``east_valid`` bits are high, and ``east_block`` is high on the first beat
that the carrier sends in the block. Carriers go out in slot order, each as soon
as its IFFT output is complete. Beats without data have ``east_valid`` low; the
other east outputs then hold their last values.

Timing loop
-----------

Each beat is one symbol at two samples per symbol: lane 0 is the mid sample and
lane 1 the on-time sample. The Gardner error of beat k of carrier c is::

   e_k = mid_i·(on_i − prev_i) + mid_q·(on_q − prev_q)

where prev is the on-time sample of the carrier's previous beat, also across
blocks (0 after reset). The products are exact. The carrier's block error is
E = (Σ e_k) >>> 16 over its beats of the block, kept as 24 bits (wrap24).

After the carrier's last beat the loop filter runs, with the shift gains kp and
ki from ``LOOP_GAIN``, if the descriptor's loop enable was set for that block::

   integ ← wrap24(integ + (E >>> ki))
   t     ← τ + (E >>> kp) + integ            (exact)
   τ     ← wrap24(t)

τ is the carrier's delay in subband samples, Q1.23 (2^23 is one sample), so it
is kept modulo one symbol in [−1, +1). A positive error means the symbols are
sampled late, and τ grows. When t leaves [−2^23, 2^23) the delay wraps by one
symbol: a wrap up (t ≥ 2^23) takes one symbol off the delay and a wrap down
(t < −2^23) adds one. The block that uses the new slope would then skip or repeat
one symbol at its start, and the window adjustment below makes up for it. The
slip counter also changes: it increments on a wrap, unless the carrier's previous
wrap was in the other direction and no more than eight of the carrier's loop
updates ago, in which case it decrements (the two slips cancel) and the carrier
is left with no previous wrap. The counter therefore counts net slips.

Each carrier also keeps a two-bit window count w, which a wrap up increments and
a wrap down decrements, modulo 4. It is 0 after reset and changes only in a loop
update.

The new slope is slope_c = wrap24((−2·τ) >>> log2(N_c)), in turns·2^24 per bin.
It is stored with the new w under the block's parity after every block of the
carrier, and the weighting pass of
block b uses the slope and w stored under parity b mod 2, so the correction
measured in block b applies from block b+2 exactly (at 512 points, while
software keeps the rule on moves in the wideband derivative's section).
Slopes start at 0.

Lock: each block whose magnitude of E is below ``LOCK_LEVEL`` increments the carrier's run
count (it saturates at 255), and a block at or above the level clears it. The
carrier's lock bit is set while the run count is at least ``LOCK_BLOCKS``.

With the loop enable clear, τ, integ, w, the run count, the lock bit and the slip
state hold, while prev and ``ERROR`` are still updated, and the slope of the held
τ is stored with the held w under the block's parity. Two blocks after the loop
enable is cleared both parities therefore hold the same slope and w.
The loop gains and lock settings are taken as they stand at the clk_div4 edge that
puts the carrier's last beat on the east port.

Window adjustment
-----------------

A wrap moves the carrier's output window by exactly one symbol between the two
blocks that use the old and the new slope. Since τ + 2^24·(number of wraps up −
number of wraps down) changes smoothly, the stream stays continuous if the block
after a wrap up sends one symbol more, from the samples just before its kept
half, and the block after a wrap down leaves out its first symbol, which repeats
the last one of the block before.

The weighting pass decides this at carrier c's first slot. It takes the w stored
under the block's parity and compares it with w_last, the value that carrier c
took at its first slot in the pass before (0 after reset). Then w_last takes the
new value, and with d = (w − w_last) mod 4, or d = 0 if the pass before did not
serve the carrier (its stream then starts afresh):

.. list-table::
   :header-rows: 1

   * - d
     - Block of carrier c
     - Beats
   * - 0 or 2
     - as normal (2 cannot arise while the carrier is served in every pass, since
       each update changes w by at most one; after a move over the bound at 512
       points two passes take w three updates apart, and within the tracking
       tolerance no carrier wraps twice in that time)
     - N_c/4
   * - 1, with room
     - an extra first beat with samples N_c/2−2 (lane 0) and N_c/2−1 (lane 1)
     - N_c/4+1
   * - 1, without room
     - as normal; the symbol is lost, ``SYMBOL_LOST`` is set and ``LOST``
       increments
     - N_c/4
   * - 3
     - beat 0 (samples N_c/2 and N_c/2+1) is not sent
     - N_c/4−1

The extra beat has room when S_c ≥ 16 and no carrier that the pass treats as
enabled claims slot S_c−1, so that the 16 slots below the carrier's range, its
guard group, are idle. The reorder buffer keeps the extra samples in the place of the guard
group's last two kept samples, and the guard group's four beats of port time
make up for the extra beat. The Gardner detector sees exactly the beats that are
sent: its sum and prev include the extra beat and leave out the dropped one.
Samples N_c/2−2 and N_c/2−1 lie just outside the
kept half, so they carry a little more of the circular wrap than the kept
samples: the filters' tails reach them.

Symbol rates and slot allocation
--------------------------------

Carrier c runs at N_c × 531.25 MHz / 1,024 subband samples per second, so its
nominal symbol rate is N_c × 531.25 MHz / 2,048: 4.15 Mbaud at 16 points and
66.4 Mbaud at 256. The loop tracks a symbol rate within ±1,000 ppm of nominal
once it has locked, for QPSK at a rolloff of 1.0 with on-time samples near
23,000 on each component and ``LOOP_GAIN`` ki = 2, kp = 0 (the bench's
``wraps`` run, at ±990 ppm). Started cold at such an offset a 256-point carrier
slips symbols for about 40 blocks before it locks, so the run brings the offset
in over 16 blocks. Both figures hold only at that rolloff and level, because
the detector's gain falls with the rolloff and the signal. Gains that track at
the DVB-S2X rolloffs (0.35 and below) have not been established.
At an offset r the delay drifts by r·N_c/2 samples a block, so a carrier wraps
every 4/(r·N_c) blocks. A 256-point carrier wraps about every 16 blocks at
1,000 ppm and every 780 blocks at 20 ppm, about 1,330 times a second, since
blocks come at 531.25 MHz / 512 = 1.04 MHz. No rate within the tolerance needs
more than one adjustment in a block.

Software that programs the carriers keeps this rule: every carrier whose loop
enable is set, or was set in either of its last two blocks, starts at slot 16 or
above and has its guard group idle, so these carriers with their guard groups
take at most 1,024 slots. A carrier
whose guard group is taken still works, but each wrap up loses one symbol,
which ``SYMBOL_LOST`` and ``LOST`` report. A wrap down never needs room.

Latency budget of the loop
--------------------------

Take carrier c's first slot s_c in block b. With fixed-latency IFFT stages its
IFFT output is complete N_c + N_max + P cycles later, where P is about 100 cycles
of pipeline. The packer serves carriers in slot order at the rate the slots
arrive, so c's last beat leaves at most 3·N_max + P after s_c, the worst case
being a small carrier queued behind the largest one. The Gardner sum, the loop
filter and the crossing into clk_core add under 20 cycles, and the extra beats of
at most eight carriers ahead of c under 32. The slope is therefore ready
3·N_max + 152 cycles after s_c at most: 920 at 256 points and 1,688 at 512.
Carrier c's first slot in block b+2 comes 2,048 cycles after s_c, less the
distance that the carrier's start slot has moved down in between, which is at
most 1,024 − N_c. At 256 points the worst case is a 16-point carrier moved from
slot 1,008 to slot 0, with 1,040 cycles against the 920 needed. At 512 points
that no longer holds for every move, and the wideband derivative bounds the
net move. There the measured latency is longest for the 512-point carrier
itself, 1,601 cycles, well inside the budget (see Moves at 512 points).

Memories
--------

All memories are the kit's fakeram macros, used only inside the wrappers
``chan_sram_1r1w`` (fakeregfile, separate write and read clocks, bit write mask)
and ``chan_sram_1rw`` (fakeram, one port, no mask). Their Liberty views are
typical only, so sign-off derates them by 10% and every figure that rests on them
is an estimate. Clock-to-output is 218 ps and setup and hold are 50 ps in that
view, so every read is registered in a flop at the macro's pins before any logic.

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Use
     - Write clock
     - Read clock
   * - ``u_input/u_ovl0`` to ``u_ovl3``
     - fakeregfile_128x64
     - overlap buffer, 1,024 samples, two per word
     - clk_div2
     - clk_core
   * - ``u_fft/u_dl1a``, ``u_fft/u_dl1b``
     - fakeregfile_128x64
     - FFT stage 1 delay line (512 samples)
     - clk_core
     - clk_core
   * - ``u_fft/u_dl2``
     - fakeregfile_128x64
     - FFT stage 2 delay line (256)
     - clk_core
     - clk_core
   * - ``u_fft/u_dl3``, ``u_fft/u_dl4``
     - fakeregfile_64x64
     - FFT stage 3 (128, two per word) and stage 4 (64) delay lines
     - clk_core
     - clk_core
   * - ``u_spectrum/u_bank0``, ``u_bank1``
     - fakeram_256x128
     - spectrum ping-pong, one block each
     - clk_core
     - clk_core
   * - ``u_weight/u_table``
     - fakeram_256x64
     - weight table, four slots per word
     - clk_core
     - clk_core
   * - ``u_ifft/u_dl2``
     - fakeregfile_64x64
     - IFFT stage 1 delay line (64 samples)
     - clk_core
     - clk_core
   * - ``u_reorder/u_buf0`` to ``u_buf3``
     - fakeregfile_128x64
     - output reorder, two halves of 512 samples by block parity
     - clk_core
     - clk_div4

The remaining FFT and IFFT delays (63 samples each) are flip-flops. The overlap
buffer holds exactly two half-blocks and each spectrum bank exactly one block, so
both have windows of a few cycles. The input stage holds each half-block's first
word in a register until the FFT's read has passed it, and the weighting pass of
a block starts a fixed, short time after the bank's last write. Both rules are
asserted in the RTL. The design never reads and writes one SRAM address in the
same cycle.

The sizing parameter ``IFFT_MAX_POINTS`` is 256, so the block has the 18 macros
above and its widest carrier runs at 66 Mbaud (33 Mbaud at 128 points, 133 at
512). At the first synthesis 128 and 256 points differed by 1.9% in cells (run
01), less than synthesis settings alone move a count, and both placed about 37%
above the 50,000 estimate, so the size rule did not separate them and the planned
value stands. At 128 points the IFFT's 128-sample line (``u_ifft/u_dl1``) goes,
and at 512 a 256-sample line in a fakeregfile_128x64 joins it.

The unit estimates of the plan against the synthesized counts of the frozen RTL
(the release run, runs/r12_release.rst), registers kept as the equivalence
check needs them:

.. list-table::
   :header-rows: 1

   * - Units
     - Estimate
     - Cells
     - Registers
   * - ``chan_fft``
     - 19,000
     - 23,111
     - 5,079
   * - ``chan_weight`` (with ramp and rotator), ``chan_spectrum``
     - 10,000
     - 10,593
     - 2,200
   * - ``chan_ifft``
     - 12,000
     - 17,665
     - 4,147
   * - ``chan_timing``, ``chan_reorder``, ``chan_packer``
     - 4,000
     - 6,675
     - 2,508
   * - ``chan_input``, ``chan_regs``, ``chan_clocks``, top level
     - 5,000
     - 3,162
     - 941
   * - Total
     - 50,000
     - 61,206
     - 14,875

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Source
     - Setup uncertainty
     - Hold uncertainty
   * - clk_core
     - 941.176 ps
     - port ``clk_core``, south edge
     - 30 ps
     - 10 ps
   * - clk_div2
     - 1,882.353 ps
     - divider in ``chan_clocks``
     - 50 ps
     - 10 ps
   * - clk_div4
     - 3,764.706 ps
     - divider in ``chan_clocks``
     - 100 ps
     - 10 ps
   * - clk_cfg
     - 5,000 ps
     - port ``clk_cfg``, south edge
     - 150 ps
     - 10 ps
   * - scan_clk
     - 10,000 ps
     - port ``scan_clk``, south edge
     - 150 ps
     - 10 ps

The divider is a two-bit counter on clk_core. Each divided clock is the inverted
output of a divider flop, then a clock mux that selects scan_clk in test mode.
ASAP7 has no mux cell, so ``chan_clock_mux`` is an AO22 with its select decoded
by an inverter. clk_div2 and clk_div4 are defined as generated clocks on those
mux outputs, since the tree builder fails on a clock defined at a register's
own output. clk_core and clk_cfg pass through matching muxes, so every domain
sees the same gate at its root.

The block has two modes. In ``func``, test_mode and scan_en are 0. In ``shift``
both are 1, every domain root is on scan_clk, and the divider flops are in the
chains. clk_cfg is asynchronous to the other three clocks. clk_core, clk_div2 and
clk_div4 are timed against each other on all six launch and capture pairs, with
no false path or clock group between them.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Scheme
   * - clk_div2 input stage
     - clk_core read side
     - overlap buffer macro, write count register to register, timed
   * - clk_core IFFT side
     - clk_div4 packer
     - output reorder macro, carrier queue pointers register to register, timed
   * - clk_div4 loop filter
     - clk_core phase ramp
     - slope registers sampled at the carrier's first slot, timed
   * - clk_core register file
     - clk_div4
     - loop gains and lock settings, timed
   * - clk_div4 loop state
     - clk_core register file
     - τ, track and error read back, timed
   * - clk_core reset register
     - clk_div2, clk_div4 reset registers
     - through a clk_core copy for each divided domain that changes only on
       edges where that clock does not rise, timed as one clk_core cycle
   * - clk_cfg request
     - clk_core
     - two-flop synchronizer on the request, address and data held and qualified
   * - clk_core done
     - clk_cfg
     - two-flop synchronizer on done, read data held and qualified

Every clk_cfg crossing is bounded by ``set_max_delay -ignore_clock_latency`` of
one clk_core period, with ``set_false_path -hold``.

Floorplan
---------

The outline is a rectangle of aspect 3:2, long side east to west, sized so that
standard cells, taps and macros fill 54% of the core. The cell area is the first
synthesis with every flop counted as the scan flop that replaces it (SDFHx1 is
0.073 µm² larger than DFFHQNx1), plus an estimate of the taps. For the frozen RTL
that was 9,500 µm² of cells, 1,082 µm² for scan (14,875 flops) and 248 µm² of
taps, with 7,537 µm² of the 18 macros: a core of 226.0 × 150.7 µm at 53.9%,
inside a die of 230.31 × 154.98 µm (35,693 µm², under the goal of 36,000 µm²).
flow/outline.tcl computes the outline from the netlist, so it follows the RTL.

The macros stand along the north and south edges in the order of the data flow,
in facing pairs (one R0 and its neighbour MY, so that both pin edges open into a
shared channel of about 12 µm), on the placement grid, with a 2 µm halo and soft
blockages over the channels and their mouths::

   north  OVL0 OVL1 | FFT1a FFT1b FFT2 | SPEC0 SPEC1      | IFD1 | REO0 REO1
         +-------------------------------------------------------------------+
   west  | input,   | FFT stages       | weighting,       | IFFT,       | east
   pins  | FFT      | 3 to 10          | CORDIC, regs,    | packer,     | pins
         | stages   |                  | clocks           | timing      |
         +-------------------------------------------------------------------+
   south  OVL2 OVL3 | FFT3 FFT4        | clk_core  WTAB   | IFD2 | REO2 REO3

The spectrum banks are 84 µm tall, so the slice under them has no south macro
but the weight table at its east end, and it takes the weighting unit and the
CORDIC next to the banks' read pins, with the register port, the divider and the
clock root by the south pins. Logic is placed by the placer's timing-driven
global placement, not fenced by unit, and every 20 µm region stays under 65%
local density. West pins take the middle of the west edge, east pins the middle
of the east edge, and every south port the south edge, with ``clk_core`` and
``div_sync`` side by side at its centre. Signals route on M2 to M7.

Timing budget of a stage
------------------------

At the SS corner (0.63 V, 100 C) a clk_core stage has about 700 ps of logic: the
941 ps period, less 30 ps of uncertainty, about 80 ps of scan flop clock-to-output
and setup, about 35 ps of 5% derate on the data path and about 30 ps on the two
clock paths, and about 60 ps of wire between placed cells. So a 16 × 16 product
takes two stages and its carry-propagate add a third, the rotator does two CORDIC
iterations a stage, and every SRAM read and every port is registered at once. The
phase accumulator is the one single-cycle loop (a 24-bit add and a load mux), and
its step and load values are computed in earlier stages.

Placed timing at SS must come within 5% of each period before routing work
starts. Standard cells are LVT and RVT, with SLVT at most 35% of cells, clock
cells included.

Clock trees
-----------

The trees start at the south centre, where ``clk_core`` enters. The targets at SS
are 350 ps of insertion delay to every clk_core sink and 420 ps to every divided
sink (the divider's clock-to-output included), and 80 ps of skew within each
domain and between clk_core and a divided clock at crossing registers.

The kit's cells set the budget. The divider flop is a scan flop with only a QN
output, and each clock mux is an AO22. With RVT clock cells a clk_core path reaches
about 356 ps, a divided path 461 ps, and the crossing skew 105 ps. So the divider
flops, the four muxes and the root and tree buffers are SLVT, set by script
(about 1,000 cells, 2% of the SLVT cap). That leaves about 30 ps for the mux and
28 ps for the root, a clk_core tree of about 250 ps (under 310 ps in all), and for
the divided clocks about 68 ps of divider, 38 ps of mux and a tree padded to match
clk_core at the crossing registers (about 350 ps in all). The divider flops are
clock-generation cells: they count in the divided clocks' insertion delay and are
left out of clk_core's skew.

SRAM clock pins are taken off the macro tree and hung on their own domain's tree,
because the tree builder otherwise puts all macros on one branch that arrives far
from the flops. Clock nets use upper layers with a double-width, double-spacing
rule.

In ``shift`` every domain runs on scan_clk and the divided branches skip the
divider, so they lead clk_core by 50 to 80 ps. A chain crosses from one branch to
another only through a lockup latch (DLLx1), and hold in ``shift`` is repaired
and signed off at FF like ``func``.

Test
----

Scan is full. Every flop, the divider flops included, becomes an SDFHx1 after
the floorplan, and 16 chains are stitched by location after global placement.
Each synchronizer's first stage is stitched to its own second stage, and no chain
ends on a first stage. Clock gates are ICG cells behind ``chan_clock_gate``, with
the test enable tied to scan_en. They gate the register file, the carriers' loop
state registers and the four-bin gather registers. No FFT or IFFT stage is gated.

Power
-----

The grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are the
block's supply pins. M8 and M9 belong to the SoC. We estimate 33 mW for the cells
and 27 mW for the SRAMs (1.5 mW each), about 86 mA per rail at 0.7 V, or
2 W/mm². The requirement of 3% static drop per rail holds at the cells, and the
SoC's M8 and M9 grid and bumps add their drop to ours. The block therefore takes
1% (7 mV) from its feed points to every cell, and leaves 2% to the SoC, which
the integration notes state with the feed assumption. We assume the SoC crosses
our M7 straps with an M8 strap of each rail every 30 µm, VSS's on the south
edge and VDD's half way between, and the sign-off feed points are those
crossings.

Sign-off takes each SRAM's power from its Liberty view, 3 to 5.9 mW at our
clock rates, and adds the requirement's 1.5 mW to each of the 18 for the power
figure and the drop alike. Of the 109.5 mW that sign-off gives the SRAMs at 256
points (run 11, and run 14 after it), 82.5 mW come from the views and 27.0 mW
from that addition. At 128 points the SRAMs drew 102 of the block's 134 mW
(run 05), and a register file 8.4 µm wide that one M5 strap of each rail
crossed dropped 30 mV. The grid therefore has these straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Width
     - Pitch of each rail
     - Where
   * - M5
     - 0.12 µm
     - 2.7 µm
     - over the standard cells
   * - M5
     - 0.12 µm
     - 1.08 µm
     - over each SRAM, on its M4 supply bars
   * - M6
     - 0.288 µm
     - 2.7 µm
     - everywhere
   * - M7
     - 0.544 µm (the widest the layer allows)
     - 5 µm
     - everywhere, to the south edge for the first VSS crossing

The power straps take about 12% of M5's tracks outside the SRAMs, 25% of M6's
and 22% of M7's. At 5.4 µm (run 06) a row that ended beside an SRAM
could reach 4 µm past its last strap, and a clock buffer there dropped 7.8 mV.

Faster grade (1.1875 GHz)
-------------------------

A variant of the SoC runs the PLL at 19 steps of 62.5 MHz. For it the block
has a second grade, ``chan_1188``, with clk_core at 1.1875 GHz. It is the same
RTL, the same 18 SRAMs, the same outline (230.31 × 154.98 µm) and the same
pins, so that it drops into the released block's place. It has its own
constraints, synthesis, placement, clock trees, power grid and routing, its
own sign-off configuration (signoff/chan_1188.toml) and its own hand-off
views. The released grade ``chan`` builds as released.

.. list-table:: Clocks and budgets of the two grades
   :header-rows: 1

   * - Item
     - ``chan``
     - ``chan_1188``
   * - clk_core, clk_div2, clk_div4
     - 941.176, 1,882.353, 3,764.706 ps
     - 842.105, 1,684.211, 3,368.421 ps
   * - Setup uncertainty (core, div2, div4, cfg)
     - 30, 50, 100, 150 ps
     - the same
   * - West input, east output, div_sync input
     - 750, 1,880, 425 ps
     - the same
   * - Register port, both ways
     - 2,500 ps
     - the same
   * - Scan ends in ``func`` (a quarter of clk_core)
     - 235 ps
     - 211 ps
   * - Insertion and skew caps
     - 350 / 420 ps, 80 ps
     - the same
   * - SRAM power for the drop
     - 1.5 mW each
     - 1.68 mW each
   * - IR drop, SLVT share, layers
     - 1% per rail, 35%, M1 to M7
     - the same

Uncertainty stays in picoseconds because the PLL's jitter does not shrink with
the period. The port budgets stay in nanoseconds because the neighbours'
clock-to-output and the SoC's wires do not get faster with the clock, and the
block keeps ample slack on them. The SRAMs' share of the drop grows with their
access rate, 19/17.

The grade's constraints are the released files read after
constraints/chan_1188.sdc, which sets clk_core's period. The divided clocks
follow it as generated clocks. Each exception was read again at 842.1 ps. The
clk_cfg crossings and the asynchronous resets are bounded to one clk_core
period, which is still what the synchronizers and the held words need. A
request or reset edge that reaches its synchronizer within one core period is
taken at the next edge or the one after, and the held address, data and read
words are stable from the request until the acknowledge and are taken only
after the request or done level has passed its two-flop synchronizer. The
hold false paths on those crossings keep their reason. The case analysis of each mode is unchanged.

At SS a clk_core stage now has about 610 ps of logic: 842 ps, less 30 ps of
uncertainty, about 80 ps of scan flop clock-to-output and setup, about 30 ps
of 5% derate on the data path and 30 ps on the clock paths, and about 60 ps of
wire. The pipeline was cut for about 700 ps. Run 14's layout timed at the new
period shows what that costs: 1,044 endpoints miss, worst −78.5 ps, in the
FFT, the IFFT, the weighting and the register port. The grade
is therefore synthesized for its own period, which maps the same RTL with
2.9% more cells (63,013) and 1.9% more cell area. Its first placed design,
after the clock tree, has no endpoint under 0 at SS and a worst slack of
20 ps (runs/r15_grade_first_layouts.rst). That histogram sizes the SLVT share
of data cells at zero, so the grade keeps SLVT in the clock trees alone, as
the released grade does.

A divided-to-core path has one core period less the divided clock's lag at
the crossing registers (up to 31 ps at SS for clk_div4 in the release run, 55 ps
in run 15), which leaves about 600 ps of logic and wire. The worst of them keep
114 ps (clk_div2) and 124 ps (clk_div4) of setup at SS in the release run. The
clock trees are built and matched as in the released grade, and
divided-to-core hold at FF remains the bound on any change to them.

The grade's layout fills 55.3% of the released core after placement, against
54.8%, and every 20 µm region stays under 65% (release run,
runs/r19_release_1_2.rst).

Power is about 19/17 of the released grade's: 158.4 mW at the sustained
workload in the release run, or about 226 mA per rail at 0.7 V. With the released grid that would drop
about 7.4 mV on VSS. The grade's grid differs in two places:

.. list-table:: Straps that differ in the grade
   :header-rows: 1

   * - Layer
     - ``chan``
     - ``chan_1188``
   * - M5 and M6 over the standard cells
     - 2.7 µm pitch
     - 2.16 µm pitch
   * - M5 over each SRAM
     - 1.08 µm pitch
     - 0.54 µm pitch

The worst drops sit at the 64x64 register files, about 2.5 mV above the cells
beside them, where the current leaves the macro's M4 bars for the M6 straps, so
the SRAMs' own straps double. M7 keeps its released pitch: a 4 µm pitch
lowered VSS but raised the drop at the north edge, where the nearest VDD feed
row lies 17 µm away (run 17).

Low-power configuration (1.0625 GHz)
------------------------------------

The SoC budgets 400 mW for its four channelizers at the sustained workload, so
each block may draw 100 mW. The released block draws 141.9 mW (run 14). The
low-power configuration ``chan_lp`` brings it under the budget with the same
function, clocks, 18 SRAMs, outline (230.31 × 154.98 µm) and pins, so that it
drops into the released block's place. It has its own RTL (the released RTL
with the patch in ``eco/``), constraints, layout, sign-off configuration
(signoff/chan_lp.toml) and hand-off views. ``chan`` and ``chan_1188`` build as
released.

Where the released power goes, from run 14's sign-off power by class and by
instance (``scripts/power_breakdown.py``):

.. list-table:: Power of the released block at the sustained workload
   :header-rows: 1

   * - Part
     - mW
     - Source
   * - SRAM clock pins
     - 80.0
     - the views: 1.345 pJ on each edge of each macro clock pin, enabled or
       not, which is 2.86 mW a pin on clk_core (25 pins), 1.43 mW on
       clk_div2 (4) and 0.71 mW on clk_div4 (4)
   * - SRAM leakage and data pins
     - 2.5
     - the views: 0.129 mW of leakage a macro
   * - 1.5 mW per SRAM
     - 27.0
     - the requirement, which sign-off adds to each macro for the power figure
       and the drop
   * - Standard cells, clock trees included
     - 32.4
     - cells' Liberty: 7.1 mW clock, 18.1 sequential, 7.2 combinational,
       with 2.4 mW of leakage among them

The one large lever is the idle edge. Each SRAM port is enabled on a share of
its cycles, and the views charge the others all the same. The shares below are
those of the enables over sign-off's workload (run 14's activity), which spends
about a fifth of its time on blocks and the rest idle or in reset, so they lie
well under the RTL's rates during a block:

.. list-table:: Enable duty of each SRAM port on the workload, and what a gate recovers
   :header-rows: 1

   * - SRAMs
     - Write port
     - Read port
     - During a block (RTL)
     - Recoverable
   * - overlap buffer, 4
     - 3.1% (clk_div2)
     - 2.7%
     - 1 in 8 on either port
     - 16.7 mW
   * - FFT delay lines, 5
     - 50%
     - 50%
     - 1 in 2, write and read on opposite phases
     - 14.3 mW
   * - spectrum banks, 2
     - 13.6% (one port)
     -
     - 1 in 4 while filling, every cycle while drained
     - 4.9 mW
   * - weight table, 1
     - 5.8% (one port)
     -
     - 1 in 4, and the register port's writes
     - 2.7 mW
   * - output reorder, 4
     - 2.7%
     - 5.4% (clk_div4)
     - 1 in 8 (one sample under a mask), 1 in 4
     - 13.8 mW
   * - IFFT delay lines, 2
     - 100%
     - 100%
     - every cycle
     - none

A gate in front of each clock pin of the 16 SRAMs whose ports idle (29 pins),
opened by that port's own enable, therefore recovers about 52.4 mW and should
bring the block to about 89.5 mW before the gates' own power. The IFFT's lines
are enabled on every cycle, so they keep their released buffers.

The gate is the kit's ICGx8DC in SLVT, behind a wrapper of its own
(``chan_macro_clock_gate``), so that the released gates keep their ICGx1. An
ICGx1 into a macro clock pin (25 fF) takes about 184 ps at SS and gives a
357 ps transition, over the library's limit, against the 29 ps of the BUFx16f
that drives each macro pin in the released block. ICGx8DC takes about the
buffer's delay, and it stands where that buffer stands: the clock script finds
each gate as the ICG that alone drives a macro clock pin, takes the gate's
clock pin off the network before the tree is built, and afterwards feeds it
from the net of the nearest leaf buffer of its domain, 3 µm into the channel
from the macro's pin. Nothing stands between the gate and the pin. The gate's
cell stays on the flow's barred list, which only keeps repair from choosing
it: the gates are instantiated, and no other ICG is free for repair to size
them to. The read
data register of each wrapper stays on the ungated clock, and the macro's
models act only on enabled edges, so the function is unchanged. The gates'
test enable is scan_en, which now reaches every unit that holds SRAMs, so every
gate is open in ``shift``. Each enable is a reset register or a few gates
behind one, in the port's own domain, so it is known through reset.

The gate's enable is checked against the clock at the gate, one gate delay
before the macro's pin, which leaves the enable paths several hundred
picoseconds of setup at SS. The insertion to a gated pin is that of the
released buffer, so the macros stay within the 350 ps cap on clk_core.

The views charge an idle edge like an access. A compiled memory with a chip
enable draws less on an idle cycle than on an access, so the saving on silicon
is smaller than the views give, and every power figure of this configuration
that rests on them is an estimate.

The first layout (run 21, runs/r21_low_power.rst) bore the estimate out. It
draws 89.2 mW at the workload: the SRAMs' views give 30.1 mW against 82.5, the
29 gates draw 0.19 mW, and the standard cells 32.1 mW in all. Every released
target holds, with 10.1 ps left under the 350 ps cap on clk_core (at a flop;
the gated SRAM pins stand at most at 326.2 ps) and hold at FF of 5.0 ps in
``shift``. With 10.8 mW left under the budget, the smaller levers were
measured and not kept:

.. list-table:: The smaller levers, measured on run 21's layout and workload
   :header-rows: 1

   * - Lever
     - Gain
     - Why not kept
   * - Downsizing after routing, within the ECO's margins, hold at FF repaired again
     - 0.08 mW (89.156 against 89.234 mW), for 9.6 ps of setup
     - under a tenth of a percent
   * - Gates on enable words of eight or more flops whose busiest bit changes on under half of the cycles
     - at most 1.94 mW over 101 words (a bound from the workload's activity)
     - an RTL gate and a review for each word
   * - Fewer or smaller clock-tree buffers
     - at most the buffers' own 2.0 mW; the 4.6 mW that the tree switches into
       the flops' clock pins and wires stays
     - a tree rebuilt against the insertion cap with 10 ps in hand

Wideband derivative (512-point subband IFFT)
--------------------------------------------

Gateways with 133 Mbaud carriers need a subband IFFT of 512 points, the top of
the sizing range. The configuration ``chan_512`` sets ``IFFT_MAX_POINTS`` to
512 and otherwise keeps the released function, clocks (1.0625 GHz), ports and
pin sides, modes, constraints and targets. It has one more SRAM (19 in all), an
outline of its own, and its own synthesis, layout, sign-off configuration
(signoff/chan_512.toml) and hand-off views. ``chan``, ``chan_1188`` and
``chan_lp`` build as released.

Its RTL is the released RTL with the top's default size set to 512, in a copy
that make writes under build/, with the patch ``eco/chan_512_slope_hold.patch``
applied (see Moves at 512 points below). The released files are not edited,
because sign-off reads the design's files as they stand and its bench does not
override parameters. The bench takes the size from a define that each
configuration's design file sets.

.. list-table:: What changes at 512 points
   :header-rows: 1

   * - Part
     - At 256 points (released)
     - At 512 points
   * - Subband IFFT
     - 8 stages, three twiddle multipliers, the 128-sample line ``u_ifft/u_dl1``
       (two samples a word) and the 64-sample line ``u_ifft/u_dl2``, both
       fakeregfile_64x64
     - 9 stages: a radix-2 first stage on the whole frame, a fourth twiddle
       multiplier, and the 256-sample line ``u_ifft/u_dl0`` in a
       fakeregfile_128x64 (two samples a word, written every cycle)
   * - Descriptor size field
     - 0 to 4 (16 to 256 points)
     - 0 to 5; a larger size is treated as disabled
   * - Reorder
     - 8-bit sample position
     - 9-bit position, the same four banks, since at most 512 samples are kept
       in a block
   * - Widest carrier
     - 256 points, 66.4 Mbaud
     - 512 points, 132.8 Mbaud (512 × 531.25 MHz / 2,048)
   * - East port
     - at most 64 beats a carrier and block
     - at most 128; the port still carries at most 256 beats a block
   * - Loop latency L (below)
     - 920 cycles at most, so no move of a start slot can break the b+2 rule
     - 1,601 cycles at most as measured, so the net move of a start slot over
       two blocks is bounded by 432 slots

Moves at 512 points
~~~~~~~~~~~~~~~~~~~

The loop update of block b becomes visible to the weighting pass L cycles
after the cycle in which the pass looks up carrier c's first slot s_c(b), and
it is used if it is visible in the cycle in which the pass looks up c's first
slot of block b+2. That cycle comes 2,048 − m cycles after s_c(b), where
m = s_c(b) − s_c(b+2) is the net move of the start slot down over both block
boundaries. What counts is that net move, not a move
between two neighbouring blocks: a carrier moved down by 256 slots in block b+1
and again by 256 in block b+2 has moved 512.

L was measured on the 512-point RTL (runs/r24_wideband_first_layout.rst). It
is longest for the 512-point carrier itself, whose 128 beats take 512 cycles
of the east port: 1,597 cycles, and 1,601 in a block where the carrier sends
an extra beat, against 1,084 for a 16-point carrier right behind it. That is
3·N_max + 65, inside the budget of 3·N_max + 152 above, which stays the bound
for arrangements that were not measured. Start slots move in steps of 16, so
software keeps this rule:

   At 512 points, the start slot of a carrier whose loop enable is set, or
   was set in either of its last two blocks, moves down by at most 432
   slots over any two consecutive block boundaries
   (s_c(b) − s_c(b+2) ≤ 432). A move up is free.

432 is the largest multiple of 16 not above 2,048 − 1,601. Without an extra
beat a move of 448 is still in time, and one of 464 is not. At 256 points the
rule always holds (a move of at most 1,008 slots against 2,048 − 920 = 1,128)
and software need not check it.

A move over the bound is not refused. The weighting pass takes a carrier's
slope together with its window count at the carrier's first slot, and uses
that slope for all of the carrier's slots in the pass. When the update of
block b has not been stored by then, the whole carrier in block b+2 uses the
slope and window count stored two blocks before (the update of block b−2),
so the window adjustment stays paired with the slope that it belongs to and
the symbol stream stays continuous. The update of block b is stored during
that pass and is replaced by the update of block b+2, which applies in block
b+4 if the move from b+2 to b+4 keeps the bound. The carrier thus runs one block on a correction two blocks older than
normal. At a symbol-rate offset r its delay drifts by r·N_c/2 subband samples
a block, so in that block a 512-point carrier's samples are off by up to
r·N_c = 0.51 samples at 1,000 ppm and 0.01 samples at 20 ppm; no symbol is lost
or repeated. A carrier whose first
slot is taken by a lower carrier samples the slope at each group of 16 slots,
as at 256 points.

Sizes and outline
~~~~~~~~~~~~~~~~~

The plan expected about 3,500 more cells than the released synthesis: a
fourth twiddle multiplier of about 2,700, a radix-2 butterfly and the new
line's port. The first synthesis at 512 points (runs/r24_wideband_first_layout.rst)
gave 65,963 cells and 15,605 registers without the slope hold, against 61,224
and 14,875 for the released RTL with the same synthesis tool, so the IFFT grew
by 4,761 cells (17,665 to 22,426) and 728 registers, more than planned,
because the radix-2 stage and the fourth multiplier have their own pipeline
registers. The slope hold adds 192 registers and the slope selection, 1,464
cells in all, for 67,427 cells and 15,797 registers. Placement gives 69,553
cells without taps and macros, and the clock tree and hold repair bring that
to about 74,100, within the 106,000 ceiling.

flow/outline.tcl sizes the core from that netlist as it does for ``chan``:
10,355 µm² of cells, 1,149 µm² for scan (15,797 flops), 258 µm² of taps and
7,818 µm² for the 19 macros fill 54.0% of a core of 233.33 × 155.52 µm. With
the 2.16 µm margin the die is 237.65 × 159.84 µm (37,987 µm²), 1.3% under the
goal of 38,500 µm².

Floorplan
~~~~~~~~~

The data flow and the macro rows are the released ones. ``u_ifft/u_dl0``
joins the IFFT's group in the north row, where the macro script already looks
for every IFFT line by name: the two lines of the group face each other
across the group's channel, ``u_dl0`` (fakeregfile_128x64) on the west side
and ``u_dl1`` (fakeregfile_64x64) on the east. That puts both lines' pins in
one channel next to the first IFFT stages, and ``u_dl2`` keeps its place in
the south row. The north groups are spread with equal gaps over the wider
core, so the IFFT slice widens by about one macro and its channel, and the
reorder banks move east with it. The pins keep their sides, order and pitch,
centred on their edges as in the released block, so they move by half the
growth of each edge: west pins at y = 73.6 to 86.3 µm, east pins at 66.7 to
93.2 µm, and the south pins at x = 93.3 to 137.8 µm, with ``clk_core`` at
118.6 µm.

Clocks and power grid
~~~~~~~~~~~~~~~~~~~~~

The die is about 3% wider and taller than the released one, and the new line
adds two clk_core macro pins on the same kind of buffer. After the clock tree
the flow's estimate gave 294.9 ps of clk_core insertion at SS (cap 350 ps),
294.3 and 311.2 ps on clk_div2 and clk_div4 (cap 420 ps), skew within the
domains of at most 28.4 ps and at the crossing registers of at most 33.8 ps.

The plan put the power at about 151 mW, which would drop about 7.0 mV on the
released grid, so the derivative takes the grade's pitches from the start:
core M5 and M6 straps at 2.16 µm and SRAM M5 straps at 0.54 µm, with the M7
supply pins at the released 5 µm.

The first layout (run 24) kept 307.7 ps of clk_core insertion at SS, 288.5
and 319.4 ps on the divided clocks, 32.0 ps of skew within a domain and 37.3 ps
at the crossing registers, and the grid dropped 5.59 mV on VDD and 5.45 mV on
VSS.

Power
~~~~~

The derivative is built from ``chan``, not from ``chan_lp``, and its power is
recorded by part, not bounded. Run 24 measured 151.7 mW at the sustained
workload: 34.9 mW in the standard cells (7.7 clock, 19.4 sequential,
7.7 combinational), 88.4 mW from the SRAMs' views and 28.5 mW from the
requirement's 1.5 mW for each of the 19 SRAMs. The new line is enabled on every
cycle, so the low-power configuration's gates would save nothing on it; a
later combination with them would add about 10 mW to ``chan_lp``'s 89.2 mW and
needs its own review. At 0.7 V each rail carries about 217 mA.
