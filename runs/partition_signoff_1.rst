Partition sign-off, first routed layout: port buffers
======================================================

The first routed ``filter_partition`` (banks 2.16 um apart, no ECO needed)
went through the timing and layout checks of sign-off alone
(``--only slack,electrical,clocks,routing,placement,sdc``). Slack, clocks,
routing, placement and constraints passed, with setup +34.0 ps and hold
+9.2 ps. The electrical check failed on its port item:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 93 s
           fail port_buffers: 79 ports meet logic with no buffer or pad between:
           fill_valid, pix_data[0], pix_data[10], pix_data[11], pix_data[12] and 74 more

The ports that passed met a buffer only by chance, mostly a hold buffer. The
79 that failed were 62 ``pix_data`` bits and ``fill_valid``, which enter the
pixel queue bypass and the fill valid logic directly, and the 16 scan
outputs, driven straight by the last flop of each chain. The clock tree
stage now puts a BUFx2 (LVT) on every port before the tree is built, 501
inputs and 78 outputs, and legalizes them.

.. list-table::
   :header-rows: 1

   * - Run
     - Ports without a buffer
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Standard cells (um2)
     - Hold buffers (tree and routing stages)
   * - without port buffers
     - 79
     - +34.0
     - +9.2
     - 4884.7
     - 2522 + 680
   * - with port buffers
     - 0
     - see the whole run
     - see the whole run
     - 4877.8
     - 1995 + 700

Slack figures are sign-off's. The port buffers take the place of about 500
hold buffers behind the inputs, so the area hardly moved.
