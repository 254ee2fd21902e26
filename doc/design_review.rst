.. ----------------------------------------------------------------------------
.. design_review.rst  Findings of the plan review and their coverage
.. ----------------------------------------------------------------------------

=====================
Design review record
=====================

1 Result
========

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding below has a failing case worked
through the plan, a severity, the change made to the plan (or the reason for
none), and the testbench run or flow run that covers it. Run names are the
testbench's ``+test=`` values (tb/thebe_ird_tb.sv) and the run records in
runs/.

Findings R18 to R21 come from a second review of four changes made during
implementation (the CfL array's pixel rate, the order rule, the forward
path's chroma entry and the admission cycle), by a reader who had no part in
them. Finding R22 comes from a later reading of the plan against the
requirements, which raised R19 once more. The findings are listed in the
following table.

==== ============================================ ======== ============================================ ==========================================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ==========================================
R1   Last luma mode costed after the next         serious  Five stages P, T, R, C, O; luma decision at  workload, stalls; residual-slot assertion
     predictor overwrote its residual slot                 R 20, winner read at R 21 to 36 ahead of the in the top level
                                                           predictor's writes from P 27
R2   First block row below a tile-row boundary    serious  Above-available and left-available bits in   availability
     cannot tell its above row is unavailable              the header
R3   Storage in flight about 25,000 flops, cell   serious  Storage table, unit estimates, chain length  First synthesis count (runs/); utilization
     area and outline 31% low                              and outline re-derived                       check of the placed design
R4   Four job-buffer slots give 120 to 128 cycles serious  Luma source 4 slots, chroma and header 5     workload, FIGURE block_interval_cycles
     per block                                             slots, O fields carried
R5   A new superblock row overwrites a left-      moderate Scoreboard holds a job while an older job in overlap, raster
     column entry still in use                             P to C uses the entry from another
                                                           superblock row
R6   A resent job after a core reset reads its    moderate Controller restarts at a tile start          reset
     own bottom row
R7   APB table write during core reset hangs or   moderate Core reset synchronized into pclk; PSLVERR;  apb
     completes despite PSLVERR                             write enable from the released reset
R8   Table write under hold deadlocks             moderate Table write path outside the stall           apb
R9   Both alphas 0 cannot be coded as CfL;        moderate DC_PRED for both zero; candidates outside    alpha
     windows beyond ±16                                    -16 to 16 not scored
R10  Kit macro models lose read data under a      moderate Own macro models; read data held until the   stalls; gate-level runs
     stall                                                 next read
R11  Whole-run average interval includes bubble   moderate Unstalled steady-state interval              workload
     windows
R12  Seven macros with 10 um halos need 277 um of moderate 3 um halos, 12 um channels                   Floorplan run; floorplan check
     edge
R13  Output budget depends on where stream        moderate Budgets from the mean clock arrival; stream  Sign-off clocks and port budgets
     registers are clocked                                 registers within 30 ps of the mean
R14  A beat transfers on the edge where reset     minor    The beat is dropped; reset overrides the     reset
     takes hold                                            stall and opens every clock gate
R15  res_ready waiting for input progress         minor    Interface rule: res_ready never waits for    None: stated in the interface
     deadlocks                                             input progress                               specification, section 1
R16  Stage budget is 690 ps of logic, not 760     minor    Timing plan uses 690 ps                      Placed timing at SS (runs/)
R17  The K rule returns K = 4 with the re-derived moderate None: the rule is the requirement; the size  First synthesis count and the choice of K
     storage                                               is corrected in the documents if K = 4       (runs/)
                                                           misses
R18  At one 4-pixel row a cycle an alpha-unit     moderate One pixel a cycle for each alpha unit; the   First synthesis count (runs/); alpha,
     pair synthesized to 6,700 cells, not 2,100            survivor is still ready by C 60 at K = 12,   workload
                                                           and the broadcast carries 35 bits, not 140
R19  A column-first order over nine rows reads a  moderate Accepted orders never interleave two block   overlap, raster; unit bench of the edge
     left-column entry after row y + 8 overwrote           rows with equal indices modulo 8; the case   unit; column_first case (order_case)
     it; the same-entry rule cannot see it                 generator checks all three order rules
R20  Chroma rows entering the forward path at T 0 moderate Entry cycles stated (luma at even cycles 4   workload, alpha, extreme
     and 2 could meet the next job's luma rows             to 82, chroma at 84 to 94, 0 and 2); no
                                                           register may be added on the residual read
                                                           path
R21  blk_ready taken from the stall register      minor    blk_ready loaded from the stall register's   stalls, workload
     would be high in the first stalled cycle              inputs and the 14th beat's handshake
R22  A reset asserted just before a clock edge    serious  Each reset synchronizer ends in two more     reset paths check (make reset_paths);
     reaches synchronous resets and the rate-              plain flops, and only their output drives    reset, apb
     table write enable untimed, half-writing a            synchronous logic
     table word
R23  The macros' own M8 straps cut the mesh's M8  serious  Macro grids stop at M7 and the mesh's M8     Sign-off ir (runs 09 and 10)
     over the macro row, so each register file             runs over the row; SRAM straps at 2.16 um
     (7.65 mW, 5.93 of it charged on every clock
     edge) is fed up M9 from south of the row and
     drops 3.8%
==== ============================================ ======== ============================================ ==========================================

2 Release 1.1 patch
===================

The patch of release 1.1 (lane specification, section 10) was reviewed by a
reader who had no part in it, given the requirements, the lane and interface
specifications and the patch. The reader worked stall, each reset alone in
mid-traffic, scan shift and test_mode, hold at the macro pins, the enable's
timing into the gate and equivalence, and simulated the top-level bench on
the RTL with and without the patch. The findings are listed in the following
table. Figures marked as a test case come from a one-branch timing case
built from the kit's Liberty, since no layout of the patch existed then.

==== ============================================ ======== ============================================ ==========================================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ==========================================
R24  The wrapper's ICGx1 driving a macro clock    serious  The gate goes in front of the branch's last  ECO report (macro pin slew 31 to 33 ps
     pin (25 fF) gives 289 ps of slew at SS                BUFx12f, which still drives the pin; the     at SS); sign-off electrical on the ECO
     against the macro's 227 ps limit (test case)          register file's read pin gets a copy of the  layout
                                                           buffer behind its own gate
R25  The gate's delay moves the macro pin's clock serious  Each branch whose pins come later than the   Clock report (pins within 27 ps of the
     later: hold at a macro input on a one-                registers' mean is moved up the register     mean); sign-off slack at SS and FF on the
     inverter path goes from +6.6 to -65.2 ps at           tree while that brings it nearer the mean    ECO layout
     FF (test case)
R26  The gate needs 75 to 86 ps of enable setup   moderate None: the enable paths have far more slack   ECO report (gate enable slack 266 ps and
     at SS against 50 ps for ce_in, and its clock          than the gate takes, as measured on the ECO  more at SS); sign-off slack (run 13)
     comes before the pin's                                layout
R27  The locked unit benches of the wrappers and  minor    None: the locked benches may not change      ``make eco_unit``: both benches pass on
     of the edge unit leave the new test_mode                                                           the patched copy with test_mode open, in
     port open: two-state simulation reads 0 and                                                        four states (run 16); make and CI run the
     passes, four-state makes the macro clock X                                                         top-level bench, which drives test_mode
     while the enable is low
R28  A rebuild of the layout from the patched RTL moderate None: release 1.1 is built as an ECO on the  None: stated in the lane specification,
     would find no macro clock pins on the clock           1.0 database only                            section 10
     net before the tree, so the macro branches
     and their hold uncertainty would drop out
==== ============================================ ======== ============================================ ==========================================

No failing case was found for stall, either reset, scan shift or test_mode,
or equivalence. Every bench run listed in design.json passed on both RTLs,
and a trace of every port output, APB output, macro access and read-data
change was identical in all 11 runs. A mutant whose subsampled-luma enable
ignores the stall still passes the bench but changes 124 lines of the trace,
so the comparison can fail. A directed side-by-side run of the patched and
released wrappers (200,000 cycles, stall a quarter of the time, test_mode
high one cycle in eight) found no difference. The equivalence tool was not
run by the reviewer; sign-off's equiv check compares the ECO's netlist with
the patched RTL's synthesis.

3 Release 2.0 storage plan
==========================

The storage plan of release 2.0 (lane specification, section 2.4, with its
window and port schedules) was read by one reader who had no part in it,
given only the requirements, the revised lane specification and the
interface specification. The reader worked the stall, each reset alone,
scan shift, the patch loop, the port schedules, the new long paths and the
budgets through the plan. Findings R36 and R37 come from the unit
testbenches of u_ctrl and u_apb, brought to the specification's reset
timing for this release. The findings are listed in the following table.

==== ============================================ ======== ============================================ ==========================================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ==========================================
R29  Release 2.0 is a new layout with the macro   serious  The clock hooks find each macro pin behind   Sign-off slack at SS and FF and electrical
     gates in the RTL, and the clock hooks find            its gate by query, keep a BUFx12f between    checks on the 2.0 layout; clock report of
     no macro pin on the clock net: the macro              gate and pin, and balance each branch to the the macro pins against the registers' mean
     branches drop out, and an ICGx1 on a 25 fF            registers' mean with a measured budget (lane
     pin gives 290 ps of slew against 227 ps               specification, sections 9 and 10.2), which
                                                           also closes R28
R30  The estimate of 17,450 um2 of cells needs    moderate Change M (clock-gate cell and bank size by   2.0 synthesis area by unit against 17,356
     534 rows, a die of 43,463 um2. The header             area, -524 um2 on the 1.1 RTL) joins the     um2 (run record 17); floorplan check in CI
     reserve frees nothing, and the base netlist           plan. The base is the 1.1 netlist, and the
     was not named                                         header reserve is dropped
R31  A 15 x 16 multiply with magnitude, clip and  moderate Two register stages, the row select with its Synthesis timing of the dequantizer paths
     sign in one stage takes about 300 to 450 ps           step, then the multiply, with the clip at    (run record 17); sign-off slack at SS
     more than an inverse-DCT rank, which met              the inverse transform's input. A one-stage
     with +7.9 ps                                          dequantizer missed by 260 ps at synthesis
R32  The shared dequantizers had no cycles. Four  moderate Eight dequantizers, luma rows at R 20 to 27  Fixed cycles of the window counter in the
     of them need R 20 to 35 for luma and O 28 to          and chroma row pairs at O 28 to 31, chroma   RTL's schedule constants; workload under
     35 for chroma, in the same window                     edge data at O 42 and luma edge data still   random stall
                                                           at R 56. The four-dequantizer reserve is
                                                           dropped
R33  Unit outputs held for less than a window     minor    Section 6.2 allows the span stated, the      Workload (first-beat phase); documents
     broke the stability rule of section 6.2, the          lifetimes are corrected, R 50, C 50, the
     lifetimes of section 2.4 and the events of            mode closes and the survivor shift are in
     section 2.2 were incomplete, and "offered at          the schedule, and beat k is on the port from
     O 40" left the first port cycle open                  the edge that ends O 40 + k
R34  The interface did not list the source words  minor    Both rows added to the interface             Assertions in the top level that stage P
     against the residual slot, nor the shared             specification, section 7                     never writes a source word before stage R
     read ports                                                                                         has read it, and that no residual read
                                                                                                        port serves two units in a cycle, each
                                                                                                        seen to fail on a shifted schedule
R35  The macro positions of section 8.2 were      minor    Positions from the row's west end, with the  Floorplan check in CI
     those of the 1.0 die, 8.1 um off on a 291.6           row centred on the north edge
     um die
R36  A table write that the APB slave takes on    moderate rst_n must stay low for at least four pclk   APB unit bench: such a write never takes
     the first two pclk edges after rst_n falls            periods (20 ns)                              effect for pulses of 20 ns and more, and
     reaches the core after a reset of two clk                                                          make unit_bad fails it on a slave that
     cycles has ended, takes effect and ends with                                                       never aborts (run record 18, in CI)
     PSLVERR, against the interface's rule
     (section 5.1). It holds on every release
     since 21bab62
R37  The unit benches of u_ctrl and u_apb         minor    The benches expect the third and fifth edges make unit and make unit_bad (both benches
     expected the reset to take hold on the                (run record 18 lists every changed check)    fail with one and with three plain flops
     second edge and let go on the fourth, and                                                          after the synchronizer)
     failed on every release since 21bab62
R38  After scan shift the rate table and every    minor    The interface says that test mode is         None (documentation)
     register hold shifted data, and the                   followed by a core reset and a table write
     interface did not say so
R39  From a random power-up state the result      moderate blk_ready and res_valid take the core reset  Sign-off gatesim on both netlists from
     register can hold res_valid high on the               from the first plain flop after the          random start states (run 22); control
     third edge after rst_n falls, where the core          synchronizer, so they are low after the      unit bench, and make unit_bad fails it
     reset takes hold, and the controller takes            second edge and no beat moves on the third   with the port reset on the third edge
     that beat (gate-level run of the synthesized          (replaces R14's fix for these two ports).
     netlist, random start seed 1, run 21)                 That flop settles for a whole cycle, as in
                                                           a two-flop synchronizer; release unchanged
==== ============================================ ======== ============================================ ==========================================

No failing case was found for res_ready low or hold high for any number of
cycles while a result is sent and the next decision is due (the stall
freezes the counter and every set, and the skid buffer takes the one beat
made before the stall acts), for either reset alone in mid-traffic (every
new set is written by the job's own earlier stage before it is read), for
scan shift, for the patch loop, or for the port schedules in bubble windows
and at the ends of a tile column.

4 Release 3.0 timing plan
=========================

The timing plan of release 3.0 for an 800 ps core clock (lane
specification, section 9, with the window schedule of section 2.2) was read
by two readers who had no part in it, each given only the requirements, the
revised lane specification and the interface specification. They worked a
stall on the cycle an added stage hands data on, res_ready low and hold
high for one to many cycles, each reset alone in mid-traffic, the APB
handshake at the clock ratio of 6.25, scan shift and test_mode, the patch
loop, the result order and windows, the memory port schedule, hold and the
port budgets at the new clock, the stage budget, and the area and power
budgets. The findings are listed in the following table.

==== ============================================ ======== ============================================ ==========================================
ID   Failing case                                 Severity Fix                                          Covered by
==== ============================================ ======== ============================================ ==========================================
R40  res_ready reaches the enables of clock gates moderate Synthesis infers no clock gate for u_out's   Sign-off timing at SS (run 29); the
     that synthesis inferred for u_out's output            registers, which keep enable multiplexers    15 enables missed by up to 16.8 ps on
     and skid registers. A gate's enable is                (lane specification 9.3 and 9.4)             the release 2.0 layout (run 25)
     checked against the gate's earlier clock,
     and at 800 ps 15 of them missed by up to
     16.8 ps, while the plan said res_ready was
     data only
R41  The plan gave the 8x8 inverse DCT two more   minor    The plan gives two cycles a pass and four in Reconstruction unit bench (edge data
     cycles, but each of its two passes gains              all: rows final at R 29 to 36, columns at    and sums checked at their cycles,
     two, so from release 2.0's R 40 to 47 the             R 44 to 51, pair sums at R 54, edge data     rows at the clip bounds); locked bench
     columns would end at R 46 to 53 and the luma          still at R 56                                runs on the RTL and both netlists
     edge data would slip past R 56                                                                     (run 29)
R42  If the stream input registers were on the    minor    None in the design: the input beat register  stalls and flow runs (hold and
     free-running clock, a beat taken on the edge          is on u_in's gated clock and holds the beat  res_ready low at random against every
     where the stall rises would be overwritten            until the stall ends. The plan now says so   beat), on the RTL and both netlists
     before u_in's gated clock took it                     (9.4)                                        (run 29)
R43  The forward path, the quantizers and the     serious  The margins are measured at sign-off and     Sign-off timing at SS (run 29)
     patch loop failed at 800 ps on release 2.0            given in section 9.6. The patch loop keeps
     and the plan leaves them to synthesis and             its split, since its stages met. Moving
     repair without a measured margin                      round and clip into the fourth cycle, with
                                                           the residual writes at P 28 + 5p + m, is
                                                           held in reserve
R44  The luma corner is written at P 2 from Y0 or minor    None: the path from the line buffers' read   Sign-off timing at SS (run 29);
     Y1 read data through a 5:1 select, while the          data through the corner select was not among availability and raster runs (blocks
     plan registers the neighbours' select at P 3          the failing paths at 800 ps (run 25)         at every x0 mod 5)
R45  The interface specification gave the core    minor    800 ps                                       Sign-off's constraint check (period)
     clock as 909 ps
R46  The lane specification said the reference    minor    The RTL and the model are built with K = 4,  Every locked bench run, whose cases the
     model used K = 8, against K = 4 in the RTL,           and figures at K = 8 say so                  model wrote at K = 4
     so a model at K = 8 would pick alphas the
     RTL never scores
R47  Release 3.0 had no area budget in the plan,  minor    Section 8.1 gives the 46,600 um2 die as at   Sign-off goal on die_area_um2 (run 29)
     and 9.1 counted 85 ps for 54 and 30 ps                most 24,077 um2 of cells and macros, and 9.1
                                                           is corrected
==== ============================================ ======== ============================================ ==========================================

The readers found no failing case for the skid buffer under any pattern of
hold and res_ready, for the memory port schedule after the moved internal
cycles, for the result beats at O 40 to 65, for a table write that meets a
core reset, or for the APB handshake at the new clock ratio. They asked for
the following to be stated, and each now is: the cycle of the dequantizer's
partial products (R 21 and O 29, section 9.3), the count of stall copies
(seven gated regions and one for the window counter, section 9.5), and what
the window-counter decodes hold under the stall and after a reset (section
9.5). The APB identification word keeps xx = 0x01, because release 3.0
changes no port, field or register.
