Design review
=============

The plan was reviewed before design work by reading it against the
requirements, with each fault worked through as a concrete case. The fixes are
part of the specification. The last column names the test or run that covers
each row, and says where that is not in place yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - At a ratio of 100 or 255 a bank swap waited for an output boundary while
       its B response came at once, so the next coefficient set could land in
       the bank about to go live.
     - serious
     - Register and coefficient writes share one ordered handshake. The swap's B
       response waits for the swap. ``STATUS.ACTIVE_BANK`` added.
     - Bench case ``bank_swap_r1``
   * - R2
     - At a step of 2.25 the new fraction addressed the current output while the
       integer part set the wait for the next one.
     - serious
     - The add at output k gives the phase and address of output k + 1,
       registered.
     - Bench case ``resampler_r2``
   * - R3
     - Reference writes took port 0 from the LMS read, so a reference gap and a
       refill stretched a group past its commit boundary.
     - serious
     - A four-sample shift register feeds the LMS with one bank read a cycle. A
       colliding write waits one cycle in a holding register.
     - Bench case ``lms_r3``
   * - R4
     - Dropping an early composite sample after a clock switch shifted the sample
       index for good.
     - serious
     - Every sample is used. An early sample waits in a one-entry register, and
       only a sample that finds it full is dropped, with ``STATUS.OVERRUN``.
     - Bench run ``overrun``; clock-switching run on the routed netlist (passes
       on route-e)
   * - R5
     - At a ratio of 1.0 with negative drift two outputs fell on one input and
       the backlog never drained. At 255 a positive correction wrapped the
       integer part.
     - serious
     - 9 integer bits and a sign. The step is clipped to 1.0 and 256 - 2^-24 with
       ``STATUS.STEP_CLAMP``. Two taps a cycle, 4 cycles an output.
     - Bench case ``resampler_r5``
   * - R6
     - ``CTRL.CLK_SEL`` lived on the AXI side, so ``axi_aresetn`` alone moved the
       core to ``clk_a`` in mode B.
     - serious
     - Every setting that the core uses lives in the core domain and is reset
       only by ``core_rst_n``.
     - Bench run ``resets``
   * - R7
     - Drift was the change of the centroid alone, so the first block and a
       re-centring ``FINE_DELAY`` write read as drift.
     - serious
     - ``D`` is held per block, a ``FINE_DELAY`` write restarts the block, and
       drift is the change of ``D + C``, zero for the first block after a reset,
       an enable or a ``FINE_DELAY`` write.
     - Bench case ``drift_r7``
   * - R8
     - A tree from the north-east root with a long trunk was estimated at 4.2 to
       5.0 ns, above the 3.9 ns bound.
     - serious
     - The tree is budgeted by stages (1.2 ns through the switch, at most six
       stages below it) and measured on a trial tree after placement. The
       binary H-tree needed 16 stages, so the core tree became a trunk to the
       centre with a spine, ribs and leaves. Its first form measured 4.6 to
       4.8 ns routed, because one spine buffer a side drove 42 ribs. With an
       inverter trunk, a spine driver for each pair of columns and ribs
       bounded in load it meets the bound.
     - Trial trees after placement; latency and skew script on every routed
       run (route-f: 3.86 ns mean in ``func_a``, 3.85 ns in ``func_b``,
       0.35 ns skew, slow corner)
   * - R9
     - A core ring crossed the keep-out.
     - serious
     - No ring. Straps stop at the keep-out and end in edge pins outside it.
     - Floorplan check in CI; sign-off grid and IR drop checks fed at the edge
   * - R10
     - The limits bounded the reference outputs at 50% and the cells at 70,000.
     - serious
     - The reference output budget was removed from the limits. The cell bound
       is a ceiling of twice the estimate, and the first synthesis is counted
       against 35,000.
     - Cell count of the first synthesis in the run records
   * - R11
     - The ``shift`` constraints did not say which functional clocks exist.
     - minor
     - They are created where they still reach a register.
     - ``signoff run --early`` in every mode
   * - R12
     - In ``shift`` both sides of a crossing are on ``scan_clk`` through trees of
       different latency, giving about 2 ns of hold to repair.
     - minor
     - Crossing exceptions are written between the registers involved.
     - Hold at the fast corner in ``shift`` in the first full sign-off run
       (+0.14 ns on route-e)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - Re-centring with ``FINE_DELAY`` leaves the taps where they were, so the
       synthesized echo moves by the change of delay, cancellation is lost until
       the LMS converges again, and ``D + C`` steps and creeps back, which later
       blocks read as drift.
     - serious
     - Fixed. A ``FINE_DELAY`` write moves the taps by the change of delay
       (the re-centring rule in the specification), one group of four per
       core cycle ahead of the passes, so no pass waits for it. Committed
       groups move with the rest, and a commit made ahead of its boundary is
       restored before the move.
     - Bench case ``recentre``; ``drift_r7`` reads the moved taps
   * - S2
     - During a clock switch this block and its neighbours resume on different
       edges, so a reference or composite sample can be taken twice or lost with
       no status bit.
     - serious
     - ``switch_pause`` is high from the ``CTRL.CLK_SEL`` write until the new
       clock has run 16 cycles. ``ref_ready`` is low meanwhile, and the composite
       source holds its samples.
     - Bench run ``mode_b``; clock-switching run on the routed netlist (passes
       on route-e)
   * - S3
     - All-zero taps make the centroid undefined, and the first real echo then
       reads as drift.
     - serious
     - When ``S`` is zero the division is skipped, the drift is zero and the
       stored position is invalid. The next valid block also gives zero drift.
     - Bench case ``centroid_zero``
   * - S4
     - Found while building the filter. Under reference starvation a pass starts
       only when its sample arrives, so its echo comes after the next sample.
       With a one-entry holding register every second sample was dropped and
       the sample index slipped.
     - serious
     - The holding register became a queue, which now has three entries.
       Sustained 7-cycle spacing still overruns.
     - Bench run ``overrun``
   * - S5
     - Found by a bench test written for a surviving mutant. The LMS commits a
       group ahead of its boundary sample. A tap write that is applied while
       that sample is being taken in restores the old taps, and the group's
       update was lost (first differing output 734).
     - serious
     - A commit made again after a restore could meet its boundary sample
       while its tap write was still in the pipeline, and the LMS then moved on
       before the write. A commit is now final only once its taps are written.
     - Bench run ``test=commits``
   * - S6
     - Found by the clock-switching run on route-f. Four narrow outputs were
       given while ``switch_pause`` was high, after the core had moved to the
       new clock. The demodulator switches its own clock in that window, so
       it can take such an output twice or miss it.
     - serious
     - The pause opens with a drain window of 32 cycles of the old clock. The
       core keeps its clock, takes nothing new, and gives every output already
       in the pipeline as usual. Only then does the switch move, and no
       output is given until the pause ends, 18 cycles of the new clock after
       the new clock reaches the core.
     - Clock-switching run on the routed netlist and bench run
       ``test=switch``: no output after the drain window while the pause is
       high, every output within 32 cycles, none lost or repeated. Both fail
       on the RTL before the change.
   * - S6a
     - Holding the outputs until the pause ended put the last ones past the
       32-cycle bound (28 cycles of worst path and a pause of at least 5), and
       exempting held outputs from the bound would have eased a requirement.
     - serious
     - The drain window replaces the hold. The last sample taken is the one
       on the pins at the first edge of the pause, and its output leaves by
       the 29th edge, before the switch. The last sample of a burst with the
       reference starved leaves at the 33rd, while the old clock still reaches
       the core.
     - As S6. The runs print the latency of the outputs given in each drain
       window.
   * - S6b
     - The pause relied on the composite source holding its samples, but
       nothing said when the neighbours may change clocks. A down-converter
       that switched early lost a sample, the sample index slipped by one, and
       the slip read as drift.
     - serious
     - The interface gives the neighbours' part: stop sending when
       ``switch_pause`` rises, change clocks only after the drain window and
       before the pause ends, and resume after it falls.
     - Clock-switching run, with the composite source and the demodulator
       switching at seeded random points inside their window.
   * - S6c
     - A ``tc_valid`` from a demodulator already on the new clock was taken on
       the old one, so a correction could be missed, taken twice or torn.
     - serious
     - ``tc_valid`` is ignored from the second edge of the pause until it
       ends, and the last correction is kept.
     - Bench run ``test=switch``: 16 ``tc_valid`` pulses in 4 pauses leave
       every output equal to the model's. It fails on the RTL before the
       change (output 494).
   * - S6d
     - A ``CTRL`` write for ``BANK_SWAP`` writes ``CLK_SEL`` again with its
       current value, and could start a pause with no switch. A second
       ``CLK_SEL`` write could land inside a pause.
     - minor
     - A pause starts only when the select changes. The B response of a
       ``CLK_SEL`` write is held until the pause ends.
     - Bench run ``test=switch``: a ``BANK_SWAP`` under traffic on each clock
       gives no pause, and two ``CLK_SEL`` writes back to back give two
       pauses and end on ``clk_b``.
   * - F1
     - Route-f missed setup at the slow corner in ``func_a`` by 0.05 ns on the
       fine-delay read (bank 1 ``dout1[7]`` to lane 2). The SRAM gives its data
       after the falling edge, so the path had half a cycle, and it crossed
       the channel through nine ``clkbuf_2`` wire buffers. Its figure rests on
       a typical-only SRAM view, so it needs margin rather than a pass by a
       few picoseconds.
     - serious
     - Each bank's read data is registered beside its read port, port 1
       before the rotation and port 0 before the bank select. The filter and
       the LMS take one more cycle, and the budget of a sample held for its
       own late pass becomes 28 cycles.
       A starved pass now starts in the cycle its sample is taken, since
       without that the extra cycle filled the sample queue at full rate (the
       bench runs on ``starved_queue`` and ``overrun`` failed). The flow
       places the new registers at their pins and keeps clock buffers out of
       data repair.
     - Setup at the slow corner in every mode in the closing run, with the
       worst paths listed in its record. The bench passes with the model
       unchanged, since the model counts no cycles.
   * - S7
     - Found by the four-state run. In functional mode ``scan_out`` shows the
       last flop of each chain, and three of them hold X after reset (two
       flops without reset, one loaded from an unwritten coefficient bank).
     - minor
     - Closed. Each ``scan_out`` comes through an AND with ``scan_mode``,
       placed by its pin.
     - Four-state run on the placed and routed netlists
   * - P1
     - Found by sign-off on route-f. 87 pins broke the slew limit at the slow
       corner (worst 1.006 ns against 0.75 ns), all on long nets that the
       antenna repair had loaded with diodes after the last slew repair.
     - serious
     - At global route the flow repairs slew and capacitance, repairs
       antennas, repairs slew and capacitance again and mends the antennas
       of the nets that the second repair split, so detailed routing starts
       from a clean design.
     - Sign-off's electrical check in the closing run
   * - P2
     - Found by sign-off on route-f. The eight ``scan_out`` ports were driven
       by their ``scan_mode`` gates, with no port buffer.
     - minor
     - The scan stitch puts a ``buf_2`` between each gate and its port.
     - Sign-off's electrical check, and the scan shift run through the
       buffers, in the closing run
   * - P3
     - The core tree's insertion delay at the slow corner was 3.86 ns in
       ``func_a``, 40 ps inside its bound, leaving nothing for closure ECOs.
       Each spine driver served two columns with a 0.6 ns edge, and the pads
       lifted every leaf to the two latest, which sit under an SRAM by the
       south edge.
     - minor
     - One spine driver a column, pads aimed at the 97th percentile of the
       leaf arrivals, and ``mux2_8`` for the switch's output mux.
     - Tree trials on route-f's placement (run record tree-g), and
       ``make clock-report`` in the closing run: 3.72 ns, 20 ps above the
       centring aim, and skew 0.627 ns, over its 0.6 ns limit on two slow
       leaves (open)

   * - P4
     - Found by sign-off and ``make clock-report`` on route-g. The mean
       insertion delay at the slow corner was 3.72 ns, above the 3.3 to 3.7 ns
       closure aim; skew was 0.627 ns against 0.6; and 15 clock pins on two
       leaves of 25 sinks broke the 150 ps slew limit at typical. The latest
       sinks were the read registers between the SRAMs and the core edge,
       reached by ribs that ran around the SRAMs on the side nearest the leaf,
       which stretched the far spines to the core edge (a 0.7 ns edge at the
       ribs).
     - minor
     - Ribs around a macro take the side that needs the least wire from the
       core centre; the port buffers and leaves are ``buf_8`` and ``buf_16``;
       leaves hold at most 20 sinks within 130 um; pads aim 0.10 ns below the
       97th percentile of the leaf arrivals. ``make clock-report`` now fails a
       functional mode whose mean at the slow corner is outside 3.3 to 3.7 ns.
     - Tree trials on route-g's placement (run record tree-h), and
       ``make clock-report`` and sign-off's clocks check in the closing run
       route-h: mean 3.63 ns in ``func_a``, skew 0.591 ns, clock-pin slew
       134.5 ps
   * - P5
     - Found by sign-off on route-g. The scan input of a bank-side read
       register at the outer edge of bank 1 broke the slow slew limit
       (0.785 ns against 0.75): the chains were stitched by location before
       the read registers moved to their SRAM pins, so the register kept a
       scan neighbour 457 um away. A repair buffer's input beside the capture
       bank was 0.6 ps over, its routed slew 1.5 times the global-route
       estimate.
     - minor
     - The read registers move before the chains are stitched, and the
       repairs at global route keep 40% slew margin instead of 30%.
     - Sign-off's electrical check, and the scan shift run, in the closing
       run route-h: worst slew at slow 0.344 ns, none over

