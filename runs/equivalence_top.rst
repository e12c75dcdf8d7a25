.. ===========================================================================
.. equivalence_top.rst : the top's own equivalence proof
.. ===========================================================================

=======================================
Runs E1 to E7: Top Equivalence Proof
=======================================

1 Cause
=======

The project's own proof of the top's final netlist (layout P21) against its
RTL, with the tile and the SRAMs compared at their pins, ended with no answer
after its 2,375 s share, with the resets held for eight cycles. A second try
that let unset registers be chosen after reset also ended with no answer. The
report named 1,388 registers without a partner, which were the 1,384 clock
gates and four registers with an asynchronous reset. The tile's proof, with
981 clock gates, passed, so the clock gates were not the cause.

The reference of the top holds unknown values (x) at three array reads whose
index can pass the array's last entry. Two are the collapse's bank reads
(``bank_weight`` and ``bank_data``, 12 entries for a 4-bit index), and one is
the result unit's component read (``component_q``, 6 entries for a 3-bit
index). In the collapse, the index passes the last entry only while the read
stage is idle, and the value read is then not used. The reference's own
findings list these reads. The job treated every such x as a free input, so
the netlist had to match every value that the x could take, while synthesis
had filled each with one value.

2 Runs
======

The runs that decided the fix are listed in the following table, each at six
threads. E1 to E5 ran on the final netlist of P21 unless stated.

=====  ==============================================  ==============  ========
Run    Job                                             Verdict         Wall
=====  ==============================================  ==============  ========
E1     synthesized netlist, x free, resets held,       no answer       293 s
       300 s budget
E2     synthesized netlist, x as don't-care, resets    equal           17 s
       held
E3     x free, no reset                                no answer       509 s
E4     x as don't-care, no reset                       equal           16 s
E5     E4 with a fault put into the netlist            not equal       94 s
       (``m_res_tlast`` gated by ``s_hit_tlast``)
E6     tile, job unchanged (x free)                    equal           17 s
E7     ``make top.equiv`` with the new job             equal (exit 0)  19 s
=====  ==============================================  ==============  ========

E1 and E3 show that the free x alone stops the proof, and that the layout is
not the cause. E5 shows that the new setting still finds a real difference.

3 Result
========

The job now takes the reference's x as don't-care when the reference's
findings name one, which is so at the top only, and holds no reset, so the
proof covers every power-up state (commits 5b4add2 and 64672fe). CI runs the
proofs of both levels, and the top's row in the list of open items was
removed. The proof leaves the values read past an array's last entry free,
and the bench checks of section 4 show, over the bench's tests, that no such
value is used.

On the final netlist of layout P23d (commit cf55589), ``make top.equiv``
again proved the netlist equal to the RTL (exit 0, about 25 s), with the same
job.

On the final netlists of layouts T7 and P25, with the broadcast lanes by tile
column, ``make tile.equiv`` and ``make top.equiv`` proved both levels equal
to the RTL (exit 0, about 20 s each), with the same jobs. In the collapse
the child-of-rank table is read with a rank formed from the beat counter,
which passes the table's last entry while the read stage is idle, so the
values read past it are among those that the top's proof leaves free. The
check ``slot_q_index`` of section 4 shows that none of them is used.

4 Bench assertions
==================

The testbench checks every array read whose index can pass the array's last
entry, in each cycle in which the value read is loaded into a register that is
used. The checks are concurrent assertions in ``tb/gsf_index_checks.sv``,
bound into the collapse, the result calculation and the register file, and
they are armed after four cycles of reset like the RTL's own checks. Each
failure message names the array.

