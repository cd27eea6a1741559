Staysail-CHAN interface
=======================

This is what the block shows at its ports and in its registers. Together with
the specification's arithmetic (doc/plan.rst) it is enough to predict every
output bit.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Meaning
   * - ``west_i[15:0]``, ``west_q[15:0]``
     - in
     - clk_div2
     - input sample, two's complement
   * - ``west_valid``
     - in
     - clk_div2
     - sample present this cycle
   * - ``west_block``
     - in
     - clk_div2
     - first sample of a half-block (checked, see below)
   * - ``east_i0``, ``east_q0``, ``east_i1``, ``east_q1`` (16 bits each)
     - out
     - clk_div4
     - lane 0 (mid sample) and lane 1 (on-time sample)
   * - ``east_tag[2:0]``
     - out
     - clk_div4
     - carrier number of the beat
   * - ``east_valid[1:0]``
     - out
     - clk_div4
     - bit n high when lane n holds a sample
   * - ``east_block``
     - out
     - clk_div4
     - first beat of a carrier's block
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr[9:0]``, ``cfg_wdata[31:0]``
     - in
     - clk_cfg
     - register request
   * - ``cfg_ack``, ``cfg_rdata[31:0]``
     - out
     - clk_cfg
     - acknowledge and read data
   * - ``clk_core``
     - in
     -
     - 1.0625 GHz reference
   * - ``div_sync``
     - in
     - clk_core
     - divider phase pulse
   * - ``clk_cfg``
     - in
     -
     - 200 MHz register clock, asynchronous to clk_core
   * - ``rst_n``
     - in
     - async
     - datapath reset (clk_core, clk_div2, clk_div4), active low
   * - ``rst_cfg_n``
     - in
     - async
     - register port reset (clk_cfg side), active low
   * - ``scan_clk``, ``test_mode``, ``scan_en``
     - in
     -
     - test clock, test mode, scan shift enable
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - scan_clk
     - 16 scan chains

Every port is registered right behind the pin. ``scan_out`` reads 0 in the RTL and
is joined to the chains when scan is inserted.

Test mode
---------

With ``test_mode`` high every clock root takes ``scan_clk``: clk_core, clk_div2,
clk_div4 and clk_cfg each step once on every ``scan_clk`` rising edge, and the
divider outputs are not used. With ``scan_en`` low as well (scan capture) the
block works as in functional mode, with all four clocks equal, except that at a
datapath reset clk_div2 enters and leaves reset one or two edges after
clk_core, and clk_div4 one to three, as the divider count stands. The west side
then takes a sample on every edge with ``west_valid`` high, so a block of 512
samples needs ``west_valid`` low on at least every other edge; the
``west_block`` check (``ALIGN_ERROR``) counts samples as in functional mode.
The register port acknowledges on the ninth ``scan_clk`` edge after ``cfg_req``
rises, the eleventh for a ``WEIGHT`` write and the fourteenth for a ``WEIGHT``
read, one edge later when a ``WEIGHT`` access meets the weighting pass, since
its clk_core side then steps with clk_cfg. ``cfg_ack`` falls two to five edges
after ``cfg_req`` falls.
With ``scan_en`` high the flops shift (``shift`` mode).

Divided clocks
--------------

clk_div2 and clk_div4 are made on the block from clk_core by a two-bit counter,
and their rising edges coincide with clk_core rising edges. A ``div_sync`` pulse
sampled high at clk_core edge t says that edge t+1 is a common rising edge of
both divided clocks. A pulse that agrees with the counter changes nothing. A
pulse that disagrees re-phases the counter, so that t+5, t+9 and every fourth
edge after them are common rising edges, if the reset registers of all three
datapath domains are asserted at that time (from the seventh clk_core edge after
``rst_n`` falls to the second after it rises). The divided clocks take the new
phase at edge t+1, so t+3 is a rising edge of clk_div2. Otherwise the pulse is
ignored, and in traffic it sets the sticky status bit ``PHASE_ERROR``; during
reset entry and exit, when the register file is itself in reset, it leaves no
trace. The divided clocks run during reset.

West port
---------

A sample is taken on every clk_div2 edge where ``west_valid`` is high and the
clk_div2 domain is out of reset. Gaps in ``west_valid`` are allowed anywhere; they
only delay the following blocks. The front end must not deliver more than one
sample per clk_div2 cycle on average over a block, which it cannot anyway.

East port
---------

