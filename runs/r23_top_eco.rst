r23: the top's ECO routed in the route stage's guides
=====================================================

Run r22's ECO lost 4.8 ns on the nets that it changed (r22's record), because its
incremental global route sent new nets round the bank stacks. r23 keeps the
incremental global route out of the ECO. Every net whose pins the repair changed
loses its wires and is routed again by the detailed router in the guides that it
already had, and a net that the repair made takes the guides of the nets it was cut
from: for an old cell on it, the net that the same pin was on before the repair, and
for a net with only new cells on it, the old nets on those cells. The detailed router
reaches pins outside the guides by its own guide patching.

r23 starts from r22's route database (flow with the halved adjustments, 12 threads).
The repair was the same as r22's, since both start from the same extraction: 356
cells resized and 80 added, 3,163 nets routed again, 80 of them new.

::

    detailed route    29,640 at pass 1, 19 at pass 40 (not converged)
    antenna round     130 nets, 787 diodes; 17,487 at pass 1, 21 at pass 40
    nets routed again 9 nets; 26 shorts left (met4 and met5)

The 26 shorts belonged to three nets over partition 1 and bank 3 (net7662,
``u_pattern_store.addr0[15]`` and net8917). net7662 runs to a new slew buffer
(``wire8864``) in the north-east stack gap, which its copied guides reached only over
the bank on met5, where the straps block the way across. A last step, now at the end
of the ECO stage, gives each net that is still in violation a guide over its pins'
box, widened by 20 um, on every layer, and routes it once more. It ran on r23's ECO
database in a session of its own (3 minutes) and ended with no violation.

Sign-off of r23 (flow of a21d250, whose final stage then read the first ECO stage,
``make signoff-falzarego_am``) ends SIGNOFF OPEN with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - r19
     - r23
   * - setup at ss
     - -4.292 ns, 63 endpoints, TNS -34.9 ns
     - -0.639 ns, 68 endpoints, TNS -13.0 ns
   * - hold at ss
     - -0.039 ns (``scan_in[41]``)
     - -0.009 ns (``scan_in[41]``)
   * - slew and capacitance at ss
     - 942 and 24 pins, worst 10.6 ns and 639 fF
     - 242 and 6 pins, worst 2.171 ns and 247.1 fF
   * - antenna
     - 62 nets
     - 46 nets
   * - clock-pin slew at tt
     - 559 ps on 111 pins
     - 283 ps on 64 pins
   * - port skew at ss
     - 0.917 ns
     - 0.908 ns
   * - routing, DRC, LVS
     - clean
     - clean
   * - static IR drop
     - 0.379% (VDD)
     - 0.374% (VDD), 0.375% (VSS)
   * - wire
     - 2.829 m
     - 2.624 m

Nets over 2.5 times their span and 500 um number 74 (68 mm) after r23's ECO, against
73 (65 mm) after the route stage and 105 (177 mm) after r22's ECO. The worst path now
runs from the ``road_ready`` input to ``road_data[47]_reg``. Its logic takes 5.5 ns,
1.1 ns of it in ``place6586`` driving 34 loads, against the input budget of 6.0 ns,
and the 5% derates over the whole clock insertion of the budget's reference pin
(``survivor_words[463]_reg``, column tree) and of the capture register (side tree)
take about 0.47 ns more:

::

    survivor_words[463]_reg/CLK   4.994 (late)    road_data[47]_reg/CLK  4.522 (early)
    data arrival                 16.518           data required         15.879
    slack                        -0.639

The worst slew misses are on bank 5's ``din0`` pins.

The partition's ECO keeps its incremental global route (``eco_keep_guides`` is
unset there), so its signed-off layout is unchanged. A weakness was found on the way:
the step that routes again the nets left in violation reads a marker's sources as a
Tcl list, which drops the escapes of a bus bit's name, so that such a net keeps its
wires there. The open-guide step reads the names as written. The older step is left
as it is, because the partition's signed-off ECO ran with it.