The RTL of both levels was searched for such reads. A reference written again
from the current RTL names the same reads in the collapse and the result
calculation, and none in the tile. It does not name the register file's read
of ``layer_register``, whose 7-bit index passes entry 79 only where
``is_layer`` selects zero, so that read is checked too. The tile's store
reads through explicit selects, and its held values are indexed by one bit
over two slots. The variable bit selects of vectors (the guard bits of the
alignment and of the result rounding, and ``p`` in the tile's child weight)
stay inside their vectors for every value of their operands.

The assertions are listed in the following table. The collapse's labels stand
once for each lane l from 0 to 3, and all indexes are given at six tiles.

===============================  ==================  ===============  ====  =======  ===================================================
Label                            Array               Index            Bits  Entries  Condition
===============================  ==================  ===============  ====  =======  ===================================================
``g_lane[l].slot_q_index``       ``slot_q``          ``read_rank``    4     12       ``advance && read_valid_q``
``g_lane[l].bank_weight_index``  ``bank_weight``     ``read_index``   4     12       ``advance && read_valid_q``
``g_lane[l].bank_data_index``    ``bank_data``       ``out_index_q``  4     12       ``advance && out_valid_q``
``component_q_even_index``       ``component_q``     even word        3     6        ``sweep_q``, or a word stored, ``select_q[0]`` low
``component_q_odd_index``        ``component_q``     odd word         3     6        ``sweep_q``, or a word stored, ``select_q[0]`` high
``layer_register_index``         ``layer_register``  ``layer_index``  7     80       ``fetch && is_layer``
===============================  ==================  ===============  ====  =======  ===================================================

The collapse loads the value read at a rank into ``magnitude_q`` and
``mul_index_q``, and the bank data into ``bcast_child``. The result
calculation reads the even word at ``{select_q[2:1], 0}`` and the odd word at
``{select_q[2:1], 1}``. The sweep loads both, and the word that ``select_q[0]``
picks is stored under ``scale_q``, ``spread_select_q``, ``write_k_q``,
``write_phi_q`` and ``result_valid``, and under ``write_kk_q``, ``write_kp_q``
or ``write_pp_q`` only with ``zero_q`` set. The register file loads
``layer_word`` under its condition.

The bench runs were made with these commands, at four jobs:

::

   bash tests/run_bench.sh
   signoff run signoff/gsf_fitter.toml --only bench -j 4
   signoff run signoff/gsf_tile.toml --only bench -j 4
   signoff run signoff/gsf_fitter.toml --only design -j 4
   signoff run signoff/gsf_tile.toml --only design -j 4

Their verdicts are given in the following table. Each bench run has the twelve
tests from ``smoke`` to ``rings``.

===================================  ===========================  ===============================
Run                                  Bench files                  Verdict
===================================  ===========================  ===============================
Bench script                         description with the file    12 passed, 0 failed
Sign-off bench, top                  description with the file    PASS, 16 of 16 items
Sign-off bench, tile                 description with the file    PASS, 15 of 15 items
Sign-off design check, both levels   description with the file    FAIL, ``bench/inside``
Simulator, four states, each test    testbench file list          12 of 12 BENCH PASS, exit 0
Bench script                         description unchanged        12 passed, 0 failed
Sign-off design and bench, both      description unchanged        PASS at both levels
===================================  ===========================  ===============================

Sign-off's design check keeps the bench outside the design, and it counted
each bind as a place where the bench reaches inside:

::

   fail bench/inside: 3 places where the bench reaches inside the design:
   tb/gsf_index_checks.sv:157 bind gsf_collapse, tb/gsf_index_checks.sv:171
   bind gsf_result_calc, tb/gsf_index_checks.sv:187 bind gsf_csr

The file is therefore listed in the testbench's file list for the simulator
(``tb/gsf_fitter_tb.f``) and not in the design description. The bench script
adds it to its own Verilator build of the top's bench, so CI's bench step
(``make ci-bench``) runs every test with the checks, while sign-off's bench
stays at the ports and runs without them. With the bench script's own
build and the description unchanged, the third fault below
(``out_index_q`` loading ``mul_index_q + 1``) failed all twelve tests on
``bank_data_index``, and the unchanged RTL passed all twelve.

Each check was made to fail on a copy of the RTL with one planted fault, as
listed in the following table. Each copy was run with the bench script, with
the file added to the design description, and with the simulator on test
``smoke`` (``config`` for the register file).

==================================  ============================================  ===================  ============
Assertion that failed first         Fault                                         Bench script         Simulator
==================================  ============================================  ===================  ============
``g_lane[2].slot_q_index``          read stage ends at ``read_beat_q == BEATS``   0 passed, 12 failed  exit 1
``g_lane[1].bank_weight_index``     ``slot`` takes ``j + 1`` for child ``j``      0 passed, 12 failed  exit 1
``g_lane[1].bank_data_index``       ``out_index_q`` loads ``mul_index_q + 1``     0 passed, 12 failed  exit 1
``component_q_even_index``          ``select_q`` set to 6 after the last pair     0 passed, 12 failed  exit 1
``component_q_odd_index``           ``select_q`` set to 7 after the last pair     0 passed, 12 failed  exit 1
``layer_register_index``            ``is_layer`` taken as offset at most 80       11 passed, 1 failed  exit 1
==================================  ============================================  ===================  ============

The first failures in the bench script, in test ``smoke`` and for the last
fault in test ``config``, were these:

::

   [2698000] %Error: gsf_index_checks.sv:64: Assertion failed in gsf_fitter_tb.dut.u_collapse.u_index_check.g_lane[2].slot_q_index: slot_q read past its last entry on lane 2
   [2697000] %Error: gsf_index_checks.sv:68: Assertion failed in gsf_fitter_tb.dut.u_collapse.u_index_check.g_lane[1].bank_weight_index: bank_weight read past its last entry on lane 1
   [2699000] %Error: gsf_index_checks.sv:72: Assertion failed in gsf_fitter_tb.dut.u_collapse.u_index_check.g_lane[1].bank_data_index: bank_data read past its last entry on lane 1
   [3175000] %Error: gsf_index_checks.sv:117: Assertion failed in gsf_fitter_tb.dut.u_result_calc.u_index_check.component_q_even_index: component_q even read past its last entry
   [3175000] %Error: gsf_index_checks.sv:121: Assertion failed in gsf_fitter_tb.dut.u_result_calc.u_index_check.component_q_odd_index: component_q odd read past its last entry
   [97000] %Error: gsf_index_checks.sv:149: Assertion failed in gsf_fitter_tb.dut.u_register_bus.u_csr.u_index_check.layer_register_index: layer_register read past its last entry

In the simulator the late read stage also failed ``bank_weight_index`` and
``bank_data_index`` on lanes 2 and 3, because the read past the table gives
the bank reads an unknown index. Its results still matched the model, and only
the index checks failed that run. The other faults also failed the bench's own
result or response checks after the assertion. Coverage, mutants and the
gate-level runs were not run with the checks.
