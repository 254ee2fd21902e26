.. ----------------------------------------------------------------------------
.. 19_unit_benches_2_0.rst  Unit testbenches on the release 2.0 interfaces
.. ----------------------------------------------------------------------------

==================================================
Run 19: unit testbenches on the release 2.0 RTL
==================================================

The storage changes of release 2.0 (run record 17) changed the ports or the
schedule of u_fwd, u_rec, u_pred, u_cfl, u_in and u_dec, and six unit
benches failed on them. Each was brought to the new interfaces from the
lane specification (sections 2.2, 5.4 and 6.2), by an engineer who did not
write the RTL. No check was dropped except those of removed ports. The
changed checks are listed in the following table.

====== ============================================= ==================================================
Bench  Before                                        After
====== ============================================= ==================================================
edge   checks the stage-R luma source of u_in        port removed; the source words are checked by the
                                                     pred bench (writes) and the rec bench (reads)
dec    beats at O 48 to 73, inputs changing at the   beats from O_BEAT_FIRST (40) to 65, each input
       window end                                    changing where its source loads it (luma set at
                                                     C 50, alpha at C 77, chroma decision at O 27,
                                                     chroma reconstruction at O 41)
cfl    built at four pixels a cycle; survivors       built at the lane's one pixel a cycle; prediction
       checked from C 78 to the next C 77            and residual checked from C 78 to O 61, alpha over
                                                     the whole window
pred   40 residual writes a window                   48: also the source words at P 70 + p
fwd    luma decision and dq checked over the whole   best set checked from R 20 to R 50; the dq ports
       window                                        are removed
rec    16 winner reads a window; dq driven as        32 reads (source words at R 5 to 20, then the
       inputs; carried results over the whole O      winner's); levels and steps driven, dequantized by
       window                                        the unit; stage-O luma set checked from C 51 to
                                                     O 50; chroma data from O 42
ram    none on the clock phase                       each macro clock pin rises only on a rising edge
                                                     of clk and pulses exactly where its port acts
====== ============================================= ==================================================

1 Dequantizer clip
==================

The top-level testbench never drives a dequantized product over the clip
bound, so three clip mutants of the dequantizer, made by hand (negative clip
value 131071, the modulo-2^24 wrap to zero taken as the clip, positive clip
value 131070), all passed it. The rec bench now drives directed jobs whose
levels and steps reach both clip bounds and the wrap (4,714 negative and
5,139 positive clipped values, 9,494 wrapped products, 2,183 wraps to
exactly zero), with expected pixels from the formula of section 5.4, and its
vector generator stops if the model's dequantizer ever differs from the
formula. All three mutants fail it (5,646, 19,872 and 2,820 errors), and
the least exposed one is in ``make unit_bad`` (tests/cases/dequant_positive_clip.patch).

2 Gate clock phase
==================

The sign-off mutant run leaves one survivor: the clock input of the Cb line
buffer's gate inverted. In zero-delay simulation the macro then acts on the
falling edge of clk with the same data, and nothing changes at the ports.
The ram and edge benches now check that every macro clock pin rises only on
a rising edge of clk. Both fail on the mutant (7,549 bad edges in the ram
bench; the edge bench names u_line_cb alone), and the mutant is in ``make
unit_bad`` (tests/cases/line_gate_inverted.patch). The top-level bench still
cannot see it, so the sign-off mutant run still counts it as a survivor.

3 Results
=========

``make unit`` passed 11 of 11 benches, ``make unit_bad`` failed every bad
input as it must, and the CI step ``ci_unit`` passed in 21 s. Two mutants of
the forward lanes' own dequantizer (clip values 131071 and 131070) pass the
fwd bench. The lanes' dq reaches the outputs only through the distortion,
whose error is clipped to 65,535, and the coefficients stay far enough
below the clip that the clipped error is the same either way. They look
equivalent at the unit's outputs, which was not proved. The rec bench holds
the chroma levels and headers for the whole window, so it would catch a
read that comes too late but not one that comes too early. The benches were
not run on netlists.
