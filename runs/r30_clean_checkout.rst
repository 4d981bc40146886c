r30: the hand-built side tree, from a clean clone
=================================================

r30 builds both levels with ``make signoff`` from a clean clone of 657280c, under
``nice``. Against r29 the top's tree stage builds the side tree by hand and buffers
far macro clock pins (33152ef), the tree builder's inner levels take ``clkbuf_8`` and
``clkbuf_16``, and the ECO stages buffer the strongest gates still over the load or
slew limit (657280c). The partition's flow did not change.

Partition
---------

The partition's stages took 6,287 s to route and 4,697 s for the ECO stage, with the
top's trials running beside them. Its final netlist and DEF are byte-identical to
r29's, and it signed off again:

::

    PASS  slack        42 of 42 items passed, 53 s
    PASS  routing      5 of 5 items passed, 136 s
    PASS  lvs          8 of 8 items passed, 272 s
    PASS  drc          3 of 3 items passed, 394 s
    SIGNOFF PASS road_match: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

Setup +0.178 ns, hold +0.087 ns and clock-pin slew 117 ps, from sign-off's
``report.json``. The picture of its final layout is ``road_match_final_r30.png``
(made by the flow's image script at the final stage, scaled down).

The make stop
-------------

``make signoff`` then stopped at the partition's scan chain trace, because the
SRAM's view that the trace reads was not among its prerequisites. A clean clone builds
that view only for the top's stages:

::

    SCAN CHAINS FAIL: cannot read build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
    make: *** [Makefile:285: build/scan/road_match/chains.txt] Error 1

In the same clone and at the same commit, that view's own make target was built and
``make signoff`` went on. 8fce772 names the view as a prerequisite. The run then
ended in the top's stages, before routing, and its builds were not kept, so r30 has
no top result. Run r31 builds the top on the same flow with the repaired bridge.