Clip flags of release 1.2
-------------------------

The late change that adds ``STATUS.CMP_FULL_SCALE`` and ``STATUS.OUT_CLIP`` as
an ECO on release 1.1 was reviewed in the same way, against the requirements and
the changed plan. A clear at the event edge or one edge later, the last output
of a drain window and outputs 5 cycles apart were worked through and each keeps
its event.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - The first form of the change flagged a clip of the residual. While the
       taps are zero the residual is ``16 * d[n]`` and cannot clip, and once
       the filter has converged it carries only the narrow carrier. A
       composite held at 2047 by a gain 3 dB too high, under an echo of 2900,
       gives a residual of -13,648 and no flag, so the hot input goes unseen.
     - serious
     - The residual is not flagged. ``CMP_FULL_SCALE`` is set instead by a
       counted composite sample with I or Q at -2048 or 2047.
     - Bench full-scale cases: I alone and Q alone at full scale set the
       flag, 2046 and -2047 do not, and samples ignored in a core reset or a
       clock-switch pause set nothing
   * - E2
     - A new flop joined to its nearest leaf in the east lands among the
       latest sinks of the tree (route-h: 3.417 to 4.008 ns at the slow
       corner in ``func_a``, skew 0.591 ns). It delays every sink on that leaf
       by an estimated 6 to 18 ps and takes skew past 0.6 ns in all three
       modes, and the ECO's frozen clock tree rules out the usual repair.
     - serious
     - No event flops. Each flag is set straight from existing registers, so
       the ECO adds two sinks, and each joins the leaf whose slow-corner
       arrival lies mid-window. The clock report runs on the placed ECO
       before routing.
     - ``make clock-report`` on the placed and on the routed ECO, with the two
       new sinks listed: skew and insertion delay against their limits in
       every mode
   * - E3
     - The change was said to add no crossing, yet the clear term reads the
       handshake's held write data, which ``aclk`` launches.
     - minor
     - The clear term reads the handshake's core-side request registers,
       which are the endpoints of the existing qualified crossing. The two
       flops sit behind them in the core domain, as bits 2:0 do, so no
       crossing or constraint is added.
     - Sign-off's ``crossings`` and ``exceptions`` checks on the ECO: the
       qualified crossing keeps its endpoints, and no unlisted crossing is
       found
   * - E4
     - An event flop beside the residual register, written in that register's
       style without a reset, kept a clip through a core reset and set the
       cleared flag at the first edge after the release.
     - minor
     - Event flops are dropped (E2), and the sticky flops are reset by
       ``core_rst_n``.
     - Bench case with a full-scale sample and an output clip in the last
       cycle before a core reset: ``STATUS`` reads 0 after the reset

