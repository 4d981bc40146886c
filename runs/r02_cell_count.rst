r01 and r02: cell count at the first synthesis
==============================================

Run r01 took both levels through placement with a buffering and upsizing ABC script
(``map -B 0.9``, ``buffer -p``, ``upsize``, ``dnsize`` at an 8 ns target) after a
generic synthesis without ABC, at ``GHOST_CANDIDATES`` of 12. Timing passed with room,
but the cells came to twice the plan::

    road_match     31056 cells   208844 um2   setup +2.479 ns
    falzarego_am   33321 cells   220135 um2   setup -0.079 ns (12 blocks included)

That is about 157,000 cells for the block against a planned 77,000. The slack of the
partition showed that the extra buffering bought nothing that placement needed.

Fix. Synthesis keeps Yosys's own ABC pass and maps with ABC's standard script at a
10 ns delay target, which recovers area after mapping for delay. The same RTL then
synthesised as follows (scratch runs of the synthesis script, not recorded as runs):

.. list-table::
   :header-rows: 1

   * - ``GHOST_CANDIDATES``
     - ``road_match``
     - top
     - block (4 partitions and top)
   * - 12
     - 18,397
     - 23,640
     - about 97,200
   * - 8
     - 14,715
     - 14,868
     - about 73,700

The specification asks that the count be set, within 8 to 16, to bring the total
nearest to 77,000, so it is 8. At 16 the total grows further and the drain would need
two fewer stages.

Run r02 at commit 16ac4f7 placed both levels with the new mapping and 8 candidates.
The partition closed with +1.636 ns at placement and a refitted outline of
418.1 x 826.2 um at 58% after placement. The top missed by 16 ps on one path from the
candidate registers to the survivor mask::

    survivor_words[146]_reg -> survivor_mask[2]_reg    21 cells   arrival 11.21 ns
    slack (VIOLATED) -0.02

That path carries the hit compare, the shared-layer count, the threshold compare and
the rank test in one cycle. It is within the 0.6 ns allowed at this stage, but the
clock tree and routed wires will take more, so it is the first RTL change to make
before freeze: register the shared-layer flags and apply the drop in the next cycle,
as the plan's pipeline has it.

Not run: clock tree, routing, extraction, DRC and LVS. Hold is reported but not
repaired.
