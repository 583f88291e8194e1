Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and were given only the requirements and the plan. Each finding below has a failing case that was worked through the plan step by step, and each was fixed in the plan before the RTL was written. A second reading of the plan and the requirements, with nothing run, gave findings R9 to R11. Finding R12 came from the four-state simulation of a netlist, findings R19 to R21 from the routed top of commit 48984b1 and its whole sign-off run, finding R22 from the whole sign-off run of the top of commit dd1d412, findings R23 to R26 from a review of the stages' enable muxes, findings R27 to R31 from a review of the result stage's region and the port branch's shared delay, each given only the requirements, the interface and the plan, with nothing run, and finding R32 from the whole sign-off run of the top of commit af5322f and the placement stage's databases of that build. Severity is high where the unit hangs, returns wrong data or misses a requirement, and medium where a margin or a corner case fails.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 35 17

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - A tile of 1,021 points padded its last coordinate beat with three words at (0,0,0). They became points 1,021 to 1,023, cell 0 reappeared, a dense point chose a phantom neighbour whose features never arrived, and the ordered output hung. An empty tile could not be expressed.
     - Bit 31 of a coordinate word is a valid bit, and words without it take no index. An empty tile is one beat without a valid word and has no feature section. A reappearing cell or a parity past 256 points sets a sticky error and the point is dropped.
     - bench runs ``test=limits`` and ``test=malformed``
   * - R2
     - high
     - Slots that cover only the 7-cycle round trip (about eight beats) leave less than one point of look-ahead. With two neighbours in one slice for 9 points in 16, any scheduler needs 5.3 cycles a point or more and misses 5,120.
     - At least 16 partial-sum slots and a window of four points, sized by a cycle-level model of the scheduler. The round trip stays at 7 cycles.
     - scheduler model (runs/scheduler_model.rst) and bench run ``test=workload`` (``dense_cycles``)
   * - R3
     - high
     - The core reset cleared the divider, so ``rst_n`` alone stopped ``axil_clk`` in the middle of an AXI4-Lite handshake. The master completed an address handshake that was never clocked, and after release the divided clock could be 937 ps off its old phase.
     - The divider is never cleared by one reset alone, so ``axil_clk``, ``axil_phase`` and the AXI4-Lite port run through a core reset.
     - bench run ``test=core_reset``
   * - R4
     - medium
     - ``axil_clk`` has half the rate of ``clk``. A one-cycle AXI4-Lite strobe was seen twice by the core, and a one-cycle core event in the other phase was never sampled. Static timing passes both.
     - Core logic acts on an AXI4-Lite strobe only in the core cycle that ends with an ``axil_clk`` rising edge. Core events are sticky until sampled or cleared.
     - bench run ``test=registers``
   * - R5
     - medium
     - With registered readies and synchronous resets, a port still accepted two or three beats after reset asserted, and the slices returned products for two cycles after the top had cleared its slots.
     - Every external ready is forced low by the asynchronous assertion of its reset. Minimum reset lengths of 16 core cycles and 8 ``axil_clk`` cycles. Readies rise only once every level is out of reset, and returns are discarded during reset.
     - bench runs ``test=core_reset``, ``test=axil_reset``, ``test=axil_write_reset`` and ``test=joint_reset``
   * - R6
     - medium
     - Weights rounded one by one did not sum to 256. Equal distances gave 255, distances (1,1,2) gave 255, a constant feature of -128 came back as -127, and one real candidate with filled-in empty slots got 235.
     - The two nearest weights are floors over the candidates that exist and the farthest gets the rest. A missing candidate gets 0.
     - model tests, bench runs ``test=limits`` and ``test=vectors``
   * - R7
     - medium
     - About 306 stream wires in the 12 um west channel. M4 offers 250 tracks at its mouth, and M4 with M6 about 328 after the routing adjustment, so the streams alone filled 93% of it before power and the clock.
     - No standard cells in the west channel, stream pins on M4 and M6 over a west margin, the clock trunk in a south margin, and a global route of the top before the outline is fixed.
     - top global route, runs/west_channel.rst
   * - R8
     - medium
     - With four upright 16.72 x 84 um macros side by side, only the nearest faced the logic. The other three faced a neighbour's back 3.4 um away, and about 545 wires had to cross the near macro on M6 alone.
     - Two mirrored macro pairs (MY, logic strip, R0), so every pin edge faces a logic strip. The slice is at least about 87 um tall.
     - slice placement, floorplan check (``scripts/check_floorplan.tcl``) and runs/placement.rst
   * - R9
     - high
     - A tile's last result beat can leave while its features still load. The top counts write-done pulses, which carry no address, so clearing the counts at that moment credits the old tile's remaining writes to the next tile, and a gather of the next tile then reads the old tile's features.
     - A tile ends only when its last result beat has been sent, its feature section has ended and every feature write has reported done. Only then is the written state cleared and the next coordinate section accepted.
     - bench run ``test=overlap``
   * - R10
     - high
     - Both resets asserted at power-up held the divider clear, so ``axil_clk`` had no edge during reset. The AXI4-Lite registers, reset synchronously, kept their power-up state, so a BVALID or RVALID at 1 was driven throughout reset. A divider cleared from synchronized resets could also leave the AXI4-Lite synchronizer without a clock after ``axil_rst_n`` alone was released.
     - The divider is held clear for as long as both resets are asserted, from the two reset pins through a synchronizer on ``clk``, so the release of either restarts it from phase 0 and a reset present from power-up clears it too. ``bvalid`` and ``rvalid`` are gated low with the readies, and the AXI4-Lite port opens one ``axil_clk`` edge after its synchronizer releases, once its registers have been reset on the restarted clock.
     - bench runs ``test=joint_reset`` and ``test=reset_sweep``, four-state simulation of the RTL and of a netlist
   * - R11
     - medium
     - The synchronizer output, which asserts asynchronously, drove the synchronous resets directly. A reset asserted just before a ``clk`` edge could change a status register inside its setup window while the running AXI4-Lite side sampled it, and static timing does not time such an assertion.
     - Synchronous resets come from two further registers on the domain's running clock, so they assert on a clock edge. The asynchronous output gates only external handshakes.
     - crossings check of the sign-off configuration
   * - R12
     - medium
     - A joint reset held from power-up has no start, so a one-cycle clear at the start of a joint reset never comes. The divider and a core copy of it, corrected from a toggle flop without reset, then stay unknown in four-state simulation of a netlist, and so does ``axil_phase``.
     - The clear is held for as long as the joint reset lasts (R10). ``axil_phase`` comes from the divider's own register, so no copy is kept.
     - four-state simulation of a netlist
   * - R13
     - high
     - The insertion budget of about 450 to 480 ps for ``clk`` did not hold. The built top of commit cae6177 reached 545.8 to 744.2 ps flat at SS with 198.4 ps of skew, and ``axil_clk`` 845.1 ps. The partition trees spread over 196 to 295 ps (slice) and 214 to 286 ps (search) instead of 40 ps, the trunk reached its root in the middle of the hub at 212 ps before any branch, and the divider hung on a leaf of the register tree.
     - The trunk runs straight to the search partition's clock pin with taps for the stream ports, the divider and the hub, the divider is clocked from the tap under the hub, and the partition trees are balanced by sizing their clock cells. The budget is redone in the plan (*Clock tree*).
     - ``make check-clock-tree`` on the top's whole sign-off run
   * - R14
     - high
     - The port stages' registers, balanced with the rest of the tree at about 560 ps, miss the top's port budgets by about 216 ps on the outputs and 143 to 183 ps of hold on the inputs if the external delays count from the clock edge at the pin. Left early at about 150 ps instead, they meet the ports but miss the skew to the hub's registers by about 410 ps.
     - The top's external delays count from the mean clock arrival at the top's registers, as the partitions' do and as the top's constraints already set them, and the port stages are balanced with the other branches.
     - ``slack`` and ``clocks`` (port skew) of the top's whole sign-off run
   * - R15
     - high
     - Rows in the channel mouth give M2 to rails and pin access, so the mouth keeps about 325 tracks on M4 and M6 after adjustment for at least 310 crossing wires, 95% before the stages' own nets, the clock branch and the rails' vias. Finding R7 had rejected 93%.
     - See the record of the top's port stages for the global route of the mouth.
     - global route of the top
   * - R16
     - medium
     - The divider's register is a ``clk`` sink. Balanced with the other registers it puts ``axil_clk`` at about 800 ps, over 714 ps. Clocked from the early tap, it stands about 460 ps ahead of the other ``clk`` sinks, and any data it launches into a balanced register misses hold by about 400 ps.
     - The divider is clocked from the tap under the hub and counted as part of ``axil_clk``'s source path, not as a ``clk`` sink of the skew. Its data paths to balanced registers take hold repair.
     - ``make check-clock-tree``, ``slack`` (hold) of the top's whole sign-off run
   * - R17
     - low
     - The budget's partition estimate of 230 to 270 ps exceeds its own 250 ps line, so the top share and the partition add to 615 ps against 595 ps.
     - The partition line is 270 ps and the top share 325 ps, which the trunk's 280 to 300 ps meets.
     - ``make check-clock-tree``
   * - R18
     - low
     - The port stages' branch shares only the clock pin's 10 ps with the hub's registers, so 5% OCV on about 2 x 550 ps of unshared clock costs about 55 ps on the crossings at SS, about -23 ps of hold with the top's share of the skew.
     - The crossings' hold is repaired on the hub side, where there are rows, and the OCV is counted in the crossing's budget.
     - ``slack`` (hold) of the top's whole sign-off run
   * - R19
     - high
     - The stream port region, 40 um of the west channel (388 um2), could not hold the stages' 1,864 cells (about 350 um2), and the global placer keeps no region that has no group. After global placement 702 of its 1,793 cells stood outside it, some at the north margin 190 um from their pins: the result stage's clock leaf there had 188.8 ps of clock slew, 26 pins were over the slew limit, and the result stage's gate enable missed setup by 510.7 ps through 95 um of wire.
     - Laying the region's cells into its rows in the order of a first global placement, and holding them while the stage places the rest, put every cell in a 90 um region, but the top's global route overflowed (3,808), and at 64 um 725 hold buffers found no site. A group on the region stops the placer (GPL-0304). With all three stages laid, the global route overflowed at every length tried. Only the result stage is now laid into the 40 um region, and the load and dense stages, whose inputs have the most time left, are left to the placer.
     - the placement stage's own count of the region's cells, ``clocks`` and ``electrical`` of the top's whole sign-off run
   * - R20
     - high
     - The branch balance works on the tree stage's placement estimate. On the routed top the port stages' registers stood 177.6 ps ahead of the mean (limit 46.85 ps) and ``axil_clk``'s registers about 130 ps after ``clk``'s mean, so the AXI4-Lite inputs missed hold by 156.6 ps in ``shift``.
     - The first round of post-route repair measures each port stage branch and ``axil_clk``'s registers on the extraction at SS and moves them to ``clk``'s mean, by delay buffers at an early root or by taking delay buffers out ahead of a late one; the second round measures again.
     - ``clocks`` (port skew) and ``slack`` (hold in ``shift``) of the top's whole sign-off run
   * - R21
     - medium
     - A lock-up latch on the hub's root net, and the divider's register on the divider's, each made its net a leaf of one early sink, and the leaf balance put four delay buffers (about 90 ps) ahead of the whole hub and of the divider.
     - Lock-up latches join the register group, and the divider's register is left out of the leaf balance.
     - ``make check-clock-tree``
   * - R22
     - high
     - The port stages' entries were behind clock gates, which the tree clocks ahead of their registers. On the top of commit dd1d412 the result stage's gates were clocked at 320 ps against a mean of 653 ps, and ``m_result_tready`` missed setup at their enables by 229.5 ps at SS, ``s_load_tdata`` and the core reset by up to 150.6 ps at the load stage's gates and control registers.
     - The stages' entries load whenever they are free (``EAGER`` of the skid buffer), so no gate enable depends on a port's valid, and the result stage's head, whose enable is the pop from ``m_result_tready``, is held by enable muxes (``HEAD_GATED`` at 0), so that input ends at registers that the tree balances to the mean.
     - ``slack`` (setup) and ``clocks`` (port skew) of the top's whole sign-off run
   * - R23
     - high
     - Enable muxes on all six entries add about 600 cells (66 um2) to the stages, which takes the 388 um2 region from about 90% to 103% full before the enable trees, clock and scan-enable buffers and hold buffers. The region and its spill rows hold 494 um2 at full density. A first build with muxes on every entry stopped in the tree stage, where 19 hold buffers found no site (DPL-0036).
     - Only the result stage's head needs an enable from a port. Every entry loads whenever it is free, the valid flags alone follow the port, and the other five entries stay behind clock gates whose enables come from registers and the hub. The tree stage of the top legalizes cells that find no site again with a longer reach (``-max_displacement {2000 400}``, which the tool reads in microns). The region's size stays open with R19.
     - the placement stage's own count of the region's cells
   * - R24
     - medium
     - At FF the shortest input path (the outside ``BUFx2`` and one mux, about 21 ps) must cover 8 ps of uncertainty, about 15 ps of OCV and the flop's hold, and an output leaves about 20 ps after its register's edge against an external minimum of 0. A branch balanced at SS alone then stands 15 to 31 ps early at FF, where the wire share of the trunk does not shrink.
     - Open. The post-route balance measures at SS alone, and hold repair covers the rest in the stages' rows.
     - ``slack`` (hold at FF) of the top's whole sign-off run
   * - R25
     - medium
     - Ungated, the stages' 620 flops would draw about 1 mW more than gated, about 17 uA/um2 in the region against the hub grid's share of the top's drop. With entries that load whenever they are free, the result stage's head and every spare, which is empty in most cycles, still clock in most cycles. These are estimates.
     - Open. The top's IR check judges the region with the rest of the top.
     - ``ir`` of the top's whole sign-off run
   * - R26
     - low
     - ``m_result_tready`` now ends at register inputs at the mean arrival rather than at clock gates clocked about 330 ps early, so it gains a hold check, which fails at FF for a branch more than about 33 ps late.
     - Hold repair on the pop's tree.
     - ``slack`` (hold) of the top's whole sign-off run
   * - R27
     - medium
     - The result stage's rows in the first 50.8 um of the channel bring back rails and supply vias there, while the 167 load and dense wires still pass through to the hub beside about 139 wires between the hub and the stage. On M4 and M6 alone those 306 wires fill 93% of the tracks, the case of R7, before the stage's own clock, scan and pin access.
     - The region's rows keep M6 and most of M4 free, the stream pins stand two tracks apart so that none lies beyond the channel, and the top's global and detailed routes prove the mouth.
     - the top's global-route overflow and ``groute_west_channel`` report, the detailed route's violation count, ``routing`` of the top's whole sign-off run
   * - R28
     - medium
     - The 165 load and dense input nets run about 120 um of M4 from the pin to their stage at the hub's west edge. A ``BUFx2`` outside drives their 24 fF in about 140 ps with a transition near the kit's slew limit, and repair can only split them in rows beside the pins, which the result stage holds. Setup still closes with about 300 ps to spare.
     - The plan states the wire length and pin load. Repair may place one repeater a net in the spill rows, and the slew check judges the rest.
     - ``electrical`` and ``slack`` (setup) of the top's whole sign-off run
   * - R29
     - medium
     - The load and dense stages now stand a few microns from the hub, but their branch shares only the clock pin with the hub's. At SS about 15 ps of OCV plus the flop's hold is left to buffers on each of the 165 crossing bits, and in ``shift`` on every scan hop between a port register and a hub register, where before 120 um of wire covered it.
     - Hold repair on the crossings, counted in the tree stage's hold buffers. Clocking those two stages from the hub's branch, which would leave about 25 ps of OCV a side and close hold without buffers, was not tried.
     - the tree stage's hold buffer count, ``slack`` (hold) in ``func`` and ``shift`` of the top's whole sign-off run
   * - R30
     - medium
     - The post-route balance moves each of the port branch's roots alone. An early branch, such as the 177.6 ps of commit 48984b1, would take about nine delay buffers at every root, back in the channel's mouth where legalization spread them before, and two late roots would each cut their own chain.
     - Open. The balance takes out a late root's own delay buffers first, and the shared chain beside the clock pin is not yet moved by it. On the routed top of the trial (commit dfb1b77) the two result stage roots were late (631.4 and 642.7 ps against a mean of 596.2) and each lost its own buffers.
     - the post-route repair's alignment lines, ``clocks`` (port skew) of the top's whole sign-off run
   * - R31
     - low
     - The plan and the interface still placed every stage beside its pins and had every port keep only a few microns of wire.
     - Reworded for the result stage alone.
     - *Specification of the feature-propagation interpolation unit*, section Top port budgets, and *Interface of the feature-propagation interpolation unit*
   * - R32
     - medium
     - The plan leaves the load and dense stages to the placer at the hub's west edge. With the channel's mouth blocked and no rows in the channel, the top's global placement put 17 registers of the load stage's spare entry into the rows of the south and north margins under and over the west slices, with 26 stream input buffers and 74 other cells (read from the placement stage's databases of the build of commit af5322f): ``u_load_port.u_buffer.spare_data[15]`` at 6.5, 2.7 um in the south margin after legalization, others in the north margin, up to 90 um from the stage's pins at 92 to 103 um north. Their leaves gave 176.5 ps of clock slew at TT on 8 pins (60 at most) and 57.4 ps of port skew at SS on 11 port registers (46.85 at most).
     - Open. Blocking those margins while the placement stage's global placement ran (commit 4a4eeeb, trial 9) sent the stream input buffers into the mouth's spill rows, and the global route took ``s_load_tvalid`` round the north margin. Moving the registers and clock gates that the global placement leaves west of the hub outside the channel to the west slices' east edge before legalization (branch ``trial/r32-hub-edge``, commit 9989819, trials 10 and 11) cleared the margins, but the post-route repair then rebuffered the stream input nets across the channel's mouth and their routes broke. Moving every cell that the placement leaves there (branches ``trial/r32-input-buffers``, ``trial/r32-all-cells-ready-in-region`` and ``trial/r32-margin-cells-spread``, trials 12 and 13) showed why: on the build those cells carried 40 of the 165 stream port nets out of the mouth on the vertical layers, and without them the port nets all cross the mouth beside the result stage's rows, where the global route detours them (their wire grew from 8,296 um to 12,471 to 19,864 um). The flow keeps the placement of commit af5322f. The clock misses came from the tree stage's clock-net repair, which cut three long leaf nets of the spare entry's gated tree with buffers that drove the margins' registers from the hub, 120 um away, and which the tree stage's leaf moves and splits skip by name. Since commit 7583bbd the top's tree stage parts those leaves, moves each part's buffer to its registers and feeds it from the level of the gate's tree that gives them the gate's mean arrival; on the tree stage of trial 14 this met setup on the estimate (+0.5 ps, against -55.4 ps) with 1,849 hold buffers (1,977). On the top of commit 107e435, built with that flow, the port skew passes at sign-off (25.3 ps at SS) and the clock slew misses at one pin only, ``u_load.pending_xyz[8]`` (111.4 ps at TT), whose clock pin hung on a branch net of the register group's tree 117.5 um from its buffer. Commit aa5fcff moves such pins to a leaf of the same clock near them in the post-route repair, and trial 17, that move run by hand on this build, passed every clock item (*Closure of the top*, trials 9 to 17). The top of commit 799f0e9, built by ``make`` from an empty ``build/`` with that move and the trunk in SLVT, misses the port skew again at SS, 93.7 ps on 7 registers of the load stage's spare entry, and the clock slew at 3 pins, the worst a lock-up latch, which the move does not take (*Read sample point of the registers*, section The build of commit 799f0e9).
     - Whole sign-off runs of the tops of commits af5322f and 107e435 (*Closure of the top*, sections Clock wire resistance in the top's tree stage, and Scan inputs routed again after the repair, and the sign-off of commit 107e435)

The reviewers also recomputed these budgets and found them to close: the SRAM read path (about 308 ps of 937 with 10% derate, setup and uncertainty), the address path to the far macro (about 410 ps), insertion delay (about 450 to 480 ps of 595 for ``clk`` and about 600 of 714 for ``axil_clk``), the port budgets and the IR-drop split. The insertion delay did not hold once the top was built (R13). A second review, given only the requirements, the interface and the plan, read the port stages and the new clock tree and found R14 to R18.
