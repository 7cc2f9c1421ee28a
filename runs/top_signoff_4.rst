Top with M8 over every M6 strap
===============================

``top_signoff_3`` left the static drop at 1.84% on VDD and 2.18% on VSS
against 2.0%. Scratch runs had shown that the drop is set by the M8 path
from the bump columns to the middle of each partition, up to 25 um sideways,
with only 2 um of M8 per net every 10.8 um.

Grid
----

The M6 nets now stand half a pitch apart at both levels (VSS, then VDD
2.7 um above it, 5.4 um pitch), and the top lays a 1.7 um M8 strap over every
M6 strap of the same net. 1.7 um is the widest strap that keeps the 1 um
spacing of wide M8 at this pitch. M8 per net goes from 2 um every 10.8 um to
1.7 um every 5.4 um. In a scratch run on the layout of ``top_signoff_3``, with
the VDD straps still half a pitch off the partition's, VSS fell from 2.18% to
1.43%. The partition's layout and sign-off were run again for the new M6
straps (``partition_signoff_4``).

Routing stage
-------------

The first flow run on the new grid stopped before detailed routing:

.. code-block:: text

   global_route: setup slow WNS     14.4 ps  TNS        0.0 ps
   global_route: hold  fast WNS     -7.0 ps  TNS      -11.9 ps
   Error: route.tcl, 102 global route misses timing, hold at fast -7.0 ps

The misses were on request and fill input paths, such as ``req_data[144]``
to ``u_request_input.input_data[144]``, whose register is clocked 49.5 ps
after the reference register at FF. Hold repair had run on the incremental
global routes, and the end of that round (port buffers again, legalization,
rerouting) left these paths below zero. Moving the hold repair after the
port buffers changed nothing. The routing stage now runs a second hold round
on the final global routes when the first leaves a miss. It added about
1,600 hold buffers (22,960 to 24,569 cells at global route) and routed with
no violations.

.. code-block:: text

   route: hold -7.0 ps after the repair round, repairing again
   global_route: setup slow WNS     14.8 ps  TNS        0.0 ps
   global_route: hold  fast WNS      8.8 ps  TNS        0.0 ps
   route: 0 router violations

Sign-off
--------

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 286 s
   FAIL  ir           2 of 3 items passed, 390 s
         fail pending/*: nothing fails under the pending row texture_filter:ir
   FAIL  drc          3 of 4 items passed, 742 s
         fail rule/V7.M7.EN.1: 54 of 'Min. enclosure of V7 by M7 on at least
         two opposite sides : 11nm' at (58.88, 290.23) in texture_filter ...
   SIGNOFF FAIL texture_filter (not signed off): 27 passed; failed: ir, drc

- The drop passed, 1.25% on VDD and 1.43% on VSS, and the pending row was
  removed.
- The DRC markers sit at the north core edge. The last VDD M8 strap reaches
  0.8 um past the core edge, where the M7 straps end, and the V7 arrays
  between them reach past the strap ends. In ``top_signoff_3`` the last M8
  strap lay inside the core.

A first fix, in the grid stage, ended the M7 straps 0.1 um beyond the last
M8 strap. The whole top was placed again from that stage, and global routing
then missed setup by 30.5 ps from ``scan_in[12]`` to ``u_partition0``, with
the port budget's reference register clocked at 510.5 ps against 368.9 ps
before repair. We did not find why the reference moved, and dropped the fix.
The grid stage is back as it was, and the finish stage now removes each V7
array that reaches past the end of its M7 strap (184 arrays, all under the
last VDD M8 strap, which keeps its vias to M9). Placement and routing came
out as in the run above (``top_signoff_5``).
