r24: a second ECO stage at the top
==================================

Run r23's sign-off left setup -0.639 ns, 242 slew and 6 capacitance misses and 46
antenna nets. r24 runs the ECO once more, as a stage of its own (``eco2``) on r23's
ECO database, with the same script: repair on the extracted wires, routing of the
changed nets in their guides, one antenna round and the open-guide step.

On r23's ECO extraction the round read setup -1.065 ns, hold +0.057 ns, 242 slew and
6 capacitance misses. Its repair resized 117 cells, added 11 slew buffers, 18
setup buffers, 9 clones and 1 hold buffer and removed one buffer (38 cells more in
all), and 1,725 nets were routed again, 39 of them new. Setup repair stopped at -0.448 ns on the estimates
(RSZ-0062).

::

    detailed route    22,760 at pass 1, 7 at pass 40 (not converged)
    antenna round     68 nets, 404 diodes; 10,356 at pass 1, 7 at pass 40
    nets routed again 2 nets; 7 left
    open guides       2 nets at 20 um: 7 left, all on net8932 (met4 and met5)
    open guides       2 nets at 80 um: none left

net8932 runs from a clone of a ``clkbuf_16`` at the centre column's east edge
(``clone8932``, x = 1,490 um) to three loads in the south-east stack gap, 1.1 mm
east. Its pins' box, widened by 20 um, spans partition 3, where met5 is the only
layer and its tracks in that band were taken, so that the router left the box and
crossed the straps further north. Widened by 80 um, it routed clean. The open-guide
step now widens the box fourfold, at most twice, while markers remain. The step at
80 um ran on the ``eco2`` stage's database in a session of its own (2 minutes), as the
flow would run it after the step at 20 um, and the stage's ECO extraction read setup
-1.047 ns (TNS -13.1 ns) and hold +0.047 ns with 19 antenna nets.

Sign-off of r24 (flow of 2c885c5, ``make signoff-falzarego_am``) ends SIGNOFF OPEN
with 26 checks passed:

.. list-table::
   :header-rows: 1

   * - check
     - r23
     - r24
   * - setup at ss
     - -0.639 ns, 68 endpoints, TNS -13.0 ns
     - -0.626 ns, 7 endpoints, TNS -1.09 ns
   * - hold at ss
     - -0.009 ns (``scan_in[41]``)
     - -0.058 ns (``scan_in[41]``)
   * - slew and capacitance at ss
     - 242 and 6 pins, worst 2.171 ns and 247.1 fF
     - 175 and none, worst 2.084 ns
   * - antenna
     - 46 nets
     - 19 nets
   * - clock-pin slew at tt
     - 283 ps on 64 pins
     - 277 ps on 63 pins
   * - port skew at ss, tt
     - 0.908 ns, passes at tt
     - 0.924 ns, 0.508 ns
   * - routing, DRC, LVS
     - clean
     - clean
   * - static IR drop (VDD, VSS)
     - 0.374%, 0.375%
     - 0.374%, 0.375%
   * - power, wire
     - 153.0 mW, 2.624 m
     - 153.1 mW, 2.634 m

The worst path still runs from ``road_ready``, now to ``road_data[55]_reg``: 5.3 ns
of logic (1.49 ns in ``_11989_``, a ``nor2b_4`` behind a buffer that drives 464 fF,
and 1.18 ns in the ``o21ai_0`` at the register) against the 6.0 ns input budget, with
the reference pin (``survivor_words[216]_reg``) and the register both on the column
tree, and the 5% derates on their whole insertion. Run r25's record traces 1.4 ns of
the path to two wires that global routing took round full met5 on met1 and met2. The
hold miss at ss is the
``scan_in[41]`` input into ``u_pattern_store.host_words[255]_reg/SCD``, which the
ECO's hold repair left. The stage's summary reports hold at the fast corner only
(+0.047 ns), and the slow corner's hold was not read before sign-off. The worst antenna net is
net7610 on met4 into bank 5's ``web0`` (side-area ratio 18,605 against 3,130).

The project's own checks on r24's final netlists (``make -k signoff``) pass the scan
trace and shift of all 47 chains, the reset simulation, the floorplan targets, the IR
shares (0.389% on VDD and 0.382% on VSS in all) and the MBIST result (10,257 cycles,
eight of eight banks). Flat timing fails at ss in three of its six sessions: setup
-0.675 ns (TNS -1.41 ns) in func and bist and hold -0.013 ns from ``scan_in[41]`` in
every mode, while every path across a partition's edge passes (setup +0.262 ns, hold
+0.139 ns at ff). The layout after the second ECO stage is ``falzarego_am_route.png``.
