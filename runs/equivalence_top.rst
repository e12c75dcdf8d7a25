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
removed. The proof says nothing of the values read past an array's last entry.

On the final netlist of layout P23d (commit cf55589), ``make top.equiv``
again proved the netlist equal to the RTL (exit 0, about 25 s), with the same
job.

On the final netlists of layouts T7 and P25, with the broadcast lanes by tile
column, ``make tile.equiv`` and ``make top.equiv`` proved both levels equal
to the RTL (exit 0, about 20 s each), with the same jobs. In the collapse
the child-of-rank table is read with a rank formed from the beat counter,
which passes the table's last entry while the read stage is idle, so the
values read past it are among those that the top's proof leaves free.
