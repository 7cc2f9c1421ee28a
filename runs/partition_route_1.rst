Partition routing: abutted banks and ports on one track
========================================================

The first global route of ``filter_partition`` stopped before it began. The
router warned that two pins stood at one position on M5 (34.80 um,
110.08 um, port ``scan_in[3]``), and then refused the pin placement as
invalid.

Scan stitching moves each scan port to face the end of its chain, and three
of them (``scan_in[2]``, ``scan_in[3]``, ``scan_in[15]``) landed on the M5
track of a ``fill_texel`` port. The routing stage now moves any port that
shares a track with another to the nearest free track of its layer before
global routing. It moved 3 ports in this run and 5 in the next.

Global routing then finished without overflow and with setup at +18.4 ps,
and detailed routing left 12 violations, all at the three inner abutments of
each bank column:

.. code-block:: text

   violation type: Short
       srcs: net:_05733_ net:VSS
       bbox = (132.6720, 32.4480) - (132.6970, 32.4720) on Layer M4
   violation type: Metal Spacing
       srcs: net:_05477_ inst:u_bank3.u_ram
       bbox = (17.5600, 32.4000) - (17.5840, 32.4480) on Layer M4

The lowest read data pin of a bank (``rd_out[0]``) lies 48 nm above the
bank's lower edge, beside the bank's own VSS pin. With the banks abutted,
the access to that pin met the obstruction of the bank below and the VSS
pin, and the router could not open the knot. We set the gap between stacked
banks to one M4 step (2.16 um), which keeps every bank pin on an M4 track.
The whole flow from the floorplan then routed clean.

.. list-table::
   :header-rows: 1

   * - Run
     - Router violations
     - Global route overflow
     - Setup WNS at SS (ps)
     - Hold WNS at FF (ps)
   * - banks abutted
     - 12
     - 0
     - 18.4 (global route)
     - 10.3 (global route)
   * - banks 2.16 um apart
     - 0
     - 0
     - 28.5 (extracted)
     - 9.5 (extracted)

The extracted figures are the flow's own extraction at the end of the
routing stage (``route``), not sign-off's. The column gap is a floorplan
setting and moves every later stage.