The east port sends each enabled carrier's kept samples of each block as
N_c/4 beats, in the order of the carriers' start slots. The first block that
uses the slope of a loop update that wrapped (normally two blocks later) has
N_c/4+1 beats (wrap up, the extra beat first) or
N_c/4−1 beats (wrap down, the first beat left out), as the specification's
window adjustment states, and ``east_block`` marks the first beat sent. Each
received symbol then arrives exactly once and in order, as long as the carriers
are allocated by the specification's rule (a carrier whose loop is enabled, or
was in its last two blocks, starts at slot 16 or above, with the 16 slots below
it idle). The beats of one carrier
are consecutive clk_div4 cycles. Between carriers there may be idle cycles with
``east_valid`` at 0. At full load (all 1,024 slots used) a gap can appear in the
first blocks after reset or after a change of carrier sizes, where a carrier
follows a smaller one; the backlog it leaves then absorbs later differences, and
there are no further gaps.

In the wideband configuration (``IFFT_MAX_POINTS`` = 512) software also keeps
a bound on moves: the start slot of a carrier whose loop enable is set, or was
set in either of its last two blocks, moves down by at most 432 slots over any
two consecutive block boundaries, that is S_c(b) − S_c(b+2) ≤ 432. Moves up
are free, and at 256 points every move keeps the bound. The loop's update of
block b is used in block b+2 only if it is stored before the carrier's first
slot of that block, and at 512 points it comes up to 1,601 cycles after the
carrier's first slot of block b, the longest for a 512-point carrier. A move
over the bound is not refused. Where the update is then late, the carrier
runs block b+2 on the slope and window count of two blocks before, as a pair,
with the beats that these give, and the update of block b+2 applies in block
b+4 if the next move keeps the bound. No symbol is lost or repeated, but the
samples of that block are taken off by up to r·N_c subband samples at a
symbol-rate offset r.

Register port
-------------

The port is a four-phase handshake on clk_cfg:

1. The master sets ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` and raises ``cfg_req``.
   It holds all four until ``cfg_ack`` is high.
2. The block performs the access once, in clk_core, and raises ``cfg_ack``. For
   a read, ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The master lowers ``cfg_req``. The block then lowers ``cfg_ack``.
4. The master may raise ``cfg_req`` again once ``cfg_ack`` is low.

``cfg_ack`` rises on the fifth clk_cfg edge after ``cfg_req`` rises (counting the
edge that registers it) for every register but ``WEIGHT``: a ``WEIGHT`` read
rises on the sixth edge and a ``WEIGHT`` write on the fifth or sixth.
``cfg_ack`` falls two or three edges after ``cfg_req`` falls. ``cfg_rdata``
reads 0 while ``cfg_ack`` is low and during a write's acknowledge.

Registers
---------

Addresses are 32-bit word addresses on ``cfg_addr``. Reset values are 0 unless
stated, after the datapath reset. Unused bits read 0, writes to them are
ignored, and unmapped addresses read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000–0x1FF
     - ``WEIGHT``
     - R/W
     - word a holds slot 2a in [15:0] and slot 2a+1 in [31:16]; each slot is
       {carrier[2:0], weight[12:0]}
   * - 0x200 + 4c
     - ``DESC[c]``
     - R/W
     - [0] enable, [1] loop enable, [6:4] size (N_c = 2^(4+size)),
       [17:8] centre bin k_c, [29:24] start slot / 16
   * - 0x201 + 4c
     - ``TAU[c]``
     - R
     - [23:0] τ, Q1.23 subband samples
   * - 0x202 + 4c
     - ``TRACK[c]``
     - R
     - [15:0] slip count, [16] lock
   * - 0x203 + 4c
     - ``ERROR[c]``
     - R
     - [23:0] the carrier's last block error E
   * - 0x220
     - ``LOOP_GAIN``
     - R/W
     - [4:0] kp, [12:8] ki (shift gains)
   * - 0x221
     - ``LOCK_LEVEL``
     - R/W
     - [23:0] lock threshold on the magnitude of E
   * - 0x222
     - ``LOCK_BLOCKS``
     - R/W
     - [7:0] blocks below the threshold to set lock
   * - 0x230
     - ``STATUS``
     - R, write 1 to clear
     - [0] ``ALIGN_ERROR``, [1] ``PHASE_ERROR``, [2] ``SYMBOL_LOST``
   * - 0x231
     - ``MISMATCH``
     - R, any write clears
     - [15:0] slots whose weight entry names another carrier (saturates at
       65,535)
   * - 0x232
     - ``PASS_COUNT``
     - R
     - [15:0] weighting passes begun since reset
   * - 0x233
     - ``LOST``
     - R, any write clears
     - [15:0] symbols lost because an extra beat had no room (saturates at
       65,535)

The weight table is not reset. The slip count wraps at 16 bits and counts net
slips (see the specification's timing loop).

Weight writes
~~~~~~~~~~~~~

The table's 64-bit words have no write mask, so a write goes through a 64-bit
staging register. A write to an even address loads the staging register's low
half and changes nothing else. A write to an odd address 2w+1 loads the high half
and commits the whole staging register to table word w (slots 4w to 4w+3). A lone
odd write therefore commits whatever low half is staged, which after reset is 0.
A read of ``WEIGHT`` returns the table word's half, not the staging register.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Weight commit to word w during a weighting pass
     - The pass uses the new word if the commit lands before the pass reads
       word w, else the old one; the next pass uses the new one. Which of the
       two is free: the commit time is not visible at the port. Every pass that
       ``PASS_COUNT`` does not yet count when the commit is acknowledged uses
       the new word.
   * - Descriptor write against the start of a pass
     - The shadow copy at the start of a pass takes all descriptors as they are
       in that cycle. A write whose acknowledge rises before ``PASS_COUNT``
       changes applies to the pass after the one counted. Software that needs a
       known pass reads ``PASS_COUNT`` before and after the write.
   * - A register access at datapath reset entry
     - An access whose clk_core part has begun completes and is acknowledged
       exactly once. One that has not begun waits until the datapath leaves
       reset. A write that completes during reset entry may be overwritten by
       the reset. A ``WEIGHT`` access that the reset catches in the weighting
       unit is performed after the datapath leaves reset, so a commit then
       takes the reset staging register's low half of 0.
   * - A register access in the first cycle after a reset
     - Performed normally.
   * - SRAM read and write of one address in one cycle
     - Never issued by the design.
   * - A wrap up of carrier c in the pass where a descriptor write gives slot
       S_c−1 to another carrier
     - The room is judged from the pass's shadow descriptors: the symbol is
       lost and counted. A write that frees the guard group gives room from the
       pass that it applies to.
   * - A wrap up and a wrap down of one carrier in consecutive blocks
     - Each block is adjusted on its own: one beat more, then one fewer.
   * - ``SYMBOL_LOST`` cleared in the cycle that a loss sets it
     - The bit stays set.
   * - A write to ``LOST`` or ``MISMATCH`` in the clk_core cycle of an event
       that it counts
     - The counter reads 1 afterwards: the clear comes first.
   * - ``LOOP_GAIN`` or ``LOCK_*`` written while a loop update runs
     - The update takes the values as they stand at the clk_div4 edge that
       puts the carrier's last beat on the east port.
   * - A descriptor write that moves a start slot down by more than the bound
       over two blocks (512 points)
     - The loop update of block b is stored after the carrier's first slot of
       block b+2, which keeps the slope and window count of block b−2 as a
       pair for the whole carrier. The update of block b+2 applies in b+4
       if the move from b+2 to b+4 keeps the bound.

Resets
------

``rst_n`` and ``rst_cfg_n`` are asynchronous, active low, and reach only two-flop
synchronizers. Every other flop has a synchronous reset. A domain is in reset
while its reset register is asserted. An input registered on the edge where
its domain leaves reset is taken.

.. list-table::
   :header-rows: 1

   * - Domain
     - Enters reset after the pin falls
     - Leaves reset after the pin rises
   * - clk_core
     - 3 clk_core edges
     - 3 clk_core edges
   * - clk_div2
     - next clk_div2 edge after clk_core entered
     - next clk_div2 edge after clk_core left
   * - clk_div4
     - next clk_div4 edge after clk_core entered
     - next clk_div4 edge after clk_core left
   * - clk_cfg side of the port
     - 3 clk_cfg edges
     - 3 clk_cfg edges

The clk_core reset register stays asserted until each divided domain has had an
edge of its own clock with its reset register asserted, so a pulse that
clk_core samples reaches all three domains. A pulse on ``rst_n`` of at least
2 ns resets all three datapath domains together; a shorter one may be missed.
A 2 ns pulse holds clk_core in reset for five to eight cycles, and the exit
latencies above hold for a pulse of about eight cycles or more. ``east_valid``
goes low one clk_div4 cycle after the clk_div4 domain enters reset, 8 to 11
clk_core edges after ``rst_n`` falls. Beats sent until then are correct, but a
carrier's block may end early.

In reset: west samples are dropped; ``east_valid`` is 0; the register file
takes its reset values, no register access begins, and ``PASS_COUNT`` restarts.
The block count restarts, so the first block after reset needs 1,024 new samples.
Each carrier's τ, integ, window count w, w_last, the stored slopes and w of
both parities, run count and slip count return to 0, and the carrier has no
previous wrap.

While ``rst_cfg_n`` is low the clk_cfg side of the port ignores ``cfg_req``,
``cfg_ack`` is 0, and the register file in clk_core keeps its contents. Like
``east_valid``, ``cfg_ack`` goes low one clk_cfg cycle after its domain enters
reset, on the fourth clk_cfg edge after ``rst_cfg_n`` falls. An acknowledge that
rises on the third edge is therefore seen for one cycle, and the master must
ignore it. An access whose clk_core part has begun still completes in the
register file, but is not acknowledged. A request that is still high when the
clk_cfg side leaves reset is taken as a new access.