80 MHz grade of release 2.0
---------------------------

The 80 MHz grade keeps every limit of the 75 MHz grade except the ``clk_a``
and ``aclk`` periods. The port budgets at 80 MHz are 5.625, 6.250, 6.875,
5.000 and 10.000 ns, and the 10 ns crossing bound lies below both new
periods. Hold, skew and insertion delay do not depend on the period. The
reset length, the drain window, the latency figures, the LMS commit
margin and the resampler's 4 cycles in 8 are counted in cycles and hold at
12.5 ns. The clock-switch pause keeps 3 cycles of margin, because 8 cycles of
``clk_b`` are 11 of ``clk_a``. The rows below are the findings on the grade's
plan, with the runs that cover them.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - G1
     - The plan named only the half-cycle stage of the SRAM read as a risk,
       and proposed registers at the read pins, which is how release 1.1 is
       already built. Release 1.1's worst path in ``func_a``, +0.597 ns, is
       an SRAM read. With +3.34 ns in ``func_b`` it can only be the
       full-cycle stage from a bank-side read register through the rotation
       to a lane or to the LMS, which at 12.5 ns is left at about -0.24 ns.
       Moving the registers closer to the SRAM makes that stage longer.
     - serious
     - The SRAM read is one of the failing classes, beside the tap updates
       and the status logic. Its two stages are budgeted together, each
       register placed where both close with at least 0.5 ns kept on the
       half-cycle stage for the typical-only view, and the rotation muxes
       beside the lane registers with the channel nets buffered. No cycle
       count changes.
     - ``scripts/failing_paths.tcl`` with ``GRADE=80mhz`` on release 1.2's
       routed database at the slow corner (grade-r12): 6 failing endpoints,
       all behind the sample strobe, and the SRAM read not among them
       (+0.494 ns after the read registers, +3.650 ns into them). On grade-b
       and on rel-20, release 2.0's closing run, which rebuilt the same
       layout, sign-off's ``slack`` passes at both grades, and the same
       script gives +1.329 ns for the half-cycle stage and +1.183 ns for the
       stage after it (``runs/grade_b.rst``, ``runs/rel_20.rst``).
   * - G2
     - The integration guide gives the chip's grid 2.5% of the 3% IR-drop
       limit and turns it into 0.63 ohm for 71 mA. At 80 MHz the block draws
       about 76 mA, so that grid drops about 48 mV and the block about
       8.3 mV, 56 mV in all or 3.1% of 1.80 V. A sign-off that judges the
       block's own drop against the whole 3% cannot see this.
     - serious
     - Sign-off measures the block's drop with the 80 MHz workload, and the
       block is held to its 0.5% share (9 mV). The integration guide gives
       the current of each grade and a grid allowance of about 0.59 ohm, set
       at 80 MHz and binding at both grades.
     - Sign-off's ``power`` and ``ir`` checks in ``make signoff-run-80mhz``
       (``signoff/pcc_80mhz.toml``), and in both sign-off configurations a
       goal that holds ``ir_drop_pct`` to 0.5, because sign-off's own bar is
       the whole 3%. On grade-b and rel-20 the drop is 0.460% at 80 MHz (136.8 mW) and
       0.43% at 75 MHz (129.6 mW), and the goal passes at both. The power
       table of the integration guide gives both grades from these runs.
   * - G3
     - One GDS is signed off at 75 MHz as well, and there the clock-switching
       run with no core clock phase under 6.667 ns is an exit criterion. The
       plan made that run at 12.5 ns only.
     - minor
     - The clock-switching run is made at both grades, at 13.333 ns with a
       6.667 ns bound and at 12.5 ns with a 6.25 ns bound.
     - ``make netlist-runs`` in ``make signoff``, whose
       ``netlist-runs-75mhz`` and ``netlist-runs-80mhz`` make the
       clock-switching run on the routed netlist at 13.333 ns and at
       12.5 ns. Each run prints the ``clk_a`` period and the phase bound that
       it used. Both passed on grade-b, and in ``make signoff`` on rel-20.
   * - G4
     - The netlist testbenches fixed ``clk_a`` at 13.333 ns and drew the
       source phases over 13,333 ps, the Makefile passed
       ``+period_ns=13.333``, and synthesis targeted 13,333 ps, so no run
       could be made at 12.5 ns.
     - minor
     - Only the self-checking testbench, which takes its period from
       ``+period_ns``, and its case files stay locked. The netlist
       testbenches take the ``clk_a`` period as a parameter that ``make``
       sets for each grade, and synthesis targets 12.5 ns.
     - ``make netlist-runs`` in ``make signoff``, which makes the
       clock-switching, four-state and scan shift runs at both grades, each
       printing the period and bound that it used.
       ``make netlist-period-fault`` expects each testbench to refuse a run
       without a period. Synthesis at 12.5 ns is in the flow settings. The
       runs passed on grade-b and on rel-20 at both periods.

