.. ===========================================================================
.. top_closure.rst : clock structure and repair of the fitter top
.. ===========================================================================

=========================
Run P5: Top Closure
=========================

Run P5 took the top from synthesis to its views on the RTL of commit db78503. It
followed run P4, which had reached detailed routing with about 2,100 pins flagged
by the layout tool, a skew of about 260 ps in the flow's own report, and the
re-broadcast bus 9.4 ps short in flat timing.

The flagged pins were not Liberty violations. The count came from the routed
repair's own targets, which include crosstalk aims that no limit asks for. On
P5 the Liberty slew, capacitance and fanout counts are 0 at SS and FF in both
modes. A repair on global routes that buffered for those aims put 16,367 buffers
on 14,920 nets and made global routing fail (GRT-0232), so the repair on global
routes now runs only where a Liberty limit is broken.

The clock structure was built as the specification describes. The 13 SRAM clock
pins leave ``core_clk`` before the tree is built, and each SRAM then gets its own
buffer on a leaf whose registers lie within 15 ps of the median register arrival.
With the SRAMs hung straight on leaves, one SRAM was clocked at 108 ps and the flat
skew rose to 146 ps. The tiles' clock pins are fed early by the latency in the
tile's Liberty view, about 170 ps. The trunk runs from the north midpoint down the
spine. The setup margin of the routed repair was raised from 5 to 20 ps, because
the tile's view carries no derate on the tile's own paths and flat timing read
about 14 ps less than the top's own timing on the re-broadcast bus.

The figures before and after are compared in the following table. Flat figures
come from the project's own flat timing and clock checks on the final netlists
and parasitics of both levels.

=====================================  ==============  ==================
Figure                                 P4              P5
=====================================  ==============  ==================
Setup WNS after routed repair (ps)     +5.8            +23.3
Flat setup WNS, func SS (ps)           -9.4            +13.3
Flat hold WNS, func SS and FF (ps)     \-              +4.0 and +3.3
Router violations                      0               0
Liberty slew and cap violations        \-              0 and 0
Insertion and skew at SS (ps)          380 and 78      368 and 63
Insertion and skew at FF (ps)          \-              216 and 35
Hold into the SRAMs, SS and FF (ps)    \-              +62.3 and +9.5
Standard cells                         \-              55,609
Top region utilization, placed         \-              67.3%
SLVT share                             \-              16.9%
=====================================  ==============  ==================

Three items stay open. Global routing still ended with 3,853 tracks over their
adjusted capacity, 94% of them in and beside the input SRAM block, and detailed
routing started from there, which breaks the rule that detailed routing starts
with no overflow. It routed with no violations. The worst port register lies
33.5 ps from the mean arrival at SS. The top region is 67.3% full after placement
against its 62% target, which was set on the synthesized area. The database was
stamped as current after two later commits that did not change its netlist: an
RTL change to the assertions only, and the scan ports' tester budget in the SDC,
with which the layout was not rebuilt.
