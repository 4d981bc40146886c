Design review
=============

The plan was reviewed before design work, with the requirements and the plan as the
only input, and a fault was accepted only with a concrete case that shows it (R1 to
R9). A second review of the plan followed, and its cases (S1 to S3) were each tested
on the design as it stood. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Bench runs are named by their
``+test`` argument.

The partition's drain was later split into road groups, whose first multiplexer level
joins only the eight roads of a group, and the road array was given a placed structure
(run r06 found each slot's flops spread over 185 um). That change was reviewed in the
same way before its RTL was written, and its cases are D1 and D2. The grouped drain is
meant to equal the single-level one for every value of ``pick`` and to add no cycle
to the pipeline. No proof of that equality is kept. The partition's bench runs, among
them ``slots``, which tests the drain choice at both majorities, pass on the grouped
drain, as do its mutants and coverage (run r16's sign-off).

The top's crossing plan then narrowed two groups at the channels between the
partitions (run r09 left them over capacity): the bank read word is registered on
each side of the die, and each collar keeps one MBIST flag a port beside that port's
capture flops. That change was reviewed in the same way before its RTL was written,
and its cases are D3 and D4. The per-macro result and ``bist_pass`` are checked by the
``bist`` run with faults on different ports of two banks (bank 3 on port 1, bank 6 on
port 0). No bench case has faults on both ports of one bank, and the bench bounds a
bank read only by its limit of 400 wait states.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Survivors are written 11 cycles after their end-of-event and an end-of-event
       can come every 4 cycles, so three events can be in flight. A 24-entry queue
       with 12 reserved per event then either holds one-cluster events for 7 idle
       cycles, or, if only the present fill is checked, loses the third of three
       twelve-survivor events under a low ``road_ready``.
     - serious
     - Only an event whose clusters cover the majority of layers reserves room. The
       reservation falls to the drained count and then to the survivor count, and
       the end-of-event cluster waits in the input register while room is short.
       ``cl_ready`` is a register.
     - bench runs ``workload`` and ``latency`` (no stall, gap at most 6), ``backpressure`` (three full-survivor events held under a low ``road_ready``, no road lost or repeated)
   * - R2
     - Event A ends at t0 with 12 survivors, which hold the output from t12 to t23.
       Event B of six clusters starts at t4, ends at t9 and fires one road, which
       reaches the output at t24, 15 cycles after its end-of-event.
     - serious
     - After an end-of-event cluster ``cl_ready`` stays low for three to six cycles,
       longer while the committed output slots would delay the next event's first
       road past 14 cycles.
     - bench run ``latency`` (a full-survivor event followed by a six-cluster event that fires, and a run of six-cluster full-survivor events); ``workload`` figures
   * - R3
     - The ``dout1`` pins lie on the macro's top edge, and capture flops in the side
       channel sit 152 to 540 um away, beyond the 27.6 fF pin limit, with no room to
       buffer in the half cycle.
     - serious
     - Port-1 capture flops in each stack's read gap, port-0 capture flops at the edge
       that port 0 faces.
     - the floorplan check bounds each ``dout`` pin's distance to its capture flop; in run r19's sign-off no ``dout`` pin is over its 27.6 fF limit at any corner (at ff the largest load is 5.7 fF, on bank 5's ``dout0[8]``)
   * - R4
     - Seven top chains hold 3,500 flops at most, but the top has about 3,600 at 12
       candidates.
     - serious
     - Chain counts from the first synthesis at no more than 450 flops a chain; the
       scan bus width is fixed at RTL freeze.
     - chain counts from the first synthesis (partition 4,079 flops in 10 chains, top 2,616 core flops in 6 and 97 HCLK flops in 1); on the final netlists of runs r16 and r19 all 47 chains trace and shift, the longest at 456 flops
   * - R5
     - A cluster accepted at the edge at which ``bist_start`` is sampled meets MBIST
       on the macro ports two cycles later, and the filter resumes on test data.
     - serious
     - A start clears ``ENABLE``, discards the event in progress, lets issued lookups
       finish, clears the road state and only then takes the ports. The filter stays
       disabled until the host reloads and enables.
     - bench run ``bist`` (start by ``CTRL.BIST_START`` in mid-event, reload, re-enable, no road from the interrupted event)
   * - R6
     - At 8 candidates a third fired road is never compared; at 16, a sixteen-survivor
       event pushes the next event's first road to 16 cycles.
     - serious
     - The count stays a parameter, the drain is ``GHOST_CANDIDATES / 4``, and 16 is
       allowed only with two fewer drain stages. The first synthesis gave about
       97,200 cells at 12 and 73,700 at 8, so the count is set to 8.
     - count set to 8 from the first synthesis (run r02); every bench run at that count, ``latency`` among them
   * - R7
     - Two roads that both missed layers 6 and 7 have hit fields of 0 there, which
       compare equal, so four shared hits counted as six.
     - minor
     - A layer is shared only where both layer flags are set and the indices match.
     - bench run ``edges`` (roads with equal cleared hit fields on layers neither hit)
   * - R8
     - 390 x 780 um is 304,200 um2, and the firm content alone is 156,000 um2 (51%).
     - minor
     - First estimate 410 x 820 um, refitted from the synthesised area at 54%.
     - outline refitted to 418.1 x 826.2 um (run r02)
   * - R9
     - The top's unit estimates summed to 15,600 cells, not 17,000.
     - minor
     - Corrected to the figures of the first synthesis.
     - measured at the first synthesis (run r02): top 14,868 cells, partition 14,715
   * - S1
     - With ``road_ready`` low, two twelve-survivor events fill the queue and a third
       event's end-of-event cluster waits for room. MBIST start must let accepted
       lookups finish, but that one cannot issue, so ``bist_done`` never rises.
       After a host disable and reload, the waiting lookup would read the new
       patterns.
     - serious
     - A disable or an MBIST start discards a cluster still in the input register
       with its event. Bank and configuration writes are refused until ``IDLE``.
     - bench runs ``bist`` (start from the pin while the queue is full and an end-of-event cluster waits) and ``disable`` (waiting end-of-event cluster discarded)
   * - S2
     - With ``test_mode`` forcing every clock gate open, the slot enables drive only
       the gates, so no scan capture observes them, and a stuck enable passes every
       pattern.
     - serious
     - The gates' test enable is ``scan_en``, so in capture they follow their
       enables. ``test_mode`` keeps only the reset override.
     - ``scripts/check_test_structure.tcl``: every clock gate's test enable comes from ``scan_en`` alone
   * - S3
     - An asynchronous core reset just before an edge clears the port-0 address bits
       with different delays while chip select and write enable are still active,
       and the macro writes a loaded word at a partly cleared address.
     - serious
     - No asynchronous reset on registers that drive macro inputs; chip selects and
       write enables are cleared by a synchronously asserted reset. The bridge's
       held address and data have no reset.
     - ``scripts/check_test_structure.tcl``: no port-0 driver has an asynchronous reset; bench run ``reset_sweep`` (each reset swept across a bank write, word old or new, neighbours unchanged)
   * - D1
     - Road bands of 12.7 um and layer columns of 51 um are not whole rows or sites, so
       a slot cell placed at a band's or column's literal edge is off the row or site
       grid, and fixed cells are not moved by legalisation.
     - minor
     - The array script gives each band whole rows (four or five), snaps every cell to
       a site of its row and steps past the taps.
     - ``check_placement`` in the placement stage (run r08)
   * - D2
     - A ``keep_hierarchy`` attribute in the RTL also stops the flatten after mapping,
       so the netlist keeps eight group instances, and logic that only group 0's
       unused pick flag drives cannot be removed.
     - minor
     - Synthesis sets the attribute on the group module and clears it before
       flattening, and the RTL stays plain.
     - the partition's synthesised netlist is flat (run r08); equivalence at sign-off
   * - D3
     - The bank read word is registered on its side (``side_read``) to narrow the
       crossing at the channels between partitions. If the register file moves only
       its acknowledge to the fourth read cycle and still loads ``bridge_rdata`` in
       the third, it returns the side register's previous word (the last word read
       from that side, or unknown after power-up).
     - serious
     - The acknowledge and the load of ``bridge_rdata`` both wait for the fourth
       read cycle.
     - bench runs ``registers``, ``bist``, ``disable``, ``reset_core``, ``reset_both`` and ``reset_sweep`` fail with the load left in the third cycle and pass with both in the fourth
   * - D4
     - With 64 side registers and a second MBIST flag in each collar, the top's
       ``core_clk`` chains grow from 444 to 456 flops, above the 450 planned for
       repair and closure, and the floorplan check compares all top flops, both
       clocks together, with the chain count.
     - minor
     - No change to the scan ports, which are fixed at RTL freeze. The 500-flop limit
       holds, and each chain's length is checked after stitching.
     - ``scripts/scan_chains.tcl`` after stitching (check-scan): the top's six core chains hold 456 flops each on run r19's final netlist, within the limit of 500
