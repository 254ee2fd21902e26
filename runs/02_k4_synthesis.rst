.. ----------------------------------------------------------------------------
.. 02_k4_synthesis.rst  Synthesis at K = 4 and the output-ready path
.. ----------------------------------------------------------------------------

=========================================
Run 02: synthesis at K = 4, res_ready
=========================================

At commit a5c0010 (K = 4, one pixel a cycle) synthesis counted 129,651
cells and 32,303 registers, and its timing estimate missed by 141 ps on
every bit of the output skid buffer::

  Endpoint u_out.skid_data[55]$_DFFE_PP_/D, slack -140.9869
  Startpoint res_ready, rising edge of clk
    360.0000   360.0000   input delay and latency
    183.7662   587.5076 ^    158   ... (OR2x4_ASAP7_75t_SL)
    169.3877   756.8953 v    131   ... (INVx4_ASAP7_75t_SL)
    129.2667   886.1620 v    128   ... (AND2x6_ASAP7_75t_SL)

res_ready arrives 360 ps into the cycle and decided the load enable of the
output register and of both skid entries, 384 flops. u_out was rewritten so
that the next state of a free and of a held output register are formed from
registers alone, and res_ready only selects between them (commit cbbfdf9).
The unit bench of u_out passed again with three seeds.

The netlist of this run, with the old u_out, was still placed: setup at SS
was -99.5 ps before repair and +23 ps after (placed report +29.0 ps, TNS 0),
hold +1.5 ps, with 145,909 instances at 56% utilization.
