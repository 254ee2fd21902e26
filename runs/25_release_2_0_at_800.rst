.. ----------------------------------------------------------------------------
.. 25_release_2_0_at_800.rst  Release 2.0 layout timed at 800 ps
.. ----------------------------------------------------------------------------

==========================================
Run 25: release 2.0 layout timed at 800 ps
==========================================

This run timed the routed layout of release 2.0 (run 23, commit 2fa5405)
at an 800 ps core clock, with sign-off's SS extraction of that layout and
the functional constraints with every core-clock period and crossing bound
set to 800 ps. It was STA only, with scripts/period_sta.tcl in OpenROAD, and
scripts/period_classes.py grouped the failing endpoints (commits 4d96ed3 and
448bb02). The same script at 909 ps gives run 23's +23.8 ps, so the two
agree.

1 Result
========

::

    period_sta: 1436 failing endpoints at 800 ps
    tns max -47150.36
    wns max -85.19

The failing endpoints are listed by structure in the following table.

================================= ========= ========= ===========================
Structure                         Endpoints Worst     Deepest register pair
================================= ========= ========= ===========================
Inverse DCT ranks                 323       -85.2 ps  idct4 rank1 from x_in
CfL alpha units and edge AC       109       -83.6 ps  edge AC above_cb from the
                                                      Cb line lanes
Quantizer and dequantizers        219       -82.3 ps  u_rec dequant_product
Forward DCT ranks                 270       -81.6 ps  column odd_partial
Distortion, rate and cost         122       -76.8 ps  cost rate_sum
Patch loop                        32        -64.0 ps  u_pred total
Window-counter decode             283       -62.6 ps  u_rec cb_transpose from
                                                      u_ctrl cycle
Macro read and write              26        -40.3 ps  edge AC group_sum from the
                                                      subsampled-luma macro
Other                             37        -38.5 ps  u_rec luma_sums
Stall and clock-gate enables      15        -16.8 ps  u_out gates from res_ready
================================= ========= ========= ===========================

By unit, u_rec holds 697 of the failing endpoints, u_fwd 540, u_cfl 97,
u_edge 55 and u_pred 32. No path from a stream or hold port into a register
fails. The 15 stall-class endpoints are enables of clock gates that
synthesis inferred for u_out's output and skid registers, which res_ready
reaches 360 ps into the cycle.

2 Diagnosis
===========

The inverse DCT's worst path runs 748 ps from the x_in register's clock to
the rank1 register's D pin (54 ps clock to QN, 30 ps of setup and 26 ps of
launch-clock lateness come on top), against 689 ps at 800 ps. Every failing
structure is one whose logic was built to about 690 ps for 909 ps: constant
multiplies and their sums in one stage, 16-bit multipliers, squarers, and
the window counter decoded and fanned out to wide register banks in one
cycle. These lead the revised timing plan (lane specification, section 9).

3 Not done
==========

Hold, the shift mode and the FF corner were not timed here, and the layout
was not re-extracted.
