Marfik-CPI specification
========================

Marfik-CPI integrates the pilot blocks of one DVB-S2X carrier coherently over the last 56 blocks, after
removing a second-order phase trajectory (phase, frequency and Doppler rate). Each new block is dechirped as
it arrives and gives an updated model within 24 core cycles. Between blocks the whole stored history is
dechirped again under the refined model, and a least-squares fit over the per-block phases refines the model
once more. The block is one flat level, ``marfik_cpi``, on IHP SG13G2 at 140 MHz.

This document is the specification. The ports, registers and records are in the interface specification
(``doc/interface.rst``). The Python reference model in ``model/`` follows this document bit for bit, and the
testbench takes its expected values from it.

Data flow
---------

A pilot symbol (10-bit I and Q) enters on the west port. The pilot input unit (``cpi_pilot_in``) registers
it, frames it into 36-symbol blocks and keeps the error counts. The writer (``cpi_writer``) stores it in the
bank of lane ``s mod LANES`` (``s`` is the symbol's place in its block), and the same symbol goes to that lane
for live dechirping. Each lane (``cpi_lane``) rotates its symbols by the phase of the model and adds them into
its coherent accumulator. The lane tree (``cpi_lane_tree``) adds the lanes' sums into one block sum, which the
vectoring CORDIC (``cpi_cordic``) turns into a phase, the block's residual. The estimator (``cpi_ls``) keeps
the residuals and the fit weights, and computes corrections to the model. The sequencer (``cpi_sequencer``)
holds the model, evaluates it at each block's start time, loads it into the lanes, and steps the block through
its sequence. Results leave on the east port through a four-record queue (``cpi_result_out``). The APB port
(``cpi_apb_bridge``, ``cpi_regs``) runs on its own clock.

``LANES`` is 4, chosen from the trial synthesis (the only other supported value is 6). With 4 lanes each lane
takes 9 symbols of a block, and a bank word can hold the last symbol of one block and the first of the next.

Number formats
--------------

All values are two's complement where signed. "Cycle" means one turn of phase (2 pi radians). Arithmetic on
phases is modulo one cycle, that is modulo 2^40 in the model's units.

=====================  ======  ==================================  ===================================
quantity               width   unit of one LSB                     notes
=====================  ======  ==================================  ===================================
pilot I, Q             s10     1/512                               as received
model phase            u40     2^-40 cycle                         wraps
model frequency        s40     2^-40 cycle per symbol              wraps, so aliasing is exact
model rate             s40     2^-56 cycle per symbol squared
symbol time ``T``      u32     one symbol period                   wraps, differences taken mod 2^32
time offset ``tau``    s27     one symbol period                   saturated to the s27 range
effective gap          u20     one symbol period                   saturates at 2^20 - 1
sine, cosine           s11     1/1023
lane sum I, Q          s25     see Dechirp
block sum I, Q         s28     see Dechirp
CORDIC input           s17     block sum shifted right
residual (angle)       s16     2^-16 cycle                         in [-0.5, 0.5) cycle
unwrapped residual     s24     2^-16 cycle                         saturated
weight                 s21     per weight kind, see Estimator
accumulator            s51     product units
=====================  ======  ==================================  ===================================

The coefficient records and the model registers on APB carry the top 32 bits of each 40-bit quantity:
phase bits [39:8] (2^-32 cycle), frequency bits [39:8] (2^-32 cycle per symbol) and rate bits [39:8] (2^-48
cycle per symbol squared). A value written over APB sets bits [39:8] and clears bits [7:0].

In the formulas below, ``>>>`` is an arithmetic shift right (a floor division by a power of two), ``mod``
reduces to the stated width, and ``wrap16(x)`` is ``x`` reduced modulo 2^16 into the s16 range.

Symbol time and the gap
-----------------------

Every block carries ``pilot_gap`` with its start symbol: the number of symbol periods from the previous
block's first symbol to this block's first symbol. Inside a DVB-S2X frame the gap is 1,476. Across a frame
header it is 2,286. The matched filter knows the framing and supplies the gap, so the model runs on true
symbol time.

A block is committed when its 36th symbol is accepted. A block that is cut short by the next start flag is
dropped, and its gap is added to the next block's gap. The sum is the next block's effective gap (u20,
saturating). So a dropped block never moves the time axis.

The sequencer keeps the time ``T_ref`` of the newest committed block. A new block's time is
``T = T_ref + effective gap`` (mod 2^32). After a core reset or a model load, the first committed block has
``T = 0``, and its gap is not used.

History and window
------------------

The pilot store keeps the last 56 committed blocks in a ring of 56 slots. The slot of block number ``b``
(committed blocks since reset, mod 56) is ``b mod 56``, and its symbol ``s`` is lane-symbol
``m = (36 * slot + s) / LANES`` of lane ``s mod LANES``. Lane-symbol ``m`` is in bank word ``m >> 1``, half
``m & 1`` (half 0 in bits [20:0], half 1 in bits [41:21], bits [47:42] zero). A half holds I in its bits
[9:0], Q in bits [19:10] and even parity over those 20 bits in bit 20.

The history count ``H`` is the number of valid slots (0 to 56). It rises with each committed block and
saturates at 56. The window length ``N`` is 8, 16, 32 or 56 (CTRL.WINDOW = 0 to 3). Position ``k`` of the
window is the ``k``-th newest committed block (position 0 is the newest).

The window restarts when a block's effective gap is strictly greater than the largest gap ``G_max = P * (4 + N) / 4``, where
``P`` is the programmed nominal block period (PERIOD). The restart sets ``H`` to 1 (the new block) and clears
the acquired flag. The model is held, not reset. The limit comes from the fixed weights: they assume blocks
``P`` apart, and a gap of ``D`` extra periods inside the window makes the fit read the slope ``1 + 1.5 D / N``
times too large and the rate more. Above a factor of 2 the corrections diverge. With ``D`` at most ``N / 4`` the
factor stays below 1.5 for the slope and near 1.5 for the rate. A frame header (``D`` = 0.55) is well inside
the limit for every window. The check uses ``N`` and ``P`` as read at the commit, and is not made for the first
block after a reset or a model load. A commit whose window differs from the previous commit's clears the
acquired flag. Both a restart and a window change take effect before that block's live update, so it gets no
live correction.

Model and evaluation
--------------------

The model is a phase ``phi``, a frequency ``f`` and a rate ``r``, referred to the start of the newest
committed block (time ``T_ref``). Its phase at a time offset ``tau`` (symbols) is evaluated as::

    h       = (r * tau) >>> 17
    f(tau)  = (f + ((r * tau) >>> 16)) mod 2^40
    phi(tau)= (phi + tau * (f + h)) mod 2^40

``tau`` is ``T - T_ref`` taken mod 2^32 as a signed number and saturated to s27. Inside a block, the phase of
symbol ``s`` (0 to 35) under the block's start values ``phi_b = phi(tau)`` and ``f_b = f(tau)`` is::

    theta(s) = (phi_b + s * f_b + s * s * (r >>> 17)) mod 2^40

The lanes compute ``theta`` by a second-order recursion (lane ``l`` steps ``LANES`` symbols at a time with
start values ``theta(l)``, first difference ``theta(l + LANES) - theta(l)`` and constant second difference
``2 * LANES^2 * (r >>> 17)``), which gives exactly the values above.

Dechirp
-------

The sine and cosine of ``theta`` come from a quarter-wave table. With ``x = theta[39:30]`` (10 bits),
``q = x[9:8]`` and ``a = x[7:0]``, and ``TAB[i] = round(1023 * sin(2 pi (i + 0.5) / 1024))`` for
``i`` = 0 to 255 (round half away from zero)::

    q = 0:  c =  TAB[255 - a],  s =  TAB[a]
    q = 1:  c = -TAB[a],        s =  TAB[255 - a]
    q = 2:  c = -TAB[255 - a],  s = -TAB[a]
    q = 3:  c =  TAB[a],        s = -TAB[255 - a]

Each symbol ``(i, q_in)`` is rotated by ``-theta``::

    y_i = i * c + q_in * s
    y_q = q_in * c - i * s

A lane adds its ``y`` over its symbols of the block (s25). The lane tree adds the lane sums (s28). This is the
block sum ``(I, Q)``. None of these sums can overflow, and neither can the s51 accumulators or the CORDIC's
24-bit ``x`` and ``y``.

CORDIC
------

The block sum is normalized first. Let ``m`` be the larger of ``v`` or ``~v`` (bitwise complement) over
``v`` in ``{I, Q}``, and ``n`` the bit length of ``m`` (0 for ``m`` = 0). With ``k = max(0, n - 16)``, the
CORDIC input is ``x0 = I >>> k``, ``y0 = Q >>> k`` (both s17).

The vectoring CORDIC works on 24-bit ``x``, ``y`` and a 20-bit angle ``z`` in 2^-20 cycle, modulo 2^20.
If ``x0 < 0`` it starts from ``x = -x0 << 4``, ``y = -y0 << 4``, ``z = 2^19`` (half a cycle), else from
``x = x0 << 4``, ``y = y0 << 4``, ``z = 0``. Then for ``i`` = 0 to 15, with ``A[i] = round(2^20 *
atan(2^-i) / (2 pi))``::

    if y >= 0:  x, y, z = x + (y >>> i), y - (x >>> i), z + A[i]
    else:       x, y, z = x - (y >>> i), y + (x >>> i), z - A[i]

The residual is ``e = wrap16((z + 8) >>> 4)``, an angle in 2^-16 cycle. The hardware runs two iterations per
stage in eight stages, one block sum per cycle.

Estimator
---------

The weight SRAM holds, for each window ``w`` (0 to 3) and position ``k`` (0 to 63), one word at address
``64 * w + k``: the phase weight ``wp`` in bits [20:0], the frequency weight ``wf`` in bits [41:21] and the rate
weight ``wr`` in bits [62:42] (bit 63 unused). Software computes the weights for the fit of a second-order
polynomial to residuals on the nominal grid ``t_k = -k * P`` and scales them so that a correction comes out in
the model's units::

    Ap = sum(wp[k] * u[k]),  Af = sum(wf[k] * u[k]),  Ar = sum(wr[k] * u[k])     (s51 each)
    dphi = (Ap << 5) mod 2^40
    df   = Af >>> 7
    dr   = Ar >>> 4

So ``wp`` has an LSB of 2^-19, ``wf`` of 2^-31 per symbol and ``wr`` of 2^-44 per symbol squared. The weights
are the exact least-squares solution rounded half away from zero, and positions ``k >= N`` are zero. At ``P`` =
1,476 the largest frequency and rate weights of the 8-block window (545,601 and 672,924) use all 20 magnitude
bits, so the weights fit only for ``P >= 1,183``. Each correction is reduced to 40 bits before it is used
(``dphi`` modulo 2^40, ``df`` and ``dr`` wrapped to s40), and adding it to the rate wraps at s40. ``model/weights.py``
computes them for a given ``P``.

The residuals of the window come from the phase SRAM. Its word for slot ``j`` holds the block's time ``T`` in
bits [31:0] and its residual ``e`` (s16) in bits [47:32], and bits [63:48] are zero. The live update writes the
whole word, and the pass rewrites only the residual. The pass and sweep 2 read each slot's time ``T`` from bits
[31:0] of its phase SRAM word, so a PHASES write there changes it. Software can write weight bit 63 and phase
bits [63:48]. They are stored and read back, the core ignores them, and a live update clears [63:48] of its
slot. Parity errors are counted only for valid slots.

While the acquired flag is clear the estimator
unwraps the residuals from position 0 outwards, ``u[0] = e[0]`` and
``u[k] = e[k] + 2^16 * ((u[k-1] - e[k] + 2^15) >>> 16)``, saturated to s24 (the next step uses the saturated
value). Sweep 1 uses ``H`` as it stands after the block's commit. Once acquired it takes them as
they are (``u[k] = e[k]``), since each is then within half a cycle of the model in force. Unwrapping against
the previous block in tracking would turn one noisy pair into a lasting one-cycle step, so it is used only to
acquire.

Sequence of a block
-------------------

A block goes through the steps below. The cycle counts are those of the RTL with 4 lanes and N = 56, counted
from the edge that accepts the 36th symbol.

1. Live block. The start symbol's effective gap gives ``tau`` of the new block. The sequencer evaluates the
   model there, and each lane loads its start values. Every accepted symbol is written to its bank and
   dechirped. The lanes' three-entry input queues hold the first symbols while the evaluation runs. Lane 0
   needs the third entry when a start symbol drops a block of 5 or 6 symbols before that block's model has
   arrived.
2. Live update, at most 24 cycles from the edge that accepts the 36th symbol to the edge at which
   ``result_valid`` shows the live coefficient record (with ``result_ready`` high). The lane tree and CORDIC
   give the live residual ``e_new``. If the acquired flag is set, the correction is
   ``A = w[0] * e_new + S`` for each weight kind, where ``S`` are the partial sums that sweep 2 of the previous
   block left, and the live model is the evaluated model plus ``(dphi, df, dr)``. Otherwise it is the
   evaluated model unchanged. Either way the model is now referred to the new block (``T_ref = T``). The
   block's time and residual are written to the phase SRAM, and the live coefficient and live block-sum
   records are queued.
3. Pass start (about 10 cycles). The first bank words are read and the first slot's model is evaluated.
4. Pass, 2016 / LANES cycles (504). Each lane reads its bank every second cycle and dechirps one stored symbol
   a cycle, slot 0 to slot 55 in order. Every slot is dechirped under the model evaluated at its own time
   (``tau = T_slot - T_ref``), and the CORDIC writes its residual into the phase SRAM. All 56 slots are
   processed whatever ``H``; the estimator ignores slots that are not valid.
5. Drain (about 18 cycles). The tree and CORDIC empty.
6. Sweep 1 (N + about 10 cycles). If ``H >= N`` the correction over positions 0 to N - 1 is added to the model
   and the acquired flag is set. Otherwise the model is unchanged. The refined coefficient record is queued in
   either case.
7. Sweep 2 (N + about 15 cycles). If the acquired flag is set, the residuals of sweep 1 (``u[k]``, unwrapped
   if sweep 1 unwrapped them) are taken again against the refined model,
   ``u2[k] = wrap16(u[k] - (c(tau_k) >>> 24))``. Here ``c(tau)`` is the phase of the correction
   ``(dphi, df, dr)`` of sweep 1 evaluated at ``tau_k = T_k - T_ref`` by the model formula, read as a signed
   40-bit number. The partial sums for the next block's live update are
   ``S = sum over k = 0 to N - 2 of w[k + 1] * u2[k]`` for each weight kind. Otherwise ``S`` is zero.

The three records of a block leave in this order: live coefficients, live block sum, refined coefficients.
While the sequence runs (from the edge that accepts the 36th symbol until sweep 2 ends), ``pilot_ready`` is
low, so a block that starts early waits at its first symbol and no symbol is lost. The whole sequence takes
691 cycles with 4 lanes and N = 56 (bench run ``test=workload``), so a block period of 727 cycles is the
shortest that never stalls. With 6 lanes the pass is 168 cycles shorter, and the sequence takes 523 cycles. The
interface specification guarantees 760 cycles (600 with 6 lanes).

The plan split the live update budget as follows, with three spare cycles for wire stages. As built, the
live update takes 24 cycles (bench run ``test=workload``), the limit. The lane tree has a third stage, so that
its add has a full cycle after the captures from lanes far apart, and the correction is added to the model
in two halves. Together with one cycle more than the plan's stages elsewhere, that used the spare cycles.

======================  ======
stage                   cycles
======================  ======
input register          1
distribution to lanes   1
complex multiply        2
accumulate              1
lane tree               2
normalization           1
CORDIC                  8
residual scaling        1
weight multiply         2
partial-sum add         1
output register         1
======================  ======

Warm-up
-------

After a core reset or a model load (CMD.LOAD_MODEL) the model is the programmed start model (INIT_PHASE,
INIT_FREQ, INIT_RATE) and ``H`` is 0. The start model is held, stepped to each new block's time, until ``H``
reaches ``N``. The first fit after that runs on unwrapped residuals and sets the acquired flag.

Clocks and resets
-----------------

``core_clk`` (7.142 ns) and ``apb_pclk`` (20 ns) are asynchronous. Each has an active-low reset that is
asserted asynchronously and released through a two-stage synchronizer (``cpi_reset_sync``). In test mode
(``scan_mode`` = 1) the synchronizers pass the reset port straight through.

The core's port registers (``pilot_ready`` and the result output register) are the exception. They take the
core reset through their D inputs, so ``pilot_ready`` and ``result_valid`` fall at the first ``core_clk`` edge
after ``core_rst_n`` falls and the ports change only at clock edges. The output record is cleared one edge
later, once ``result_valid`` is low. In test mode the reset port clears them directly.

Two signals cross between the domains, each through a ``cpi_sync``: the APB bridge's four-phase request and
acknowledge, and the core-reset status into the APB domain. The bridge's address, data and direction registers
have no reset and hold still while the request is high, and the core copies them when its synchronized
request rises. The core's read data register is likewise held while the acknowledge is high.

The core-reset status is set while the core is in reset, and stays set after the reset ends until the core has
seen the request low on two successive edges with its request synchronizer refilled. The APB side ends every
access with ``apb_pslverr`` while it sees the status set. So a core reset too short for the APB clock to
sample still ends the waiting access with an error, and the bridge never hangs.

Clock gating and scan
---------------------

Each lane, the CORDIC and the estimator have their own clock gate (``cpi_clock_gate``, a latch-based gate
whose test enable is ``scan_mode``). A lane's clock runs during the live block and the pass, the CORDIC's from
the live update to the drain, and the estimator's from the live update to the end of sweep 2. Between blocks
they are stopped.

A lane's clock runs while a block is open and while the sequence of a committed block is in its live update,
pass start, pass or drain. It is stopped in sweeps 1 and 2, between sequences and during a core reset. The
sequencer gives every lane this enable. A lane also opens its own gate while it has a model load or a symbol
in flight, but every such cycle lies inside the running cycles. With edge ``A`` of ``core_clk`` accepting the
start symbol that opens a block, and edge ``C`` accepting its 36th symbol, every lane's clock has these
rising edges with 4 lanes.

====================================================================  ============
``core_clk`` rising edges                                             lane clock
====================================================================  ============
``A + 1`` to ``C``, while the block is open                           every edge
``C + 1`` to ``C + 553``, live update to the end of the drain         every edge
``C + 554`` to the edge that accepts the next start symbol            none
in a core reset, and after it up to the first accepted start symbol   none
any edge with ``scan_mode`` high                                      every edge
====================================================================  ============

Edge ``C + 553`` does not move with the window, the history or stalls on the result link. A start symbol that
drops an open block opens the next one, so the clocks run on. Note that a block left open in mid-block (the
matched filter stops, or CTRL.ENABLE is cleared) keeps all lane clocks running until it is committed or
dropped.

These edges are checked in RTL simulation only, by ``make lane-clock``, which counts each lane's gated clock
at every ``core_clk`` edge of every testbench run (``tb/lane_clock_check.sv``). The testbench that sign-off
runs sees only the ports, and a netlist keeps no name for a lane's clock, so the netlists rely on the
sign-off's equivalence of netlist and RTL for their clock gating.

Scan is full, with eight chains of core_clk flops (chains 0 to 6) and apb_pclk flops (chain 7), so no chain
crosses domains. In test mode the SRAMs are disabled. Both modes, ``func`` and ``shift`` (both clocks at 40 ns,
``scan_en`` = 1, ``scan_mode`` = 1), are constrained.

SRAM timing
-----------

The SRAMs' clock to data out is 5.3 ns at the slow corner. Every read word is registered in flops placed at
the macro's pin edge and used only in the next cycle. The data and mask inputs need about 1.1 ns of hold at the
slow corner and the address 0.85 ns, which a flop next to the pins does not give. So the SRAM clock pins are
clocked about 0.7 ns ahead of the flops around them, which the inputs' negative setup allows and which gives
the read path the same 0.7 ns.

Each SRAM wrapper registers the access (enable, write, address, data and mask) and drives the macro from
those registers. The address, data and mask registers have no reset. The enable register is cleared
asynchronously by the core reset, so the macro is disabled before its next sampling edge and never takes an
access whose address was captured while the reset was arriving. Only the word being written in the cycle of a
reset is undefined.

Floorplan
---------

The die is 2358.72 um by 1179.36 um, twice as wide as tall, and the core starts at 53% utilization
(``flow/floorplan.py`` sizes it from the synthesized cell area). The pilot port is on the west edge, the
result port on the east edge, and APB, scan, clock and reset pins on the north edge between the north bank
row and the weight SRAM.

The four pilot-store banks lie flat in two rows along the south and north core edges at the west, lanes 0 and
1 in the south row with their pins facing north, lanes 2 and 3 in the north row facing south. Each lane's
logic sits along its bank's pin edge, and the lane tree, CORDIC and sequencer fill the middle band between the
rows. The estimator takes the east column. Its weight SRAM lies on the north core edge with its pins facing
south, and its phase SRAM on the south core edge with its pins facing north, so the estimator's logic sits
between the two pin edges and next to the result port.

The weight and phase SRAMs first stood at the edges of the middle band. Since only Metal5, which runs
east-west, can cross an SRAM, the logic north and south of them could reach the rest of the block only by
going round their west end, and global routing overflowed there by 3,882 (run G0 in ``runs/``). On the core
edges nothing is shut in behind them.

Every SRAM has a 10 um keep-out, 8 um on its pin edge. Signals are routed on Metal2 to Metal5, with Metal1
left inside the cells.

Each driven SRAM input has its own ``sg13g2_buf_2`` in the first row outside the keep-out, at the pin, and
the wrapper register behind it stands two rows further out with its load-enable cell, at the mean of its
pins (``flow/sram_pins.tcl``, after global placement). Synthesis merges equal write and mask registers, so
one register can feed data pins 250 um apart or twenty mask pins, and the buffers keep every wire into a
macro short. In run G3, without them, lane 1's write data ran 325 um side by side along the pin edge, each
wire coupled to its neighbours over its whole length, and 18 data inputs missed the slew limit at the slow
corner. The flow reads the SRAMs' slow views with a 0.35 ns input transition limit for the same reason.

Each SRAM data output with a load drives only an ``sg13g2_buf_2`` in the same rows, at the pin, and the
buffer drives the net to the read register. The resizer does not repair a net that a macro drives: in run
G7 lane 1's ``A_DOUT[31]`` reached its read register over 234 um and loaded the pin with 64.45 fF against
the macro's 64 fF limit. Every read path had 1.35 ns or more of setup slack at the slow corner in G7.

Power grid
----------

The cells' Metal1 rails are strapped by vertical TopMetal1 and horizontal TopMetal2 stripes, 2.2 um wide at
a pitch of 75.6 um. The TopMetal2 stripes are the block's supply pins. Over the SRAMs, horizontal Metal5
stripes at a 15 um pitch cross the macros' upright Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and
join TopMetal1 above.

The chip's TopMetal2 grid continues the block's stripes at its west and east edges, so sign-off feeds each
TopMetal2 stripe at both of its ends (the ``[power]`` sources in ``signoff/marfik_cpi.toml``, written by
``scripts/feed_points.py``). This is the least favourable join the chip grid can give, because every stripe
then carries its current half the die width. A rough check: at 50 mW the block draws about 46 mA at 1.08 V,
about 3 mA on each of the 15 VDD stripes. A stripe fed from both ends and loaded evenly drops ``I R / 8`` at
its middle, and 2,340 um of TopMetal2 at 2.2 um width is about 12 ohm, so the drop is about 4.5 mV, or 0.4%.
The specification's limit of 3% is the block's share of the chip budget.

Clock tree
----------

Both clocks get a buffered tree within the library's fanout limit of 8 (clusters of at most 8 sinks, and
buffers every 100 um on the trunk). The core-clock tree has the clock gates of the lanes, CORDIC and
estimator as sinks, and a subtree below each gate. The tree builder can leave the root buffer of a small tree
driving every cluster (run G1 had 16 loads on the ``apb_pclk`` root), so after the tree any clock net above 8
loads is split: its loads are halved along their longer spread until each group has at most 8, and each
group gets a buffer of the same cell at its centre.

