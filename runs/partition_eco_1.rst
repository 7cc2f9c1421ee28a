Partition ECO stage on a forced hold miss
=========================================

The routed partition met setup and hold on its own extraction, so the ECO
stage kept the routed database as it was and the round of repair after
routing never ran in the real flow. To see that round work, we ran the ECO
stage once in a scratch folder on a copy of the routed database
(``8_route.odb`` of the first clean route) with the hold uncertainty raised
from 8 to 25 ps in a scratch copy of the constraints. That left 2,365 ps of
hold TNS at FF. The hold repair inserted 6,000 buffers:

.. code-block:: text

   eco_before: hold  fast WNS     -7.5 ps  TNS    -2365.4 ps
   eco: hold at fast -7.5 ps
   eco: 12098 nets routed again
   eco: 0 router violations

.. list-table::
   :header-rows: 1

   * - Database
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
     - Standard cells (um2)
     - Router violations
   * - routed, before the round
     - +28.5
     - -7.5
     - 4884.7
     - 0
   * - after the round
     - +28.4
     - +9.9
     - 5366.9
     - 0

The round placed and routed its 6,000 buffers clean and brought hold to
within 0.1 ps of the flow's margin (then 10 ps) without costing setup. The figures are the flow's own
extraction. Sign-off did not look at this scratch database, and the
constraints used here are not the project's.
