.. ===========================================================================
.. bench_mutants.rst : mutants and coverage of the testbench
.. ===========================================================================

===============================
Run F1 to F5: Bench and Mutants
===============================

The first sign-off function run of the top (F1) passed the bench with eleven runs
and failed the design check, because the design description did not list the
hardened tile among its macros. With the tile listed, run F2 drew 30 mutants over
all modules and 20 more in control logic:

::

   fail all: 83.333 % (at least 85), 25 of 30 caught
   note: survivor 21 (all): rtl/gsf_ahb_slave.sv:112: bit 1 of a constant inverted
         in 'IDLE, ERROR_SECOND: begin'
   note: survivor 27 (all): rtl/gsf_stall.sv:23: u_stall.result_computing inverted

Each survivor was answered with a test from the ports. A run ``test=rings`` fills
both rings to exactly 256 entries. Every register is read back after each core
reset. Accesses follow each other through ERROR responses with no idle cycle.
The backpressure run checks that exactly 64 results are written before the loop
freezes. Directed phases of ``test=numeric`` reach the rounding of ``z`` and every
entry of the square-root table. Run F3, on the same draw, caught 28 of 30 and 19
of 20.

The following survivors remain, because no port can show them. Tile 5's
``merge_last`` stuck at 1 sends extra merged beats, but the top reads the gather
control of tile 0 only. A rounding guard of the result unit for shifts of 33 and
more needs a weight sum of 4.0, which normalized weights never give. The inverted
``access_word`` register of the register file is read only two cycles after it is
loaded, where the inversion cancels.

Run F4 drew the tile's own mutants, with the top's bench, and caught 25 of 30 and
17 of 20, one short of the bar of 26. Its survivors are rounding guards in the
merge and the mixture, a broken tie in the exponent's index, and the merged beat's
``gather_last``. Run F5 measured coverage at 99.8% of lines and 99.3% of branches.
The eleven points left are unreachable: the unused states of the AHB slave, the
saturation of a 32-bit counter, a weight sum of zero or of 2.0 and more, and a
likelihood mantissa that no table product reaches.

The counts before and after are compared in the following table.

==========  ========  ===========  ================
Run         Level     All (of 30)  Control (of 20)
==========  ========  ===========  ================
F2          top       25           17
F3          top       28           19
F4          tile      25           17
==========  ========  ===========  ================