The SRAM clock pins are taken off the clock net before the tree is built and connected afterwards to a tree
net whose arrival lies about 0.7 ns before the mean arrival at the registers (``flow/cts_pre.tcl`` and
``flow/cts_post.tcl``), as the SRAM timing above requires. The hook-up measures the best four nets within
1.2 mm of each macro, keeps the one closest to the target, and puts one SRAM on a net. The port constraints
are read again after the tree, so that the port budgets count from the mean register arrival. Before the
tree is built, the flow's constraints give the SRAM clock pins an ideal latency of -0.7 ns, so that placement
repair sees the SRAM paths as the tree will clock them. In run G4 the six SRAM clock pins arrive 0.68 to
0.74 ns ahead of the register mean of 2.64 ns at the slow corner after the tree (``4_sram_clock.rpt``).

RTL freeze
----------

The RTL is frozen with the three-entry lane queue, the RTL of run G3. From here on an RTL change needs a
reason from a sign-off or flow report, a design-review finding or a failing test, and its commit and run
record name that reason. Testbench, constraints and flow may still change.

The one change after run G1 came from a failing test. A start symbol that drops a block of 5 symbols, offered
right behind it, overflowed lane 0's two-entry queue, and the sequencer then waited for good in the live
state. The bench's APB run now offers such a block, and the queue has three entries.
