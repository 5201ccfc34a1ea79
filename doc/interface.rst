Marfik-CPI interface specification
==================================

This document gives what is seen at the ports and registers of ``marfik_cpi``. The arithmetic behind the
results is in the specification (``doc/specification.rst``). Every value on the result port follows from the
inputs, the registers and the weight SRAM contents, and does not depend on stalls on either link.

Ports
-----

=================  ====  =====  ========  =======================================================
port               dir   width  clock     function
=================  ====  =====  ========  =======================================================
``core_clk``       in    1                core clock, 140 MHz
``core_rst_n``     in    1                core reset, active low, asynchronous assertion
``pilot_valid``    in    1      core_clk  a pilot symbol is offered
``pilot_ready``    out   1      core_clk  the symbol is accepted in a cycle with both high
``pilot_start``    in    1      core_clk  the symbol is the first of a block
``pilot_gap``      in    16     core_clk  symbol periods since the previous block's first symbol
``pilot_i``        in    10     core_clk  in-phase sample, s10
``pilot_q``        in    10     core_clk  quadrature sample, s10
``result_valid``   out   1      core_clk  a record is offered
``result_ready``   in    1      core_clk  the record is taken in a cycle with both high
``result_kind``    out   2      core_clk  record kind (see Result records)
``result_block``   out   8      core_clk  block number, mod 256
``result_data``    out   96     core_clk  record contents
``apb_pclk``       in    1                APB clock, 50 MHz, asynchronous to core_clk
``apb_presetn``    in    1                APB reset, active low, asynchronous assertion
``apb_psel``       in    1      apb_pclk  APB3 select
``apb_penable``    in    1      apb_pclk  APB3 enable
``apb_pwrite``     in    1      apb_pclk  APB3 direction, 1 for a write
``apb_paddr``      in    12     apb_pclk  byte address, bits [1:0] ignored
``apb_pwdata``     in    32     apb_pclk  write data
``apb_prdata``     out   32     apb_pclk  read data
``apb_pready``     out   1      apb_pclk  ends the access phase
``apb_pslverr``    out   1      apb_pclk  error response, valid with apb_pready
``scan_en``        in    1                scan shift enable
``scan_mode``      in    1                test mode (clock gates open, SRAMs off, resets direct)
``scan_in``        in    8                scan chain inputs
``scan_out``       out   8                scan chain outputs
=================  ====  =====  ========  =======================================================

In functional operation ``scan_en`` and ``scan_mode`` are low. ``pilot_gap`` is read only with ``pilot_start``.
``pilot_i``, ``pilot_q``, ``pilot_start`` and ``pilot_gap`` are sampled in the accepting cycle only.

Pilot link
----------

A symbol is accepted at a rising edge of ``core_clk`` with ``pilot_valid`` and ``pilot_ready`` high. At most one
symbol is accepted per cycle, and ``pilot_valid`` may drop in any cycle. ``pilot_ready`` is high while the core
is out of reset, CTRL.ENABLE is set and no block sequence is running. It goes low in the cycle after the
36th symbol of a block is accepted and stays low until sweep 2 of that block ends.

Framing:

- A symbol with ``pilot_start`` high opens a block. Its ``pilot_gap`` is the block's gap.
- The 36th symbol of an open block commits it and closes it.
- A start symbol that arrives while a block is open (fewer than 36 symbols) drops the open block and opens a
  new one. ERR_SHORT counts the dropped block, and its gap is added to the new block's gap. ``pilot_ready`` is
  then low for exactly 5 cycles after the accepting edge, so that every lane has the new block's model before
  it takes the new block's first symbol.
- A symbol without ``pilot_start`` while no block is open (after reset, or after the 36th symbol) is accepted
  and discarded, neither stored nor dechirped. ERR_ORPHAN counts it.
- The symbols of a dropped block are written into the slot of the next block number, where the block that
  commits next overwrites them.

With symbols offered back to back, a block period of 760 core cycles or more (from one accepted start symbol
to the next) never stalls at 4 lanes, whatever the window (600 cycles with 6 lanes). A shorter period holds the next start symbol with
``pilot_ready`` low until the sequence ends, and loses nothing.

Result link
-----------

