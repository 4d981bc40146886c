r05: top clock tree and the channels between partitions
=======================================================

Run r05 took the top from synthesis through placement, scan stitching and the clock
tree at commit 4e1e337, against the partition's views from run r04's global-routed
database. Its global route had not finished when this record was written, so the
top had no routed layout and no sign-off run at that point (run r07 was the first).

Clock tree
----------

The tree builder clocked the partitions' pins later than the top's registers,
although each partition's own tree takes another 2.15 ns at the slow corner. A trial
gave -0.68 ns on the path from ``u_road_match_0/cand_valid`` to the ingest's
reservation count. The flow now leaves the partitions' clock pins out of the tree and
joins each to the tree net within 400 um whose latest arrival plus the partition's
insertion delay comes nearest the mean arrival at the top's registers::

    u_road_match_0 on clknet_1_0_0_core_clk_regs: tap 3.46 ns + inside 2.15 ns against the top's mean 5.23 ns
    u_road_match_1 on clknet_0_core_clk_regs:     tap 2.85 ns + inside 2.15 ns against the top's mean 5.23 ns
    u_road_match_2 on clknet_2_2_0_core_clk_regs: tap 4.10 ns + inside 2.15 ns against the top's mean 5.23 ns
    u_road_match_3 on clknet_1_1_0_core_clk_regs: tap 3.46 ns + inside 2.15 ns against the top's mean 5.23 ns

Partition 2 lands 1.0 ns after the mean, partitions 0 and 3 0.4 ns after it and
partition 1 0.2 ns before it, since no net in reach arrives closer. Flat timing has to
judge that. The macros' clock pins join the ungated leaf
of their capture gate, and ``HCLK`` gets a tree of its own, which the first version
of the flow had left unbuffered.

.. list-table::
   :header-rows: 1

   * - stage
     - setup (ns)
     - hold (ns)
   * - placement, ideal clocks
     - +0.384
     - -0.493
   * - clock tree, after repair
     - -0.066 (survivor words to the ghost filter's pair flags)
     - +0.052

Channels
--------

About 240 nets cross from the centre column to each side's stacks. A trial global
route (five passes) overflowed on 7,953 edges, most of them inside the partitions'
outlines next to the 25 um channels, where only met5 is free. 128 of the eastward
nets were the four east banks' port-0 read words, so commit 361cb98 gathers each
side's word before it crosses. The floorplan check of the final databases also found
the channels at 25.17 um, over the limit, because each row of partitions snapped to
the row grid apart. They are now 22.46 um. pdngen had made supply pins of four strap
pieces near the south edge, which are now removed so that the top is fed only at its
west and east edges.

The full global route of r05, with 50 passes for each of its three rounds, was still
running after 55 minutes. The flow lets the top route on over capacity for this pass.

Own checks on this run
----------------------

The scan chain trace and the shift simulation ran on the top's netlist after the
clock tree, with run r04's final partition netlist linked in: 47 chains, 19,077 scan
flops, all on chains, 97 to 445 flops a chain, every partition reached, and every
chain shifted bit for bit. The four-state reset simulation passed on the same
netlists (8,446 checks each with both SRAM models, and the run without reset failed
as it must). These are not the final netlists.
