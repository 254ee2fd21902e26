.. ----------------------------------------------------------------------------
.. 05_mutants.rst  Mutant runs and the cases they called for
.. ----------------------------------------------------------------------------

=========================================
Run 05: mutants
=========================================

The sign-off mutant check draws 30 mutants over all logic and 20 in control
logic, and the benches must catch 85% and 70% of them. Three runs were made
with ``--only mutants``. The results are listed in the following table.

===== ========= ============== ============== ======================================
Run   Commit    All logic      Control logic  Change that followed
===== ========= ============== ============== ======================================
5a    a5c0010   25 of 30, fail pass           Cases moved across the tile column;
                                              table write last in reset
5b    308b6f6   25 of 30, fail pass           Raster and overlap cases across the
                                              64- and 128-block boundaries
5c    fcd97c5   26 of 30, pass pass           none
===== ========= ============== ============== ======================================

The scoreboard mutant (``waiting_x[6]`` stuck at 0 in the line-buffer word
arithmetic) survived while every case lay at x below 24, and again while
every block of a case lay on one side of x = 64, because reads and writes
then share the same faulty word and lane. It was caught once the raster case
crossed x = 63 to 64.

Five mutants survive in run 5c, and are listed here as known gaps of the
benches:

* 4: bit 1 of one 16-bit element of the luma level register in u_fwd's
  store, inverted on its hold path only. An inversion of that bit at the
  register's output is caught (tried by hand), so the survivor is a value
  that is held but reloaded before any reader samples it. Not analysed
  further.
* 13: the CfL region's clock gate clocked on the falling edge. The array
  then runs half a cycle early, and its outputs are held for many cycles,
  so no port shows it in a zero-delay simulation.
* 19: the APB side's view of the core reset released one pclk early. The
  interface specification gives no cycle count for that release, so no
  bench checks it.
* 30: the Cb line buffer's enable not gated by the stall. Repeated reads and
  writes of the same word under a stall change nothing that a port shows.
* 102 (control): the reset value of the table-request synchronizer
  inverted, which replays the last APB table access once after a core
  reset. The APB side loads no address or data for an access refused in
  reset, so the replay rewrites a word with the value it already holds.
