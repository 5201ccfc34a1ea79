Design review
=============

The plan was reviewed before design work against the requirements alone. Each row below is a failing case
that the review showed, the fix that is now in the specification, and the testbench run or run record that
shows the fix. Bench runs are named by their plusargs (``test=NAME`` in ``tb/marfik_cpi_tb.sv``). Rows R12 to
R16 come from a second reading of the plan. Rows R17 to R19 answer the mutants that the testbench leaves alive
in the sign-off's mutant check, by the sign-off's mutant numbers on the present RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - id
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - Pilot blocks are 1,476 symbols apart in a frame and 2,286 across a header. A model with one constant
       period puts every block after a header 810 symbol periods early, a 0.081-cycle step at 1e-4 cycle per
       symbol, and unwrapping slips a cycle above 6.2e-4.
     - high
     - ``pilot_gap`` comes with each start symbol, each block's time is stored in the phase SRAM, and every
       block is evaluated at its true time. The weights stay fixed for the nominal period.
     - ``test=workload`` and ``test=headers``: header gap pattern with a Doppler-rate trajectory, records
       against the model, residuals checked for a step at headers
   * - R2
     - The sequence went from the live update straight into the pass, with no time to evaluate the model at
       the oldest block or to drain the tree and CORDIC, so the cycle count and the shortest block period were
       wrong.
     - medium
     - Lanes load at every block start, and the sequence has a pass-start and a drain step. The interface
       specification gives 760 cycles (4 lanes) as the stall-free block period.
     - ``test=workload`` at 760 cycles with ``pilot_ready`` never low at a start, ``test=short_period`` at 684
       cycles with stalls and no symbol lost
   * - R3
     - "Nearest 31,000" could pick 5 lanes (2016 undivided) or 7 to 8 lanes (four banks in a row do not fit
       the core width).
     - medium
     - ``LANES`` is 6 or 4 only. The trial synthesis gave 70,462 cells at 6 lanes and 57,088 at 4, so 4 was
       chosen as the nearer to 31,000.
     - trial synthesis record in ``runs/`` with the count by unit and the choice
   * - R4
     - Weight and phase SRAMs standing upright in an east column do not fit the core height, and upright
       their Metal4 supply pins run parallel to the Metal5 stripes.
     - high
     - Every SRAM lies flat. The estimator sits between the weight SRAM (pins facing south) and the phase SRAM
       (pins facing north).
     - placed database with the early sign-off run, and ``scripts/check_floorplan.py`` in CI
   * - R5
     - A 170 um lane strip holds about 77,500 um2 after halos, less than a lane needs after scan and repair.
     - high
     - Lane regions are sized from the trial synthesis at about 70% local density.
     - Closed without regions. Runs G1 to G9 place the lanes without regions at 53% starting utilization, and
       ``make lane-density`` measures each lane's cells on the placed database and the global-route usage over
       them. In run G9, the signed-off run, each lane's cells (113,100 to 123,900 um2,
       with unnamed cells given to their neighbours' unit) spread over a box 52% to 55% full with all cells,
       the 200 um strip along each bank's pin edge is 49% to 56% full, and global routing uses 87% to 89% of
       Metal2 and 77% to 84% of Metal3 there (``runs/lane_density_g9.csv``). G4, G6 and G7 gave the same within
       one point (``runs/lane_density_g4.csv``, ``runs/lane_density_g7.csv``). Global routing ends with no
       overflow, so the regions were not applied
   * - R6
     - The cell estimate left out most of the CORDIC and the estimator's multipliers.
     - medium
     - Estimate redone at about 34,000 cells for 6 lanes, counted as the sign-off size check counts them.
     - first synthesis record in ``runs/`` with the count by unit
   * - R7
     - At the slow corner the SRAM data and mask inputs need up to 1.11 ns of hold, and a flop next to the pins
       gives about 0.40 ns, so about 900 pins would need delay cells.
     - medium
     - The SRAM clock pins are clocked about 0.7 ns ahead of the flops around them.
     - clock-tree record with the SRAM clock-pin arrivals against the register mean, and sign-off hold slack
       at both corners: in runs G6, G7 and G9, as in G4, the SRAM clock pins are 0.68 to 0.74 ns ahead of the
       register mean at the clock tree (``4_sram_clock.rpt``), the flow's constraints give them that lead as an
       ideal latency before the tree, and hold passes in both modes at every corner (+0.017 ns in G6, +0.039 ns
       in G7, +0.030 ns in G9, the signed-off run, ``runs/closure.rst``)
   * - R8
     - An APB reset during a weight write that the core holds clears request, address and data together, and
       the core writes zeros into a weight word that a core reset keeps.
     - high
     - The bridge's address, data and direction registers have no reset. The core copies them when its
       synchronized request rises and drops an unserved access if the request falls first.
     - ``test=apb_reset``: APB reset in mid weight loading, then every weight read back
   * - R9
     - A core reset of about 20 ns during an APB write lets the core perform the write after the APB side has
       ended the transfer with an error, and a late acknowledge can complete the next access with stale data.
     - medium
     - After its reset the core ignores a request until it has seen it low, and the core-reset status is its
       own crossing.
     - ``test=short_core_reset``: error response, no write, correct next read
   * - R10
     - A core reset just before the weight SRAM samples a write clears the wrapper's registers inside the
       macro's setup and hold window, so a partly cleared word can be written at another address.
     - medium
     - The wrapper's address, data and mask registers have no reset. Its enable is cleared asynchronously, so
       the macro is disabled before its next sampling edge (see R14).
     - ``test=reset_weights``: core reset in mid weight load, then every weight read back
   * - R11
     - ``apb_presetn`` released just after a clock edge keeps the bridge in reset through the master's setup
       phase, and an idle-setup-access state machine never starts the access.
     - medium
     - The bridge starts an access on any cycle with ``apb_psel`` high and none in flight.
     - ``test=apb_reset``: a read and a write in the first cycle after the APB reset, with the exact cycle at
       which each completes
   * - R12
     - Unwrapping against the previous block turns one noisy pair of residuals (+0.3 and -0.3 cycle) into a
       lasting one-cycle step, and the fit is then wrong by a quarter cycle for up to 55 blocks.
     - high
     - Residuals are unwrapped only while acquiring. Once acquired each residual is taken within half a cycle
       of the model in force.
     - ``test=noisy_pair``: a pair at +0.3 and -0.3 cycle once tracking, records against the model and every
       later live residual within 0.1 cycle (the plan's rule leaves 0.47 cycle in the model's self-test)
   * - R13
     - A short block that is dropped takes its gap with it, so the next block is evaluated and stored one gap
       too early, a false phase step of 0.295 cycle at 2e-4 cycle per symbol.
     - high
     - The gaps of dropped blocks are added to the next block's gap (20 bits, saturating). A gap beyond the
       window's largest gap restarts the window.
     - ``test=malformed`` and ``test=drops``: blocks cut after every length from 1 to 35 symbols, with pauses,
       against the model, and the ERR_SHORT count. The drops run also sweeps blocks of 1 to 9 symbols dropped
       after 0, 1 and 2 idle cycles, which found lane 0's input queue too short (RTL freeze in the
       specification)
   * - R14
     - An asynchronous core reset just before an edge clears the registers feeding the weight SRAM wrapper, so
       its unreset address register captures a mix of old and cleared bits while a synchronously cleared
       enable still captures 1, and the macro writes a wrong word.
     - medium
     - The wrapper's enable register is cleared asynchronously, not synchronously, so it is low before the
       macro's next sampling edge and the mixed address is never used.
     - ``test=reset_weights``; the race itself is not visible in RTL simulation. Sign-off's recovery and
       removal checks time the enable register's reset, and ``scripts/reset_checks.tcl`` reports them on the
       signed-off layout: in run G9, the signed-off run, the weight SRAM's enable register
       (``u_ls.u_weight_ram.enable_q``) has +2.581 ns of recovery and +3.591 ns of removal slack at the slow
       corner, +5.262 and +1.326 ns at the fast (G6: +3.093, +3.118, +5.431 and +1.166 ns)
   * - R15
     - A core reset from 4 to 14 ns between two APB edges is never sampled by the APB domain, the core ignores
       the still-high request, and ``apb_pready`` stays low for ever.
     - medium
     - The core-reset status stays set after the reset until the core has seen the request low with its
       synchronizer refilled, so the bridge always ends the access with an error.
     - ``test=short_core_reset``: the short reset during a waiting access
   * - R16
     - After a 65,000-symbol outage inside a 56-block window the fixed weights read the slope 2.15 times too
       large, so the corrections diverge.
     - high
     - The window restarts when a gap exceeds ``P * (4 + N) / 4``, and the model is held until the window is
       full again.
     - ``test=malformed``: a long gap against the model, and the ERR_RESTART count
   * - R17
     - A lane's clock gate held open (mutants 5, 91 and 105: the ``|read_wait`` term of lane 2's
       ``lane_busy`` stuck at 1, and ``lane_busy`` of lanes 0 and 3 stuck at 1) clocks the lane in the sweeps, between sequences and in reset. Clocked then, the lane's registers keep
       their values, except its copy of the broadcast model, which the next load replaces before it is used.
       No port, register or record changes, so only power shows it.
     - low
     - The specification (Clock gating and scan) gives the ``core_clk`` edges at which each lane's clock must
       run and must be stopped.
     - ``make lane-clock``: every bench run on the RTL with each lane's gated clock counted at every edge.
       Each of the three mutants, written into a copy of the RTL, fails all twelve runs. The testbench that
       sign-off runs sees only the ports, so the three stay survivors there
   * - R18
     - Lane 0's ``symbol_valid`` left out of its own clock request (mutant 25) would stop the lane's clock
       with a symbol in its symbol stage. A lane takes a symbol only while its block is open or its sequence
       is in the live update, pass or drain, and the drain ends only after every lane's sum has passed the
       tree and CORDIC. So the sequencer's enable is high in every cycle with ``symbol_valid`` set, the gate's
       enable is unchanged in every cycle, and not even the lane's clock differs.
     - none
     - None needed.
     - No test can fail on this mutant, which stays a survivor. ``make lane-clock`` checks on every run that no
       lane holds a symbol while the sequencer's enable is low, the fact that the argument rests on
   * - R19
     - ``held_write`` raised in a sweep read cycle of the estimator (mutant 104, a constant inverted in the
       ``sweep_read`` branch of ``cpi_ls``) would drop a residual waiting for the phase SRAM and pulse
       ``pass_done``. Sweep reads come only in sweeps 1 and 2, after the drain has written the 56th and last
       residual of the pass, and the CORDIC gives no residual until the next block's live update, so none is
       waiting then. The sequencer reads ``pass_done`` only in the drain. The SRAM's pins, the held residual,
       the sequence and every port are unchanged.
     - none
     - None needed.
     - No test can fail on this mutant, which stays a survivor. ``make lane-clock`` checks on every run that no
       sweep read meets a held residual or the pass or drain