A record is taken at a rising edge with ``result_valid`` and ``result_ready`` high. ``result_valid`` stays
high, and ``result_kind``, ``result_block`` and ``result_data`` stay unchanged, until the record is taken. The
queue holds four records. When it is full, the sequence waits before it queues its next record, so no record
is lost and the sequence ends later. A full queue does not hold ``pilot_ready``; the next block's records wait
for room. The live update latency of 24 cycles holds only while ``result_ready`` is high.

Result records
--------------

Each committed block gives three records, in this order: kind 0, kind 1, kind 2. ``result_block`` is the
block's number: 0 for the first block committed after a core reset, counting up by one per committed block.

=====  =======================  ==============================================================
kind   record                   ``result_data``
=====  =======================  ==============================================================
0      live coefficients        [31:0] phase, [63:32] frequency, [95:64] rate
1      live block sum           [31:0] I (s28, sign-extended), [63:32] Q, [79:64] live residual
                                ``e`` (s16), [80] the live correction was applied, [95:81] zero
2      refined coefficients     [31:0] phase, [63:32] frequency, [95:64] rate
=====  =======================  ==============================================================

Coefficients are bits [39:8] of the 40-bit model quantities, referred to the start of the block itself:
phase in 2^-32 cycle, frequency in 2^-32 cycle per symbol and rate in 2^-48 cycle per symbol squared. Kind 0
is the model after the live update, kind 2 the model after sweep 1.

Registers
---------

Every register is 32 bits wide and is reached with a 32-bit access. Reserved bits read 0 and ignore writes. An
address outside the map reads 0, ignores a write and responds with ``apb_pslverr``. A write to a read-only
register is ignored and ends without ``apb_pslverr``.

======  ===========  ======  ==========  ============================================================
offset  name         access  reset       fields
======  ===========  ======  ==========  ============================================================
0x000   ID           RO      0x4D430104  [31:16] 0x4D43, [15:8] version 1, [7:0] LANES (4)
0x004   CTRL         RW      0x00000007  [0] ENABLE, [2:1] WINDOW (N = 8, 16, 32, 56)
0x008   PERIOD       RW      0x000005C4  [15:0] nominal block period ``P`` in symbols (1,476)
0x00C   INIT_PHASE   RW      0x00000000  start model phase, bits [39:8]
0x010   INIT_FREQ    RW      0x00000000  start model frequency, bits [39:8]
0x014   INIT_RATE    RW      0x00000000  start model rate, bits [39:8]
0x018   CMD          WO      0           [0] LOAD_MODEL, reads 0
0x01C   STATUS       RO      0           [0] BUSY, [1] ACQUIRED, [15:8] history count H, [23:16]
                                         number of the newest committed block (0 before the first)
0x020   MODEL_PHASE  RO      0           model phase, bits [39:8], referred to the newest block
0x024   MODEL_FREQ   RO      0           model frequency, bits [39:8]
0x028   MODEL_RATE   RO      0           model rate, bits [39:8]
0x02C   PASS_CYCLES  RO      0           [15:0] cycles of the last pass in which the lanes dechirped
                                         stored symbols (2016 / LANES)
0x030   ERR_SHORT    RW1C    0           [15:0] dropped short blocks, saturating
0x034   ERR_ORPHAN   RW1C    0           [15:0] symbols outside a block, saturating
0x038   ERR_PARITY   RW1C    0           [15:0] halves of valid slots read with bad parity, saturating
0x03C   ERR_RESTART  RW1C    0           [15:0] window restarts on a long gap, saturating
0x040   BLOCKS       RO      0           [31:0] blocks committed since the core reset
0x400   PHASES       RW      undefined   phase SRAM, 64 words of 64 bits (to 0x5FF)
0x800   WEIGHTS      RW      kept        weight SRAM, 256 words of 64 bits (to 0xFFF)
======  ===========  ======  ==========  ============================================================

The error counters are cleared by any write (RW1C here means a write of any value clears the whole counter).

The SRAM windows map a 64-bit word to two 32-bit locations. In the weight window (0x800 to 0xFFF), address bits
[10:3] give the word and bit 2 the half (0 for bits [31:0], 1 for bits [63:32]). In the phase window (0x400 to
0x5FF), bits [8:3] give the word and bit 2 the half. Addresses 0x044 to 0x3FF and 0x600 to 0x7FF are outside the
map. A write changes only its own half. Phase words 56 to 63 belong to no slot, and the core never writes
them.

