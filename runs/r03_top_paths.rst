r03: top paths after the ghost and output changes
=================================================

Run r02 left the top 16 ps short on the ghost compare. A first rerun with only the
ghost pair flags registered (same commit as r03 but without the other two changes)
moved the worst path to the road output interface::

    road_ready (in)       6.00 input delay   0.19 pF   slew 1.46   7.15
    input82/X (buf_8)                                               7.70
    ... 4 x maj3_4 ripple of the queue count                       12.22
    queue_count[5]_reg/D  slack (VIOLATED) -1.26

The road pins sit on the east edge at mid height, about 1,200 um from the output logic
in the centre column. The placer had put the port buffer next to the logic, so the
outside ``buf_2`` drove the whole wire, and the late ``road_ready`` then ran through
the queue count's adder.

Fixes in 84808c8. Each port buffer is placed beside its pin and held there through
global placement, so repair buffers the long wire from a sized cell. ``road_ready``
only selects between two finished queue counts. The ghost pair flags stay registered
at t10 with the drop in the next cycle, which keeps the first road at t12.

.. list-table::
   :header-rows: 1

   * - run
     - top WNS (ns)
     - worst path
   * - r02
     - -0.016
     - candidate registers to survivor mask
   * - rerun, ghost change alone
     - -1.262
     - ``road_ready`` to ``queue_count``
   * - r03
     - +0.086
     - ``road_ready`` to the ingest's backlog count

The four worst top paths of r03 are within 0.2 ns and three start at ``road_ready``.
The output interface is the path to watch once the clock tree is in; a two-entry
output stage beside the east pins, with ``road_ready`` reaching only it, is the next
step if it fails there. The partition has 1.55 ns to spare, on its drain multiplexer.
