.. ----------------------------------------------------------------------------
.. 18_unit_reset_timing.rst  Control and APB unit benches at the reset timing
.. ----------------------------------------------------------------------------

=====================================================
Run 18: control and APB unit benches, reset timing
=====================================================

Run 16 left the unit benches of u_ctrl and u_apb failing, because they
expected each reset to take hold on the second edge and let go on the
fourth, the timing from before commit 21bab62, which added a second plain
flop behind every reset synchronizer. The unit benches are no longer locked
for release 2.0, so both were brought to the specification's timing (take
hold on the third edge after the fall, let go on the fifth after the rise),
and ``make unit`` joined CI as the step ``ci_unit``, with ``make unit_bad``.

1 Changed checks
================

No check was dropped. The checks whose expected values changed, and the
checks that were added, are listed in the following table.

== ======================================== ======================= ===========================
#  Check                                    Before                  After
== ======================================== ======================= ===========================
1  ctrl, release after the first reset      rst low after edge 3    rst low after edge 4
2  ctrl, comparison with the model          one plain flop, paused  two plain flops, also
                                            during the reset        through the reset
3  ctrl, mid-traffic reset (new)            none                    rst high after the 2nd
                                                                    edge after the fall
4  apb, outputs in an APB reset             low 1 to 4 edges after  low on every edge from the
                                            the fall                3rd after the fall to the
                                                                    4th after the rise
5  apb, ID read after an APB reset          at most 4 wait states   exactly 3
6  apb, STATUS bit 1                        three reads             every read (78), against
                                                                    a model of the timing
7  apb, waiting for a core reset to end     poll bit 1 only         also until the model says
   (stimulus)                                                       the slave has let go
8  apb, APB reset trials reach both         30 trials               40, 10 of them with a
   outcomes                                                         24 ns core clock
9  apb, late write never takes effect       none                    for rst_n low 20 ns or
   (new)                                                            more; shorter pulses old or
                                                                    new only
10 apb, late write ends with PSLVERR, a     none                    for rst_n low 20 ns or
   completed write leaves the new word                              more
   (new)
== ======================================== ======================= ===========================

Check 9 failed on the RTL: with ``rst_n`` low for 2 to 10 ns, a table write
that the slave took on the first two pclk edges after the fall reached the
core after its reset had ended and took effect, although its access ended
with PSLVERR (24 of 24 such writes at 2 and 4 ns, 4 of 24 at 10 ns, none at
12 ns and more). The interface specification allowed a core reset of two clk
cycles, so the fault was real on every release since 21bab62 (design review
R36). The specification now asks for ``rst_n`` low for at least four pclk
periods, and the bench holds the rule at 20 ns and more.

2 Results
=========

``make unit`` passed 11 of 11 benches, about 10 s in all. The APB bench
reported 12 writes completed and, among those ending with PSLVERR, 14 new
and 9 old words, with 13 setup phases ended after the fall. Seeds 1 to 30,
run by hand, all passed. ``make unit_bad`` failed each bad input as it
must: the control and APB benches with one plain flop fewer and one more
after each synchronizer (tests/cases/reset_one_stage.patch and
reset_three_stages.patch), the APB bench with a slave that never aborts a
table write in a core reset (tests/cases/apb_no_abort.patch), and the CfL
and edge benches as in run 16.

Not run: the benches on netlists, and in Verilator beyond lint. CI runs each
bench with its default seed only.