Identity register and spare cells of release 2.1
------------------------------------------------

Release 2.1 adds the identity register ``ID`` and spare cell groups, and
proves a metal-only change on them by a trial. The rows below are the
findings on its plan, each with the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - H1
     - Answered in the core domain, ``ID`` would give SLVERR and 0 while
       ``core_rst_n`` is low and for 3 ``aclk`` edges after it rises. That is
       how releases up to 2.0 answer 0x028, so a driver that probes at boot
       would take release 2.1 for an older one.
     - serious
     - The AXI slave answers ``ID`` itself on the ``aclk`` side, OKAY with
       its value in every core state. The value is constant, so nothing
       crosses.
     - Bench runs ``axi``, ``resets`` and ``switch``: ``ID`` read with
       ``core_rst_n`` low, at each ``aclk`` edge round its release, in four
       clock-switch pauses and 88 times under traffic, always 0x5043_0201
       with OKAY; full-strobe writes OKAY with no effect, partial strobes
       SLVERR; the unmapped-offset case moved to 0x02C. The new checks fail
       on release 2.0's RTL. Sign-off's ``bench`` passed 18 of 18 at both grades on rel-21 and rel-21b, and on rel-21b's trial with 0x5043_0202 at both grades.
   * - H2
     - Spares placed before the scan stitch are taken by it, since every flop
       with a scan pin and no clock goes onto one tie net. With about 200
       groups that net spans the die, overloads its ``conb_1`` and fails
       ``electrical``, or gets buffered by repair. A dont_touch spare flop
       also stops the tree builder (ODB-0370).
     - serious
     - The groups are made after global placement and after the scan stitch,
       and the stitch skips them. Each group has its own tie. They are held
       in place, repair leaves the gates, ties and tie nets alone, and the
       spare flops are not dont_touch.
     - On rel-21 and rel-21b the groups were made after the stitch, which left the same 16 switch flops off the chains as on rel-20 (8 chains, 6,842 flops); the tree stage completed; the floorplan check found every spare input on its own group's tie net, placed and routed; ``electrical`` passed at both grades.
   * - H3
     - The floorplan's tie repair runs before any hook after the floorplan,
       and replaces each revision ``conb_1`` by a new tie at its load under a
       generated name. The ties then no longer stand together, and a
       metal-only change cannot find them. Held ``conb_1`` cells beside an
       ``o21ai`` or ``and3`` also break npc.2, and padding does not move a
       held cell.
     - serious
     - The revision ties are held by name from the floorplan on, ahead of
       the tie repair. Every held tie, in the revision cluster and in each
       group, is legalised with a free site on each side, and the ``conb_1``
       padding is set before every legalisation.
     - The floorplan check found the 16 revision ties by name in rel-21's and rel-21b's routed databases, each with one output used, within 29.8 um, and 255 held ties each with a free site on both sides. DRC passed on rel-21 and rel-21b at both grades and on the trials.
   * - H4
     - A spare 200 um away adds up to 400 um of wire to a path. Release 1.2's
       ECO lost 0.58 ns on the sample-strobe path with a gate 380 um from
       its driver, and that path has +0.34 ns at 80 MHz. A plain 200 um grid
       with the points under macros dropped also leaves the strips between
       the SRAMs and the core edge, where the read registers stand, 400 um
       or more from a group.
     - serious
     - Groups within about 100 um of every cell whose slack at 80 MHz is
       under 1 ns, and within about 200 um of every other cell and of every
       free point of the core, the strips and channels by the macros
       included. Gates of drive 2 and a buffer of drive 8.
     - The floorplan check measures every cell's reach: on rel-21b's routed database every cell under 1 ns of slack is within 90 um of a group and every other within 181 um. ``make spare-fault`` took out one group and the check failed on 194 cells beyond reach. The trial on rel-21b took a flop and gate 59.8 um from the cells they replaced, and sign-off at 80 MHz found setup at the slow corner met with +0.469 ns, the release's own worst path.
   * - H5
     - Release 1.2's 34-cell ECO needed about 20 repair buffers and 37 to 47
       antenna diodes. In a metal-only change each of those would be a new
       base-layer cell, and the groups offered one buffer and no diode. A
       trial of one tie flip and one gate swap exercises no flop, clock
       leaf, reset, scan link or repair, so it proves little.
     - serious
     - The stage adds, removes, moves and resizes no cell. It meets antennas
       with the groups' diodes, and slew and timing by the choice of spares,
       and it ties off every cell that it takes out of use. The trial also
       moves one register of the sample-strobe logic and the gate in front
       of it onto a group's flop and gate. A project script that compares
       instance lists is not written, because sign-off's ``[frozen]``
       base-layer check makes that comparison.
     - The trial's steps on rel-21b: the stage's own comparison found 0 cells added, removed, resized or moved (1 renamed), 14 nets rerouted, antennas clean without a diode; sign-off at 80 MHz passed 28 checks (``frozen`` 0 changes to the base layers, pins and outline; 15 nets rerouted; ``cells_resized`` and ``cells_moved`` 0), with goals open on the rename's 1 added and 1 removed (``tool:`` rows), so SIGNOFF OPEN, and the same at 75 MHz (28 passed, setup +1.302 ns); the new sink at 3.724 ns in the clock report; scan shift passing at both periods; the GDS changed only on met1 to met3 and in via cells (``runs/rel_21b.rst``).
