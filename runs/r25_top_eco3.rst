r25: a third ECO stage at the top, on sign-off's port budgets
==============================================================

Run r24's second ECO stage read setup -1.047 ns at ss where sign-off read -0.626 ns,
and hold +0.047 ns where sign-off found -0.058 ns at ``scan_in[41]``. Its data delays
agreed with sign-off's to the picosecond. The difference was the budgets: the SDC
names as each port budget's reference the register nearest the clock's mean arrival,
and the ECO read the SDC before the routed parasitics, on a tree without wires. The
register that it named was clocked 0.42 ns after sign-off's at ss, so every input and
output path was judged against another budget. Read again after the parasitics, the
same database gave -0.625 ns and -0.058 ns, as sign-off did.

The worst path, from ``road_ready`` to ``road_data[55]_reg``, lost 1.4 ns in two
wires. net8613 runs from the east edge to the centre column in 2,404 um of met1 and
met2 for a span of 1,388 um, and took 0.82 ns with a slew of 1.56 ns at its load.
net8933 runs 2,461 um for 739 um and took 0.58 ns. Global routing had sent both round
full met5 over partition 1. Both nets were routed again alone, on r24's ``eco2``
database in a scratch session, in a corridor on met2 and above over their pins' box
with a box round each pin on every layer. net8613 came out at 1,356 um of met5 and
0.055 ns, net8933 at 0.117 ns, and the path at +1.354 ns (26 minutes of detailed
routing, no violation left). The corridor was meant to start at met3, but the routing
levels count li1 as the first, so it starts at met2: in r25, net8933 took 652 um of
its 804 um on met2.

The third stage (``eco3``, flow of dd47a86) runs one ECO round on r24's ``eco2``
database with these changes: the budgets are read again after each extraction, the
slow wires of failing paths (over 0.15 ns) and the leaf clock nets with a clock pin
slower than 0.2 ns at ss are routed again in corridors, slew and capacitance are
repaired at a 40% margin rather than 20%, and antennas in two rounds rather than one.
It selected net8613 and net8933 and ten leaf clock nets. On the corridor estimates the
round read setup -0.087 ns and 173 slew misses. Repair resized 665 cells and added
171 slew and 11 hold buffers, and 4,586 nets were routed again.

::

    detailed route    49,260 at pass 1, 24 at pass 40 (not converged)
    antenna round 1   80 nets; 11,749 at pass 1, 34 at pass 40
    antenna round 2   26 nets; 42 at pass 40
    nets routed again 4 nets; 65 left
    open guides       20, 80 and 320 um: 115, 166 and 213 left, all over bank 2
    antennas          11 nets (ECO check)

All markers lay on met4 and met5 over bank 2 and the strip north of it, on five nets
and the supply straps. One of the clock nets, net8693, runs from ``max_length8693`` in
the read gap south of bank 2 (y = 1,454 um) to ``u_collar_2.port0_pending_reg`` north
of it (y = 1,892 um). Its corridor lay wholly over the bank, where met4 is blocked and
met5 runs across, so no legal route existed inside it, and its shorts on met5 spread
to four nets beside it (net7900, net7892, net8864, net9040). Each wider open-guide
step moved them and added markers. A corridor is now refused to a net whose box lies
across a bank or partition from below to above, and such a net keeps its wires (or,
if it has already lost them, gets an open guide 320 um wider than its box).

Sign-off of r25 (``make signoff-falzarego_am`` with the final stage on ``eco3``) ends
SIGNOFF FAIL on routing, DRC and LVS, from those shorts (``falzarego_am_route_r25.png``,
where the met5 wires that wander over bank 2 are the shorts). Its routing check:

::

    routing rules/Short/met5 fail 40: VDD and net7900 at 2169.820 1860.480 um,
      VDD and net8693 at 2061.260 1860.480 um, ...
    routing shorts fail 12 shorts: VSS to net7900 on met5 at 1992.260 1833.280 um,
      net7900 to net8693 on met5 at 2056.660 1837.700 um, ...
    lvs shorts: VDD with VSS with net7900 [place7900/X (1932.92, 1646.96)]

The other figures show what the stage repairs:

.. list-table::
   :header-rows: 1

   * - check
     - r24
     - r25
   * - setup at ss
     - -0.626 ns, 7 endpoints, TNS -1.09 ns
     - -0.020 ns, 3 endpoints, TNS -0.039 ns (survivor queue, lane offset to storage)
   * - hold at ss, ff
     - -0.058 ns (``scan_in[41]``), +0.047 ns
     - +0.311 ns, +0.055 ns
   * - slew and capacitance at ss
     - 175 pins, worst 2.084 ns; none
     - 54 pins, worst 1.884 ns; 1 pin, 125.8 fF
   * - antenna
     - 19 nets
     - 11 nets
   * - clock-pin slew at tt
     - 277 ps on 63 pins
     - 289 ps on 64 pins
   * - port skew at ss
     - 0.924 ns
     - 0.891 ns
   * - routing, DRC, LVS
     - clean
     - 48 router markers, 4 m5.2 spacing errors, 1 short (VDD, VSS and net7900)
   * - static IR drop (VDD, VSS)
     - 0.374%, 0.375%
     - 0.375%, 0.376%
   * - power, wire
     - 153.1 mW, 2.634 m
     - 153.4 mW, 2.637 m

The corridors of the leaf clock nets did not help: clock-pin slew rose by 12 ps, and
``road_data[41]_reg`` was still clocked 0.89 ns after the mean. Its delay lies in the
two buffers that repair put below the side tree's leaf (``wire8692``, ``wire8691``), not
in the leaf wire. A fourth stage (``eco4``) takes such buffers off the clock paths of
port registers clocked more than 0.3 ns after their mean. In a trial on r24's ``eco2``
database, with the four buffers out and the two leaf nets on placement estimates,
``road_data[41]_reg`` and ``road_data[31]_reg`` were clocked at 4.656 and 4.655 ns
(late-derated, against 5.963 and 5.619 ns before, with 4.845 ns the mean of all
registers), and the scan paths from the road registers then missed hold by up to
0.43 ns at ss, which the stage's hold repair has to take. The stage has its own target
and has not been run to the end.

Run r26 repeated the third stage with the corridor rule above, on r24's ``eco2``
database (flow of 34993bb). It refused net8693 its corridor as meant (``net8693 lies
across a block from below to above and keeps its wires``), read setup -0.087 ns, hold
-0.040 ns and 173 slew misses, and its repair again resized 663 cells and added 170
slew and 10 hold buffers, so that 4,581 nets were routed again. Its first detailed
route went from 49,446 markers at pass 1 to 197 at pass 25 and then rose and fell
between 197 and 247 (211 at pass 28), running mostly on one thread. The run was ended
by the end of the working session 2 h 10 min after its start, in that pass, and left
no database. A stage that reroutes a quarter of the die's nets this way does not fit
a session; the next runs take the corridors and the budgets into the earlier ECO
stages instead, with a smaller slew margin (run r28).
