r11: top with the crossing changes, on run r08's partition views
================================================================

Run r11 took ``falzarego_am`` from synthesis into detailed routing with the RTL of
185bd5d (registered side read word, one MBIST flag a port) and the flow of that commit,
with the global-route stage of e1819f3 (banks and partitions both swapped to copies
without their met4 obstruction). It read the views of run r08's partition, since the
partition's new run was still routing, and was built in a scratch build folder. It
was stopped in its antenna round to give the machine to the top's run on the new
partition views. Its clock taps are those before the buffered partition taps.

Cause and fix
-------------

A count of r09's global route found the channel between the partitions the only
route over capacity, at 80 and 79 tracks used against 78, mostly by the port-0
read-back (59 and 51 tracks) and the MBIST compare (13 and 10). Met5 over the
partitions was 19 to 43% used. The read word is now registered on each side and each
collar keeps one flag a port beside that port's capture flops (D3 and D4 in the design
review). A trace of r07's 892 LVS touches of the SRAMs' inner met2 found top wires
crossing banks 3 and 6 on met2 to met4: the global router takes met5 away above a
block's met4 obstruction (185,569 met5 resources without the banks, 102,353 with
them), so the east gap's overflow was put across the banks. The banks now take the
same global-route copy without their met4 obstruction as the partitions. On r09's
placement that alone took the total overflow from 2,942 to 130. The top's scan chains
start with the flops west and east of the centre column.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - congested entries, first and last global route
     - 939 and 941
     - 9 and 4
   * - setup at the clock tree
     - +0.058 ns
     - -0.179 ns
   * - setup and hold at global route, no repair after the last route
     - -0.680 ns, -0.088 ns
     - -1.980 ns, 0.000 ns
   * - detailed-routing violations after passes 1, 5, 10
     - 40,527, 4,285, 1,444
     - 32,314, 2,750, 706
   * - after the last pass
     - 1,808 (pass 8, stopped)
     - 21 (pass 40)
   * - antenna nets after detailed routing
     - not reached
     - 1,192, which took 5,929 diodes

The worst setup path at global route runs from a ghost-filter candidate register
through a buffer that drives 0.66 pF with a 2.76 ns slew, with 0.88 ns of clock skew
between launch and capture (``survivor_words[428]_reg`` to
``u_ghost_filter.dropped_by_pair[51]_reg``). The ECO stage after detailed routing is
meant to repair such nets on extracted wires. Partitions 1 and 3 were tapped 0.70 and
0.77 ns late here, which the buffered taps of the next run answer.

Not done: the antenna round's detailed route (stopped at its first pass), the ECO,
GDS and sign-off. The top's 1,192 antenna nets after routing are the next cause to
work on, since each diode round reruns the top's detailed routing.