Register changes in operation:

- CTRL.WINDOW and PERIOD are read when a block is committed, before its live update, and one reading serves
  the restart check, the fit and the acquired flag. A write that the core serves at the edge that accepts the
  36th symbol, or at the edge before, counts from the next block. A commit whose window differs from the
  previous commit's clears the acquired flag, so that block gets no live correction.
- INIT_PHASE, INIT_FREQ and INIT_RATE are used only by CMD.LOAD_MODEL.
- CMD.LOAD_MODEL sets the model to the start model (INIT_* as they are when it takes effect), H to 0, the
  partial sums to zero, and clears the acquired flag. It takes effect at once when no block is open and no
  sequence runs. If a sequence runs and no block is open, it takes effect when that sequence ends. If a block
  is open, it waits for the end of the sequence of the next block to be committed. It changes neither the block
  numbers, the slot ring, BLOCKS nor the error counters.
- Clearing CTRL.ENABLE stops accepting symbols at once, and an open block waits.
- While BUSY is set, STATUS, MODEL_*, BLOCKS and ERR_RESTART may show any step of the running sequence, and
  never go back to an earlier one. Once BUSY is clear they hold the sequence's final values.

Shared resources
----------------

An APB access to the weight or phase window waits, with ``apb_pready`` low, while STATUS.BUSY is set (from the
commit of a block until its sweep 2 ends). It is then served before the next block's commit can use the SRAM.
A register access never waits for the sequence. If an APB SRAM access and a block commit reach the SRAM in
the same cycle, the commit goes first and the access waits for the sequence to end. A weight write therefore
affects a block only if it was served before that block's commit.

Resets
------

A core reset (``core_rst_n`` low) clears the history, the model, every register and counter, and the result
queue. The weight SRAM keeps its contents, except the word being written in the cycle of the reset, which is
undefined. Around a core reset the response of a weight write does not tell whether it landed (it may end
without an error and be lost, or end with ``apb_pslverr`` and have landed), so software reads the weights back
after a core reset. The pilot and result ports change only at ``core_clk`` edges. The first edge after
``core_rst_n`` falls still belongs to the traffic before the reset: a record taken there is the whole record
on offer, and a symbol accepted there is cleared with the rest of the core's state. From that edge until the
reset ends, ``pilot_ready`` and ``result_valid`` are low. While the core is in reset, every APB access ends
with ``apb_pslverr`` and has no effect. ``pilot_ready`` goes high at the third ``core_clk`` edge after
``core_rst_n`` rises, so the first symbol can be accepted at the fourth, and the first committed block is
number 0 with ``T = 0``. The first APB access after a core reset is served normally once the core has seen
the request low, and an access that was waiting when the reset came ends with ``apb_pslverr``. An access begun
within two ``apb_pclk`` cycles after ``core_rst_n`` rises may end with ``apb_pslverr``, and then has no effect.

An APB reset (``apb_presetn`` low) alone clears the bridge and leaves the core running. ``apb_pready`` is low
during it. An access that the core has copied but not yet served is dropped. One that the core has served is
not repeated, and a write served so has taken effect. A register write whose request is crossing when
``apb_presetn`` falls may still take effect, up to three ``core_clk`` cycles later. After ``apb_presetn`` rises
the bridge starts an access on any cycle with ``apb_psel`` high and no access in flight, so an access whose
setup phase falls in the first cycles after the reset is still served. The bridge leaves reset at the second ``apb_pclk`` edge after
``apb_presetn`` rises and starts no access before the sixth edge, so an access set up earlier completes exactly
as one whose setup phase ends at that sixth edge.

APB timing
----------

The bridge copies address, data and direction at the first cycle with ``apb_psel`` high, raises its request,
and holds ``apb_pready`` low until the core's acknowledge returns through the synchronizer. A register access
takes about six ``apb_pclk`` cycles. ``apb_prdata`` and ``apb_pslverr`` are valid in the cycle with
``apb_pready`` high.
